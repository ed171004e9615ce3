# Layout rule checks

LAYOUT_CHECKS := build/layoutcheck

.PHONY: check-layout check-pll check-ir-pll check-vt-slice check-vt-top check-outline-slice check-outline-top
.PHONY: test-layout-checks

# Judge the final databases unless ODB names another
check-pll check-ir-pll check-vt-top check-outline-top: ODB ?= $(TOP)/final.odb
check-vt-slice check-outline-slice: ODB ?= $(SLICE)/final.odb

check-layout: check-pll check-ir-pll check-vt-slice check-vt-top check-outline-slice check-outline-top

# PLL halo, routing, VDDPLL and pin timing in both modes
check-pll:
	test -f $(ODB) || { echo "check-pll: $(ODB) does not exist" >&2; exit 1; }
	status=0
	$(TOP_ENV) ODB=$(ODB) PLL_RULES=layout $(OPENROAD) scripts/check_pll.tcl 2>&1 | $(QUIET) || status=1
	for mode in func shift; do
	    $(TOP_ENV) ODB=$(ODB) PLL_RULES=timing SIGNOFF_MODE=$$mode $(OPENROAD) scripts/check_pll.tcl 2>&1 | $(QUIET) || status=1
	done
	exit $$status

# VDDPLL static drop at the nominal supply
check-ir-pll:
	test -f $(ODB) || { echo "check-ir-pll: $(ODB) does not exist" >&2; exit 1; }
	$(TOP_ENV) CORNER=TT ODB=$(ODB) OUT_DIR=$(LAYOUT_CHECKS)/ir $(OPENROAD) scripts/check_ir_pll.tcl 2>&1 | $(QUIET)

# SLVT share of each level
check-vt-slice:
	test -f $(ODB) || { echo "check-vt-slice: $(ODB) does not exist" >&2; exit 1; }
	$(SLICE_ENV) LEVEL=scu_slice ODB=$(ODB) $(OPENROAD) scripts/check_vt.tcl 2>&1 | $(QUIET)

check-vt-top:
	test -f $(ODB) || { echo "check-vt-top: $(ODB) does not exist" >&2; exit 1; }
	$(TOP_ENV) LEVEL=scu_top ODB=$(ODB) $(OPENROAD) scripts/check_vt.tcl 2>&1 | $(QUIET)

# Utilization, aspect and channels by the floorplan check, which holds every other floorplan rule too
check-outline-slice:
	test -f $(ODB) || { echo "check-outline-slice: $(ODB) does not exist" >&2; exit 1; }
	$(SLICE_ENV) LEVEL=scu_slice ODB=$(ODB) $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | $(QUIET)

check-outline-top:
	test -f $(ODB) || { echo "check-outline-top: $(ODB) does not exist" >&2; exit 1; }
	$(TOP_ENV) LEVEL=scu_top ODB=$(ODB) $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | $(QUIET)

# Show every layout check failing on a bad input
# The bad cases edit the placed databases in memory. A case passes only if its check exits with an error and
# prints each named rule as FAILED, so a crash or a rule that is not reached fails the test.
LAYOUT_TEST_SLICE_ODB ?= $(SLICE)/place.odb
LAYOUT_TEST_TOP_ODB ?= $(TOP)/place.odb

