# The kit's antenna deck takes a net as protected once any diffusion is on it,
# even where that driver joins only on a higher metal than the wire in
# question. The stricter copy made here counts a driver on a layer only once
# the layers up to it reach it. It is made at run time from the kit's deck.
ANTENNA_GDS ?= $(TOP_PD_DIR)/final.gds
ANTENNA_TOP ?= hdm_top
ANTENNA_OUT ?= build/antenna
ANTENNA_MARGIN ?= 1.1
ANTENNA_SHOW ?= 20
antenna_kit_decks = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks

antenna-force:

.PHONY: antenna-strict antenna-strict-negative antenna-force
.PRECIOUS: $(ANTENNA_OUT)/negative/antenna_%.gds

# the edits must all take, or the run would quietly be the kit's own deck
$(ANTENNA_OUT)/strict.drc: $(antenna_kit_decks)/antenna.drc flow/antenna.mk
	mkdir -p $(@D)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	    -e "s|^ *script_dir = .*|script_dir = '$(antenna_kit_decks)'|" $< > $@.tmp
	test $$(grep -c '"d" => diode, var =>' $@.tmp) = 1
	test $$(grep -c "area(d) > 0.16 ? 0 : area(#{var})" $@.tmp) = 1
	test $$(grep -c "script_dir = '$(antenna_kit_decks)'" $@.tmp) = 1
	! grep -q '? 1 : 0' $@.tmp
	mv $@.tmp $@

# $(call antenna_run,gds,topcell,report)
# the deck takes a relative report path from the layout's folder, so the paths are made absolute
define antenna_run
	rm -f $(3)
	klayout -b -r $(ANTENNA_OUT)/strict.drc -rd input=$(abspath $(1)) -rd topcell=$(2) -rd threads=$(THREADS) \
	    -rd report=$(abspath $(3)).tmp > $(3:.lyrdb=.log) 2>&1 || { tail -20 $(3:.lyrdb=.log); exit 1; }
	mv $(3).tmp $(3)
endef

# The layout is judged as it stands and never rebuilt from here. The stamp
# names it, so that another layout given in its place is run again.
$(ANTENNA_OUT)/input.stamp: antenna-force
	mkdir -p $(@D)
	{ echo $(abspath $(ANTENNA_GDS)) $(ANTENNA_TOP); ls -l --time-style=full-iso $(ANTENNA_GDS); } > $@.tmp
	cmp -s $@.tmp $@ && rm $@.tmp || mv $@.tmp $@

$(ANTENNA_OUT)/$(ANTENNA_TOP).lyrdb: $(ANTENNA_OUT)/input.stamp $(ANTENNA_OUT)/strict.drc
	$(call antenna_run,$(ANTENNA_GDS),$(ANTENNA_TOP),$@)

antenna-strict: $(ANTENNA_OUT)/$(ANTENNA_TOP).lyrdb flow/antenna_report.py
	python3 flow/antenna_report.py $< --margin $(ANTENNA_MARGIN) --show $(ANTENNA_SHOW)

# A long Metal2 wire whose driver joins only on Metal3 must fail, the same
# wire with a diode beside its gate must pass, and a report with a ratio
# taken out must be refused.
antenna_sample = $(ANTENNA_OUT)/negative/antenna_$(1)

$(ANTENNA_OUT)/negative/antenna_%.gds: flow/antenna_sample.py
	mkdir -p $(@D)
	klayout -b -r $< -rd kit=$(PDK_ROOT)/ihp-sg13g2 -rd out=$@ -rd top=antenna_$* -rd diode=$(if $(filter bare,$*),0,1)

$(ANTENNA_OUT)/negative/antenna_%.lyrdb: $(ANTENNA_OUT)/negative/antenna_%.gds $(ANTENNA_OUT)/strict.drc
	$(call antenna_run,$<,antenna_$*,$@)

antenna-strict-negative: $(call antenna_sample,bare).lyrdb $(call antenna_sample,diode).lyrdb flow/antenna_report.py
	python3 flow/antenna_report.py $(call antenna_sample,bare).lyrdb; test $$? = 1
	python3 flow/antenna_report.py $(call antenna_sample,diode).lyrdb
	sed '/sum_m1_m3/d' $(call antenna_sample,bare).lyrdb > $(call antenna_sample,cut).lyrdb
	python3 flow/antenna_report.py $(call antenna_sample,cut).lyrdb; test $$? = 2
	@echo "antenna-strict-negative: the bare wire failed, the wire with its diode passed, the cut report was refused"
