# Revision B of the top: a metal-only ECO on the base's final database

REVB := build/scu_top_revb
REVB_SRC := $(REVB)/src
REVB_PATCH := eco/revb.patch
REVB_RTL := $(patsubst %,$(REVB_SRC)/%,$(TOP_SYNTH_RTL))

.PHONY: revb revb-src revb-synth revb-connect revb-route revb-final revb-gds

revb: revb-gds

# Copy the RTL and the testbench, apply the patch and describe the patched design for sign-off
revb-src:
	rm -rf $(REVB_SRC)
	mkdir -p $(REVB_SRC)
	cp -r rtl tb $(REVB_SRC)/
	patch -s -p1 -d $(REVB_SRC) < $(REVB_PATCH)
	python3 scripts/revb_design.py designs/scu_top.json $(REVB_SRC) eco/revb_tests.txt > $(REVB)/design.json
	echo "revb: $(REVB_PATCH) applied to a copy in $(REVB_SRC)"

# Synthesize the patched copy as the top is synthesized
revb-synth: revb-src
	DESIGN=scu_top OUT=$(REVB) RTL="$(REVB_RTL)" ABC_SOP_BALANCING=0 BLACKBOXES="$(TOP_SRAM) scu_pll scu_slice $(SLICE_SRAM)" \
	BLACKBOX_LIBS="$(LIBERTY)/$(TOP_SRAM).lib views/scu_pll_SS.lib $(LIBERTY)/$(SLICE_SRAM).lib" \
	$(RUN) $(REVB)/synth.stamp $(REVB_RTL) views/scu_pll_SS.lib flow/synth.tcl -- yosys -c flow/synth.tcl
	grep -E "cells$$" $(REVB)/synth_stat.txt | tail -1 | awk '{print "synth: revision B has " $$1 " cells"}'

# Connect the spares on the base's final database and route only the nets that change
# Every other net is held as it is, and the step fails on any change outside V1 to M4 (scripts/eco_compare.py).
REVB_THREADS := 4
revb-route: top-final
	mkdir -p $(REVB)
	$(TOP_ENV) THREADS=$(REVB_THREADS) $(RUN) $(REVB)/route.stamp $(TOP)/final.odb eco/revb_connect.tcl eco/revb_avoid.txt scripts/eco_route.py \
	    scripts/eco_def.py scripts/eco_compare.py flow/eco_route.tcl -- \
	    python3 scripts/eco_route.py $(TOP)/final.odb eco/revb_connect.tcl $(REVB)/route.odb --work $(REVB)/route --keep-high --avoid eco/revb_avoid.txt
	grep "^eco" $(REVB)/route.log | tail -12

# Extract and time revision B, and write its final files
revb-final: revb-route
	$(TOP_ENV) OUT=$(REVB) CORNERS="SS FF" $(RUN) $(REVB)/final.stamp $(REVB)/route.odb $(SLICE_VIEWS) $(LIBRARIES) flow/extract.tcl eco/revb_extraction_copy.tcl \
	    constraints/scu_top.sdc -- scripts/revb_final.sh $(OPENROAD_TOP)
	grep "^eco:" $(REVB)/final.log

revb-gds: revb-final slice-gds
	$(TOP_ENV) OUT=$(REVB) $(RUN) $(REVB)/gds.stamp $(REVB)/final.def $(SLICE)/final.gds scripts/write_gds.sh -- \
	    scripts/write_gds.sh $(REVB) scu_top $(SLICE)/final.gds
	grep "^gds:" $(REVB)/gds.log | tail -1

# Run the project's checks on revision B: PLL rules, flat timing with the slices, scan shift, four-state, the
# proof of the registers that the ECO reaches (make/revb_proof.mk) and the proof of LOCK_LOST at an accepted CLEAR
# Chain 11 holds three more flip-flops than the base's flow reported, and the scan shift test is held to that.
REVB_SIMCHECK := build/simcheck_revb
.PHONY: revb-checks
revb-checks: revb-gds
	status=0
	mkdir -p $(REVB_SIMCHECK)
	sed -E 's/^(scan: chain 11 in the reg domain has )([0-9]+)( flops)$$/echo "\1$$((\2 + 3))\3"/e' $(TOP)/global_place.log \
	    > $(REVB_SIMCHECK)/scan.log
	grep -q "^scan: chain 11 " $(REVB_SIMCHECK)/scan.log || { echo "revb-checks: no chain 11 in the base's log" >&2; exit 1; }
	for check in check-pll check-ir-pll check-vt-top check-outline-top; do
	    echo "revb-checks: $$check"
	    $(MAKE) --no-print-directory $$check ODB=$(REVB)/final.odb LAYOUT_CHECKS=build/layoutcheck_revb || status=1
	done
	echo "revb-checks: flat-timing"
	$(MAKE) --no-print-directory flat-timing FLAT=build/flat_revb FLAT_TOP_NETLIST=$(REVB)/final.v FLAT_TOP_SPEF=$(REVB)/final.spef || status=1
	echo "revb-checks: scan-shift-top"
	$(MAKE) --no-print-directory scan-shift-top SIMCHECK=$(REVB_SIMCHECK) SCAN_TOP_NETLIST=$(REVB)/final.v \
	    SCAN_TOP_LOG=$(REVB_SIMCHECK)/scan.log || status=1
	echo "revb-checks: four-state"
	FOUR_STATE_DESIGN=$(REVB)/design.json FOUR_STATE_OUT=$(REVB_SIMCHECK) $(FOUR_STATE_SIM) revb || status=1
	echo "revb-checks: revb-proof"
	$(MAKE) --no-print-directory revb-proof || status=1
	echo "revb-checks: revb-lock-proof"
	$(MAKE) --no-print-directory revb-lock-proof || status=1
	exit $$status