test-layout-checks: slice-place top-place
	mkdir -p $(LAYOUT_CHECKS)
	status=0
	bad_case() {
	    local name=$$1 rules=$$2 log=$(LAYOUT_CHECKS)/bad_$$1.log
	    shift 2
	    echo "test-layout-checks: running $$name"
	    if env "$$@" > $$log 2>&1; then
	        echo "test-layout-checks: $$name passed its check, see $$log" >&2
	        status=1
	        return
	    fi
	    for rule in $$rules; do
	        if grep -q "^check $$rule: FAILED" $$log; then
	            echo "test-layout-checks: $$name: $$rule failed as expected"
	        else
	            echo "test-layout-checks: $$name: $$rule was not caught, see $$log" >&2
	            status=1
	        fi
	    done
	}
	bad_case pll_layout "pll_halo pll_routing vddpll_pins vddpll_shorts" $(TOP_ENV) ODB=$(LAYOUT_TEST_TOP_ODB) \
	    PLL_RULES=layout CASE=tests/cases/top_bad_pll.tcl $(OPENROAD) scripts/check_pll.tcl
	bad_case pll_no_exceptions pll_timing_func $(TOP_ENV) ODB=$(LAYOUT_TEST_TOP_ODB) PLL_RULES=timing SIGNOFF_MODE=func \
	    SDC_CASE=tests/cases/top_pll_no_exceptions.tcl $(OPENROAD) scripts/check_pll.tcl
	bad_case pll_no_paths pll_timing_func $(TOP_ENV) ODB=$(LAYOUT_TEST_TOP_ODB) PLL_RULES=timing SIGNOFF_MODE=func \
	    CASE=tests/cases/top_pll_no_paths.tcl $(OPENROAD) scripts/check_pll.tcl
	grep -q "no path is left" $(LAYOUT_CHECKS)/bad_pll_no_paths.log || {
	    echo "test-layout-checks: pll_no_paths failed without naming the pins left without a path" >&2
	    status=1
	}
	# Strip every comment from a copy of the top SDC, so the PLL's exceptions lose their written reasons
	sed '/^[[:space:]]*#/d' constraints/scu_top.sdc > $(LAYOUT_CHECKS)/scu_top_bare.sdc
	printf 'set sdc_mode func\nsource $(LAYOUT_CHECKS)/scu_top_bare.sdc\n' > $(LAYOUT_CHECKS)/scu_top_bare.func.sdc
	bad_case pll_bare_sdc pll_timing_func $(TOP_ENV) ODB=$(LAYOUT_TEST_TOP_ODB) PLL_RULES=timing SIGNOFF_MODE=func \
	    PLL_SDC=$(LAYOUT_CHECKS)/scu_top_bare.func.sdc $(OPENROAD) scripts/check_pll.tcl
	grep -q "exception without a comment" $(LAYOUT_CHECKS)/bad_pll_bare_sdc.log || {
	    echo "test-layout-checks: pll_bare_sdc failed without naming the bare exceptions" >&2
	    status=1
	}
	bad_case ir_thin_vddpll vddpll_drop $(TOP_ENV) CORNER=TT ODB=$(LAYOUT_TEST_TOP_ODB) OUT_DIR=$(LAYOUT_CHECKS)/ir_bad \
	    CASE=tests/cases/top_thin_vddpll.tcl $(OPENROAD) scripts/check_ir_pll.tcl
	bad_case vt_slvt slvt $(SLICE_ENV) LEVEL=scu_slice ODB=$(LAYOUT_TEST_SLICE_ODB) CASE=tests/cases/slice_slvt.tcl \
	    $(OPENROAD) scripts/check_vt.tcl
	bad_case outline_slice "utilization aspect sram_pairs" $(SLICE_ENV) LEVEL=scu_slice ODB=$(LAYOUT_TEST_SLICE_ODB) \
	    CASE=tests/cases/slice_bad_outline.tcl $(OPENROAD) scripts/check_floorplan.tcl
	bad_case outline_top channels $(TOP_ENV) LEVEL=scu_top ODB=$(LAYOUT_TEST_TOP_ODB) \
	    CASE=tests/cases/top_wide_channel.tcl $(OPENROAD) scripts/check_floorplan.tcl
	if [ $$status -ne 0 ]; then
	    echo "test-layout-checks: FAILED" >&2
	    exit 1
	fi
	echo "test-layout-checks: every bad case failed its check"

# Bump source points for sign-off's IR drop at the top
# The lines between the markers in signoff/scu_top.common.toml come from this target; check-bump-sources holds them to it.
.PHONY: bump-sources check-bump-sources
bump-sources: top-pdn
	$(TOP_ENV) ODB=$(TOP)/pdn.odb TOML=$(TOP)/bump_sources.toml $(OPENROAD) scripts/bump_sources.tcl 2>&1 | $(QUIET)

check-bump-sources: bump-sources
	sed -n '/^# Generated by scripts\/bump_sources.tcl/,/^sources.VDDPLL/p' signoff/scu_top.common.toml > $(TOP)/bump_sources.committed
	if diff -q $(TOP)/bump_sources.toml $(TOP)/bump_sources.committed > /dev/null; then
	    echo "check-bump-sources: ok, signoff/scu_top.common.toml has the bumps of the top's power grid"
	else
	    echo "check-bump-sources: FAILED, signoff/scu_top.common.toml's bump sources differ from make bump-sources" >&2
	    exit 1
	fi
