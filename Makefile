PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
THREADS ?= 4
SIGNOFF_JOBS ?= 8
export PDK_ROOT FLOW_HOME

# $(call extract_def,log): parasitics of a finished layout from its DEF, by the extractor that sign-off runs
extract_def = openroad -no_splash -no_init -threads $(THREADS) -exit flow/common/extract_def.tcl > $(1) 2>&1 \
    || { tail -30 $(1); exit 1; }

.PHONY: all ci unit function layout-ci early model-check signoff

all: slice-grt top-grt

include flow/common/views.mk
include tools/tools.mk
include flow/slice/slice.mk
include flow/slice/reset.mk
include flow/slice/scan.mk
include flow/top/top.mk
include tools/crosstalk.mk
include flow/antenna.mk
include flow/decap.mk
include flow/em.mk
include flow/clock_figures.mk
include tests/slice/slice_tests.mk
include tests/top/top_tests.mk
include tests/mutants/mutants.mk
include tb/bench.mk
include tests/netlist/netlist.mk
include tests/netlist/spares.mk
include flow/handoff.mk
include flow/library_only.mk
include flow/views.mk
include flow/eco_trial/eco.mk
include flow/correlation.mk
include tools/noise.mk
include flow/extra_rules/extra_rules.mk
include flow/power.mk
include tools/power_probe.mk

# reference model against the direct inverse
model-check:
	python3 model/hdm_model.py --selftest

# gate capacitance and leakage of the decap cells, read by the layout flows
.PHONY: decap-cells
decap-cells:
	python3 flow/common/decap_cells.py flow/common/decap_cells.tcl

# unit runs of the slice and of the top's units, the fault runs that their checks must fail, and the
# sign-off's survivors planted as mutants
unit: model-check check-liberty-negative slice-tests slice-faults top-tests top-faults mutant-tests
	$(MAKE) -f tb/bench.mk bist-fault

# sign-off groups that need only the sources, each level in its own folder
function:
	signoff lock
	signoff run signoff/hdm_slice.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out build/ci/hdm_slice_function
	signoff run signoff/hdm_top.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out build/ci/hdm_top_function

# slice through global placement with its equivalence and floorplan checks, the top placed on the slice's abstract
layout-ci: slice-ci top-place top-check

# constraints and taps of each level before routing; without the slice's routed views the top
# is placed on the interim abstract from the slice's database, and judged on it
early_views = $(if $(wildcard build/hdm_slice/views/hdm_slice.lef),,-D slice_views=$(TOP_PD_DIR)/abstract)

early: layout-ci
	signoff run signoff/hdm_slice.toml --early $(SLICE_PD_DIR)/3_1_gpl.def --out build/ci/hdm_slice_early
	signoff run signoff/hdm_top.toml --early $(TOP_PD_DIR)/3_place.def $(early_views) --out build/ci/hdm_top_early

ci: unit function early
	@echo "ci: every step passed"

# every level from the RTL to GDS, the whole sign-off of each, and the project's own checks on the
# final layouts and netlists; the slice's views must exist before make reads the top's settings, and
# each level's hand-off views before its sign-off, which holds the committed ones equal to them;
# then crosstalk timing and grid current density, which fail the build, and the noise report
SIGNOFF_ARGS ?=
signoff:
	$(MAKE) slice-final slice-views slice-clocks slice-check-decap handoff-slice-views
	signoff run signoff/hdm_slice.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)
	$(MAKE) top-final top-gds top-check-final top-check-decap top-picture handoff-top-views
	$(MAKE) -k -j 6 signoff-top-run top-flat antenna-strict netlist-checks \
	    NETLIST_TOP=$(TOP_PD_DIR)/final.v NETLIST_SLICE=$(SLICE_PD_DIR)/final.v
	$(MAKE) handoff
	$(MAKE) -k -j 4 crosstalk noise em

# the top's whole sign-off, beside the netlist checks and the antenna deck, which take single cores
.PHONY: signoff-top-run
signoff-top-run:
	signoff run signoff/hdm_top.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)
