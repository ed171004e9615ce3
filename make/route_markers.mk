# Router markers for the run record
# Sign-off's routing check runs the router's checker afresh and leaves out the false markers at its tiles' edges. This
# target writes the markers of a bare check_drc over each final layout, by rule, layer and stage, for the run record.

ROUTE_CHECK := build/route_markers
ROUTE_CHECK_RUN := openroad -no_init -exit -threads 2
# Three tilings place every point of the die away from the tiles' edges in at least one run
ROUTE_CHECK_SHIFTS := 0 2 4

.PHONY: route-markers

# Check one database in each tiling and judge the markers: route_check_level LEVEL DATABASE STAGE_FOLDER OUTPUT
# A whole top check holds up to 20 GB, so the runs go one at a time.
define route_check_level
	reports=""
	for shift in $(ROUTE_CHECK_SHIFTS); do
	    report=$(4)_$$shift.rpt
	    if ! CHECK_DB=$(2) CHECK_REPORT=$$report CHECK_SHIFT=$$shift $(ROUTE_CHECK_RUN) scripts/route_check.tcl > $(4)_$$shift.log 2>&1; then
	        echo "route-check: $(1): check_drc failed with the tiles moved by $$shift gcells, see $(4)_$$shift.log" >&2
	        exit 1
	    fi
	    grep "^route-check:" $(4)_$$shift.log
	    reports="$$reports $$report"
	done
	$(ROUTE_CHECK_RUN) -python scripts/route_check.py $(1) $(2) $(3) $(4).txt $$reports 2>&1 | tee $(4).log | grep "^route-check:"
endef

# Sort the markers of the final databases of the slice and the top
# The target depends on the files alone, so it never starts a layout stage, and names a file that is missing.
route-markers: $(wildcard $(SLICE)/final.odb $(TOP)/final.odb) scripts/route_check.tcl scripts/route_check.py
	for database in $(SLICE)/final.odb $(TOP)/final.odb; do
	    test -f $$database || { echo "route-markers: $$database does not exist, build its layout first" >&2; exit 1; }
	done
	mkdir -p $(ROUTE_CHECK)
	status=0
	( $(call route_check_level,scu_slice,$(SLICE)/final.odb,$(SLICE),$(ROUTE_CHECK)/scu_slice) ) || status=1
	( $(call route_check_level,scu_top,$(TOP)/final.odb,$(TOP),$(ROUTE_CHECK)/scu_top) ) || status=1
	exit $$status
