# crosstalk on timing: both levels and flat, each mode at the slow corner for
# setup and the fast one for hold, with and without the crosstalk term
CROSSTALK_DIR ?= build/crosstalk
CROSSTALK_THREADS ?= 2
CROSSTALK_PATHS ?= 25
CROSSTALK_SDC_DIR ?= constraints
# sign-off's extractor (openroad), or the router's with every pair listed (pairs)
CROSSTALK_EXTRACTOR ?= openroad

crosstalk_rules = $(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
crosstalk_corner = $(if $(filter slow,$(1)),slow_1p08V_125C,fast_1p32V_m40C)
crosstalk_libs = $(call cell_lib,$(call crosstalk_corner,$(1))) $(call sram_lib,$(call crosstalk_corner,$(1)))
crosstalk_slice_lef = $(TOP_SLICE_VIEWS)/hdm_slice.lef

.PHONY: crosstalk crosstalk-slice crosstalk-top crosstalk-flat crosstalk-negative \
    crosstalk-extract-slice crosstalk-extract-top crosstalk-cause

# every analysis runs, and the first that fails fails the target
crosstalk:
	$(MAKE) --no-print-directory -k crosstalk-slice crosstalk-top crosstalk-flat

# $(call crosstalk_extract,folder,def,lefs): parasitics of a final layout at three corners
define crosstalk_extract
	rm -rf $(1) && mkdir -p $(1)
	test -s $(2) || { echo "crosstalk: FAIL $(2) is missing"; exit 1; }
	env EXTRACT_DEF=$(2) EXTRACT_PREFIX=$(1)/parasitics EXTRACT_LEFS="$(3)" EXTRACT_RULES=$(crosstalk_rules) \
	    $(if $(filter pairs,$(CROSSTALK_EXTRACTOR)),laypnr -no_splash -threads $(CROSSTALK_THREADS) -exit tools/crosstalk_pairs.tcl,\
	    openroad -no_splash -no_init -threads $(CROSSTALK_THREADS) -exit flow/common/extract_def.tcl) \
	    > $(1)/extract.log 2>&1 || { tail -20 $(1)/extract.log; exit 1; }
endef

# $(call crosstalk_session,folder,mode,corner,terms,environment)
crosstalk_session = env $(5) CROSSTALK_MODE=$(2) CROSSTALK_CORNER=$(3) CROSSTALK_TERMS=$(4) \
    CROSSTALK_PREFIX=$(1)/$(2)_$(3)_$(4) CROSSTALK_SAME=$(1)/$(2)_$(3)_same.tcl \
    CROSSTALK_THREADS=$(CROSSTALK_THREADS) CROSSTALK_PATHS=$(CROSSTALK_PATHS) \
    laypnr -threads $(CROSSTALK_THREADS) -no_splash -exit -log $(1)/$(2)_$(3)_$(4).log tools/crosstalk.tcl > /dev/null

# $(call crosstalk_pair,folder,mode,corner,environment): with crosstalk, its paths without, and the net deltas
crosstalk_pair = echo "crosstalk: $(1) $(2) $(3)"; { $(call crosstalk_session,$(1),$(2),$(3),1,$(4)) \
    && python3 flow/crosstalk_paths.py through $(1)/$(2)_$(3)_1_paths.rpt > $(1)/$(2)_$(3)_same.tcl \
    && $(call crosstalk_session,$(1),$(2),$(3),0,$(4)) \
    && python3 flow/crosstalk_paths.py compare $(1)/$(2)_$(3)_1_paths.rpt $(1)/$(2)_$(3)_0_paths.rpt \
        $(1)/$(2)_$(3)_deltas.tsv; } || grep -h 'FAIL\|ERROR' $(1)/$(2)_$(3)_*.log;

# $(call crosstalk_level,folder,level,modes,environment of corner and mode)
define crosstalk_level
	rm -rf $(1) && mkdir -p $(1)
	@$(foreach mode,$(3),$(foreach corner,slow fast,$(call crosstalk_pair,$(1),$(mode),$(corner),$(call $(4),$(corner),$(mode)))))
	python3 flow/crosstalk_paths.py summary $(1) $(2) $(3)
endef

crosstalk_slice_env = CROSSTALK_LEVEL=slice CROSSTALK_LIBS="$(call crosstalk_libs,$(1))" \
    CROSSTALK_LEFS="$(VIEW_TECH_LEF) $(VIEW_CELL_LEF) $(VIEW_SRAM_LEF)" CROSSTALK_DESIGN=$(SLICE_PD_DIR)/final.def \
    CROSSTALK_SPEF=$(CROSSTALK_DIR)/parasitics/hdm_slice/parasitics_$(1).spef CROSSTALK_SLICE_SPEF= CROSSTALK_SLICES= \
    CROSSTALK_SDC=$(CROSSTALK_SDC_DIR)/hdm_slice_$(2).sdc

crosstalk_top_env = CROSSTALK_LEVEL=top \
    CROSSTALK_LIBS="$(call crosstalk_libs,$(1)) $(TOP_SLICE_VIEWS)/hdm_slice_$(call crosstalk_corner,$(1)).lib" \
    CROSSTALK_LEFS="$(VIEW_TECH_LEF) $(VIEW_CELL_LEF) $(crosstalk_slice_lef)" CROSSTALK_DESIGN=$(TOP_PD_DIR)/final.def \
    CROSSTALK_SPEF=$(CROSSTALK_DIR)/parasitics/hdm_top/parasitics_$(1).spef CROSSTALK_SLICE_SPEF= CROSSTALK_SLICES= \
    CROSSTALK_SDC=$(CROSSTALK_SDC_DIR)/hdm_top_$(2).sdc

crosstalk_flat_env = CROSSTALK_LEVEL=flat CROSSTALK_LIBS="$(call crosstalk_libs,$(1))" CROSSTALK_LEFS= \
    CROSSTALK_DESIGN="$(SLICE_PD_DIR)/final.v $(TOP_PD_DIR)/final.v" \
    CROSSTALK_SPEF=$(CROSSTALK_DIR)/parasitics/hdm_top/parasitics_$(1).spef \
    CROSSTALK_SLICE_SPEF=$(CROSSTALK_DIR)/parasitics/hdm_slice/parasitics_$(1).spef \
    CROSSTALK_SLICES="u_slice0 u_slice1 u_slice2 u_slice3" CROSSTALK_SDC=$(CROSSTALK_SDC_DIR)/hdm_top_$(2).sdc

crosstalk-extract-slice:
	$(call crosstalk_extract,$(CROSSTALK_DIR)/parasitics/hdm_slice,$(SLICE_PD_DIR)/final.def,$(VIEW_TECH_LEF) $(VIEW_CELL_LEF) $(VIEW_SRAM_LEF))

crosstalk-extract-top:
	$(call crosstalk_extract,$(CROSSTALK_DIR)/parasitics/hdm_top,$(TOP_PD_DIR)/final.def,$(VIEW_TECH_LEF) $(VIEW_CELL_LEF) $(crosstalk_slice_lef))

crosstalk-slice: crosstalk-extract-slice
	$(call crosstalk_level,$(CROSSTALK_DIR)/hdm_slice,hdm_slice,func shift,crosstalk_slice_env)

crosstalk-top: crosstalk-extract-top
	$(call crosstalk_level,$(CROSSTALK_DIR)/hdm_top,hdm_top,func shift sleep,crosstalk_top_env)

crosstalk-flat: crosstalk-extract-slice crosstalk-extract-top
	$(call crosstalk_level,$(CROSSTALK_DIR)/flat,flat,func shift sleep,crosstalk_flat_env)

# the slice in func mode with its period 0.6 ns short, which only the crosstalk
# term breaks, and then with its parasitics looked for in an empty folder; each must fail
CROSSTALK_NEGATIVE_PERIOD ?= 9.015
crosstalk-negative: crosstalk-extract-slice
	rm -rf $(CROSSTALK_DIR)/negative && mkdir -p $(CROSSTALK_DIR)/negative/sdc
	sed 's/-period 9.615/-period $(CROSSTALK_NEGATIVE_PERIOD)/' constraints/hdm_slice_func.sdc \
	    > $(CROSSTALK_DIR)/negative/sdc/hdm_slice_func.sdc
	grep -q 'period $(CROSSTALK_NEGATIVE_PERIOD) ' $(CROSSTALK_DIR)/negative/sdc/hdm_slice_func.sdc
	! $(MAKE) --no-print-directory crosstalk-negative-run CROSSTALK_NEGATIVE=short \
	    CROSSTALK_SDC_DIR=$(CROSSTALK_DIR)/negative/sdc > $(CROSSTALK_DIR)/negative/short.out 2>&1
	grep -q '^FAIL func setup: -' $(CROSSTALK_DIR)/negative/short/summary.rpt
	grep -q '^func   setup slow *[0-9]' $(CROSSTALK_DIR)/negative/short/summary.rpt
	! $(MAKE) --no-print-directory crosstalk-negative-run CROSSTALK_NEGATIVE=nospef \
	    > $(CROSSTALK_DIR)/negative/nospef.out 2>&1
	grep -q 'parasitics_slow.spef is missing' $(CROSSTALK_DIR)/negative/nospef/func_slow_1.log
	grep -q '^FAIL func_slow_1.log: no result line' $(CROSSTALK_DIR)/negative/nospef/summary.rpt
	@echo "crosstalk-negative: the short period and the missing parasitics both failed"

.PHONY: crosstalk-negative-run
crosstalk-negative-run:
	$(call crosstalk_level,$(CROSSTALK_DIR)/negative/$(CROSSTALK_NEGATIVE),hdm_slice,func,crosstalk_negative_env)

crosstalk_negative_spef = $(if $(filter nospef,$(CROSSTALK_NEGATIVE)),$(CROSSTALK_DIR)/negative/none/,$(CROSSTALK_DIR)/parasitics/hdm_slice/)
crosstalk_negative_env = $(subst $(CROSSTALK_DIR)/parasitics/hdm_slice/,$(crosstalk_negative_spef),$(call crosstalk_slice_env,$(1),$(2)))

# aggressors of the nets that crosstalk delays by 0.1 ns or more on the top's
# failing func paths: couplings at the slow corner, layers and parallel runs
CROSSTALK_CAUSE_LEVEL ?= hdm_top
CROSSTALK_CAUSE_MODE ?= func
crosstalk_cause_dir = $(CROSSTALK_DIR)/$(CROSSTALK_CAUSE_LEVEL)
crosstalk_cause_lefs = $(VIEW_TECH_LEF) $(VIEW_CELL_LEF) \
    $(if $(filter hdm_top,$(CROSSTALK_CAUSE_LEVEL)),$(crosstalk_slice_lef),$(VIEW_SRAM_LEF))


crosstalk-cause:
	victims="$$(python3 flow/crosstalk_paths.py victims $(crosstalk_cause_dir)/$(CROSSTALK_CAUSE_MODE)_slow_deltas.tsv)"; \
	    test -n "$$victims" || { echo "crosstalk: no failing path in $(crosstalk_cause_dir)"; exit 1; }; \
	    env CROSSTALK_VICTIMS="$$victims" CROSSTALK_LEFS="$(crosstalk_cause_lefs)" \
	    CROSSTALK_DESIGN=build/$(CROSSTALK_CAUSE_LEVEL)/final.def \
	    CROSSTALK_SPEF=$(CROSSTALK_DIR)/parasitics/$(CROSSTALK_CAUSE_LEVEL)/parasitics_slow.spef \
	    laypnr -threads $(CROSSTALK_THREADS) -no_splash -exit -log $(crosstalk_cause_dir)/couplings.log \
	    tools/crosstalk_couplings.tcl > /dev/null
	! grep 'FAIL\|ERROR' $(crosstalk_cause_dir)/couplings.log
	python3 flow/crosstalk_geometry.py $(crosstalk_cause_dir)/couplings.log build/$(CROSSTALK_CAUSE_LEVEL)/final.def \
	    > $(crosstalk_cause_dir)/aggressors.rpt
	cat $(crosstalk_cause_dir)/aggressors.rpt
