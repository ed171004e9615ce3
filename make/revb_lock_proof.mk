# Proof of LOCK_LOST at an accepted CLEAR on revision B's RTL

REVB_LOCK_PROOF := build/revb_lock_proof
REVB_LOCK_PROOF_BAD := build/revb_lock_proof_bad
REVB_LOCK_SET := end else if (lock_fall && pll_en_q) begin
REVB_LOCK_SET_BAD := end else if (lock_fall && pll_en_q && !clear_accepted) begin

.PHONY: revb-lock-proof test-revb-lock-proof

# Patch a copy of the RTL and prove that a loss of lock seen in the cycle of an accepted CLEAR sets LOCK_LOST
revb-lock-proof:
	rm -rf $(REVB_LOCK_PROOF)
	mkdir -p $(REVB_LOCK_PROOF)/src
	cp -r rtl tb $(REVB_LOCK_PROOF)/src/
	patch -s -p1 -d $(REVB_LOCK_PROOF)/src < $(REVB_PATCH)
	echo "revb-lock-proof: $(REVB_PATCH) applied to a copy in $(REVB_LOCK_PROOF)/src"
	eco/revb_lock_proof.sh $(REVB_LOCK_PROOF)/src $(REVB_LOCK_PROOF)

# Show the proof failing with a counterexample on a copy in which an accepted CLEAR wins over a loss in its cycle
test-revb-lock-proof:
	rm -rf $(REVB_LOCK_PROOF_BAD)
	mkdir -p $(REVB_LOCK_PROOF_BAD)/src
	cp -r rtl tb $(REVB_LOCK_PROOF_BAD)/src/
	patch -s -p1 -d $(REVB_LOCK_PROOF_BAD)/src < $(REVB_PATCH)
	file=$(REVB_LOCK_PROOF_BAD)/src/rtl/top/scu_reg_if.sv

	# Skip the set while a CLEAR is accepted, so that the clear below it wins
	count=$$(grep -cF "$(REVB_LOCK_SET)" $$file || true)
	[ "$$count" -eq 1 ] || { echo "test-revb-lock-proof: $$count lines set lock_lost in $$file, 1 expected" >&2; exit 1; }
	cp $$file $$file.good
	sed -i "s/$(REVB_LOCK_SET)/$(subst &,\&,$(REVB_LOCK_SET_BAD))/" $$file
	if cmp -s $$file.good $$file; then
	    echo "test-revb-lock-proof: the bad copy does not differ" >&2
	    exit 1
	fi
	{ diff $$file.good $$file || true; } | grep "^[<>]" | sed "s/^/test-revb-lock-proof: /"
	rm $$file.good

	# Require a counterexample, not an error
	status=0
	eco/revb_lock_proof.sh $(REVB_LOCK_PROOF_BAD)/src $(REVB_LOCK_PROOF_BAD) > $(REVB_LOCK_PROOF_BAD)/revb_lock_proof.log 2>&1 || status=$$?
	cat $(REVB_LOCK_PROOF_BAD)/revb_lock_proof.log
	if [ $$status -eq 0 ]; then
	    echo "test-revb-lock-proof: the proof passed the copy in which CLEAR wins" >&2
	    exit 1
	elif [ $$status -ne 1 ] || ! grep -q "Assert failed in scu_reg_if_lock_proof" $(REVB_LOCK_PROOF_BAD)/prove.log; then
	    echo "test-revb-lock-proof: the proof failed without a counterexample" >&2
	    exit 1
	fi
	echo "test-revb-lock-proof: counterexample in $(REVB_LOCK_PROOF_BAD)/lock_proof_prove/engine_0/trace.vcd"
	echo "test-revb-lock-proof: the copy in which CLEAR wins failed the proof as expected"
