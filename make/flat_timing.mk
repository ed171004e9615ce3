# Flat timing across both levels

FLAT := build/flat
FLAT_MODES := func shift
FLAT_CORNERS := SS FF
FLAT_SESSIONS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(mode)_$(corner)))

# Judge the final netlists and SPEF unless these name others
FLAT_SLICE_NETLIST ?= $(SLICE)/final.v
FLAT_TOP_NETLIST ?= $(TOP)/final.v
FLAT_SLICE_SPEF ?= $(SLICE)/final.spef
FLAT_TOP_SPEF ?= $(TOP)/final.spef
FLAT_SPEF ?= 1
FLAT_IDEAL_CLOCKS ?= 0
# Two sessions run side by side on one thread each
FLAT_JOBS ?= 2
FLAT_THREADS ?= 1

FLAT_ENV := FLAT_SLICE_NETLIST=$(FLAT_SLICE_NETLIST) FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) \
    FLAT_SLICE_SPEF=$(FLAT_SLICE_SPEF) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) FLAT_SPEF=$(FLAT_SPEF) FLAT_IDEAL_CLOCKS=$(FLAT_IDEAL_CLOCKS)
FLAT_STA := sta -no_init -no_splash -threads $(FLAT_THREADS) -exit scripts/flat_timing.tcl

.PHONY: flat-timing flat-timing-sessions test-flat-timing flat-netlists flat-timing-reference $(addprefix flat-timing-,$(FLAT_SESSIONS))

# Time every mode and corner, and show the check failing on its bad cases
flat-timing:
	mkdir -p $(FLAT)
	start=$$(date +%s)
	status=0
	$(MAKE) --no-print-directory -k -j $(FLAT_JOBS) flat-timing-sessions || status=1
	for session in $(FLAT_SESSIONS); do
	    summary=$(FLAT)/$$session/summary.txt
	    if [ -f $$summary ]; then
	        head -1 $$summary
	    else
	        echo "flat $${session/_/ }: no summary, the session did not finish"
	        status=1
	    fi
	done
	$(MAKE) --no-print-directory test-flat-timing || status=1
	echo "flat-timing: $$(( $$(date +%s) - start )) s, $$([ $$status = 0 ] && echo passed || echo FAILED)"
	exit $$status

flat-timing-sessions: $(addprefix flat-timing-,$(FLAT_SESSIONS))

