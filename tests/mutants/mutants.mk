MUTANT_BUILD := build/mutants
export MUTANT_BUILD

# each mutant is patch:bench:runs, and a run must fail on the bench's own checks
MUTANTS_CAUGHT := \
	slice_bist_check_off:fault:bist \
	slice_bist_fail_never_set:fault:bist \
	slice_readout_done_early:slice:address_2,frame_2 \
	top_band_sat_no_reset:top:slice_band_pipeline \
	top_scan_release_high:top:slice_pins_off \
	top_bist_men_leave:fault:bist \
	top_power_enable_no_reset:top:power_ctrl_sequence \
	top_fail_flag_no_hold:top:power_ctrl_sequence,power_ctrl_armed \
	top_held_load_inverted:top:reset_race_sweep,reset_race_phase

# mutants that no port shows, each with its reason; each is run, must pass its
# bench and is reported as a listed survivor
MUTANTS_LISTED := \
	slice_readout_data_between_beats:slice:address_2,frame_2,saturate_2,bist_2 \
	top_ack_sync_inverted:top:host_port_reset,reset_race_sweep

reason_slice_readout_data_between_beats := res_data is defined only in a beat. The \
	mutant loads it in every cycle, which leaves every beat as it was and changes res_data \
	only while res_valid is low, where the band copies it and the merge does not read it.
reason_top_ack_sync_inverted := the hclk half detects an acknowledge as a change between \
	two cycles, which an inverted reading leaves as it is. Only in the first cycle after \
	hresetn does the delay register's reset value differ from the inverted reading, and \
	done is masked there, because core_ready_seen is low for two cycles after hresetn.

mutant_field = $(word $(2),$(subst :, ,$(1)))

# every bench run used above must pass on the clean sources, one copy a bench
mutant_entries = $(MUTANTS_CAUGHT) $(MUTANTS_LISTED)
mutant_runs = $(sort $(subst $(mutant_comma), ,$(foreach entry,$(mutant_entries),$(if $(filter $(1),$(call mutant_field,$(entry),2)),$(call mutant_field,$(entry),3)))))
mutant_comma := ,
mutant_space := $(subst x, ,x)
MUTANT_CONTROLS := $(foreach bench,$(sort $(foreach entry,$(mutant_entries),$(call mutant_field,$(entry),2))), \
	clean-$(bench):$(bench):$(subst $(mutant_space),$(mutant_comma),$(call mutant_runs,$(bench))))

mutant_verdict = $(MUTANT_BUILD)/$(call mutant_field,$(1),1).verdict
MUTANT_VERDICTS := $(foreach entry,$(MUTANT_CONTROLS) $(MUTANTS_CAUGHT) $(MUTANTS_LISTED),$(call mutant_verdict,$(entry)))

# the runs go side by side even under a serial make, since each one builds its own simulator
MUTANT_JOBS ?= 4

.PHONY: mutant-tests mutant-verdicts $(MUTANT_VERDICTS)
mutant-tests:
	@$(MAKE) --no-print-directory -j $(MUTANT_JOBS) mutant-verdicts
	@cat $(MUTANT_VERDICTS) | awk -v expected=$(words $(MUTANT_VERDICTS)) \
	  '{ print } /^(passes|caught|survives, listed) / { p++; next } { f++ } \
	  END { f += expected - NR; printf "mutants: %d passed, %d failed\n", p, f; exit (f > 0) }'

mutant-verdicts: $(MUTANT_VERDICTS)

define mutant_rule
$(call mutant_verdict,$(1)):
	@mkdir -p $(MUTANT_BUILD)
	@tests/mutants/run_mutant.sh $(call mutant_field,$(1),1) $(call mutant_field,$(1),2) \
	  $(call mutant_field,$(1),3) $(2) "$(strip $(reason_$(call mutant_field,$(1),1)))" > $$@
endef
$(foreach entry,$(MUTANT_CONTROLS),$(eval $(call mutant_rule,$(entry),pass)))
$(foreach entry,$(MUTANTS_CAUGHT),$(eval $(call mutant_rule,$(entry),caught)))
$(foreach entry,$(MUTANTS_LISTED),$(eval $(call mutant_rule,$(entry),listed)))
