.PHONY: slice-decap-sites top-decap-sites

# row sites of each final layout by kind, inside and outside the bank bands,
# and the runs of plain fill by length
slice-decap-sites: $(SLICE_PD_DIR)/final.def flow/decap_sites.tcl
	$(slice_env) CHECK_DEF=$< CHECK_TECH_LEF=$(VIEW_TECH_LEF) \
	    CHECK_LEFS="$(VIEW_CELL_LEF) $(VIEW_SRAM_LEF)" \
	    openroad -no_splash -exit flow/decap_sites.tcl > $(SLICE_PD_DIR)/reports/decap_sites.rpt 2>&1
	grep "^sites\|^fill runs" $(SLICE_PD_DIR)/reports/decap_sites.rpt

top-decap-sites: $(TOP_PD_DIR)/final.def flow/decap_sites.tcl
	$(top_pd_env) CHECK_DEF=$< CHECK_TECH_LEF=$(TOP_TECH_LEF) CHECK_LEFS="$(TOP_CELL_LEF) $(TOP_SLICE_LEF)" \
	    openroad -no_init -exit flow/decap_sites.tcl > $(TOP_PD_DIR)/reports/decap_sites.rpt 2>&1
	grep "^sites\|^fill runs" $(TOP_PD_DIR)/reports/decap_sites.rpt
