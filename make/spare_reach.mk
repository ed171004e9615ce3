# Spare cell reach

SPARE_REACH := build/spare_reach
SPARE_REACH_RUN := openroad -no_init -exit -threads 4 -python scripts/spare_reach.py

.PHONY: spare-reach test-spare-reach

# Measure the final databases of the slice and the top
# The target depends on the files alone, so it never starts a layout stage, and names a file that is missing.
spare-reach: $(wildcard $(SLICE)/final.odb $(TOP)/final.odb) scripts/spare_reach.py
	for database in $(SLICE)/final.odb $(TOP)/final.odb; do
	    test -f $$database || { echo "spare-reach: $$database does not exist, build its layout first" >&2; exit 1; }
	done
	levels="scu_slice=$(SLICE)/final.odb scu_top=$(TOP)/final.odb"
	mkdir -p $(SPARE_REACH)
	status=0
	for entry in $$levels; do
	    level=$${entry%%=*}
	    rm -f $(SPARE_REACH)/$$level.txt
	    if ! $(SPARE_REACH_RUN) $${entry#*=} $(SPARE_REACH)/$$level.txt $$level 2>&1 \
	        | tee $(SPARE_REACH)/$$level.log | grep "^spare-reach:"; then
	        echo "spare-reach: $$level could not be measured, see $(SPARE_REACH)/$$level.log" >&2
	        status=1
	    fi
	done
	exit $$status

# Show the measurement failing on bad inputs
# Two copies of the top's final database are written here: one with every inverter spare's input cut from its tie
# net, so no inverter is left unused, and one without any spare cell or tie. A third case names a database that does
# not exist. A case passes only if the script exits with an error for that reason and writes no report.
test-spare-reach: $(wildcard $(TOP)/final.odb) scripts/spare_reach.py
	test -f $(TOP)/final.odb || { echo "test-spare-reach: $(TOP)/final.odb does not exist, build the top first" >&2; exit 1; }
	mkdir -p $(SPARE_REACH)

	# Write the bad copies
	cat > $(SPARE_REACH)/bad_copy.tcl <<'EOF'
	read_db $$::env(SOURCE)
	set block [ord::get_db_block]
	set changed 0
	foreach inst [$$block getInsts] {
	    set name [$$inst getName]
	    if {$$::env(CASE) eq "no_free_inverter" && [regexp {^spare_\d+_\d+_inv\d+$$} $$name]} {
	        $$inst setDoNotTouch 0
	        foreach iterm [$$inst getITerms] {
	            if {[$$iterm isInputSignal] && [$$iterm getNet] ne "NULL"} {
	                [$$iterm getNet] setDoNotTouch 0
	                $$iterm disconnect
	                incr changed
	            }
	        }
	    } elseif {$$::env(CASE) eq "no_spares" && [regexp {^spare_\d+_\d+_} $$name]} {
	        $$inst setDoNotTouch 0
	        foreach iterm [$$inst getITerms] {
	            if {[$$iterm getNet] ne "NULL"} {
	                [$$iterm getNet] setDoNotTouch 0
	            }
	        }
	        odb::dbInst_destroy $$inst
	        incr changed
	    }
	}
	if {$$changed == 0} {
	    error "test-spare-reach: $$::env(CASE): nothing changed in $$::env(SOURCE)"
	}
	write_db $$::env(COPY)
	puts "test-spare-reach: $$::env(CASE): $$changed [expr {$$::env(CASE) eq {no_spares} ? {cells removed} : {inputs cut}}], $$::env(COPY)"
	EOF
	for name in no_free_inverter no_spares; do
	    CASE=$$name SOURCE=$(TOP)/final.odb COPY=$(SPARE_REACH)/bad_$$name.odb openroad -no_init -exit -threads 4 \
	        $(SPARE_REACH)/bad_copy.tcl 2>&1 | grep "^test-spare-reach:"
	done

	# Run the measurement on each bad input
	status=0
	bad_case() {
	    local name=$$1 database=$$2 reason=$$3 log=$(SPARE_REACH)/bad_$$1.log
	    echo "test-spare-reach: running $$name"
	    rm -f $(SPARE_REACH)/bad_$$name.txt
	    if $(SPARE_REACH_RUN) $$database $(SPARE_REACH)/bad_$$name.txt bad_$$name > $$log 2>&1; then
	        echo "test-spare-reach: $$name was measured without an error, see $$log" >&2
	        status=1
	    elif ! grep -q "^spare-reach: FAILED, .*$$reason" $$log; then
	        echo "test-spare-reach: $$name failed for another reason than '$$reason', see $$log" >&2
	        status=1
	    elif [ -e $(SPARE_REACH)/bad_$$name.txt ]; then
	        echo "test-spare-reach: $$name failed but wrote $(SPARE_REACH)/bad_$$name.txt" >&2
	        status=1
	    else
	        echo "test-spare-reach: $$name failed as expected: $$(grep "^spare-reach: FAILED" $$log)"
	    fi
	}
	bad_case no_free_inverter $(SPARE_REACH)/bad_no_free_inverter.odb "no unused inverter spare left"
	bad_case no_spares $(SPARE_REACH)/bad_no_spares.odb "has no spare group"
	bad_case missing $(SPARE_REACH)/missing.odb "does not exist"
	if [ $$status -ne 0 ]; then
	    echo "test-spare-reach: FAILED" >&2
	    exit 1
	fi
	echo "test-spare-reach: every bad input failed the measurement"
