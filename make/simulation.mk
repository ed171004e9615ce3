# Scan shift and four-state simulations

SIMCHECK := build/simcheck
SCAN_SIM := scripts/scan_shift_sim.sh
FOUR_STATE_SIM := scripts/four_state_sim.sh

.PHONY: scan-netlists scan-shift-slice scan-shift-top test-scan-shift test-scan-shift-slice test-scan-shift-top
.PHONY: four-state test-four-state

# Judge the final netlists, or with SCAN_STAGE=place the netlists that scan-netlists writes from the placed databases
# The flow reports its chain lengths at global placement. scan-netlists keeps a copy of those lines beside each
# netlist, because the flow's own log moves on with its next run.
SCAN_STAGE ?= final
ifeq ($(SCAN_STAGE),final)
SCAN_SLICE_NETLIST := $(SLICE)/final.v
SCAN_TOP_NETLIST := $(TOP)/final.v
SCAN_SLICE_LOG := $(SLICE)/global_place.log
SCAN_TOP_LOG := $(TOP)/global_place.log
else
SCAN_SLICE_NETLIST := $(SIMCHECK)/scu_slice_$(SCAN_STAGE).v
SCAN_TOP_NETLIST := $(SIMCHECK)/scu_top_$(SCAN_STAGE).v
SCAN_SLICE_LOG := $(SIMCHECK)/scu_slice_$(SCAN_STAGE)_scan.log
SCAN_TOP_LOG := $(SIMCHECK)/scu_top_$(SCAN_STAGE)_scan.log
endif
SCAN_ENV := SCAN_OUT=$(SIMCHECK) SCAN_SLICE_LOG=$(SCAN_SLICE_LOG) SCAN_TOP_LOG=$(SCAN_TOP_LOG)

# Failures that only a broken chain gives, as opposed to a missing file or a failed build
SCAN_CHAIN_FAULT := ^[0-9]+ .*(wrong bits|unknown bits|length differs from the flow|output never known|polarity against length)$$

# Write netlists of an earlier stage for the scan shift simulation
scan-netlists:
	test "$(SCAN_STAGE)" != final || { echo "scan-netlists: name a stage, such as SCAN_STAGE=place" >&2; exit 1; }
	mkdir -p $(SIMCHECK)
	for level in scu_slice scu_top; do
	    test -f build/$$level/$(SCAN_STAGE).odb || { echo "scan-netlists: build/$$level/$(SCAN_STAGE).odb is missing" >&2; exit 1; }
	    grep "^scan: chain" build/$$level/global_place.log > $(SIMCHECK)/$${level}_$(SCAN_STAGE)_scan.log
	done
	NETLIST_ODB=$(SLICE)/$(SCAN_STAGE).odb NETLIST_OUT=$(SCAN_SLICE_NETLIST) \
	    $(MAKE) --no-print-directory slice-script SCRIPT=scripts/scan_shift_sim_netlist.tcl THREADS=2 2>&1 | grep "^netlist:"
	NETLIST_ODB=$(TOP)/$(SCAN_STAGE).odb NETLIST_OUT=$(SCAN_TOP_NETLIST) \
	    $(MAKE) --no-print-directory top-script SCRIPT=scripts/scan_shift_sim_netlist.tcl THREADS=2 2>&1 | grep "^netlist:"

# Shift through both chains of the slice, with the broken slice netlists beside it
scan-shift-slice:
	test -f $(SCAN_SLICE_NETLIST) || { echo "scan-shift-slice: $(SCAN_SLICE_NETLIST) does not exist" >&2; exit 1; }
	mkdir -p $(SIMCHECK)
	$(MAKE) --no-print-directory test-scan-shift-slice > $(SIMCHECK)/test_scan_shift_slice.out 2>&1 &
	negative=$$!
	status=0
	$(SCAN_ENV) $(SCAN_SIM) slice slice $(SCAN_SLICE_NETLIST) || status=1
	wait $$negative || status=1
	cat $(SIMCHECK)/test_scan_shift_slice.out
	exit $$status

# Shift through all twelve chains of the top, with a broken top netlist beside it
scan-shift-top:
	for file in $(SCAN_TOP_NETLIST) $(SCAN_SLICE_NETLIST); do
	    test -f $$file || { echo "scan-shift-top: $$file does not exist" >&2; exit 1; }
	done
	mkdir -p $(SIMCHECK)
	$(MAKE) --no-print-directory test-scan-shift-top > $(SIMCHECK)/test_scan_shift_top.out 2>&1 &
	negative=$$!
	status=0
	$(SCAN_ENV) $(SCAN_SIM) top top $(SCAN_TOP_NETLIST) $(SCAN_SLICE_NETLIST) || status=1
	wait $$negative || status=1
	cat $(SIMCHECK)/test_scan_shift_top.out
	exit $$status

