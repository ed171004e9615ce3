# Metal-only ECO of the top

# An ECO is a connect script, an RTL and testbench patch, a list of testbench runs and, if needed, a list of places
# that new wiring keeps off. It starts from the final files of $(TOP) and $(SLICE), which these targets read and never
# build, because a base stage would rebuild the top from RTL that holds the change already.
ECO ?= build/eco
ECO_CONNECT ?=
ECO_PATCH ?=
ECO_TESTS ?=
ECO_AVOID ?=
ECO_THREADS ?= 4

ECO_SRC = $(ECO)/src
ECO_RTL = $(patsubst %,$(ECO_SRC)/%,$(TOP_SYNTH_RTL))
ECO_ENV = $(TOP_ENV) OUT=$(ECO) THREADS=$(ECO_THREADS)
ECO_OPENROAD = openroad -no_init -exit -threads $(ECO_THREADS)
ECO_PROOF_MACROS = $(LIBERTY)/$(TOP_SRAM).lib $(LIBERTY)/$(SLICE_SRAM).lib views/scu_pll_TT.lib $(SLICE)/scu_slice_TT.lib
eco_proof = python3 scripts/eco_proof.py --design $(1)/design.json --base $(TOP)/final.v --edit-log $(1)/route/edit.log \
    --libs "$(TYPICAL_LIBS)" --macro-libs "$(ECO_PROOF_MACROS)"

# Fail unless each named variable is set and each named file exists: $(call eco_require,TARGET,VARIABLES,FILES)
eco_require = $(foreach variable,$(2),test -n "$($(variable))" || { echo "$(1): set $(variable)" >&2; exit 1; };) \
    for file in $(3); do test -f $$file || { echo "$(1): $$file does not exist" >&2; exit 1; }; done

.PHONY: eco eco-src eco-synth eco-route eco-final eco-gds eco-compare eco-proof eco-picture

eco: eco-gds eco-compare eco-proof

# Copy the RTL and the testbench, apply the patch and describe the patched design for sign-off
eco-src:
	$(call eco_require,eco-src,ECO_PATCH ECO_TESTS,$(ECO_PATCH) $(ECO_TESTS))
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	patch -s -p1 -d $(ECO_SRC) < $(ECO_PATCH)
	python3 scripts/eco_design.py designs/scu_top.json $(ECO_SRC) $(ECO_TESTS) > $(ECO)/design.json
	echo "eco-src: $(ECO_PATCH) applied to a copy in $(ECO_SRC)"

# Synthesize the patched copy as the top is synthesized, for the equivalence check of the ECO's sign-off
eco-synth: eco-src
	DESIGN=scu_top OUT=$(ECO) RTL="$(ECO_RTL)" CLOCK_GATE_MIN=$(CLOCK_GATE_MIN) ABC_SOP_BALANCING=0 \
	BLACKBOXES="$(TOP_SRAM) scu_pll scu_slice $(SLICE_SRAM)" \
	BLACKBOX_LIBS="$(LIBERTY)/$(TOP_SRAM).lib views/scu_pll_SS.lib $(LIBERTY)/$(SLICE_SRAM).lib" \
	$(RUN) $(ECO)/synth.stamp $(ECO_RTL) views/scu_pll_SS.lib flow/synth.tcl scripts/clock_gates.py -- yosys -c flow/synth.tcl
	grep -E "cells$$" $(ECO)/synth_stat.txt | tail -1 | awk '{print "eco-synth: the patched copy has " $$1 " cells"}'

# Connect the spares on the base's final database and route only the nets that change
# Every other net is held as it is. The step fails on a new rule marker in the new wiring's window and on any change
# outside V1 to M4 (scripts/eco_compare.py).
eco-route:
	$(call eco_require,eco-route,ECO_CONNECT,$(TOP)/final.odb $(SLICE)/scu_slice.lef $(ECO_CONNECT) $(ECO_AVOID))
	mkdir -p $(ECO)
	$(ECO_ENV) $(RUN) $(ECO)/route.stamp $(TOP)/final.odb $(ECO_CONNECT) $(ECO_AVOID) scripts/eco_route.py scripts/eco_def.py \
	    scripts/eco_compare.py flow/eco_route.tcl -- \
	    python3 scripts/eco_route.py route $(TOP)/final.odb $(ECO_CONNECT) $(ECO)/route.odb --work $(ECO)/route --keep-high \
	    $(if $(ECO_AVOID),--avoid $(ECO_AVOID))
	grep "^eco_route: \(check_drc\|PASS\)\|^eco_compare: \(PASS\|FAIL\)" $(ECO)/route.log

