# Hand-off views of both levels

HANDOFF ?= build/handoff
HANDOFF_LOGS = $(HANDOFF)/logs

# Read the final databases unless these name others
HANDOFF_TOP ?= $(TOP)
HANDOFF_SLICE ?= $(SLICE)
HANDOFF_TOP_GDS ?= $(HANDOFF_TOP)/final.gds
HANDOFF_SLICE_GDS ?= $(HANDOFF_SLICE)/final.gds

# Two sessions run side by side on one thread each
HANDOFF_JOBS ?= 2
HANDOFF_THREADS ?= 1
HANDOFF_OPENROAD = openroad -no_init -exit -threads $(HANDOFF_THREADS)
HANDOFF_CORNERS := SS TT FF

HANDOFF_SLICE_ENV = THREADS=$(HANDOFF_THREADS) OUT=$(HANDOFF_SLICE) MACRO_LEFS="$(PLATFORM)/lef/$(SLICE_SRAM).lef" \
    MACRO_SLOW_LIBS="$(LIBERTY)/$(SLICE_SRAM).lib" MACRO_TYPICAL_LIBS="$(LIBERTY)/$(SLICE_SRAM).lib" \
    MACRO_FAST_LIBS="$(LIBERTY)/$(SLICE_SRAM).lib"
HANDOFF_TOP_ENV = THREADS=$(HANDOFF_THREADS) OUT=$(HANDOFF_TOP) MACRO_LEFS="$(PLATFORM)/lef/$(TOP_SRAM).lef views/scu_pll.lef $(HANDOFF_SLICE)/scu_slice.lef" \
    MACRO_SLOW_LIBS="$(LIBERTY)/$(TOP_SRAM).lib views/scu_pll_SS.lib $(HANDOFF_SLICE)/scu_slice_SS.lib" \
    MACRO_TYPICAL_LIBS="$(LIBERTY)/$(TOP_SRAM).lib views/scu_pll_TT.lib $(HANDOFF_SLICE)/scu_slice_TT.lib" \
    MACRO_FAST_LIBS="$(LIBERTY)/$(TOP_SRAM).lib views/scu_pll_FF.lib $(HANDOFF_SLICE)/scu_slice_FF.lib"

HANDOFF_LEVELS := scu_top scu_slice
HANDOFF_SESSIONS := $(foreach level,$(HANDOFF_LEVELS),abstract-$(level) $(foreach corner,$(HANDOFF_CORNERS),model-$(level)-$(corner)) \
    $(foreach mode,func shift,sdc-$(level)-$(mode)))

.PHONY: handoff handoff-copies handoff-sessions handoff-pll handoff-compare test-handoff $(addprefix handoff-,$(HANDOFF_SESSIONS))

# Write every view of both levels and list them
handoff:
	start=$$(date +%s)
	echo "handoff: top from $(HANDOFF_TOP), slice from $(HANDOFF_SLICE), into $(HANDOFF)"
	mkdir -p $(HANDOFF)/scu_top $(HANDOFF)/scu_slice $(HANDOFF_LOGS)
	$(MAKE) --no-print-directory -j $(HANDOFF_JOBS) handoff-copies handoff-sessions
	scripts/handoff_list.sh $(HANDOFF)
	echo "handoff: $$(( $$(date +%s) - start )) s"

handoff-sessions: $(addprefix handoff-,$(HANDOFF_SESSIONS))

