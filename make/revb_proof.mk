# Revision B's registers against the patched RTL

REVB_PROOF := build/revb_proof
REVB_PROOF_MACROS := $(LIBERTY)/$(TOP_SRAM).lib $(LIBERTY)/$(SLICE_SRAM).lib views/scu_pll_TT.lib $(SLICE)/scu_slice_TT.lib
REVB_PROOF_RUN := python3 scripts/revb_proof.py --design $(REVB)/design.json --base $(TOP)/final.v \
    --edit-log $(REVB)/route/edit.log --libs "$(TYPICAL_LIBS)" --macro-libs "$(REVB_PROOF_MACROS)" \
    --lib-folder $(REVB_PROOF)/lib

.PHONY: revb-proof test-revb-proof

# Prove revision B's next state at every register and output that the ECO reaches
# It reads what make revb left in build/, so run make revb first. A missing input fails the proof.
revb-proof:
	mkdir -p $(REVB_PROOF)
	$(REVB_PROOF_RUN) --netlist $(REVB)/final.v --out $(REVB_PROOF) 2>&1 | tee $(REVB_PROOF)/revb_proof.log

# Show the proof failing with DIFFERS on three bad copies of the final netlist
# In the first, lock_lost's flip-flop takes its D from the held NOR2. In the second, the NOR2 that drives
# its D takes held in place of set_or_held_n. In the third, its clock pin is on a leaf of net_clk's tree.
test-revb-proof:
	for file in $(REVB)/final.v $(REVB)/route/edit.log; do
	    test -f $$file || { echo "test-revb-proof: $$file does not exist" >&2; exit 1; }
	done
	flop=$$(sed -n 's/^eco: lock_lost is \([^,]*\), clocked with .*/\1/p' $(REVB)/route/edit.log)
	[ -n "$$flop" ] || { echo "test-revb-proof: $(REVB)/route/edit.log names no flip-flop for lock_lost" >&2; exit 1; }
	leaf=$$(grep -o -m 1 "clknet_[0-9_]*_net_clk" $(REVB)/final.v || true)
	[ -n "$$leaf" ] || { echo "test-revb-proof: $(REVB)/final.v has no net_clk leaf" >&2; exit 1; }
	mkdir -p $(REVB_PROOF)/bad_d $(REVB_PROOF)/bad_gate $(REVB_PROOF)/bad_clock

	# Write the bad copies
	python3 -c 'import sys; text = open(sys.argv[1]).read(); start = text.index(f" {sys.argv[3]} ("); end = text.index(";", start); block = text[start:end]; assert ".D(revb_lock_lost_d)" in block, block; open(sys.argv[2], "w").write(text[:start] + block.replace(".D(revb_lock_lost_d)", ".D(revb_held)") + text[end:])' \
	    $(REVB)/final.v $(REVB_PROOF)/bad_d/final.v $$flop
	python3 -c 'import re, sys; text = open(sys.argv[1]).read(); match = re.search(r" NOR2\S* \S+ \([^;]*\.Y\(revb_lock_lost_d\)[^;]*;", text); block = match.group(0); assert "revb_set_or_held_n" in block, block; open(sys.argv[2], "w").write(text[:match.start()] + block.replace("revb_set_or_held_n", "revb_held") + text[match.end():])' \
	    $(REVB)/final.v $(REVB_PROOF)/bad_gate/final.v
	python3 -c 'import re, sys; text = open(sys.argv[1]).read(); start = text.index(f" {sys.argv[3]} ("); end = text.index(";", start); block = re.sub(r"\.CLK\([^)]*\)", f".CLK({sys.argv[4]})", text[start:end]); open(sys.argv[2], "w").write(text[:start] + block + text[end:])' \
	    $(REVB)/final.v $(REVB_PROOF)/bad_clock/final.v $$flop $$leaf
	for case in bad_d bad_gate bad_clock; do
	    cmp -s $(REVB)/final.v $(REVB_PROOF)/$$case/final.v && { echo "test-revb-proof: $$case is not changed" >&2; exit 1; }
	done
	echo "test-revb-proof: bad copies in $(REVB_PROOF)/bad_d, bad_gate and bad_clock"

	# Require DIFFERS at lock_lost's flip-flop and no error
	status=0
	for case in bad_d bad_gate bad_clock; do
	    log=$(REVB_PROOF)/$$case/revb_proof.log
	    echo "test-revb-proof: $$case"
	    if $(REVB_PROOF_RUN) --netlist $(REVB_PROOF)/$$case/final.v --out $(REVB_PROOF)/$$case > $$log 2>&1; then
	        echo "test-revb-proof: $$case passed the proof" >&2
	        status=1
	        continue
	    fi
	    grep "^revb-proof: \(DIFFERS\|ERROR\|[0-9]* points\)" $$log | cut -c1-240 | sed "s/^/test-revb-proof: $$case: /" || true
	    if grep -q "^revb-proof: ERROR" $$log; then
	        echo "test-revb-proof: $$case failed with an error, not with DIFFERS" >&2
	        status=1
	    elif ! grep -q "^revb-proof: DIFFERS $$flop " $$log; then
	        echo "test-revb-proof: $$case gave no DIFFERS at $$flop" >&2
	        status=1
	    else
	        echo "test-revb-proof: $$case failed with DIFFERS as expected"
	    fi
	done
	exit $$status