# Extract and time the ECO, and write its final files
eco-final: eco-route
	$(call eco_require,eco-final,,$(SLICE_VIEWS))
	$(ECO_ENV) CORNERS="SS FF" $(RUN) $(ECO)/final.stamp $(ECO)/route.odb $(SLICE_VIEWS) $(LIBRARIES) flow/extract.tcl \
	    scripts/eco_extraction_copy.tcl scripts/eco_final.sh constraints/scu_top.sdc -- scripts/eco_final.sh $(ECO_OPENROAD)
	grep "^eco:" $(ECO)/final.log

eco-gds: eco-final
	$(call eco_require,eco-gds,,$(SLICE)/final.gds)
	$(ECO_ENV) $(RUN) $(ECO)/gds.stamp $(ECO)/final.def $(SLICE)/final.gds scripts/write_gds.sh -- \
	    scripts/write_gds.sh $(ECO) scu_top $(SLICE)/final.gds
	grep "^gds:" $(ECO)/gds.log | tail -1

# Compare the final DEF with the base's on the held layers and cells
eco-compare: eco-final
	if ! $(ECO_ENV) python3 scripts/eco_compare.py $(ECO)/route/input.def $(ECO)/final.def \
	    --touched $(ECO)/route/touched_nets.txt > $(ECO)/compare.log 2>&1; then
	    tail -20 $(ECO)/compare.log >&2
	    echo "eco-compare: FAILED, see $(ECO)/compare.log" >&2
	    exit 1
	fi
	grep "^eco_compare: \(changed shapes\|PASS\)" $(ECO)/compare.log

# Prove the next state of every register and output that the ECO reaches against the patched RTL
eco-proof: eco-src eco-final
	$(call eco_require,eco-proof,,$(TOP)/final.v $(SLICE)/scu_slice_TT.lib)
	mkdir -p $(ECO)/proof
	$(call eco_proof,$(ECO)) --netlist $(ECO)/final.v --out $(ECO)/proof 2>&1 | tee $(ECO)/proof/proof.log

# Draw the touched nets in the route's check window, new wiring against the base's
eco-picture: eco-final
	window=$$(awk '{printf "%g,%g,%g,%g", $$1 / 1000, $$2 / 1000, $$3 / 1000, $$4 / 1000}' $(ECO)/route/check_window.txt)
	openroad -threads 1 -python -exit scripts/layout_picture.py $(ECO)/final.odb $(ECO)/eco.png 700 \
	    $(ECO)/route/touched_nets.txt $$window $(TOP)/final.odb 2>&1 | $(QUIET)

# Test ECO: ID's version field set to 0x04 by the revision cells, bit 2 through a spare inverter, and STATUS.LOCK
# read from lock_steady, a spare flip-flop behind a spare NOR
# It needs a base whose version field is 0x03. Bits 0 and 1 move to their tie-lows, so the route reaches the open
# ties' reserved M2, and the avoid list keeps the scan enable's new branch off one corner. The tests below build it
# when it is missing or its inputs changed, and never build the base.
ECO_FIXTURE ?= build/eco_fixture
ECO_FIXTURE_SETTINGS = ECO=$(ECO_FIXTURE) ECO_CONNECT=tests/cases/eco_version_connect.tcl \
    ECO_PATCH=tests/cases/eco_version.patch ECO_TESTS=tests/cases/eco_version_tests.txt \
    ECO_AVOID=tests/cases/eco_version_avoid.txt
ECO_FIXTURE_ENV = $(TOP_ENV) OUT=$(ECO_FIXTURE) THREADS=$(ECO_THREADS)

.PHONY: eco-fixture test-eco test-eco-route-check test-eco-compare test-eco-proof

eco-fixture:
	$(MAKE) --no-print-directory eco $(ECO_FIXTURE_SETTINGS)

test-eco: test-eco-route-check test-eco-compare test-eco-proof

