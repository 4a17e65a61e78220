TOP_PD_DIR := build/hdm_top
include flow/top/config.mk

# slice views: the slice flow's abstract once it exists, else the interim one made here
ifeq ($(wildcard $(TOP_SLICE_LEF)),)
TOP_SLICE_LEF := $(TOP_PD_DIR)/abstract/hdm_slice.lef
TOP_SLICE_LIB_SLOW := $(TOP_PD_DIR)/abstract/hdm_slice_slow_1p08V_125C.lib
endif

top_pd_rtl = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/hdm_top.json"))["files"]))')
top_pd_sdc = constraints/hdm_top_func.sdc constraints/hdm_top_common.sdc
top_pd_env = env TOP_OUT=$(TOP_PD_DIR) TOP_NETLIST=$(TOP_PD_DIR)/synth.v TOP_SDC=flow/top/layout.sdc \
    TOP_SLICE_LEF=$(TOP_SLICE_LEF) TOP_SLICE_LIB_SLOW=$(TOP_SLICE_LIB_SLOW) TOP_THREADS=$(THREADS) \
    PDK_ROOT=$(PDK_ROOT) FLOW_HOME=$(FLOW_HOME)
top_pd_stamp = mkdir -p $(@D) && \
    { echo $^; cat $(filter-out FORCE,$^); } | sha256sum > $@.tmp && \
    { cmp -s $@.tmp $@ && rm $@.tmp || mv $@.tmp $@; }

.PHONY: top-synth top-floorplan top-place top-grt top-picture top-check top-abstract FORCE
FORCE:

top-synth: $(TOP_PD_DIR)/synth.v
top-floorplan: $(TOP_PD_DIR)/2_floorplan.odb
top-place: $(TOP_PD_DIR)/3_place.odb
top-grt: $(TOP_PD_DIR)/4_grt.odb
top-picture: $(TOP_PD_DIR)/hdm_top_grt.png
top-abstract: $(TOP_PD_DIR)/abstract/hdm_slice.lef

# interim slice abstract from the slice's placed database, one session a corner
$(TOP_PD_DIR)/abstract/hdm_slice.lef $(TOP_PD_DIR)/abstract/hdm_slice_slow_1p08V_125C.lib: build/hdm_slice/3_place.odb \
    flow/top/abstract.tcl constraints/hdm_slice_func.sdc
	mkdir -p $(@D)
	for corner in slow typ fast; do \
	    $(top_pd_env) TOP_SLICE_LEF=$(@D)/hdm_slice.lef TOP_ABSTRACT_DB=$< TOP_ABSTRACT_CORNER=$$corner \
	        $(call layout,$(@D)/abstract_$$corner.log,flow/top/abstract.tcl); \
	done

# synthesis, slices as black boxes
$(TOP_PD_DIR)/synth.stamp: $(top_pd_rtl) $(top_pd_sdc) $(TOP_SLICE_LIB_SLOW) tools/synth.tcl FORCE
	@$(top_pd_stamp)

$(TOP_PD_DIR)/synth.v: $(TOP_PD_DIR)/synth.stamp
	$(call synthesize,hdm_top,$(top_pd_rtl),hdm_slice,$(TOP_SLICE_LIB_SLOW),constraints/hdm_top_func.sdc,$(TOP_PD_DIR))

# floorplan, slices, keep-out, pins, scan flops and power grid
$(TOP_PD_DIR)/2_floorplan.stamp: $(TOP_PD_DIR)/synth.v $(TOP_SLICE_LEF) $(TOP_SLICE_LIB_SLOW) flow/top/config.mk \
    flow/top/setup.tcl flow/top/floorplan.tcl flow/top/pins.tcl flow/top/pdn.tcl flow/top/power_taps.tcl \
    flow/top/scan.tcl flow/common/scan.tcl flow/top/layout.sdc $(top_pd_sdc) FORCE
	@$(top_pd_stamp)

$(TOP_PD_DIR)/2_floorplan.odb: $(TOP_PD_DIR)/2_floorplan.stamp
	$(top_pd_env) $(call layout,$(TOP_PD_DIR)/2_floorplan.log,flow/top/floorplan.tcl)

# placement, scan chains stitched by location after the first global placement
$(TOP_PD_DIR)/3_place.stamp: $(TOP_PD_DIR)/2_floorplan.odb flow/top/config.mk flow/top/setup.tcl flow/top/place.tcl \
    flow/top/scan.tcl flow/common/scan.tcl flow/top/layout.sdc $(top_pd_sdc) FORCE
	@$(top_pd_stamp)

$(TOP_PD_DIR)/3_place.odb: $(TOP_PD_DIR)/3_place.stamp
	$(top_pd_env) $(call layout,$(TOP_PD_DIR)/3_place.log,flow/top/place.tcl)

# global route
$(TOP_PD_DIR)/4_grt.stamp: $(TOP_PD_DIR)/3_place.odb flow/top/config.mk flow/top/setup.tcl flow/top/global_route.tcl \
    flow/top/layout.sdc $(top_pd_sdc) FORCE
	@$(top_pd_stamp)

$(TOP_PD_DIR)/4_grt.odb: $(TOP_PD_DIR)/4_grt.stamp
	$(top_pd_env) $(call layout,$(TOP_PD_DIR)/4_grt.log,flow/top/global_route.tcl)

# picture of the globally routed layout
$(TOP_PD_DIR)/hdm_top_grt.png: $(TOP_PD_DIR)/4_grt.odb flow/top/picture.tcl
	QT_QPA_PLATFORM=offscreen $(top_pd_env) TOP_PICTURE_DEF=$(TOP_PD_DIR)/4_grt.def TOP_PICTURE=$@ \
	    openroad -no_init -exit flow/top/picture.tcl > $(TOP_PD_DIR)/picture.log 2>&1

# floorplan targets held against the placed layout
top-check: $(TOP_PD_DIR)/3_place.odb
	$(top_pd_env) TOP_CHECK_DEF=$(TOP_PD_DIR)/3_place.def openroad -no_init -exit flow/check_top_floorplan.tcl
