TOP_BUILD := build/top_rtl/tests
VERILATOR ?= verilator
TOP_FLAGS := --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps

HOST_RTL := rtl/hdm_pkg.sv rtl/hdm_sync.sv rtl/hdm_reset_sync.sv rtl/hdm_test_access.sv \
	rtl/hdm_ahb_slave.sv rtl/hdm_toggle_sync.sv rtl/hdm_cmd_sync.sv rtl/hdm_reg_file.sv
INPUT_RTL := rtl/hdm_pkg.sv rtl/hdm_gate_seq.sv rtl/hdm_record_fifo.sv rtl/hdm_input_dist.sv
MERGE_RTL := rtl/hdm_pkg.sv rtl/hdm_result_fifo.sv rtl/hdm_result_merge.sv
POWER_RTL := rtl/hdm_sync.sv rtl/hdm_reset_sync.sv rtl/hdm_fail_flag.sv rtl/hdm_power_ctrl.sv
BAND_RTL := rtl/hdm_slice_band.sv

# the top without its slices, whose pins a stand-in in the bench shows; the two
# kit cells come from the stand-ins that tb/bench.mk writes
PINS_RTL := rtl/hdm_pkg.sv rtl/hdm_sync.sv rtl/hdm_reset_sync.sv rtl/hdm_test_access.sv \
	rtl/hdm_ahb_slave.sv rtl/hdm_toggle_sync.sv rtl/hdm_cmd_sync.sv rtl/hdm_reg_file.sv rtl/hdm_gate_seq.sv \
	rtl/hdm_record_fifo.sv rtl/hdm_input_dist.sv rtl/hdm_acq_ctrl.sv rtl/hdm_power_ctrl.sv \
	rtl/hdm_result_fifo.sv rtl/hdm_result_merge.sv rtl/hdm_slice_band.sv rtl/hdm_iso_clamp.sv rtl/hdm_fail_flag.sv \
	rtl/hdm_clock_gate.sv rtl/hdm_top.sv
PINS_CELLS := build/tb/cells/sg13g2_cells.sv

