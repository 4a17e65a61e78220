.PHONY: slice-reset
slice-reset: $(SLICE_PD_DIR)/reports/reset_tree.rpt
slice-final: $(SLICE_PD_DIR)/reports/reset_tree.rpt

# depth of the final reset tree against its own levels and the port's buffer
$(SLICE_PD_DIR)/reports/reset_tree.rpt: $(SLICE_PD_DIR)/final.def $(slice_spefs) flow/slice/reset_report.tcl flow/common/extract.tcl
	$(slice_env) RESET_ODB=$(SLICE_PD_DIR)/6_final.odb RESET_SPEF=$(SLICE_PD_DIR)/final \
	    $(call layout,$@.log,flow/slice/reset_report.tcl)
	grep -E '^(reset|pass|FAIL)' $@.log > $@
	cat $@
