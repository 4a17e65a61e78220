include tools/netcheck.mk

NETCHECK := build/netcheck
NETCHECK_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
NETCHECK_LIBERTY := --liberty $(call cell_lib,typ_1p20V_25C) --liberty $(call sram_lib,typ_1p20V_25C)
NETCHECK_CELLS := $(NETCHECK)/sg13g2_stdcell_sim.v $(NETCHECK_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v
NETCHECK_SRAM := $(NETCHECK_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v
NETCHECK_SRAM_CORE := $(NETCHECK_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
NETCHECK_BENCH := tests/netlist/hdm_netlist_tb.sv tests/netlist/netlist_host.svh
NETCHECK_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/hdm_top.json"))["files"]))')
NETCHECK_SEED ?= 1

# the latest netlist each flow has written, unless given
netcheck_latest = $(firstword $(wildcard $(addprefix build/$(1)/,6_final.v 5_route.v 4_cts.v 3_place.v 3_1_gpl.v synth.v)))
NETLIST_TOP ?= $(call netcheck_latest,hdm_top)
NETLIST_SLICE ?= $(call netcheck_latest,hdm_slice)

iverilog_netlist = iverilog -g2012 -DFUNCTIONAL -I tests/netlist

# $(call netcheck_tally,logs): one line a run, then the count
netcheck_tally = passed=0; failed=0; \
    for log in $(1); do \
      if grep -q '^RUN PASS$$' $$log; then \
        passed=$$((passed + 1)); echo "pass $$log: $$(grep -h 'seconds$$' $$log.time 2>/dev/null)"; \
      else \
        failed=$$((failed + 1)); echo "FAIL $$log"; grep -m 5 'ERROR\|wrong\|FAIL' $$log | sed 's/^/    /'; \
      fi; \
    done; \
    echo "$$passed passed, $$failed failed"; [ $$failed -eq 0 ]

# $(call netcheck_timed,log,command): run command into log, with its wall time beside it
netcheck_timed = start=$$(date +%s); $(2) > $(1) 2>&1; echo "$$(( $$(date +%s) - start )) seconds" > $(1).time

.PHONY: netcheck-force netlist-checks netlist-clamp-upf netlist-power-cycle netlist-power-cycle-rtl netlist-bist \
    netlist-reset-x netlist-scan-flush netlist-negative

netcheck-force:

netlist-checks: netlist-clamp-upf netlist-reset-x netlist-scan-flush netlist-power-cycle netlist-bist

# simulation copies of the kit models, made at run time
$(NETCHECK)/sg13g2_stdcell_sim.v: tests/netlist/cell_models.py
	mkdir -p $(@D)
	python3 tests/netlist/cell_models.py $(NETCHECK_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $@

$(NETCHECK)/sram_core_rail.v: tests/netlist/sram_model.py
	mkdir -p $(@D)
	python3 tests/netlist/sram_model.py $(NETCHECK_SRAM_CORE) $@ --rail hdm_netlist_tb.rail_on

$(NETCHECK)/sram_core_stuck.v: tests/netlist/sram_model.py
	mkdir -p $(@D)
	python3 tests/netlist/sram_model.py $(NETCHECK_SRAM_CORE) $@ --rail hdm_netlist_tb.rail_on --stuck-bit 17

# clamps and UPF against the top netlist
netlist-clamp-upf:
	python3 tests/netlist/clamp_upf.py --netlist $(NETLIST_TOP) --slice-netlist $(NETLIST_SLICE) \
	    $(NETCHECK_LIBERTY) --upf upf/hdm_top.upf

# full-chip netlist bench, one slice netlist for all four instances, rebuilt when either netlist changes
$(NETCHECK)/gate/netlists.txt: netcheck-force
	mkdir -p $(@D)
	echo "$(NETLIST_TOP) $(NETLIST_SLICE)" | cmp -s - $@ || echo "$(NETLIST_TOP) $(NETLIST_SLICE)" > $@

$(NETCHECK)/gate/netlist.vvp: $(NETCHECK)/gate/netlists.txt $(NETLIST_TOP) $(NETLIST_SLICE) $(NETCHECK_BENCH) \
    $(NETCHECK_CELLS) $(NETCHECK)/sram_core_rail.v
	$(iverilog_netlist) -s hdm_netlist_tb -o $@ $(NETLIST_TOP) $(NETLIST_SLICE) $(NETCHECK_CELLS) \
	    $(NETCHECK_SRAM) $(NETCHECK)/sram_core_rail.v tests/netlist/hdm_netlist_tb.sv

# power-down and power-up by command in one run, and in the other unrequested falls of pwr_good in
# priming and in a stalled readout; both end in a checked frame
netlist-power-cycle: $(NETCHECK)/gate/netlist.vvp
	@echo "netlists: $$(cat $(NETCHECK)/gate/netlists.txt)"
	@{ $(call netcheck_timed,$(NETCHECK)/gate/power.log,vvp -n $< +run=power); } & \
	{ $(call netcheck_timed,$(NETCHECK)/gate/failure.log,vvp -n $< +run=failure); } & \
	wait
	@$(call netcheck_tally,$(NETCHECK)/gate/power.log $(NETCHECK)/gate/failure.log)

# the same bench on the RTL, with the kit's cell and SRAM models
$(NETCHECK)/rtl/files.f: netcheck-force $(NETCHECK_RTL) $(NETCHECK_CELLS) $(NETCHECK)/sram_core_rail.v $(NETCHECK_BENCH)
	mkdir -p $(@D)
	printf '%s\n' $(NETCHECK_RTL) $(NETCHECK_CELLS) $(NETCHECK_SRAM) $(NETCHECK)/sram_core_rail.v \
	    tests/netlist/hdm_netlist_tb.sv > $@

netlist-power-cycle-rtl: $(NETCHECK)/rtl/files.f
	@for run in power failure bist; do \
	  $(call netcheck_timed,$(NETCHECK)/rtl/$$run.log,$(call netcheck_four_state,$<,hdm_netlist_tb,$(NETCHECK_SEED),+run=$$run)); \
	done
	@$(call netcheck_tally,$(NETCHECK)/rtl/power.log $(NETCHECK)/rtl/failure.log $(NETCHECK)/rtl/bist.log)

# memory BIST over AHB-Lite on all 16 macros, then a checked frame
netlist-bist: $(NETCHECK)/gate/netlist.vvp
	@echo "netlists: $$(cat $(NETCHECK)/gate/netlists.txt)"
	@$(call netcheck_timed,$(NETCHECK)/gate/bist.log,vvp -n $< +run=bist)
	@$(call netcheck_tally,$(NETCHECK)/gate/bist.log)

# four-state reset run on the RTL and on the netlists
$(NETCHECK)/reset_x/rtl.f: netcheck-force $(NETCHECK_RTL) $(NETCHECK_CELLS) tests/netlist/hdm_reset_x_tb.sv
	mkdir -p $(@D)
	printf '%s\n' $(NETCHECK_RTL) $(NETCHECK_CELLS) $(NETCHECK_SRAM) $(NETCHECK_SRAM_CORE) \
	    tests/netlist/hdm_reset_x_tb.sv > $@

$(NETCHECK)/reset_x/netlist.f: netcheck-force $(NETLIST_TOP) $(NETLIST_SLICE) $(NETCHECK_CELLS) tests/netlist/hdm_reset_x_tb.sv
	mkdir -p $(@D)
	printf '%s\n' $(NETLIST_TOP) $(NETLIST_SLICE) $(NETCHECK_CELLS) $(NETCHECK_SRAM) $(NETCHECK_SRAM_CORE) \
	    tests/netlist/hdm_reset_x_tb.sv > $@

netlist-reset-x: $(NETCHECK)/reset_x/rtl.f $(NETCHECK)/reset_x/netlist.f
	@echo "netlists: $(NETLIST_TOP) $(NETLIST_SLICE)"
	@for level in rtl netlist; do \
	  $(call netcheck_timed,$(NETCHECK)/reset_x/$$level.log,$(call netcheck_four_state,$(NETCHECK)/reset_x/$$level.f,hdm_reset_x_tb,$(NETCHECK_SEED),+seed=$(NETCHECK_SEED))); \
	done
	@$(call netcheck_tally,$(NETCHECK)/reset_x/rtl.log $(NETCHECK)/reset_x/netlist.log)

# scan flush through every chain, with the chain lengths read from the netlists
netlist-scan-flush: $(NETLIST_TOP) $(NETLIST_SLICE) tests/netlist/hdm_scan_tb.sv $(NETCHECK_CELLS)
	mkdir -p $(NETCHECK)/scan
	python3 tests/netlist/scan_chains.py --netlist $(NETLIST_TOP) --slice-netlist $(NETLIST_SLICE) \
	    $(NETCHECK_LIBERTY) --out $(NETCHECK)/scan > $(NETCHECK)/scan/chains.log 2>&1 \
	    || { cat $(NETCHECK)/scan/chains.log; echo "0 passed, 1 failed"; exit 1; }
	$(iverilog_netlist) -s hdm_scan_tb -o $(NETCHECK)/scan/scan.vvp $(NETLIST_TOP) $(NETLIST_SLICE) \
	    $(NETCHECK_CELLS) $(NETCHECK_SRAM) $(NETCHECK_SRAM_CORE) tests/netlist/hdm_scan_tb.sv
	@$(call netcheck_timed,$(NETCHECK)/scan/scan.log,vvp -n $(NETCHECK)/scan/scan.vvp +chains=$(NETCHECK)/scan +seed=$(NETCHECK_SEED))
	@grep '^chain' $(NETCHECK)/scan/scan.log
	@$(call netcheck_tally,$(NETCHECK)/scan/scan.log)

# every check once more on a bad input, on which it must fail
NETCHECK_BAD := $(NETCHECK)/negative
netcheck_break = python3 tests/netlist/break_netlist.py $(NETLIST_TOP)

# $(call netcheck_expect,log,pattern,name): count a failure seen in log as a pass
netcheck_expect = if grep -q '$(2)' $(1); then \
      passed=$$((passed + 1)); echo "pass $(3): $$(grep -m 1 '$(2)' $(1) | cut -c 1-150)"; \
    else \
      failed=$$((failed + 1)); echo "FAIL $(3): the check did not fail, see $(1)"; \
    fi;

netlist-negative: $(NETCHECK_CELLS) $(NETCHECK)/sram_core_rail.v $(NETCHECK)/sram_core_stuck.v
	mkdir -p $(NETCHECK_BAD)
	$(netcheck_break) $(NETCHECK_BAD)/unclamped.v --unclamp 'u_clamp1.g_bit[5].u_and'
	sed 's/lappend slice_outputs res_last sts_ready/lappend slice_outputs sts_ready res_last/' upf/hdm_top.upf \
	    > $(NETCHECK_BAD)/swapped.upf
	! cmp -s upf/hdm_top.upf $(NETCHECK_BAD)/swapped.upf
	$(netcheck_break) $(NETCHECK_BAD)/open_clamp.v --tie 'u_clamp0.g_bit[0].u_and' B 1
	$(netcheck_break) $(NETCHECK_BAD)/unreset.v --unreset-port m_axis_tvalid $(NETCHECK_LIBERTY) --slice-netlist $(NETLIST_SLICE)
	$(netcheck_break) $(NETCHECK_BAD)/scan_blocked.v --tie 'u_clamp1.g_bit[41].u_and' B 0
	$(iverilog_netlist) -s hdm_netlist_tb -o $(NETCHECK_BAD)/open_clamp.vvp $(NETCHECK_BAD)/open_clamp.v $(NETLIST_SLICE) \
	    $(NETCHECK_CELLS) $(NETCHECK_SRAM) $(NETCHECK)/sram_core_rail.v tests/netlist/hdm_netlist_tb.sv
	$(iverilog_netlist) -s hdm_netlist_tb -o $(NETCHECK_BAD)/stuck.vvp $(NETLIST_TOP) $(NETLIST_SLICE) \
	    $(NETCHECK_CELLS) $(NETCHECK_SRAM) $(NETCHECK)/sram_core_stuck.v tests/netlist/hdm_netlist_tb.sv
	$(iverilog_netlist) -s hdm_scan_tb -o $(NETCHECK_BAD)/scan_blocked.vvp $(NETCHECK_BAD)/scan_blocked.v $(NETLIST_SLICE) \
	    $(NETCHECK_CELLS) $(NETCHECK_SRAM) $(NETCHECK_SRAM_CORE) tests/netlist/hdm_scan_tb.sv
	printf '%s\n' $(NETCHECK_BAD)/unreset.v $(NETLIST_SLICE) $(NETCHECK_CELLS) $(NETCHECK_SRAM) $(NETCHECK_SRAM_CORE) \
	    tests/netlist/hdm_reset_x_tb.sv > $(NETCHECK_BAD)/unreset.f
	python3 tests/netlist/scan_chains.py --netlist $(NETLIST_TOP) --slice-netlist $(NETLIST_SLICE) \
	    $(NETCHECK_LIBERTY) --out $(NETCHECK_BAD)/chains > $(NETCHECK_BAD)/chains_good.log 2>&1
	-python3 tests/netlist/clamp_upf.py --netlist $(NETCHECK_BAD)/unclamped.v --slice-netlist $(NETLIST_SLICE) \
	    $(NETCHECK_LIBERTY) --upf upf/hdm_top.upf > $(NETCHECK_BAD)/unclamped.log 2>&1
	-python3 tests/netlist/clamp_upf.py --netlist $(NETLIST_TOP) --slice-netlist $(NETLIST_SLICE) \
	    $(NETCHECK_LIBERTY) --upf $(NETCHECK_BAD)/swapped.upf > $(NETCHECK_BAD)/swapped.log 2>&1
	-python3 tests/netlist/scan_chains.py --netlist $(NETCHECK_BAD)/scan_blocked.v --slice-netlist $(NETLIST_SLICE) \
	    $(NETCHECK_LIBERTY) --out $(NETCHECK_BAD)/blocked_chains > $(NETCHECK_BAD)/chains_blocked.log 2>&1
	-$(call netcheck_four_state,$(NETCHECK_BAD)/unreset.f,hdm_reset_x_tb,$(NETCHECK_SEED),+seed=$(NETCHECK_SEED)) \
	    > $(NETCHECK_BAD)/unreset.log 2>&1
	vvp -n $(NETCHECK_BAD)/open_clamp.vvp +run=power +limit_us=60 > $(NETCHECK_BAD)/open_clamp.log 2>&1 & \
	vvp -n $(NETCHECK_BAD)/stuck.vvp +run=bist +limit_us=300 > $(NETCHECK_BAD)/stuck.log 2>&1 & \
	vvp -n $(NETCHECK_BAD)/scan_blocked.vvp +chains=$(NETCHECK_BAD)/chains > $(NETCHECK_BAD)/scan_blocked.log 2>&1 & \
	wait
	@passed=0; failed=0; \
	$(call netcheck_expect,$(NETCHECK_BAD)/unclamped.log,res_data\[4\] .* u_clamp1,clamp-upf on a netlist with a clamp replaced by a buffer) \
	$(call netcheck_expect,$(NETCHECK_BAD)/swapped.log,res_last: UPF maps,clamp-upf with a UPF that swaps two outputs) \
	$(call netcheck_expect,$(NETCHECK_BAD)/open_clamp.log,unknown top output,power-cycle with one clamp held open) \
	$(call netcheck_expect,$(NETCHECK_BAD)/stuck.log,ERROR BIST_RESULT,bist with a stuck read bit in every macro) \
	$(call netcheck_expect,$(NETCHECK_BAD)/unreset.log,unknown control output,reset-x without the reset of m_axis_tvalid) \
	$(call netcheck_expect,$(NETCHECK_BAD)/chains_blocked.log,FAIL chain 4,scan-flush chain trace with a slice scan output clamped) \
	$(call netcheck_expect,$(NETCHECK_BAD)/scan_blocked.log,chain 4: .* [1-9][0-9]* wrong,scan-flush shift with a slice scan output clamped) \
	echo "$$passed passed, $$failed failed"; [ $$failed -eq 0 ]
