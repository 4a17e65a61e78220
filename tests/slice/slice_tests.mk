SLICE_BUILD := build/slice_rtl
SLICE_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SLICE_RTL := rtl/hdm_pkg.sv \
	rtl/hdm_perm_hin.sv \
	rtl/hdm_perm_hout.sv \
	rtl/hdm_perm_pass.sv \
	rtl/hdm_bank_map.sv \
	rtl/hdm_bank_issue.sv \
	rtl/hdm_bank_steer.sv \
	rtl/hdm_bank_gather.sv \
	rtl/hdm_sram_bank.sv \
	rtl/hdm_accum_pair.sv \
	rtl/hdm_accum_sat.sv \
	rtl/hdm_butterfly_lane.sv \
	rtl/hdm_butterfly.sv \
	rtl/hdm_mbist_bank.sv \
	rtl/hdm_slice_readout.sv \
	rtl/hdm_slice_ctrl.sv \
	rtl/hdm_slice.sv
SLICE_MODELS := $(SLICE_SRAM)/RM_IHPSG13_1P_1024x64_c2_bm_bist.v \
	$(SLICE_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v
SLICE_TB := tests/slice/hdm_slice_tb.sv

SLICE_TWO_LANES := $(foreach test,address frame saturate bist bist_clear,$(SLICE_BUILD)/$(test)_2.log)
SLICE_ONE_LANE := $(foreach test,address frame bist_clear,$(SLICE_BUILD)/$(test)_1.log)
SLICE_LOGS := $(SLICE_TWO_LANES) $(SLICE_ONE_LANE)

# each run is test:fault:lanes, and every one must fail a check
SLICE_FAULTS := bist_clear:reset:2
slice_fault_log = $(SLICE_BUILD)/fault_$(subst :,_,$(1)).log
SLICE_FAULT_LOGS := $(foreach run,$(SLICE_FAULTS),$(call slice_fault_log,$(run)))

VERILATOR ?= verilator
SLICE_FLAGS := --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style \
	--timescale 1ns/1ps -DFUNCTIONAL --top-module hdm_slice_tb

.PHONY: slice-tests slice-faults
slice-tests: $(SLICE_LOGS)
	@cat $(SLICE_LOGS) | awk '/^[0-9]+ passed, [0-9]+ failed$$/ { p += $$1; f += $$3; n++ } \
	  END { f += $(words $(SLICE_LOGS)) - n; printf "%d passed, %d failed\n", p, f; exit (f > 0) }'

slice-faults: $(SLICE_FAULT_LOGS)
	@for log in $(SLICE_FAULT_LOGS); do \
	  if grep -q -E '^check .*: FAILED$$' $$log; then echo "pass $$log"; else echo "FAIL $$log"; fi; \
	done | awk '{ print } /^pass/ { p++ } /^FAIL/ { f++ } END { printf "%d passed, %d failed\n", p, f; exit (f > 0) }'

$(SLICE_BUILD)/lanes%/Vhdm_slice_tb: $(SLICE_RTL) $(SLICE_TB) tests/slice/slice_tests.mk
	@mkdir -p $(dir $@)
	$(VERILATOR) $(SLICE_FLAGS) -GLANES=$* --Mdir $(dir $@) -o Vhdm_slice_tb \
	  $(SLICE_RTL) $(SLICE_MODELS) $(SLICE_TB) > $(dir $@)build.log 2>&1

# a run that stops on an assertion leaves no closing line and counts as failed
$(SLICE_TWO_LANES): $(SLICE_BUILD)/%_2.log: $(SLICE_BUILD)/lanes2/Vhdm_slice_tb
	-$< +test=$* +seed=1 > $@ 2>&1
	@echo "$* with two lanes: $$(grep -E '^[0-9]+ passed, [0-9]+ failed$$' $@ || echo 'stopped')"

$(SLICE_ONE_LANE): $(SLICE_BUILD)/%_1.log: $(SLICE_BUILD)/lanes1/Vhdm_slice_tb
	-$< +test=$* +seed=1 > $@ 2>&1
	@echo "$* with one lane: $$(grep -E '^[0-9]+ passed, [0-9]+ failed$$' $@ || echo 'stopped')"

define slice_fault_run
$(call slice_fault_log,$(1)): $(SLICE_BUILD)/lanes$(word 3,$(subst :, ,$(1)))/Vhdm_slice_tb
	-$$< +test=$(word 1,$(subst :, ,$(1))) +fault=$(word 2,$(subst :, ,$(1))) +seed=1 > $$@ 2>&1
endef
$(foreach run,$(SLICE_FAULTS),$(eval $(call slice_fault_run,$(run))))
