# the routed slice timed with the flow's old terms and sign-off's, one term at a time
CORRELATION_BUILD ?= $(SLICE_PD_DIR)
CORRELATION_OUT ?= build/correlation
CORRELATION_FROM ?= u_gather.word1[33]$$_DFFE_PN0P_/CLK
CORRELATION_TO ?= u_butterfly.difference[63]$$_DFF_PN0_/D
correlation_steps = layout_own_0 layout_signoff_1 signoff_own_1 signoff_signoff_0 signoff_signoff_1

.PHONY: correlation
correlation:
	mkdir -p $(CORRELATION_OUT)
	@$(foreach step,$(correlation_steps),$(slice_env) CORRELATION_ODB=$(CORRELATION_BUILD)/6_final.odb \
	    CORRELATION_SPEF=$(CORRELATION_BUILD)/final CORRELATION_OUT=$(CORRELATION_OUT) \
	    CORRELATION_FROM='$(CORRELATION_FROM)' CORRELATION_TO='$(CORRELATION_TO)' \
	    CORRELATION_MODES=$(word 1,$(subst _, ,$(step))) CORRELATION_PARASITICS=$(word 2,$(subst _, ,$(step))) \
	    CORRELATION_SDC_AFTER=$(word 3,$(subst _, ,$(step))) \
	    $(call layout,$(CORRELATION_OUT)/$(step).log,flow/correlation.tcl) && ) true
	grep -h '^correlation:' $(addprefix $(CORRELATION_OUT)/,$(addsuffix .log,$(correlation_steps))) | tee $(CORRELATION_OUT)/summary.txt