# Copy the layouts, netlists and parasitics
handoff-copies:
	mkdir -p $(HANDOFF)/scu_top $(HANDOFF)/scu_slice
	for pair in $(HANDOFF_SLICE_GDS):scu_slice/scu_slice.gds $(HANDOFF_SLICE)/final.v:scu_slice/scu_slice.v \
	    $(HANDOFF_SLICE)/final.spef:scu_slice/scu_slice.spef $(HANDOFF_TOP_GDS):scu_top/scu_top.gds \
	    $(HANDOFF_TOP)/final.v:scu_top/scu_top.v $(HANDOFF_TOP)/final.spef:scu_top/scu_top.spef; do
	    test -s $${pair%%:*} || { echo "handoff: $${pair%%:*} is missing or empty" >&2; exit 1; }
	    cp $${pair%%:*} $(HANDOFF)/$${pair#*:}
	done
	echo "handoff: copied the layouts, netlists and parasitics"

# Write each level's abstract, the top's with the network's M7 bands open
$(foreach level,$(HANDOFF_LEVELS),handoff-abstract-$(level)): handoff-abstract-%:
	stamp=$(HANDOFF_LOGS)/abstract_$*.stamp
	test -s $(HANDOFF)/$*/$*.lef || rm -f $$stamp
	$(if $(filter scu_top,$*),$(HANDOFF_TOP_ENV),$(HANDOFF_SLICE_ENV)) LEVEL=$* HANDOFF_OUT=$(HANDOFF)/$* $(RUN) $$stamp \
	    $(if $(filter scu_top,$*),$(HANDOFF_TOP),$(HANDOFF_SLICE))/final.odb flow/handoff_abstract.tcl -- \
	    $(HANDOFF_OPENROAD) flow/handoff_abstract.tcl

# Write each level's timing model, one corner a session, in plain sta
# The top's model is timed flat, with the slice's netlist and SPEF under each slice copy (flow/handoff_model.tcl).
HANDOFF_MODEL_ENV = SLICE_NETLIST=$(HANDOFF_SLICE)/final.v SLICE_SPEF=$(HANDOFF_SLICE)/final.spef \
    TOP_NETLIST=$(HANDOFF_TOP)/final.v TOP_SPEF=$(HANDOFF_TOP)/final.spef
HANDOFF_MODEL_STA = sta -no_init -no_splash -threads $(HANDOFF_THREADS) -exit flow/handoff_model.tcl

$(foreach corner,$(HANDOFF_CORNERS),handoff-model-scu_top-$(corner)): handoff-model-scu_top-%:
	stamp=$(HANDOFF_LOGS)/model_scu_top_$*.stamp
	test -s $(HANDOFF)/scu_top/scu_top_$*.lib || rm -f $$stamp
	$(HANDOFF_MODEL_ENV) LEVEL=scu_top CORNER=$* HANDOFF_OUT=$(HANDOFF)/scu_top $(RUN) $$stamp $(HANDOFF_TOP)/final.v \
	    $(HANDOFF_TOP)/final.spef $(HANDOFF_SLICE)/final.v $(HANDOFF_SLICE)/final.spef views/scu_pll_$*.lib flow/handoff_model.tcl \
	    flow/timing_model.tcl constraints/scu_top.sdc constraints/scu_top.handoff.sdc -- $(HANDOFF_MODEL_STA)

$(foreach corner,$(HANDOFF_CORNERS),handoff-model-scu_slice-$(corner)): handoff-model-scu_slice-%:
	stamp=$(HANDOFF_LOGS)/model_scu_slice_$*.stamp
	test -s $(HANDOFF)/scu_slice/scu_slice_$*.lib || rm -f $$stamp
	$(HANDOFF_MODEL_ENV) LEVEL=scu_slice CORNER=$* HANDOFF_OUT=$(HANDOFF)/scu_slice $(RUN) $$stamp $(HANDOFF_SLICE)/final.v \
	    $(HANDOFF_SLICE)/final.spef flow/handoff_model.tcl flow/timing_model.tcl constraints/scu_slice.sdc \
	    constraints/scu_slice.handoff.sdc -- $(HANDOFF_MODEL_STA)

# Resolve each mode's constraints on the final database
$(foreach mode,func shift,handoff-sdc-scu_top-$(mode)): handoff-sdc-scu_top-%:
	stamp=$(HANDOFF_LOGS)/sdc_scu_top_$*.stamp
	test -s $(HANDOFF)/scu_top/scu_top.$*.sdc || rm -f $$stamp
	$(HANDOFF_TOP_ENV) LEVEL=scu_top HANDOFF_MODE=$* CORNERS="SS FF" HANDOFF_OUT=$(HANDOFF)/scu_top $(RUN) $$stamp \
	    $(HANDOFF_TOP)/final.odb $(HANDOFF_TOP)/final.spef $(HANDOFF_SLICE)/scu_slice_SS.lib $(HANDOFF_SLICE)/scu_slice_FF.lib \
	    $(LIBRARIES) flow/handoff_sdc.tcl constraints/scu_top.sdc constraints/scu_top.$*.sdc -- $(HANDOFF_OPENROAD) flow/handoff_sdc.tcl

$(foreach mode,func shift,handoff-sdc-scu_slice-$(mode)): handoff-sdc-scu_slice-%:
	stamp=$(HANDOFF_LOGS)/sdc_scu_slice_$*.stamp
	test -s $(HANDOFF)/scu_slice/scu_slice.$*.sdc || rm -f $$stamp
	$(HANDOFF_SLICE_ENV) LEVEL=scu_slice HANDOFF_MODE=$* CORNERS="SS FF" HANDOFF_OUT=$(HANDOFF)/scu_slice $(RUN) $$stamp \
	    $(HANDOFF_SLICE)/final.odb $(HANDOFF_SLICE)/final.spef $(LIBRARIES) flow/handoff_sdc.tcl constraints/scu_slice.sdc \
	    constraints/scu_slice.$*.sdc -- $(HANDOFF_OPENROAD) flow/handoff_sdc.tcl

# Rebuild the PLL views, which sign-off compares with the committed ones
handoff-pll:
	tclsh views/make_pll_views.tcl $(HANDOFF)/pll
	echo "handoff: PLL views rebuilt in $(HANDOFF)/pll"

signoff: handoff-pll

# Compare each level's model with flat timing at SS and FF
# The flat sessions run first and keep their figures; each model session then times the model alike and judges it.
# COMPARE_BOUND is how much more pessimistic than flat timing a model may be (ps; doc/integration.rst, Hand-off views).
COMPARE_BOUND ?= 2.0
HANDOFF_COMPARE_ENV = COMPARE_TOP_NETLIST=$(HANDOFF_TOP)/final.v COMPARE_SLICE_NETLIST=$(HANDOFF_SLICE)/final.v \
    COMPARE_TOP_SPEF=$(HANDOFF_TOP)/final.spef COMPARE_SLICE_SPEF=$(HANDOFF_SLICE)/final.spef COMPARE_BOUND=$(COMPARE_BOUND)
HANDOFF_STA = sta -no_init -no_splash -threads $(HANDOFF_THREADS) -exit scripts/handoff_compare.tcl
HANDOFF_COMPARES := $(foreach level,$(HANDOFF_LEVELS),$(foreach corner,SS FF,$(level)-$(corner)))

.PHONY: $(addprefix handoff-compare-,$(HANDOFF_COMPARES)) $(addprefix handoff-compare-flat-,$(HANDOFF_COMPARES))

handoff-compare:
	start=$$(date +%s)
	mkdir -p $(HANDOFF_LOGS)
	status=0
	$(MAKE) --no-print-directory -k -j $(HANDOFF_JOBS) $(addprefix handoff-compare-,$(HANDOFF_COMPARES)) || status=1
	for compare in $(HANDOFF_COMPARES); do
	    tail -1 $(HANDOFF)/compare_$$compare.txt 2>/dev/null | grep "^compare" || { echo "handoff-compare: $$compare did not finish"; status=1; }
	done
	echo "handoff-compare: $$(( $$(date +%s) - start )) s, $$([ $$status = 0 ] && echo passed || echo FAILED)"
	exit $$status

$(addprefix handoff-compare-flat-,$(HANDOFF_COMPARES)): handoff-compare-flat-%:
	mkdir -p $(HANDOFF_LOGS)
	level=$$(echo $* | cut -d- -f1)
	corner=$$(echo $* | cut -d- -f2)
	echo "handoff-compare: flat session of $$level at $$corner, log in $(HANDOFF_LOGS)/compare_flat_$*.log"
	$(HANDOFF_COMPARE_ENV) COMPARE_LEVEL=$$level COMPARE_SIDE=flat COMPARE_CORNER=$$corner COMPARE_MODEL=$(HANDOFF)/$$level/$${level}_$$corner.lib \
	    COMPARE_FIGURES=$(HANDOFF_LOGS)/compare_flat_$*.txt $(HANDOFF_STA) > $(HANDOFF_LOGS)/compare_flat_$*.log 2>&1 || \
	    { tail -5 $(HANDOFF_LOGS)/compare_flat_$*.log >&2; exit 1; }

$(addprefix handoff-compare-,$(HANDOFF_COMPARES)): handoff-compare-%: handoff-compare-flat-%
	level=$$(echo $* | cut -d- -f1)
	corner=$$(echo $* | cut -d- -f2)
	$(HANDOFF_COMPARE_ENV) COMPARE_LEVEL=$$level COMPARE_SIDE=model COMPARE_CORNER=$$corner COMPARE_MODEL=$(HANDOFF)/$$level/$${level}_$$corner.lib \
	    COMPARE_FIGURES=$(HANDOFF_LOGS)/compare_flat_$*.txt COMPARE_TABLE=$(HANDOFF)/compare_$*.txt \
	    $(HANDOFF_STA) > $(HANDOFF_LOGS)/compare_model_$*.log 2>&1 || status=$$?
	sed -n '/^[0-9]* ports and/,$$p' $(HANDOFF_LOGS)/compare_model_$*.log | sed "s/^/$*: /"
	exit $${status:-0}

# Show the listing failing on a missing and an empty view, and the comparison failing on a bad model
test-handoff: test-handoff-list test-handoff-compare

.PHONY: test-handoff-list test-handoff-compare
test-handoff-list:
	bad=$(HANDOFF_LOGS)/bad_views
	rm -rf $$bad
	mkdir -p $$bad
	cp -r $(HANDOFF)/scu_top $(HANDOFF)/scu_slice $$bad/
	rm $$bad/scu_top/scu_top_FF.lib
	: > $$bad/scu_slice/scu_slice.func.sdc
	if scripts/handoff_list.sh $$bad > $$bad/list.log 2>&1; then
	    echo "test-handoff: the listing passed with a missing and an empty view" >&2
	    exit 1
	fi
	grep -q "scu_top_FF.lib is missing" $$bad/list.log && grep -q "scu_slice.func.sdc is missing or empty" $$bad/list.log || {
	    cat $$bad/list.log >&2
	    echo "test-handoff: a bad view was not named" >&2
	    exit 1
	}
	rm -rf $$bad
	echo "test-handoff: the missing and the empty view failed the listing as expected"

# The slice's SS pair with three faults, judged against the flat figures of make handoff-compare
test-handoff-compare:
	bad=$(HANDOFF_LOGS)/bad_model
	figures=$(HANDOFF_LOGS)/compare_flat_scu_slice-SS.txt
	rm -rf $$bad
	mkdir -p $$bad
	test -s $$figures || $(MAKE) --no-print-directory handoff-compare-flat-scu_slice-SS
	tclsh scripts/handoff_bad_model.tcl $(HANDOFF)/scu_slice/scu_slice_SS.lib $(HANDOFF)/scu_slice/scu_slice_SS_early.lib $$bad
	status=0
	$(HANDOFF_COMPARE_ENV) COMPARE_LEVEL=scu_slice COMPARE_SIDE=model COMPARE_CORNER=SS COMPARE_MODEL=$$bad/scu_slice_SS.lib \
	    COMPARE_FIGURES=$$figures COMPARE_TABLE=$$bad/compare.txt $(HANDOFF_STA) > $$bad/compare.log 2>&1 || status=$$?
	miss() {
	    echo "test-handoff: $$1" >&2
	    exit 1
	}
	[ $$status != 0 ] || miss "the comparison passed the bad model"
	sed -n '/^Optimistic\|^Too pessimistic\|^compare scu_slice SS/p' $$bad/compare.txt | sed "s/^/bad model: /"
	for fault in "pt_data\[5\] hold" "ld_data\[3\] setup"; do
	    sed -n '/^Optimistic/,/^[A-Z]/p' $$bad/compare.txt | grep -q "^  $$fault at " || miss "$$fault was not found optimistic"
	done
	sed -n '/^Too pessimistic/,/^[A-Z]/p' $$bad/compare.txt | grep -q "^  pt_data\[6\] setup at " || miss "pt_data[6] setup was not found too pessimistic"
	grep -q "^compare scu_slice SS: FAILED" $$bad/compare.txt || miss "the comparison did not fail"
	echo "test-handoff: the bad model failed the comparison at each of its three faults, as expected"


# Time scan shift from the hand-off files, as the chip does
# The flat timing check's shift sessions, on the delivered netlists, SPEF and shift SDC of make handoff.
.PHONY: handoff-shift $(foreach corner,SS FF,handoff-shift-$(corner))
handoff-shift: $(foreach corner,SS FF,handoff-shift-$(corner))

$(foreach corner,SS FF,handoff-shift-$(corner)): handoff-shift-%:
	mkdir -p $(HANDOFF)/shift_$*
	status=0
	FLAT_SLICE_NETLIST=$(HANDOFF)/scu_slice/scu_slice.v FLAT_TOP_NETLIST=$(HANDOFF)/scu_top/scu_top.v \
	    FLAT_SLICE_SPEF=$(HANDOFF)/scu_slice/scu_slice.spef FLAT_TOP_SPEF=$(HANDOFF)/scu_top/scu_top.spef \
	    FLAT_SDC=$(HANDOFF)/scu_top/scu_top.shift.sdc FLAT_MODE=shift FLAT_CORNER=$* FLAT_OUT=$(HANDOFF)/shift_$* \
	    $(FLAT_STA) > $(HANDOFF)/shift_$*/flat.log 2>&1 || status=$$?
	grep "^flat check\|^flat shift $*:" $(HANDOFF)/shift_$*/flat.log | sed "s/^/handoff-shift $*: /"
	exit $$status