# Show the ECO compare failing on revision B's DEF with one M5 wire of a held net moved by 80 nm
.PHONY: test-revb-compare
test-revb-compare:
	test -f $(REVB)/route.def || { echo "test-revb-compare: $(REVB)/route.def does not exist" >&2; exit 1; }
	python3 -c 'import re, sys; text = open(sys.argv[1]).read(); start = text.index("\nNETS "); match = re.compile(r"NEW M5 \( (\d+) ").search(text, start); open(sys.argv[2], "w").write(text[:match.start(1)] + str(int(match.group(1)) + 80) + text[match.end(1):])' \
	    $(REVB)/route.def $(REVB)/bad_m5.def
	if $(TOP_ENV) python3 scripts/eco_compare.py $(REVB)/route/input.def $(REVB)/bad_m5.def --touched $(REVB)/route/touched_nets.txt \
	    > $(REVB)/bad_m5.log 2>&1; then
	    echo "test-revb-compare: the DEF with a moved M5 wire passed" >&2
	    exit 1
	fi
	grep -E "FAIL|M5" $(REVB)/bad_m5.log | head -5 | sed "s/^/test-revb-compare: /"
	echo "test-revb-compare: the moved M5 wire failed the compare as expected"
	# A second copy holds one cell more: a spare tie-high cell copied beside itself
	python3 -c 'import re, sys; text = open(sys.argv[1]).read(); match = re.search(r"^ *- spare_00_06_high .*$$", text, re.M); count = re.search(r"^COMPONENTS (\d+) ;", text, re.M); text = text[:match.end()] + "\n" + match.group(0).replace("spare_00_06_high", "spare_00_06_high_copy") + text[match.end():]; open(sys.argv[2], "w").write(text.replace(count.group(0), "COMPONENTS %d ;" % (int(count.group(1)) + 1), 1))' \
	    $(REVB)/route.def $(REVB)/bad_cell.def
	if $(TOP_ENV) python3 scripts/eco_compare.py $(REVB)/route/input.def $(REVB)/bad_cell.def --touched $(REVB)/route/touched_nets.txt \
	    > $(REVB)/bad_cell.log 2>&1; then
	    echo "test-revb-compare: the DEF with an added cell passed" >&2
	    exit 1
	fi
	grep -q "cells added" $(REVB)/bad_cell.log || { echo "test-revb-compare: the added cell failed for another reason" >&2; tail -5 $(REVB)/bad_cell.log >&2; exit 1; }
	grep -E "FAIL|cells added|spare_00_06_high_copy" $(REVB)/bad_cell.log | head -5 | sed "s/^/test-revb-compare: /"
	echo "test-revb-compare: the added cell failed the compare as expected"

# Show the rule check of revb-route failing on a corner that it must find: the ECO routed again without the last
# place of eco/revb_avoid.txt, where an earlier build of this ECO left an M3 corner spacing miss between new and held
# wiring that the route stage's router passed and sign-off's routing check found
REVB_ROUTE_CHECK := build/test_revb_route_check
.PHONY: test-revb-route-check
test-revb-route-check: top-final
	rm -rf $(REVB_ROUTE_CHECK)
	mkdir -p $(REVB_ROUTE_CHECK)
	head -n -1 eco/revb_avoid.txt > $(REVB_ROUTE_CHECK)/avoid.txt
	tail -1 eco/revb_avoid.txt | sed "s/^/test-revb-route-check: left out: /"
	if $(TOP_ENV) THREADS=$(REVB_THREADS) python3 scripts/eco_route.py $(TOP)/final.odb eco/revb_connect.tcl $(REVB_ROUTE_CHECK)/route.odb \
	    --work $(REVB_ROUTE_CHECK)/route --keep-high --avoid $(REVB_ROUTE_CHECK)/avoid.txt > $(REVB_ROUTE_CHECK)/route.log 2>&1; then
	    echo "test-revb-route-check: the ECO passed without the last avoided place" >&2
	    exit 1
	fi
	grep -q "new rule markers in the ECO's window" $(REVB_ROUTE_CHECK)/route.log || \
	    { echo "test-revb-route-check: the ECO failed for another reason" >&2; tail -5 $(REVB_ROUTE_CHECK)/route.log >&2; exit 1; }
	grep -E "new marker|FAILED" $(REVB_ROUTE_CHECK)/route.log | head -5 | sed "s/^/test-revb-route-check: /"
	python3 -c 'import re, sys; layer, x, y = sys.argv[1].split()[:3]; boxes = re.findall(r"new marker: .* on (\S+) at \(([-0-9.]+) ([-0-9.]+)\) - \(([-0-9.]+) ([-0-9.]+)\)", open(sys.argv[2]).read()); sys.exit(0 if any(found[0] == layer and float(found[1]) - 0.1 <= float(x) <= float(found[3]) + 0.1 and float(found[2]) - 0.1 <= float(y) <= float(found[4]) + 0.1 for found in boxes) else "test-revb-route-check: no new marker at the left-out place")' \
	    "$$(tail -1 eco/revb_avoid.txt)" $(REVB_ROUTE_CHECK)/route.log
	echo "test-revb-route-check: the rule check failed on the corner as expected"