test-scan-shift: test-scan-shift-slice test-scan-shift-top

# Show the check failing on a slice with one scan input cut and on one with two scan inputs exchanged
test-scan-shift-slice:
	test -f $(SCAN_SLICE_NETLIST) || { echo "test-scan-shift-slice: $(SCAN_SLICE_NETLIST) does not exist" >&2; exit 1; }
	mkdir -p $(SIMCHECK)
	tclsh scripts/scan_shift_sim_break.tcl cut $(SCAN_SLICE_NETLIST) $(SIMCHECK)/scu_slice_cut.v 1500
	tclsh scripts/scan_shift_sim_break.tcl swap $(SCAN_SLICE_NETLIST) $(SIMCHECK)/scu_slice_swap.v 1000 3000
	for run in cut swap; do
	    $(SCAN_ENV) $(SCAN_SIM) slice slice_$$run $(SIMCHECK)/scu_slice_$$run.v > $(SIMCHECK)/scan_slice_$$run.out 2>&1 &
	    eval pid_$$run=$$!
	done
	status=0
	for run in cut swap; do
	    eval pid=\$$pid_$$run
	    if wait $$pid; then
	        echo "test-scan-shift-slice: the $$run slice passed the scan shift check" >&2
	        status=1
	    elif grep -qE "$(SCAN_CHAIN_FAULT)" $(SIMCHECK)/scan_slice_$$run.out; then
	        grep -E "$(SCAN_CHAIN_FAULT)|^scan-shift" $(SIMCHECK)/scan_slice_$$run.out | sed "s/^/test-scan-shift-slice: $$run: /"
	    else
	        tail -5 $(SIMCHECK)/scan_slice_$$run.out
	        echo "test-scan-shift-slice: the $$run slice failed, but on no chain" >&2
	        status=1
	    fi
	done
	test $$status -eq 0
	echo "test-scan-shift-slice: both broken slices failed as expected"

# Show the check failing on a top whose first two slices have their scan inputs exchanged
test-scan-shift-top:
	for file in $(SCAN_TOP_NETLIST) $(SCAN_SLICE_NETLIST); do
	    test -f $$file || { echo "test-scan-shift-top: $$file does not exist" >&2; exit 1; }
	done
	mkdir -p $(SIMCHECK)
	tclsh scripts/scan_shift_sim_break.tcl ports $(SCAN_TOP_NETLIST) $(SIMCHECK)/scu_top_ports.v u_slice0 u_slice1
	if $(SCAN_ENV) $(SCAN_SIM) top top_ports $(SIMCHECK)/scu_top_ports.v $(SCAN_SLICE_NETLIST) > $(SIMCHECK)/scan_top_ports.out 2>&1; then
	    echo "test-scan-shift-top: the top with exchanged slice scan inputs passed the scan shift check" >&2
	    exit 1
	fi
	for chain in 0 1 2 3; do
	    grep -qE "^$$chain .*wrong bits$$" $(SIMCHECK)/scan_top_ports.out || {
	        tail -20 $(SIMCHECK)/scan_top_ports.out
	        echo "test-scan-shift-top: chain $$chain did not show wrong bits" >&2
	        exit 1
	    }
	done
	grep -E "$(SCAN_CHAIN_FAULT)|^scan-shift" $(SIMCHECK)/scan_top_ports.out | sed "s/^/test-scan-shift-top: /"
	echo "test-scan-shift-top: the broken top failed as expected"

# Four-state simulation of the top's RTL from reset, then the same with the register acknowledge left unreset
four-state:
	mkdir -p $(SIMCHECK)
	$(FOUR_STATE_SIM) rtl
	$(MAKE) --no-print-directory test-four-state

test-four-state:
	mkdir -p $(SIMCHECK)
	if $(FOUR_STATE_SIM) no_ack_reset tests/cases/four_state_no_ack_reset.patch > $(SIMCHECK)/four_state_no_ack_reset.out 2>&1; then
	    echo "test-four-state: the RTL without the acknowledge reset passed" >&2
	    exit 1
	fi
	grep -q "RTL mutated by" $(SIMCHECK)/four_state_no_ack_reset.out || { cat $(SIMCHECK)/four_state_no_ack_reset.out; exit 1; }
	grep -qE "^reg_ack +control .*FAIL" $(SIMCHECK)/four_state_no_ack_reset/run.log || {
	    tail -20 $(SIMCHECK)/four_state_no_ack_reset.out
	    echo "test-four-state: the mutant failed, but not on reg_ack" >&2
	    exit 1
	}
	grep -E "FAIL" $(SIMCHECK)/four_state_no_ack_reset/run.log | sed "s/^/test-four-state: /"
	echo "test-four-state: the RTL without the acknowledge reset failed as expected"