# Show the route's rule check passing on the test ECO and failing on a copy with an M3 shape 9 nm from held wiring
test-eco-route-check:
	$(MAKE) --no-print-directory eco-route $(ECO_FIXTURE_SETTINGS)
	work=$(ECO_FIXTURE)/test_route_check
	rm -rf $$work
	mkdir -p $$work
	window=$$(cat $(ECO_FIXTURE)/route/check_window.txt)
	check() {
	    $(ECO_FIXTURE_ENV) python3 scripts/eco_route.py check $(TOP)/final.odb $$1 --work $$work/$$2 --window "$$window" \
	        > $$work/$$2.log 2>&1
	}

	# Check the test ECO as it was routed
	echo "test-eco-route-check: good"
	if ! check $(ECO_FIXTURE)/route.odb good; then
	    tail -5 $$work/good.log >&2
	    echo "test-eco-route-check: the test ECO failed the rule check" >&2
	    exit 1
	fi
	grep "check_drc in" $$work/good.log | sed "s/^/test-eco-route-check: good: /"

	# Write the bad copy
	ECO_BAD_SOURCE=$(ECO_FIXTURE)/route.odb ECO_BAD_COPY=$$work/bad.odb ECO_CHECK_WINDOW="$$window" \
	    ECO_TOUCHED_NETS=$(ECO_FIXTURE)/route/touched_nets.txt $(ECO_OPENROAD) tests/cases/eco_route_check_shape.tcl \
	    > $$work/bad_copy.log 2>&1 || { tail -5 $$work/bad_copy.log >&2; exit 1; }
	shape=$$(sed -n "s/^eco-route-check-shape: //p" $$work/bad_copy.log)
	[ -n "$$shape" ] || { echo "test-eco-route-check: no shape was added, see $$work/bad_copy.log" >&2; exit 1; }
	echo "test-eco-route-check: bad: $$shape"

	# Require a new marker at the shape
	if check $$work/bad.odb bad; then
	    echo "test-eco-route-check: the copy with the added shape passed the rule check" >&2
	    exit 1
	fi
	grep -q "new rule markers in the ECO's window" $$work/bad.log || \
	    { echo "test-eco-route-check: the copy failed for another reason" >&2; tail -5 $$work/bad.log >&2; exit 1; }
	grep "check_drc in\|new marker" $$work/bad.log | head -5 | cut -c1-200 | sed "s/^/test-eco-route-check: bad: /"
	python3 tests/eco_marker_at.py "$$shape" $$work/bad.log | sed "s/^/test-eco-route-check: /"
	echo "test-eco-route-check: the rule check failed on the added shape as expected"

