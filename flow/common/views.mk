# cell and SRAM views of one release, for every stage, check and hand-off view.
# kit is the PDK's own release (cell Liberty 0.1.4); stock is the layout flow's
# copy (0.1.3), which releases 1.0 to 1.2 read. Sign-off's corners name the kit's.
VIEW_SET ?= kit

ifeq ($(VIEW_SET),kit)
view_ref = $(PDK_ROOT)/ihp-sg13g2/libs.ref
export VIEW_CELL_LIB_DIR = $(view_ref)/sg13g2_stdcell/lib
export VIEW_SRAM_LIB_DIR = $(view_ref)/sg13g2_sram/lib
export VIEW_TECH_LEF = $(view_ref)/sg13g2_stdcell/lef/sg13g2_tech.lef
export VIEW_CELL_LEF = $(view_ref)/sg13g2_stdcell/lef/sg13g2_stdcell.lef
export VIEW_SRAM_LEF = $(view_ref)/sg13g2_sram/lef/RM_IHPSG13_1P_1024x64_c2_bm_bist.lef
export VIEW_CELL_GDS = $(view_ref)/sg13g2_stdcell/gds/sg13g2_stdcell.gds
export VIEW_SRAM_GDS = $(view_ref)/sg13g2_sram/gds/RM_IHPSG13_1P_1024x64_c2_bm_bist.gds
else ifeq ($(VIEW_SET),stock)
view_ref = $(FLOW_HOME)/platforms/ihp-sg13g2
export VIEW_CELL_LIB_DIR = $(view_ref)/lib
export VIEW_SRAM_LIB_DIR = $(view_ref)/lib
export VIEW_TECH_LEF = $(view_ref)/lef/sg13g2_tech.lef
export VIEW_CELL_LEF = $(view_ref)/lef/sg13g2_stdcell.lef
export VIEW_SRAM_LEF = $(view_ref)/lef/RM_IHPSG13_1P_1024x64_c2_bm_bist.lef
export VIEW_CELL_GDS = $(view_ref)/gds/sg13g2_stdcell.gds
export VIEW_SRAM_GDS = $(view_ref)/gds/RM_IHPSG13_1P_1024x64_c2_bm_bist.gds
else
$(error VIEW_SET is kit or stock, not '$(VIEW_SET)')
endif

# $(call cell_lib,corner) and $(call sram_lib,corner); the SRAM's fast view is at -55 C
cell_lib = $(VIEW_CELL_LIB_DIR)/sg13g2_stdcell_$(1).lib
sram_lib = $(VIEW_SRAM_LIB_DIR)/RM_IHPSG13_1P_1024x64_c2_bm_bist_$(subst m40C,m55C,$(1)).lib

# every Liberty read of a stage is logged here and checked against the set
export LIBERTY_LOG = build/liberty.log
check_liberty = python3 flow/check_liberty.py --log $(LIBERTY_LOG) \
    --cell-dir $(VIEW_CELL_LIB_DIR) --sram-dir $(VIEW_SRAM_LIB_DIR) \
    --config signoff/hdm_slice.toml --config signoff/hdm_top.toml

.PHONY: check-liberty check-liberty-negative
check-liberty:
	$(check_liberty)

# the check against logs of a mixed build and of a build that read nothing
check-liberty-negative:
	rm -rf build/liberty_negative && mkdir -p build/liberty_negative
	printf '%s synth.tcl\n%s final.tcl\n' $(call cell_lib,slow_1p08V_125C) \
	    $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib > build/liberty_negative/mixed.log
	! python3 flow/check_liberty.py --log build/liberty_negative/mixed.log \
	    --cell-dir $(VIEW_CELL_LIB_DIR) --sram-dir $(VIEW_SRAM_LIB_DIR) > build/liberty_negative/mixed.out 2>&1
	grep -q 'read by' build/liberty_negative/mixed.out
	: > build/liberty_negative/empty.log
	! python3 flow/check_liberty.py --log build/liberty_negative/empty.log \
	    --cell-dir $(VIEW_CELL_LIB_DIR) --sram-dir $(VIEW_SRAM_LIB_DIR) > build/liberty_negative/empty.out 2>&1
	grep -q 'no Liberty read' build/liberty_negative/empty.out
	@echo "check-liberty-negative: both bad logs failed"

# the set's content goes into every stage's stamp, so a changed view reruns the stages
view_files = $(foreach corner,slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C,$(call cell_lib,$(corner)) $(call sram_lib,$(corner))) \
    $(VIEW_TECH_LEF) $(VIEW_CELL_LEF) $(VIEW_SRAM_LEF)
view_missing = $(filter-out $(wildcard $(view_files)),$(view_files))
ifneq ($(view_missing),)
$(error view set $(VIEW_SET) lacks $(view_missing))
endif
VIEW_DIGEST := $(firstword $(shell cat $(view_files) | sha256sum))
