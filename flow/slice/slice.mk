SLICE_PD_DIR := build/hdm_slice
include flow/slice/config.mk

slice_rtl = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/hdm_slice.json"))["files"]))')
slice_env = env $(slice_config) FLOW_HOME=$(FLOW_HOME) PDK_ROOT=$(PDK_ROOT) RESULTS_DIR=$(SLICE_PD_DIR) \
    REPORTS_DIR=$(SLICE_PD_DIR)/reports
slice_stamp = mkdir -p $(@D) $(SLICE_PD_DIR)/reports && \
    { echo $(slice_config) $^; cat $(filter-out FORCE,$^); } | sha256sum > $@.tmp && \
    { cmp -s $@.tmp $@ && rm $@.tmp || mv $@.tmp $@; }

.PHONY: slice-synth slice-floorplan slice-gpl slice-place slice-grt slice-ci slice-pictures FORCE
FORCE:

slice-synth: $(SLICE_PD_DIR)/synth.v
slice-floorplan: $(SLICE_PD_DIR)/2_floorplan.odb
slice-gpl: $(SLICE_PD_DIR)/3_1_gpl.odb
slice-place: $(SLICE_PD_DIR)/3_place.odb
slice-grt: $(SLICE_PD_DIR)/4_grt.odb
slice-pictures: $(SLICE_PD_DIR)/3_1_gpl.png $(SLICE_PD_DIR)/3_place.png
slice-ci: $(SLICE_PD_DIR)/3_1_gpl.def $(SLICE_PD_DIR)/reports/check_floorplan.rpt $(SLICE_PD_DIR)/equivalence/passed

# synthesis
$(SLICE_PD_DIR)/synth.stamp: $(slice_rtl) constraints/hdm_slice_func.sdc tools/synth.tcl tools/tools.mk FORCE
	@$(slice_stamp)

$(SLICE_PD_DIR)/synth.v: $(SLICE_PD_DIR)/synth.stamp
	$(call synthesize,hdm_slice,$(slice_rtl),,,constraints/hdm_slice_func.sdc,$(SLICE_PD_DIR),rst_n)

# floorplan, macros, pins, scan flops and power grid
$(SLICE_PD_DIR)/2_floorplan.stamp: $(SLICE_PD_DIR)/synth.v flow/slice/floorplan.tcl flow/slice/pdn.tcl \
    flow/common/kit.tcl flow/common/scan.tcl flow/common/tracks.tcl constraints/hdm_slice_func.sdc FORCE
	@$(slice_stamp)

$(SLICE_PD_DIR)/2_floorplan.odb: $(SLICE_PD_DIR)/2_floorplan.stamp
	$(slice_env) NETLIST=$(SLICE_PD_DIR)/synth.v $(call layout,$(SLICE_PD_DIR)/2_floorplan.log,flow/slice/floorplan.tcl)

# global placement, scan chains stitched by location
$(SLICE_PD_DIR)/3_1_gpl.stamp: $(SLICE_PD_DIR)/2_floorplan.odb flow/slice/global_place.tcl flow/common/kit.tcl \
    flow/common/scan.tcl flow/common/tracks.tcl constraints/hdm_slice_func.sdc FORCE
	@$(slice_stamp)

$(SLICE_PD_DIR)/3_1_gpl.odb: $(SLICE_PD_DIR)/3_1_gpl.stamp
	$(slice_env) $(call layout,$(SLICE_PD_DIR)/3_1_gpl.log,flow/slice/global_place.tcl)

$(SLICE_PD_DIR)/3_1_gpl.def $(SLICE_PD_DIR)/3_1_gpl.v: $(SLICE_PD_DIR)/3_1_gpl.odb ;

# repair and detailed placement
$(SLICE_PD_DIR)/3_place.stamp: $(SLICE_PD_DIR)/3_1_gpl.odb flow/slice/place.tcl flow/common/kit.tcl \
    constraints/hdm_slice_func.sdc FORCE
	@$(slice_stamp)

$(SLICE_PD_DIR)/3_place.odb: $(SLICE_PD_DIR)/3_place.stamp
	$(slice_env) $(call layout,$(SLICE_PD_DIR)/3_place.log,flow/slice/place.tcl)

$(SLICE_PD_DIR)/3_place.def: $(SLICE_PD_DIR)/3_place.odb ;

# global route
$(SLICE_PD_DIR)/4_grt.stamp: $(SLICE_PD_DIR)/3_place.odb flow/slice/global_route.tcl flow/common/kit.tcl \
    constraints/hdm_slice_func.sdc FORCE
	@$(slice_stamp)

$(SLICE_PD_DIR)/4_grt.odb: $(SLICE_PD_DIR)/4_grt.stamp
	$(slice_env) $(call layout,$(SLICE_PD_DIR)/4_grt.log,flow/slice/global_route.tcl)

# CI: the placed slice against its floorplan and scan targets, and the netlist against the RTL
$(SLICE_PD_DIR)/reports/check_floorplan.rpt: $(SLICE_PD_DIR)/3_1_gpl.odb flow/check_floorplan.tcl flow/common/scan.tcl \
    signoff/hdm_slice.limits.toml
	$(call constraints_matched,$(SLICE_PD_DIR)/3_1_gpl.log)
	$(slice_env) CHECK_DEF=$(SLICE_PD_DIR)/3_1_gpl.def CHECK_LIMITS=signoff/hdm_slice.limits.toml \
	    openroad -no_splash -exit flow/check_floorplan.tcl > $@.tmp 2>&1 || { grep -E 'FAIL|rror' $@.tmp; exit 1; }
	mv $@.tmp $@
	grep -E '^(pass|FAIL)|failed' $@

$(SLICE_PD_DIR)/equivalence/passed: $(SLICE_PD_DIR)/3_1_gpl.odb $(SLICE_PD_DIR)/synth.stamp
	$(call prove_equal,hdm_slice,$(slice_rtl),$(SLICE_PD_DIR)/3_1_gpl.v,$(SLICE_PD_DIR)/equivalence,scan_out,clk,scan_en: 0)
	touch $@

# layout pictures
$(SLICE_PD_DIR)/%.png: $(SLICE_PD_DIR)/%.def flow/common/picture.tcl
	$(slice_env) PICTURE_DEF=$(SLICE_PD_DIR)/$*.def PICTURE_PNG=$@ PICTURE_RESOLUTION=2.5 QT_QPA_PLATFORM=offscreen \
	    openroad -no_splash -exit flow/common/picture.tcl > $(SLICE_PD_DIR)/$*.png.log 2>&1