# Show the compare passing on the test ECO's final DEF and failing on a copy with a held M5 wire moved by 80 nm, on
# one with a cell added and on one without the reserved M2 of a revision cell that the ECO leaves open
test-eco-compare:
	$(MAKE) --no-print-directory eco-final $(ECO_FIXTURE_SETTINGS)
	work=$(ECO_FIXTURE)/test_compare
	rm -rf $$work
	mkdir -p $$work
	compare() {
	    echo "test-eco-compare: $$2"
	    $(ECO_FIXTURE_ENV) python3 scripts/eco_compare.py $(ECO_FIXTURE)/route/input.def $$1 \
	        --touched $(ECO_FIXTURE)/route/touched_nets.txt > $$work/$$2.log 2>&1
	}

	# Compare the test ECO as it was built
	if ! compare $(ECO_FIXTURE)/final.def good; then
	    tail -10 $$work/good.log >&2
	    echo "test-eco-compare: the test ECO failed the compare" >&2
	    exit 1
	fi
	grep "^eco_compare: \(changed shapes\|PASS\)" $$work/good.log | sed "s/^/test-eco-compare: good: /"

	# Write the bad copies
	python3 tests/eco_bad_copy.py wire $(ECO_FIXTURE)/final.def $$work/bad_m5.def --layer M5 --shift 80 \
	    --touched $(ECO_FIXTURE)/route/touched_nets.txt | sed "s/^/test-eco-compare: /"
	python3 tests/eco_bad_copy.py cell $(ECO_FIXTURE)/final.def $$work/bad_cell.def --pattern 'spare_[0-9]+_[0-9]+_high' \
	    | sed "s/^/test-eco-compare: /"
	reserved=$$(grep -m 1 "^ *- LAYER M2 + COMPONENT " $(ECO_FIXTURE)/final.def || true)
	[ -n "$$reserved" ] || { echo "test-eco-compare: $(ECO_FIXTURE)/final.def has no reserved M2 left" >&2; exit 1; }
	line="$$reserved" awk '$$0 == ENVIRON["line"] && !done { done = 1; next } /^BLOCKAGES [0-9]+ ;$$/ { $$2 = $$2 - 1 } { print }' \
	    $(ECO_FIXTURE)/final.def > $$work/bad_blockage.def
	echo "test-eco-compare: removed from $$work/bad_blockage.def:$$reserved"

	# Require each to fail for its own reason, not with an error
	status=0
	for entry in "bad_m5:shapes changed on held layers: .*forbidden" "bad_cell:cells added: 1 .forbidden" \
	    "bad_blockage:blockages added or removed: 1 .forbidden"; do
	    name=$${entry%%:*}
	    reason=$${entry#*:}
	    code=0
	    compare $$work/$$name.def $$name || code=$$?
	    if [ $$code -ne 1 ]; then
	        echo "test-eco-compare: $$name exited with $$code, 1 expected; see $$work/$$name.log" >&2
	        status=1
	    elif ! grep -q "^eco_compare: $$reason" $$work/$$name.log; then
	        echo "test-eco-compare: $$name failed for another reason than '$$reason'; see $$work/$$name.log" >&2
	        status=1
	    else
	        grep -A1 "^eco_compare: $$reason" $$work/$$name.log | cut -c1-160 | sed "s/^/test-eco-compare: $$name: /"
	        echo "test-eco-compare: $$name failed the compare as expected"
	    fi
	done
	exit $$status

# Show the register proof passing on the test ECO's final netlist and giving DIFFERS on four bad copies
# In the first, the spare inverter of bit 2 takes the tie-high. In the second, bit 1's load takes bit 2's tie-high.
# In the third, the clock pin of reg_rdata[2]'s flip-flop is on a leaf of net_clk's tree. In the fourth, the spare
# flip-flop of lock_steady takes its own QN as its next state.
test-eco-proof:
	$(MAKE) --no-print-directory eco-src eco-final $(ECO_FIXTURE_SETTINGS)
	work=$(ECO_FIXTURE)/test_proof
	rm -rf $$work
	mkdir -p $$work/good $$work/bad_gate $$work/bad_tie $$work/bad_clock $$work/bad_steady
	netlist=$(ECO_FIXTURE)/final.v
	proof() {
	    echo "test-eco-proof: $$2"
	    $(call eco_proof,$(ECO_FIXTURE)) --netlist $$1 --out $$work/$$2 --lib-folder $$work/lib > $$work/$$2/proof.log 2>&1
	}

	# Prove the test ECO as it was built
	if ! proof $$netlist good; then
	    grep "^eco-proof: \(DIFFERS\|ERROR\|[0-9]* points\)" $$work/good/proof.log | cut -c1-200 >&2
	    echo "test-eco-proof: the test ECO failed the proof, see $$work/good/proof.log" >&2
	    exit 1
	fi
	grep "^eco-proof: \(PROVED\|[0-9]* points\)" $$work/good/proof.log | cut -c1-160 | sed "s/^/test-eco-proof: good: /"

	# Write the bad copies
	leaf=$$(grep -o -m 1 "clknet_[0-9_]*_net_clk" $$netlist || true)
	[ -n "$$leaf" ] || { echo "test-eco-proof: $$netlist has no net_clk leaf" >&2; exit 1; }
	python3 tests/eco_bad_copy.py pin $$netlist $$work/bad_gate/final.v --instance '^spare_' \
	    --on 'u_reg_if.g_version[2].u_bit.low' --to 'u_reg_if.g_version[2].u_bit.high' | sed "s/^/test-eco-proof: /"
	python3 tests/eco_bad_copy.py pin $$netlist $$work/bad_tie/final.v \
	    --on 'u_reg_if.g_version[1].u_bit.low' --to 'u_reg_if.g_version[2].u_bit.high' | sed "s/^/test-eco-proof: /"
	python3 tests/eco_bad_copy.py pin $$netlist $$work/bad_clock/final.v --instance '^reg_rdata\[2\]\$$' --pin CLK \
	    --to $$leaf | sed "s/^/test-eco-proof: /"
	steady=$$(sed -n 's/^eco: register u_reg_if.lock_steady is \([^,]*\),.*/\1/p' $(ECO_FIXTURE)/route/edit.log)
	[ -n "$$steady" ] || { echo "test-eco-proof: the edit log names no flip-flop for lock_steady" >&2; exit 1; }
	python3 tests/eco_bad_copy.py pin $$netlist $$work/bad_steady/final.v --instance "^$$steady\$$" --pin D \
	    --to eco_lock_steady_n | sed "s/^/test-eco-proof: /"

	# Require DIFFERS at the expected register and no error
	status=0
	for entry in "bad_gate:reg_rdata\[2\]" "bad_tie:reg_rdata\[1\]" "bad_clock:reg_rdata\[2\]" \
	    "bad_steady:spare_[0-9_]*_flop[0-9]* (u_reg_if.lock_steady)"; do
	    name=$${entry%%:*}
	    register=$${entry#*:}
	    log=$$work/$$name/proof.log
	    if proof $$work/$$name/final.v $$name; then
	        echo "test-eco-proof: $$name passed the proof" >&2
	        status=1
	        continue
	    fi
	    grep "^eco-proof: \(DIFFERS\|ERROR\|[0-9]* points\)" $$log | cut -c1-200 | sed "s/^/test-eco-proof: $$name: /" || true
	    if grep -q "^eco-proof: ERROR" $$log; then
	        echo "test-eco-proof: $$name failed with an error, not with DIFFERS" >&2
	        status=1
	    elif ! grep -q "^eco-proof: DIFFERS $$register[\$$: ]" $$log; then
	        echo "test-eco-proof: $$name gave no DIFFERS at $$register" >&2
	        status=1
	    else
	        echo "test-eco-proof: $$name failed with DIFFERS as expected"
	    fi
	done
	exit $$status
