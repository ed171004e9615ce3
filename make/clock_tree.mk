# Clock tree latency and the top's cell figures

TREE_ODB ?= $(TOP)/cts.odb
TREE_SPEF ?=
TREE_OUT ?= build/tree_report
TREE_CORNERS := SS TT FF
TREE_RUN := openroad -no_init -exit -threads 2
SLICE_LATENCY ?= build/slice_latency
SLICE_LATENCY_FILES := $(foreach corner,$(TREE_CORNERS),$(SLICE_LATENCY)/scu_slice_$(corner).txt)

# Offset of the top's mean core_clk latency to the slices' registers, in ps
# Measured by make tree-report on release 1.5's tree-stage database (cts.odb, placement estimate), slices from its
# final slice layout.
TREE_REFERENCE_SS ?= 28.0
TREE_REFERENCE_FF ?= 21.2

CELLS_ODB ?= $(TOP)/final.odb
CELLS_OUT ?= build/top_cells

.PHONY: slice-latency tree-report test-tree-report top-cell-figures

# Measure the slice's own register latency below its clock pin, one corner a session
# The target depends on the files alone, so it never starts a layout stage, and names a file that is missing.
slice-latency: $(SLICE_LATENCY_FILES)

$(SLICE_LATENCY)/scu_slice_%.txt: $(wildcard $(SLICE)/final.odb $(SLICE)/final.spef) scripts/slice_clock_latency.tcl \
    scripts/clock_latency.tcl constraints/scu_slice.sdc
	for file in $(SLICE)/final.odb $(SLICE)/final.spef; do
	    test -f $$file || { echo "slice-latency: $$file does not exist, build the slice first" >&2; exit 1; }
	done
	mkdir -p $(SLICE_LATENCY)
	rm -f $@
	if ! THREADS=2 $(SLICE_ENV) CORNER=$* SLICE_LATENCY=$(SLICE_LATENCY) $(TREE_RUN) scripts/slice_clock_latency.tcl \
	    > $(SLICE_LATENCY)/scu_slice_$*.log 2>&1 || ! test -f $@; then
	    echo "slice-latency: $* could not be measured, see $(SLICE_LATENCY)/scu_slice_$*.log" >&2
	    exit 1
	fi
	grep "^slice-latency: scu_slice" $(SLICE_LATENCY)/scu_slice_$*.log

# Measure a top database at every corner: tree_corners DATABASE SPEF FOLDER
define tree_corners
	mkdir -p $(3)
	for corner in $(TREE_CORNERS); do
	    rm -f $(3)/tree_$$corner.txt
	    echo "tree-report: measuring $(1) at $$corner"
	    if ! THREADS=2 $(TOP_ENV) OUT=$(3) TREE_ODB=$(1) TREE_SPEF="$(2)" TREE_OUT=$(3) SLICE_LATENCY=$(SLICE_LATENCY) \
	        CORNER=$$corner $(TREE_RUN) scripts/clock_tree_report.tcl > $(3)/tree_$$corner.log 2>&1 || ! test -f $(3)/tree_$$corner.txt; then
	        echo "tree-report: $$corner could not be measured, see $(3)/tree_$$corner.log" >&2
	        exit 1
	    fi
	    sed -n '/^clock  /,/^core_clk against/p' $(3)/tree_$$corner.log
	done
endef

TREE_JUDGE = scripts/clock_tree_judge.py --reference SS=$(TREE_REFERENCE_SS) --reference FF=$(TREE_REFERENCE_FF)

# Report the tree's latency at three corners and judge it against the tree targets
tree-report: $(SLICE_LATENCY_FILES) scripts/clock_tree_report.tcl scripts/clock_latency.tcl scripts/clock_tree_judge.py
	test -f $(TREE_ODB) || { echo "tree-report: $(TREE_ODB) does not exist" >&2; exit 1; }
	$(call tree_corners,$(TREE_ODB),$(TREE_SPEF),$(TREE_OUT))
	$(TREE_JUDGE) $(TREE_OUT) | tee $(TREE_OUT)/tree_report.txt

# Count the top's cells by kind on one database
top-cell-figures: scripts/top_cell_figures.tcl
	test -f $(CELLS_ODB) || { echo "top-cell-figures: $(CELLS_ODB) does not exist" >&2; exit 1; }
	mkdir -p $(CELLS_OUT)
	stage=$$(basename $(CELLS_ODB) .odb)
	rm -f $(CELLS_OUT)/$$stage.txt
	if ! THREADS=1 $(TOP_ENV) OUT=$(CELLS_OUT) CELLS_ODB=$(CELLS_ODB) CELLS_OUT=$(CELLS_OUT) $(TREE_RUN) scripts/top_cell_figures.tcl \
	    > $(CELLS_OUT)/$$stage.log 2>&1 || ! test -f $(CELLS_OUT)/$$stage.txt; then
	    echo "top-cell-figures: $(CELLS_ODB) could not be counted, see $(CELLS_OUT)/$$stage.log" >&2
	    exit 1
	fi
	grep "^cells: $$stage" $(CELLS_OUT)/$$stage.txt

# Show the tree targets failing on bad inputs
# Each case runs the judge on figures that must miss one target, and passes only if that target fails. The
# figures of make tree-report on the same database are the good input. The shifted case writes a copy of the
# database with a chain of buffers ahead of the net_clk port register nearest its clock's mean.
TREE_TEST := $(TREE_OUT)/test
TREE_SHIFT_BUFFERS ?= 4