# the whole top with its slices and SRAM models, built as tb/bench.mk builds the bench
FRAMES_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/hdm_top.json"))["files"]))')
FRAMES_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
FRAMES_MODELS := $(FRAMES_SRAM)/RM_IHPSG13_1P_1024x64_c2_bm_bist.v \
	$(FRAMES_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v

# each run is bench:name:plusargs, with commas between plusargs
TOP_RUNS := host_port:reset: \
	input_dist:latency0:+latency=0 \
	input_dist:latency100:+latency=100 \
	input_dist:latency300:+latency=300 \
	input_dist:latency448:+latency=448 \
	input_dist:short:+latency=100,+malformed=short \
	input_dist:long:+latency=300,+malformed=long \
	result_merge:stream: \
	power_ctrl:sequence:+verilator+rand+reset+1 \
	power_ctrl:armed:+test=armed,+verilator+rand+reset+1 \
	slice_band:pipeline:+verilator+rand+reset+1 \
	slice_pins:off:+verilator+rand+reset+1 \
	reset_race:sweep:+verilator+rand+reset+2,+verilator+seed+7 \
	reset_race:phase:+hclk_phase=3.3,+verilator+rand+reset+1 \
	top_frames:power_early:+test=power,+beats=2000,+offset=2.0,+verilator+seed+1 \
	top_frames:power_late:+test=power,+beats=5111,+offset=6.9,+verilator+seed+2 \
	top_frames:bist:+test=bist,+verilator+seed+3 \
	top_frames:status:+test=status,+verilator+seed+4

# each of these must fail: a bad input or expectation for every kind of check,
# as bench:fault with the run's own plusargs after a third colon where it needs them
TOP_FAULTS := host_port:id host_port:unmapped host_port:reset_value host_port:early \
	host_port:phantom host_port:contents host_port:rdata host_port:error_shape \
	host_port:okay_shape host_port:hang \
	input_dist:early_align input_dist:periods input_dist:no_overflow input_dist:orphan_strobe \
	input_dist:late_pulse input_dist:row input_dist:tready \
	result_merge:order result_merge:credits result_merge:no_abort result_merge:hold \
	power_ctrl:hold power_ctrl:order power_ctrl:reset_on power_ctrl:watch_up \
	slice_band:latency slice_band:reset_kept slice_pins:chain \
	top_frames:edges:+test=power top_frames:pulse_idle:+test=power \
	top_frames:frame_beats:+test=power top_frames:no_power_up:+test=power \
	top_frames:power_cycle:+test=bist top_frames:status_word:+test=status \
	top_frames:strobe_late:+test=status top_frames:read_priming:+test=status \
	reset_race:watch_rst_n reset_race:watch_hresetn reset_race:on_edge reset_race:unsampled \
	reset_race:phantom reset_race:contents reset_race:periods reset_race:gate_width reset_race:id \
	reset_race:error_shape reset_race:single_error reset_race:no_error reset_race:repeat \
	reset_race:power reset_race:readback reset_race:hang

run_name = $(word 1,$(subst :, ,$(1)))_$(word 2,$(subst :, ,$(1)))
run_bench = $(word 1,$(subst :, ,$(1)))
run_args = $(subst $(comma), ,$(word 3,$(subst :, ,$(1))))
comma := ,

TOP_LOGS := $(foreach run,$(TOP_RUNS),$(TOP_BUILD)/$(call run_name,$(run)).log)
fault_log = $(TOP_BUILD)/fault_$(call run_name,$(1)).log
FAULT_LOGS := $(foreach run,$(TOP_FAULTS),$(call fault_log,$(run)))

.PHONY: top-tests top-faults
top-tests: $(TOP_LOGS)
	@for log in $(TOP_LOGS); do \
	  if tail -n 1 $$log | grep -q "^TEST PASS"; then echo "pass $$log"; else echo "FAIL $$log"; fi; \
	done | awk '{ print } /^pass/ { p++ } /^FAIL/ { f++ } END { printf "%d passed, %d failed\n", p, f; exit (f > 0) }'

top-faults: $(FAULT_LOGS)
	@for log in $(FAULT_LOGS); do \
	  if grep -q "^TEST FAIL" $$log; then echo "pass $$log"; else echo "FAIL $$log"; fi; \
	done | awk '{ print } /^pass/ { p++ } /^FAIL/ { f++ } END { printf "%d passed, %d failed\n", p, f; exit (f > 0) }'

$(TOP_BUILD)/host_port/Vtb: $(HOST_RTL) tests/top/tb_host_port.sv
$(TOP_BUILD)/input_dist/Vtb: $(INPUT_RTL) tests/top/tb_input_dist.sv
$(TOP_BUILD)/result_merge/Vtb: $(MERGE_RTL) tests/top/tb_result_merge.sv
$(TOP_BUILD)/power_ctrl/Vtb: $(POWER_RTL) tests/top/tb_power_ctrl.sv
$(TOP_BUILD)/slice_band/Vtb: $(BAND_RTL) tests/top/tb_slice_band.sv
$(TOP_BUILD)/slice_pins/Vtb: $(PINS_RTL) $(PINS_CELLS) tests/top/tb_slice_pins.sv
$(TOP_BUILD)/reset_race/Vtb: $(PINS_RTL) $(PINS_CELLS) tests/top/tb_reset_race.sv
$(TOP_BUILD)/top_frames/Vtb: $(FRAMES_RTL) $(FRAMES_MODELS) $(PINS_CELLS) tests/top/tb_top_frames.sv
$(TOP_BUILD)/top_frames/Vtb: TOP_FLAGS += -DFUNCTIONAL

$(TOP_BUILD)/%/Vtb:
	@mkdir -p $(dir $@)
	$(VERILATOR) $(TOP_FLAGS) --top-module tb_$* --Mdir $(dir $@) -o Vtb $^ > $(dir $@)build.log 2>&1

# plusargs added to every run, such as a raised error limit that lets a run go
# past a design assertion to its own verdict
TOP_RUN_ARGS ?=

define top_run
$(TOP_BUILD)/$(call run_name,$(1)).log: $(TOP_BUILD)/$(call run_bench,$(1))/Vtb
	-$$< $(call run_args,$(1)) $(TOP_RUN_ARGS) 2>&1 | grep -v '^- ' > $$@
endef
$(foreach run,$(TOP_RUNS),$(eval $(call top_run,$(run))))

define fault_run
$(call fault_log,$(1)): $(TOP_BUILD)/$(call run_bench,$(1))/Vtb
	-$$< +latency=100 +fault=$(word 2,$(subst :, ,$(1))) $(call run_args,$(1)) 2>&1 | grep -v '^- ' > $$@
endef
$(foreach run,$(TOP_FAULTS),$(eval $(call fault_run,$(run))))
