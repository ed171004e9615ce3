# Proof of LOCK_LOST at an accepted CLEAR

LOCK_PROOF ?= build/lock_proof
LOCK_PROOF_BAD ?= build/lock_proof_bad
LOCK_SET := end else if (lock_fall && pll_en_q) begin
LOCK_SET_BAD := end else if (lock_fall && pll_en_q && !clear_accepted) begin

.PHONY: lock-proof test-lock-proof

# Prove on the RTL that a loss of lock seen in the cycle of an accepted CLEAR sets LOCK_LOST
lock-proof:
	tests/lock_proof.sh . $(LOCK_PROOF)

# Show the proof failing with a counterexample on a copy in which an accepted CLEAR wins over a loss in its cycle
test-lock-proof:
	rm -rf $(LOCK_PROOF_BAD)
	mkdir -p $(LOCK_PROOF_BAD)/src
	cp -r rtl $(LOCK_PROOF_BAD)/src/
	file=$(LOCK_PROOF_BAD)/src/rtl/top/scu_reg_if.sv

	# Skip the set while a CLEAR is accepted, so that the clear below it wins
	count=$$(grep -cF "$(LOCK_SET)" $$file || true)
	[ "$$count" -eq 1 ] || { echo "test-lock-proof: $$count lines set lock_lost in $$file, 1 expected" >&2; exit 1; }
	sed -i "s/$(LOCK_SET)/$(subst &,\&,$(LOCK_SET_BAD))/" $$file
	if cmp -s rtl/top/scu_reg_if.sv $$file; then
	    echo "test-lock-proof: the bad copy does not differ" >&2
	    exit 1
	fi
	{ diff rtl/top/scu_reg_if.sv $$file || true; } | grep "^[<>]" | sed "s/^/test-lock-proof: /"

	# Require a counterexample, not an error
	status=0
	tests/lock_proof.sh $(LOCK_PROOF_BAD)/src $(LOCK_PROOF_BAD) > $(LOCK_PROOF_BAD)/lock_proof.log 2>&1 || status=$$?
	cat $(LOCK_PROOF_BAD)/lock_proof.log
	if [ $$status -eq 0 ]; then
	    echo "test-lock-proof: the proof passed the copy in which CLEAR wins" >&2
	    exit 1
	elif [ $$status -ne 1 ] || ! grep -q "Assert failed in scu_reg_if_lock_proof" $(LOCK_PROOF_BAD)/prove.log; then
	    echo "test-lock-proof: the proof failed without a counterexample" >&2
	    exit 1
	fi
	echo "test-lock-proof: counterexample in $(LOCK_PROOF_BAD)/lock_proof_prove/engine_0/trace.vcd"
	echo "test-lock-proof: the copy in which CLEAR wins failed the proof as expected"