test-tree-report: scripts/clock_tree_report.tcl scripts/clock_latency.tcl scripts/clock_tree_judge.py
	for corner in $(TREE_CORNERS); do
	    if ! grep -q "^source: $(TREE_ODB) " $(TREE_OUT)/tree_$$corner.txt 2>/dev/null; then
	        echo "test-tree-report: $(TREE_OUT)/tree_$$corner.txt is not a figure of $(TREE_ODB), run make tree-report first" >&2
	        exit 1
	    fi
	done
	rm -rf $(TREE_TEST)
	mkdir -p $(TREE_TEST)
	status=0
	expect_miss() {
	    local name=$$1 target=$$2 log=$(TREE_TEST)/$$1.log
	    shift 2
	    echo "test-tree-report: running $$name"
	    if scripts/clock_tree_judge.py "$$@" > $$log 2>&1; then
	        echo "test-tree-report: $$name passed the judge, see $$log" >&2
	        status=1
	    elif ! grep -q "^tree-judge: FAIL,\? $$target" $$log; then
	        echo "test-tree-report: $$name failed, but not on '$$target', see $$log" >&2
	        status=1
	    else
	        grep "^tree-judge: FAIL,\? $$target\|^tree-judge:   over" $$log | sed "s/^/test-tree-report: $$name: /"
	    fi
	}

	# Judge the measured offsets against themselves, then against references 50 ps off
	ss=$$(awk '/^offset:/ {print $$NF}' $(TREE_OUT)/tree_SS.txt)
	ff=$$(awk '/^offset:/ {print $$NF}' $(TREE_OUT)/tree_FF.txt)
	scripts/clock_tree_judge.py --reference SS=$$ss --reference FF=$$ff $(TREE_OUT) > $(TREE_TEST)/reference_measured.log 2>&1 || true
	for corner in SS FF; do
	    if ! grep -q "^tree-judge: PASS offset core_clk $$corner" $(TREE_TEST)/reference_measured.log; then
	        echo "test-tree-report: the measured offset at $$corner does not pass against itself, see $(TREE_TEST)/reference_measured.log" >&2
	        status=1
	    fi
	done
	expect_miss reference_ss "offset core_clk SS" --reference SS=$$(echo "$$ss + 50" | bc) --reference FF=$$ff $(TREE_OUT)
	expect_miss reference_ff "offset core_clk FF" --reference SS=$$ss --reference FF=$$(echo "$$ff - 50" | bc) $(TREE_OUT)

	# Judge a folder that lacks a corner
	mkdir -p $(TREE_TEST)/missing_corner
	cp $(TREE_OUT)/tree_SS.txt $(TREE_OUT)/tree_FF.txt $(TREE_TEST)/missing_corner/
	expect_miss missing_corner ".*tree_TT.txt does not exist" --reference SS=$$ss --reference FF=$$ff $(TREE_TEST)/missing_corner

	# Delay the net_clk port register nearest the mean in a copy of the database
	register=$$(awk '$$1 == "port:" && $$2 == "net_clk" {distance = $$NF < 0 ? -$$NF : $$NF; if (pin == "" || distance < best) {best = distance; pin = $$4}} END {print pin}' \
	    $(TREE_OUT)/tree_SS.txt)
	test -n "$$register" || { echo "test-tree-report: $(TREE_OUT)/tree_SS.txt lists no net_clk port register" >&2; exit 1; }
	cat > $(TREE_TEST)/shift.tcl <<'EOF'
	read_db $$::env(TREE_ODB)
	set block [ord::get_db_block]
	# Escape the brackets of the timer's name, as the database keeps them
	set name [string map [list "\[" "\\\[" "\]" "\\\]"] [regsub {/[^/]+$$} $$::env(REGISTER_PIN) ""]]
	set inst [$$block findInst $$name]
	if {$$inst eq "NULL"} {
	    error "test-tree-report: no instance $$name"
	}
	set iterm [$$inst findITerm [regsub {^.*/} $$::env(REGISTER_PIN) ""]]
	set input [$$iterm getNet]
	$$iterm disconnect
	set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
	for {set stage 0} {$$stage < $$::env(BUFFERS)} {incr stage} {
	    set buffer [odb::dbInst_create $$block $$master test_shift_$$stage]
	    set output [odb::dbNet_create $$block test_shift_net_$$stage]
	    $$output setSigType CLOCK
	    [$$buffer findITerm A] connect $$input
	    [$$buffer findITerm Y] connect $$output
	    $$buffer setLocation {*}[$$inst getLocation]
	    $$buffer setPlacementStatus PLACED
	    set input $$output
	}
	$$iterm connect $$input
	write_db $$::env(COPY)
	puts "test-tree-report: $$::env(BUFFERS) buffers ahead of $$::env(REGISTER_PIN) in $$::env(COPY)"
	EOF
	REGISTER_PIN="$$register" BUFFERS=$(TREE_SHIFT_BUFFERS) TREE_ODB=$(TREE_ODB) COPY=$(TREE_TEST)/shifted.odb \
	    $(TREE_RUN) $(TREE_TEST)/shift.tcl > $(TREE_TEST)/shift.log 2>&1 || { echo "test-tree-report: the copy could not be written, see $(TREE_TEST)/shift.log" >&2; exit 1; }
	grep "^test-tree-report:" $(TREE_TEST)/shift.log
	$(call tree_corners,$(TREE_TEST)/shifted.odb,$(TREE_SPEF),$(TREE_TEST)/shifted)
	expect_miss shifted "port_registers net_clk" --reference SS=$$ss --reference FF=$$ff $(TREE_TEST)/shifted
	if ! grep -qF "over net_clk SS $$register " $(TREE_TEST)/shifted.log; then
	    echo "test-tree-report: the shifted register $$register is not listed over at SS, see $(TREE_TEST)/shifted.log" >&2
	    status=1
	fi

	if [ $$status -ne 0 ]; then
	    echo "test-tree-report: FAILED" >&2
	    exit 1
	fi
	echo "test-tree-report: every bad input missed its target"
