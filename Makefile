# Caserta-SCU physical flow

SHELL := /bin/bash
.SILENT:
.ONESHELL:
.SHELLFLAGS := -eo pipefail -c

THREADS ?= 6
export THREADS
export TMPDIR := /tmp

# Kit
export PLATFORM := $(FLOW_HOME)/platforms/asap7
LIBERTY := $(PLATFORM)/lib/NLDM
VTS := LVT RVT SLVT
kit_libs = $(foreach vt,$(VTS),$(foreach group,AO_$(vt)_$(1)_nldm_211120.lib.gz INVBUF_$(vt)_$(1)_nldm_220122.lib.gz OA_$(vt)_$(1)_nldm_211120.lib.gz SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz SEQ_$(vt)_$(1)_nldm_220123.lib,$(LIBERTY)/asap7sc7p5t_$(group)))
export SLOW_LIBS := $(call kit_libs,SS)
export TYPICAL_LIBS := $(call kit_libs,TT)
export FAST_LIBS := $(call kit_libs,FF)
export TECH_LEF := $(PLATFORM)/lef/asap7_tech_1x_201209.lef
export CELL_LEFS := $(foreach vt,L R SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# Synthesis
export PERIOD_PS := 888
export MAP_LIBS := $(SLOW_LIBS)
export DFF_LIB := $(LIBERTY)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
export DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* *DFFHQx4* FAx1* HAxp5* DFFASRHQN*
export ABC_DRIVER := BUFx2_ASAP7_75t_L
export TIE_HIGH := TIEHIx1_ASAP7_75t_L H
export TIE_LOW := TIELOx1_ASAP7_75t_L L
export KEEP_MODULES := scu_modmul

RUN := scripts/run_stage.sh
LIBRARIES := flow/libraries.tcl
OPENROAD := openroad -no_init -exit -threads $(THREADS)
# The top runs on more threads once the slice is done; each level keeps its own count, so its stages repeat
TOP_THREADS ?= 9
OPENROAD_TOP := openroad -no_init -exit -threads $(TOP_THREADS)
QUIET := grep -v "^\[INFO\|^\[WARNING\|^OpenROAD\|^Features\|^This program\|^Components"

# Slice level
SLICE := build/scu_slice
SLICE_RTL := $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/slice/*.sv))
SLICE_SRAM := fakeram_256x128
SLICE_ENV := OUT=$(SLICE) SDC=constraints/scu_slice.sdc MAX_ROUTING_LAYER=M6 \
    MACRO_LEFS="$(PLATFORM)/lef/$(SLICE_SRAM).lef" MACRO_SLOW_LIBS="$(LIBERTY)/$(SLICE_SRAM).lib" \
    MACRO_TYPICAL_LIBS="$(LIBERTY)/$(SLICE_SRAM).lib" MACRO_FAST_LIBS="$(LIBERTY)/$(SLICE_SRAM).lib"

# Top level
TOP := build/scu_top
TOP_RTL := $(sort $(wildcard rtl/common/*.sv)) $(sort $(filter-out rtl/top/scu_pll.sv,$(wildcard rtl/top/*.sv)))
TOP_SYNTH_RTL := $(TOP_RTL) $(sort $(wildcard rtl/slice/*.sv))
TOP_SRAM := fakeram7_128x64
TOP_ENV := OUT=$(TOP) SDC=constraints/scu_top.sdc MAX_ROUTING_LAYER=M7 SLICE_OUT=$(SLICE) \
    MACRO_LEFS="$(PLATFORM)/lef/$(TOP_SRAM).lef views/scu_pll.lef $(SLICE)/scu_slice.lef" \
    MACRO_SLOW_LIBS="$(LIBERTY)/$(TOP_SRAM).lib views/scu_pll_SS.lib $(SLICE)/scu_slice_SS.lib" \
    MACRO_TYPICAL_LIBS="$(LIBERTY)/$(TOP_SRAM).lib views/scu_pll_TT.lib $(SLICE)/scu_slice_TT.lib" \
    MACRO_FAST_LIBS="$(LIBERTY)/$(TOP_SRAM).lib views/scu_pll_FF.lib $(SLICE)/scu_slice_FF.lib"

.PHONY: all slice top views ci-flow check-floorplan check-floorplan-top test-check-floorplan clean-slice clean-top
.PHONY: slice-synth slice-floorplan slice-pdn slice-global-place slice-place slice-cts slice-global-route slice-route slice-final slice-gds slice-check slice-views slice-script top-script
.PHONY: top-synth top-units top-floorplan top-pdn top-global-place top-place top-cts top-global-route top-route top-final top-gds top-check signoff project-checks

all: slice top

# Slice stages
slice: slice-gds

slice-synth:
	mkdir -p $(SLICE)
	DESIGN=scu_slice OUT=$(SLICE) RTL="$(SLICE_RTL)" BLACKBOXES="$(SLICE_SRAM)" BLACKBOX_LIBS="$(LIBERTY)/$(SLICE_SRAM).lib" \
	$(RUN) $(SLICE)/synth.stamp $(SLICE_RTL) flow/synth.tcl -- yosys -c flow/synth.tcl
	grep -E "cells$$" $(SLICE)/synth_stat.txt | tail -1 | awk '{print "synth: scu_slice has " $$1 " cells"}'

slice-floorplan: slice-synth
	$(SLICE_ENV) $(RUN) $(SLICE)/floorplan.stamp $(SLICE)/synth.v $(LIBRARIES) flow/scan.tcl flow/slice_floorplan.tcl constraints/scu_slice.sdc -- \
	    $(OPENROAD) flow/slice_floorplan.tcl
	grep "^floorplan:" $(SLICE)/floorplan.log

slice-pdn: slice-floorplan
	$(SLICE_ENV) $(RUN) $(SLICE)/pdn.stamp $(SLICE)/floorplan.odb $(LIBRARIES) flow/slice_pdn.tcl -- $(OPENROAD) flow/slice_pdn.tcl

slice-global-place: slice-pdn
	$(SLICE_ENV) PLACE_DENSITY=0.62 SCAN_CHAINS="core {0 1}" SPARE_PITCH=13 SPARE_HALO=4 \
	$(RUN) $(SLICE)/global_place.stamp $(SLICE)/pdn.odb $(LIBRARIES) flow/scan.tcl flow/global_place.tcl flow/spares.tcl \
	    constraints/scu_slice.sdc -- \
	    $(OPENROAD) flow/global_place.tcl
	grep "^scan:\|^spares:" $(SLICE)/global_place.log

slice-place: slice-global-place
	$(SLICE_ENV) $(RUN) $(SLICE)/place.stamp $(SLICE)/global_place.odb $(LIBRARIES) flow/place.tcl constraints/scu_slice.sdc -- \
	    $(OPENROAD) flow/place.tcl
	grep "^place:" $(SLICE)/place.log

slice-cts: slice-place
	$(SLICE_ENV) CORNERS="SS FF" HOLD_MARGIN=5 $(RUN) $(SLICE)/cts.stamp $(SLICE)/place.odb $(LIBRARIES) flow/cts.tcl constraints/scu_slice.sdc -- \
	    $(OPENROAD) flow/cts.tcl
	grep "^cts: setup" $(SLICE)/cts.log

slice-global-route: slice-cts
	$(SLICE_ENV) CORNERS="SS FF" HOLD_MARGIN=5 MAX_WIRE_LENGTH=100 $(RUN) $(SLICE)/global_route.stamp $(SLICE)/cts.odb $(LIBRARIES) flow/global_route.tcl \
	    scripts/global_route.sh constraints/scu_slice.sdc -- scripts/global_route.sh $(OPENROAD) flow/global_route.tcl
	grep "^global_route:" $(SLICE)/global_route.log

slice-route: slice-global-route
	$(SLICE_ENV) $(RUN) $(SLICE)/route.stamp $(SLICE)/global_route.odb $(SLICE)/global_route.guide $(LIBRARIES) flow/detail_route.tcl -- \
	    $(OPENROAD) flow/detail_route.tcl
	grep "Number of violations" $(SLICE)/route.log | tail -1

# Repair the last misses on the extracted layout and write the final database, netlist and parasitics
slice-final: slice-route
	$(SLICE_ENV) CORNERS="SS FF" $(RUN) $(SLICE)/final.stamp $(SLICE)/route.odb $(LIBRARIES) flow/eco.tcl flow/eco_vt.tcl flow/extract.tcl scripts/eco.sh \
	    constraints/scu_slice.sdc -- scripts/eco.sh $(OPENROAD)
	grep "^eco:" $(SLICE)/final.log

slice-gds: slice-final
	$(SLICE_ENV) $(RUN) $(SLICE)/gds.stamp $(SLICE)/final.def scripts/write_gds.sh -- scripts/write_gds.sh $(SLICE) scu_slice
	grep "^gds:" $(SLICE)/gds.log | tail -1

# Write the abstract and one timing model a corner, each in its own session
slice-views: slice-final
	for corner in SS TT FF; do
	    $(SLICE_ENV) CORNER=$$corner $(RUN) $(SLICE)/views_$$corner.stamp $(SLICE)/final.odb $(SLICE)/final.spef $(LIBRARIES) flow/slice_views.tcl flow/timing_model.tcl \
	        constraints/scu_slice.sdc constraints/scu_slice.views.sdc -- $(OPENROAD) flow/slice_views.tcl
	done

# Hold the placed slice to its floorplan, scan and constraint rules
slice-check: slice-place
	$(SLICE_ENV) LEVEL=scu_slice ODB=$(SLICE)/place.odb $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | $(QUIET)
	for mode in func shift; do
	    $(SLICE_ENV) ODB=$(SLICE)/place.odb SIGNOFF_MODE=$$mode SUPPLIES="VDD VSS" $(OPENROAD) scripts/check_flow.tcl 2>&1 | $(QUIET)
	done

# Continuous integration: the slice through global placement
ci-flow: slice-global-place
	$(SLICE_ENV) LEVEL=scu_slice ODB=$(SLICE)/global_place.odb FLOW_STAGE=global_place \
	    $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | $(QUIET)
	for mode in func shift; do
	    $(SLICE_ENV) ODB=$(SLICE)/global_place.odb FLOW_STAGE=global_place SIGNOFF_MODE=$$mode SUPPLIES="VDD VSS" \
	        $(OPENROAD) scripts/check_flow.tcl 2>&1 | $(QUIET)
	done

# Show the floorplan check failing on a bad slice
test-check-floorplan: slice-global-place
	if $(SLICE_ENV) LEVEL=scu_slice ODB=$(SLICE)/global_place.odb FLOW_STAGE=global_place CASE=tests/cases/slice_bad_floorplan.tcl \
	    $(OPENROAD) scripts/check_floorplan.tcl > $(SLICE)/bad_floorplan.log 2>&1; then
	    echo "test-check-floorplan: the bad floorplan passed" >&2
	    exit 1
	fi
	grep "^check .*FAILED" $(SLICE)/bad_floorplan.log
	for rule in sram_pairs pin_side scan spares; do
	    grep -q "^check $$rule: FAILED" $(SLICE)/bad_floorplan.log || { echo "test-check-floorplan: $$rule was not caught" >&2; exit 1; }
	done
	echo "test-check-floorplan: the bad floorplan failed as expected"

# Top stages
top: top-gds

# The slice is a black box whose ports come from its RTL, so the top's netlist doesn't wait for the slice's layout.
# Synthesis gates the clock of every group of 16 or more registers on one enable.
CLOCK_GATE_MIN := 16
top-synth:
	mkdir -p $(TOP)
	DESIGN=scu_top OUT=$(TOP) RTL="$(TOP_SYNTH_RTL)" CLOCK_GATE_MIN=$(CLOCK_GATE_MIN) ABC_SOP_BALANCING=0 \
	BLACKBOXES="$(TOP_SRAM) scu_pll scu_slice $(SLICE_SRAM)" \
	BLACKBOX_LIBS="$(LIBERTY)/$(TOP_SRAM).lib views/scu_pll_SS.lib $(LIBERTY)/$(SLICE_SRAM).lib" \
	$(RUN) $(TOP)/synth.stamp $(TOP_SYNTH_RTL) views/scu_pll_SS.lib flow/synth.tcl scripts/clock_gates.py -- yosys -c flow/synth.tcl
	grep -E "cells$$" $(TOP)/synth_stat.txt | tail -1 | awk '{print "synth: scu_top has " $$1 " cells"}'

# Break the top's cells down by unit, from a synthesis that keeps every unit and arithmetic block as a module
TOP_UNITS := scu_final scu_link scu_async_fifo scu_mask scu_engine scu_sum scu_reg_if scu_reset_ctrl scu_modadd scu_modsub
top-units:
	mkdir -p $(TOP)_units
	DESIGN=scu_top OUT=$(TOP)_units RTL="$(TOP_SYNTH_RTL)" CLOCK_GATE_MIN=$(CLOCK_GATE_MIN) CLOCK_GATE_COUNT_ONLY=1 ABC_SOP_BALANCING=0 \
	KEEP_MODULES="$(KEEP_MODULES) $(TOP_UNITS)" BLACKBOXES="$(TOP_SRAM) scu_pll scu_slice $(SLICE_SRAM)" \
	BLACKBOX_LIBS="$(LIBERTY)/$(TOP_SRAM).lib views/scu_pll_SS.lib $(LIBERTY)/$(SLICE_SRAM).lib" \
	$(RUN) $(TOP)_units/synth.stamp $(TOP_SYNTH_RTL) views/scu_pll_SS.lib flow/synth.tcl scripts/clock_gates.py -- yosys -c flow/synth.tcl
	scripts/unit_cells.py $(TOP)_units/synth_stat.txt $(TOP)_units/synth_registers.txt | tee $(TOP)_units/units.txt

# The slice's views are inputs of every top stage, since placement is timed against them
SLICE_VIEWS := $(SLICE)/scu_slice.lef $(SLICE)/scu_slice_SS.lib $(SLICE)/scu_slice_TT.lib $(SLICE)/scu_slice_FF.lib

top-floorplan: top-synth slice-views
	$(TOP_ENV) $(RUN) $(TOP)/floorplan.stamp $(TOP)/synth.v $(SLICE_VIEWS) $(LIBRARIES) flow/scan.tcl flow/top_floorplan.tcl \
	    constraints/scu_top.sdc views/scu_pll.lef -- $(OPENROAD_TOP) flow/top_floorplan.tcl
	grep "^floorplan:" $(TOP)/floorplan.log

top-pdn: top-floorplan
	$(TOP_ENV) $(RUN) $(TOP)/pdn.stamp $(TOP)/floorplan.odb $(LIBRARIES) flow/top_pdn.tcl -- $(OPENROAD_TOP) flow/top_pdn.tcl

top-global-place: top-pdn
	$(TOP_ENV) PLACE_DENSITY=0.60 SCAN_CHAINS="core {8 9} net 10 reg 11" SPARE_PITCH=20 SPARE_HALO=4 SPARE_ROWS=1 \
	$(RUN) $(TOP)/global_place.stamp $(TOP)/pdn.odb $(SLICE_VIEWS) $(LIBRARIES) flow/scan.tcl flow/global_place.tcl flow/spares.tcl \
	    constraints/scu_top.sdc -- \
	    $(OPENROAD_TOP) flow/global_place.tcl
	grep "^scan:\|^spares:" $(TOP)/global_place.log

# Clock gates whose registers span more than 40 um are cloned, and enable paths are timed with each gate's own tree
# estimated at 70 ps.
top-place: top-global-place
	$(TOP_ENV) CLOCK_GATE_SPAN=40 CLOCK_GATE_ESTIMATE=70 $(RUN) $(TOP)/place.stamp $(TOP)/global_place.odb $(SLICE_VIEWS) $(LIBRARIES) \
	    flow/place.tcl flow/clock_gates.tcl constraints/scu_top.sdc -- \
	    $(OPENROAD_TOP) flow/place.tcl
	grep "^place:" $(TOP)/place.log


# The top repairs hold with 12 ps in hand before routing. Flat timing read the slices' partials into the final-round
# registers 8 ps worse than the top did against the slices' models, and the scan inputs 7 ps worse (runs/closure.rst).
top-cts: top-place
	$(TOP_ENV) CORNERS="SS FF" HOLD_MARGIN=12 CLOCK_DELAY_STAGES=10 CLOCK_BALANCE_THRESHOLD=10 $(RUN) $(TOP)/cts.stamp $(TOP)/place.odb $(SLICE_VIEWS) $(LIBRARIES) flow/top_cts.tcl \
	    flow/cts.tcl constraints/scu_top.sdc -- $(OPENROAD_TOP) flow/top_cts.tcl
	grep "^cts: setup\|^cts: .* delay buffers" $(TOP)/cts.log
	$(MAKE) --no-print-directory tree-report TREE_ODB=$(TOP)/cts.odb TREE_OUT=$(TOP)/tree | grep "^tree-judge"

top-global-route: top-cts
	$(TOP_ENV) CORNERS="SS FF" HOLD_MARGIN=12 MAX_WIRE_LENGTH=60 $(RUN) $(TOP)/global_route.stamp $(TOP)/cts.odb $(SLICE_VIEWS) $(LIBRARIES) \
	    flow/top_global_route.tcl flow/global_route.tcl scripts/global_route.sh constraints/scu_top.sdc -- \
	    scripts/global_route.sh $(OPENROAD_TOP) flow/top_global_route.tcl
	grep "^global_route:" $(TOP)/global_route.log

top-route: top-global-route
	$(TOP_ENV) $(RUN) $(TOP)/route.stamp $(TOP)/global_route.odb $(TOP)/global_route.guide $(LIBRARIES) flow/detail_route.tcl -- \
	    $(OPENROAD_TOP) flow/detail_route.tcl
	grep "Number of violations" $(TOP)/route.log | tail -1

top-final: top-route
	$(TOP_ENV) CORNERS="SS FF" FINAL_HOLD_MARGIN=6 $(RUN) $(TOP)/final.stamp $(TOP)/route.odb $(SLICE_VIEWS) $(LIBRARIES) flow/eco.tcl flow/eco_vt.tcl flow/extract.tcl \
	    scripts/eco.sh constraints/scu_top.sdc -- scripts/eco.sh $(OPENROAD_TOP)
	grep "^eco:" $(TOP)/final.log

top-gds: top-final slice-gds
	$(TOP_ENV) $(RUN) $(TOP)/gds.stamp $(TOP)/final.def $(SLICE)/final.gds scripts/write_gds.sh -- \
	    scripts/write_gds.sh $(TOP) scu_top $(SLICE)/final.gds
	grep "^gds:" $(TOP)/gds.log | tail -1

# Sign-off runs one level at a time, since the top's levels check reads the slice's report. Its -j sets how many of
# its jobs (DRC windows, bench runs, mutants) run at once.
SIGNOFF_JOBS ?= 12

# Rebuild both levels to GDS, run sign-off on each and the project's own checks
# Every level and the project's checks run even when one fails, so that a run reports all of them; it fails if any did.
signoff: slice-gds top-gds
	mkdir -p build/signoff
	status=0
	signoff run signoff/scu_slice.toml -j $(SIGNOFF_JOBS) 2>&1 | tee build/signoff/scu_slice.log | tail -3 || status=1
	signoff run signoff/scu_top.toml -j $(SIGNOFF_JOBS) 2>&1 | tee build/signoff/scu_top.log | tail -3 || status=1
	$(MAKE) --no-print-directory -k project-checks || status=1
	exit $$status

top-check: top-place
	$(TOP_ENV) LEVEL=scu_top ODB=$(TOP)/place.odb $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | $(QUIET)
	for mode in func shift; do
	    $(TOP_ENV) ODB=$(TOP)/place.odb SIGNOFF_MODE=$$mode SUPPLIES="VDD VSS VDDPLL" $(OPENROAD) scripts/check_flow.tcl 2>&1 | $(QUIET)
	done

# PLL views
views:
	tclsh views/make_pll_views.tcl

clean-slice:
	rm -rf $(SLICE)

clean-top:
	rm -rf $(TOP)

# Run a script of one's own in a level's environment: make slice-script SCRIPT=query.tcl
slice-script:
	$(SLICE_ENV) $(OPENROAD) $(SCRIPT)

top-script:
	$(TOP_ENV) $(OPENROAD) $(SCRIPT)

# Project checks, one file a topic
include $(sort $(wildcard make/*.mk))

# Run every project check on the final layouts
project-checks:
	status=0
	for check in check-layout check-bump-sources flat-timing scan-shift-slice scan-shift-top four-state spare-reach eco-checks; do
	    echo "project-checks: $$check"
	    $(MAKE) --no-print-directory $$check || { echo "project-checks: $$check FAILED"; status=1; }
	done
	exit $$status

# Run the test ECO on the final top, then see each ECO check fail on its bad inputs
.PHONY: eco-checks
eco-checks:
	$(MAKE) --no-print-directory eco-fixture
	$(MAKE) --no-print-directory test-eco