# One sta session a mode and corner
$(addprefix flat-timing-,$(FLAT_SESSIONS)): flat-timing-%:
	mkdir -p $(FLAT)/$*
	session=$*
	echo "flat-timing: starting $$session"
	start=$$(date +%s)
	status=0
	$(FLAT_ENV) FLAT_MODE=$${session%_*} FLAT_CORNER=$${session#*_} FLAT_OUT=$(FLAT)/$$session \
	    $(FLAT_STA) > $(FLAT)/$$session/flat.log 2>&1 || status=$$?
	grep "^flat check\|^flat [a-z]* [A-Z]*:" $(FLAT)/$$session/flat.log | sed "s/^/$$session: /"
	echo "flat-timing: $$session took $$(( $$(date +%s) - start )) s, exit $$status"
	grep -q "^flat [a-z]* [A-Z]*: .*, passed$$" $(FLAT)/$$session/flat.log && [ $$status = 0 ]

# Show the check failing on its three bad cases, side by side
# A heavy load on one boundary net must fail the setup and boundary rules, turn its own path negative and be listed
# among the boundary paths. Leaving out the SPEF of one slice copy must fail the annotation rule with partially
# annotated drivers at that slice's pins. Shift with the kit's clock gate arcs must fail the gates and constrained
# rules, and one kit clock gate alone must show why. A crash or a rule that is not reached fails the test.
test-flat-timing:
	mkdir -p $(FLAT)/bad_boundary_load $(FLAT)/bad_spef_left_out $(FLAT)/bad_kit_gates $(FLAT)/gate_case
	echo "test-flat-timing: running func SS with tests/cases/flat_boundary_load.tcl, func FF without the SPEF of u_slice3,"
	echo "test-flat-timing: shift FF with the kit's clock gate arcs, and the clock gate case"
	load=$(FLAT)/bad_boundary_load/flat.log
	spef=$(FLAT)/bad_spef_left_out/flat.log
	gates=$(FLAT)/bad_kit_gates/flat.log
	for liberty in kit copy; do
	    GATE_LIBERTY=$$liberty GATE_OUT=$(FLAT)/gate_case sta -no_init -no_splash -exit tests/cases/flat_gate.tcl
	done > $(FLAT)/gate_case/gate.log 2>&1 &
	case_pid=$$!
	$(FLAT_ENV) FLAT_MODE=shift FLAT_CORNER=FF FLAT_OUT=$(FLAT)/bad_kit_gates FLAT_KIT_GATES=1 $(FLAT_STA) > $$gates 2>&1 &
	gates_pid=$$!
	$(FLAT_ENV) FLAT_MODE=func FLAT_CORNER=SS FLAT_OUT=$(FLAT)/bad_boundary_load FLAT_CASE=tests/cases/flat_boundary_load.tcl \
	    $(FLAT_STA) > $$load 2>&1 &
	load_pid=$$!
	$(FLAT_ENV) FLAT_MODE=func FLAT_CORNER=FF FLAT_OUT=$(FLAT)/bad_spef_left_out FLAT_SPEF_LEAVE_OUT=u_slice3 \
	    $(FLAT_STA) > $$spef 2>&1 &
	spef_pid=$$!
	load_status=0
	spef_status=0
	gates_status=0
	case_status=0
	wait $$load_pid || load_status=$$?
	wait $$spef_pid || spef_status=$$?
	wait $$gates_pid || gates_status=$$?
	wait $$case_pid || case_status=$$?
	status=0
	miss() {
	    echo "test-flat-timing: $$1" >&2
	    status=1
	}
	grep "^flat check\|^flat: case\|^flat func SS:" $$load | sed "s/^/boundary load: /"
	[ $$load_status != 0 ] || miss "the boundary load passed"
	for rule in setup boundary; do
	    grep -q "^flat check $$rule: FAILED" $$load || miss "the boundary load did not fail the $$rule rule"
	done
	grep -q "^flat check sections: ok" $$load || miss "a report section of the boundary load is missing"
	after=$$(sed -n 's/^flat: case paths .* ps before, \(.*\) ps after$$/\1/p' $$load)
	awk -v slack="$$after" 'BEGIN { exit !(slack != "" && slack != "none" && slack < 0) }' || \
	    miss "the boundary load's path did not turn negative ($$after ps)"
	grep -q "u_slice2/ld_data\[5\] (scu_slice)" $(FLAT)/bad_boundary_load/boundary_setup.rpt || \
	    miss "the boundary load's path is not among the boundary paths"
	grep "^flat check\|^flat func FF:" $$spef | sed "s/^/SPEF left out: /"
	[ $$spef_status != 0 ] || miss "the run without the SPEF of u_slice3 passed"
	grep -q "^flat check annotation: FAILED ([0-9]* unannotated and [1-9][0-9]* partially annotated" $$spef || \
	    miss "the run without the SPEF of u_slice3 did not fail the annotation rule with partially annotated drivers"
	grep -q "^flat check sections: ok" $$spef || miss "a report section of the run without the SPEF of u_slice3 is missing"
	grep "^flat check\|^flat shift FF:" $$gates | sed "s/^/kit's clock gates: /"
	[ $$gates_status != 0 ] || miss "the run with the kit's clock gate arcs passed"
	grep -q "^flat check gates: FAILED ([0-9]* clock gates, [0-9]* with an untimed ENA, [1-9][0-9]* registers behind them, [1-9][0-9]* untimed)" $$gates || \
	    miss "the run with the kit's clock gate arcs did not fail the gates rule with unclocked registers"
	grep -q "^flat check constrained: FAILED ([0-9]* unconstrained endpoints, [1-9][0-9]* of them not listed" $$gates || \
	    miss "the run with the kit's clock gate arcs did not fail the constrained rule with unlisted endpoints"
	grep -q "^flat check sections: ok" $$gates || miss "a report section of the run with the kit's clock gate arcs is missing"
	grep "^flat gate case" $(FLAT)/gate_case/gate.log | sed "s/^/clock gate case: /"
	[ $$case_status = 0 ] && grep -q "^flat gate case: kit Liberty, u_gated/D has 0 setup paths" $(FLAT)/gate_case/gate.log && \
	    grep -q "^flat gate case: copy Liberty, u_gated/D has [1-9][0-9]* setup paths" $(FLAT)/gate_case/gate.log || \
	    miss "the clock gate case did not show the kit's arcs leaving the register untimed and the copy timing it"
	[ $$status = 0 ] && echo "test-flat-timing: the three bad cases failed and the clock gate case passed, as expected"
	exit $$status

# Compare the registers that the port budgets count from with those of the top alone
# The flat sessions must have run. The top is read from its database with the slice as its timing model.
FLAT_TOP_ODB ?= $(TOP)/final.odb

flat-timing-reference:
	status=0
	for session in $(FLAT_SESSIONS); do
	    test -f $(FLAT)/$$session/flat.log || { echo "flat-timing-reference: $(FLAT)/$$session/flat.log is missing" >&2; status=1; continue; }
	    FLAT_TOP_ODB=$(FLAT_TOP_ODB) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) FLAT_MODE=$${session%_*} CORNER=$${session#*_} \
	        $(MAKE) --no-print-directory top-script SCRIPT=scripts/flat_timing_reference.tcl THREADS=2 2>&1 | \
	        grep "^flat: .* port budgets count from" > $(FLAT)/$$session/reference.txt || true
	    grep "^flat: .* port budgets count from" $(FLAT)/$$session/flat.log > $(FLAT)/$$session/flat_reference.txt || true
	    if [ -s $(FLAT)/$$session/reference.txt ] && cmp -s $(FLAT)/$$session/reference.txt $(FLAT)/$$session/flat_reference.txt; then
	        echo "flat-timing-reference: $$session same registers as the top alone ($$(wc -l < $(FLAT)/$$session/reference.txt) clocks)"
	    else
	        echo "flat-timing-reference: $$session differs from the top alone"
	        diff $(FLAT)/$$session/reference.txt $(FLAT)/$$session/flat_reference.txt | sed "s/^/  /"
	        status=1
	    fi
	done
	exit $$status

# Write netlists and estimated SPEF of earlier stages for development runs
# The SPEF comes from OpenROAD's placement estimate, not from extraction, and only exercises the reading of parasitics.
FLAT_SLICE_STAGE ?= place
FLAT_TOP_STAGE ?= place

flat-netlists:
	mkdir -p $(FLAT)
	for level in slice top; do
	    stage=$$([ $$level = slice ] && echo $(FLAT_SLICE_STAGE) || echo $(FLAT_TOP_STAGE))
	    odb=build/scu_$$level/$$stage.odb
	    test -f $$odb || { echo "flat-netlists: $$odb does not exist" >&2; exit 1; }
	    script=$(FLAT)/write_$$level.tcl
	    echo "source flow/libraries.tcl" > $$script
	    echo "read_db $$odb" >> $$script
	    echo "write_verilog $(FLAT)/$${level}_$$stage.v" >> $$script
	    echo "set_parasitics" >> $$script
	    echo "estimate_parasitics -placement -spef_file $(FLAT)/$${level}_$$stage.spef" >> $$script
	    $(MAKE) --no-print-directory $$level-script SCRIPT=$$script THREADS=2 > $(FLAT)/write_$$level.log 2>&1
	    echo "flat-netlists: $(FLAT)/$${level}_$$stage.v and $(FLAT)/$${level}_$$stage.spef from $$odb"
	done
