# spare groups of both levels: ties, open outputs and plain held flops
spare_groups_top = $(shell echo $$(($(TOP_SPARE_COLUMNS) * $(TOP_SPARE_ROWS))))
spare_groups_slice = $(shell echo $$(($(patsubst SPARE_COLUMNS=%,%,$(filter SPARE_COLUMNS=%,$(slice_config))) \
    * $(patsubst SPARE_ROWS=%,%,$(filter SPARE_ROWS=%,$(slice_config))))))
# spares that a metal-only change has taken, as LEVEL/INSTANCE (hdm_slice/spare_3_nand)
SPARES_USED ?=
SPARE_DIODES ?= 4
spare_check = python3 tests/netlist/spares.py $(NETCHECK_LIBERTY) --groups $(spare_groups_top) $(spare_groups_slice) \
    --diodes $(SPARE_DIODES) \
    $(foreach name,$(SPARES_USED),--used $(name))

.PHONY: netlist-spares netlist-spares-negative
netlist-checks: netlist-spares
netlist-negative: netlist-spares-negative

netlist-spares:
	$(spare_check) --netlist $(NETLIST_TOP) --slice-netlist $(NETLIST_SLICE)

# a slice spare flop on the clock, a top one with its reset on rst_n, a slice
# spare diode on the clock and a group short of one diode
netlist-spares-negative:
	mkdir -p $(NETCHECK_BAD)
	sed 's/\.CLK(spare_3_lo)/.CLK(clk)/' $(NETLIST_SLICE) > $(NETCHECK_BAD)/spare_clocked.v
	sed 's/spare_4_diode_1 ()/spare_4_diode_1 (.A(clk))/' $(NETLIST_SLICE) > $(NETCHECK_BAD)/spare_diode_clocked.v
	grep -v 'spare_6_diode_2 ()' $(NETLIST_SLICE) > $(NETCHECK_BAD)/spare_diode_missing.v
	! cmp -s $(NETLIST_SLICE) $(NETCHECK_BAD)/spare_diode_clocked.v
	! cmp -s $(NETLIST_SLICE) $(NETCHECK_BAD)/spare_diode_missing.v
	sed 's/\.RESET_B(spare_5_lo)/.RESET_B(rst_n)/' $(NETLIST_TOP) > $(NETCHECK_BAD)/spare_reset.v
	! cmp -s $(NETLIST_SLICE) $(NETCHECK_BAD)/spare_clocked.v
	! cmp -s $(NETLIST_TOP) $(NETCHECK_BAD)/spare_reset.v
	-$(spare_check) --netlist $(NETLIST_TOP) --slice-netlist $(NETCHECK_BAD)/spare_clocked.v \
	    > $(NETCHECK_BAD)/spare_clocked.log 2>&1
	-$(spare_check) --netlist $(NETCHECK_BAD)/spare_reset.v --slice-netlist $(NETLIST_SLICE) \
	    > $(NETCHECK_BAD)/spare_reset.log 2>&1
	-$(spare_check) --netlist $(NETLIST_TOP) --slice-netlist $(NETCHECK_BAD)/spare_diode_clocked.v \
	    > $(NETCHECK_BAD)/spare_diode_clocked.log 2>&1
	-$(spare_check) --netlist $(NETLIST_TOP) --slice-netlist $(NETCHECK_BAD)/spare_diode_missing.v \
	    > $(NETCHECK_BAD)/spare_diode_missing.log 2>&1
	@passed=0; failed=0; \
	$(call netcheck_expect,$(NETCHECK_BAD)/spare_clocked.log,spare_3_flop/CLK is on clk,spares with a slice spare flop on the clock) \
	$(call netcheck_expect,$(NETCHECK_BAD)/spare_reset.log,spare_5_flop/RESET_B is on rst_n,spares with a top spare flop on the reset) \
	$(call netcheck_expect,$(NETCHECK_BAD)/spare_diode_clocked.log,spare_4_diode_1/A is on clk,spares with a slice spare diode on the clock) \
	$(call netcheck_expect,$(NETCHECK_BAD)/spare_diode_missing.log,group 6 has 3 diodes,spares with a slice group short of a diode) \
	echo "$$passed passed, $$failed failed"; [ $$failed -eq 0 ]

# table of the groups for the integration notes, from the final layouts
.PHONY: spares-table
spares-table: $(TOP_PD_DIR)/final.def $(SLICE_PD_DIR)/final.def flow/spares_table.py
	python3 flow/spares_table.py --level hdm_slice $(SLICE_PD_DIR)/final.def \
	    --level hdm_top $(TOP_PD_DIR)/final.def -o doc/spare_groups.inc
