# metal-only change trial on a copy of a release build

# the release build whose final databases are copied, with hdm_slice/ and hdm_top/ in it
ECO_RELEASE ?= build
ECO_DIR := build/eco_trial
ECO_MIN_SLACK ?= 3.0
ECO_MAX_LOADS ?= 4

# none, or the cure of a touched net that breaks the antenna rule: a spare diode or a jumper
ECO_FIX ?= none
ifeq ($(filter none diode jumper,$(ECO_FIX)),)
$(error ECO_FIX is none, diode or jumper, not '$(ECO_FIX)')
endif
eco_variant = $(if $(filter none,$(ECO_FIX)),,_$(ECO_FIX))

# With a fix, the spare buffer is taken this far (um) from the net's driver or
# more, so that the new route breaks the antenna rule. Without one, the nearest.
# On the release 1.5 slice no pair of 30 at 400 um broke the rule below Metal4;
# at 600 um the 22nd pair did.
ECO_SLICE_DISTANCE ?= $(if $(filter none,$(ECO_FIX)),0,600)
ECO_TOP_DISTANCE ?= $(if $(filter none,$(ECO_FIX)),0,600)

# The router needs room for a jumper, because it cannot hold a net's wiring in
# place. At the top the jumper's long run goes up to TopMetal1 in its own
# direction. In the slice only a break on Metal3 or below is taken, so that
# Metal4 and Metal5 are left to the jumper in both directions.
ECO_SLICE_BREAK ?= Metal1 Via1 Metal2 Via2 Metal3
ECO_TOP_BREAK ?=
ECO_SLICE_JUMPER ?= Metal4-Metal5
ECO_TOP_JUMPER ?= Metal5-TopMetal1

# pairs routed at most, nearby nets paired with each spare, and cured tries written
ECO_TRIES ?= 30
ECO_NETS_PER_SPARE ?= 3
ECO_CHOICES ?= 3
eco_route = ECO_ROUTE_TCL=tools/eco_route.tcl ECO_FIX=$(ECO_FIX) ECO_TRIES=$(ECO_TRIES) ECO_MIN_SLACK=$(ECO_MIN_SLACK) \
    ECO_MAX_LOADS=$(ECO_MAX_LOADS) ECO_NETS_PER_SPARE=$(ECO_NETS_PER_SPARE) ECO_CHOICES=$(ECO_CHOICES)
eco_fill = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

# $(call eco_timed,folder,step,command): the command, with its wall time added to folder/times.txt
eco_timed = start=$$(date +%s%N); $(3); status=$$?; \
    echo "$(2) $$(( ($$(date +%s%N) - start) / 1000000 )) ms" >> $(1)/times.txt; [ $$status -eq 0 ]

# $(call eco_choose,release folder,variant folder): the nets that each try moved, and the try taken
eco_tries = $$(ls -d $(1)/try_* | sort -V)
eco_choose = for try in $(call eco_tries,$(2)); do \
	python3 flow/eco_trial/rerouted_nets.py $(1)/final.def $$try/final.def > $$try/nets.rpt || break; done \
	&& python3 flow/eco_trial/choose_try.py $(2) $(call eco_tries,$(2)) > $(2)/tries.rpt

.PHONY: eco-trial-configs eco-trial-slice eco-trial-slice-signoff eco-trial-top eco-trial-top-signoff eco-trial-spares \
    eco-trial-slice-checks eco-trial-top-checks eco-trial-netlists eco-trial-antenna eco-trial-all eco-trial-signoff-all \
    eco-trial-choose-negative

eco-trial-configs:
	python3 flow/eco_trial/signoff_config.py signoff/hdm_slice.toml --level hdm_slice \
	    --frozen-layers TopVia1 TopMetal1 -o signoff/eco_trial/hdm_slice.toml
	python3 flow/eco_trial/signoff_config.py signoff/hdm_top.toml --level hdm_top \
	    --frozen-layers TopVia2 TopMetal2 --macro-report hdm_slice=build/release/hdm_slice/report.json \
	    -o signoff/eco_trial/hdm_top.toml

# slice
eco_slice = $(ECO_DIR)/hdm_slice$(eco_variant)
eco_slice_release = $(ECO_DIR)/release/hdm_slice

eco-trial-slice: flow/eco_trial/eco.tcl flow/eco_trial/slice.tcl flow/eco_trial/compare_gds.py flow/eco_trial/rerouted_nets.py \
    flow/eco_trial/choose_try.py
	rm -rf $(eco_slice) $(eco_slice_release) && mkdir -p $(eco_slice) $(eco_slice_release)
	cp -r $(addprefix $(ECO_RELEASE)/hdm_slice/,6_final.odb final.def final.gds final.v synth.v \
	    final_slow.spef final_fast.spef views) $(eco_slice_release)/
	$(call eco_timed,$(eco_slice),layout,$(slice_env) ECO_START=$(eco_slice_release) ECO_OUT=$(eco_slice) \
	    $(eco_route) ECO_SPARE_DISTANCE=$(ECO_SLICE_DISTANCE) ECO_JUMPER_LAYERS=$(ECO_SLICE_JUMPER) \
	    ECO_BREAK_LAYERS="$(ECO_SLICE_BREAK)" $(call layout,$(eco_slice)/eco.log,flow/eco_trial/slice.tcl))
	grep '^eco: \(pair\|try\|.*breaks\|diode\|jumper\|[0-9]\)' $(eco_slice)/eco.log
	$(call eco_timed,$(eco_slice),tries,$(call eco_choose,$(eco_slice_release),$(eco_slice)))
	cat $(eco_slice)/tries.rpt
	$(call eco_timed,$(eco_slice),gds,$(slice_env) python3 flow/slice/merge_gds.py $(eco_slice)/final.def $(eco_slice)/final.gds \
	    > $(eco_slice)/final_gds.log 2>&1 || { cat $(eco_slice)/final_gds.log; exit 1; })
	$(call eco_timed,$(eco_slice),compare,python3 flow/eco_trial/compare_gds.py $(eco_slice_release)/final.gds $(eco_slice)/final.gds \
	    $(eco_slice)/xor.gds $(THREADS) > $(eco_slice)/layers.rpt)
	cat $(eco_slice)/layers.rpt

eco-trial-slice-signoff:
	$(call eco_signoff,hdm_slice,$(eco_slice),$(ECO_DIR)/so_slice$(eco_variant),signoff)

eco-trial-slice-checks:
	$(call eco_checks,hdm_slice,$(eco_slice),$(ECO_DIR)/so_slice$(eco_variant),$(ECO_SLICE_GROUPS))

# top, on the release's slice views and GDS
eco_top = $(ECO_DIR)/hdm_top$(eco_variant)
eco_top_release = $(ECO_DIR)/release/hdm_top
eco_top_env = $(top_pd_env) TOP_OUT=$(eco_top_release) TOP_SLICE_LEF=$(eco_slice_release)/views/hdm_slice.lef \
    TOP_SLICE_LIB_SLOW=$(eco_slice_release)/views/hdm_slice_slow_1p08V_125C.lib \
    TOP_SLICE_LIB_FAST=$(eco_slice_release)/views/hdm_slice_fast_1p32V_m40C.lib \
    TOP_SLICE_GDS=$(eco_slice_release)/final.gds

eco-trial-top: flow/eco_trial/eco.tcl flow/eco_trial/top.tcl flow/eco_trial/compare_gds.py flow/eco_trial/rerouted_nets.py \
    flow/eco_trial/choose_try.py
	test -f $(eco_slice_release)/views/hdm_slice.lef || { echo "eco-trial-top: run eco-trial-slice first"; exit 1; }
	rm -rf $(eco_top) $(eco_top_release) && mkdir -p $(eco_top) $(eco_top_release)
	cp $(addprefix $(ECO_RELEASE)/hdm_top/,final.odb final.def final.gds final.v synth.v \
	    final_slow.spef final_fast.spef) $(eco_top_release)/
	$(call eco_timed,$(eco_top),layout,$(eco_top_env) ECO_OUT=$(eco_top) ECO_FILL="$(eco_fill)" \
	    $(eco_route) ECO_SPARE_DISTANCE=$(ECO_TOP_DISTANCE) ECO_JUMPER_LAYERS=$(ECO_TOP_JUMPER) \
	    ECO_BREAK_LAYERS="$(ECO_TOP_BREAK)" $(call layout,$(eco_top)/eco.log,flow/eco_trial/top.tcl))
	grep '^eco: \(pair\|try\|.*breaks\|diode\|jumper\|[0-9]\)' $(eco_top)/eco.log
	$(call eco_timed,$(eco_top),tries,$(call eco_choose,$(eco_top_release),$(eco_top)))
	cat $(eco_top)/tries.rpt
	$(call eco_timed,$(eco_top),gds,$(eco_top_env) klayout -b -r flow/top/merge_gds.py \
	    -rd def_file=$(eco_top)/final.def -rd out=$(eco_top)/final.gds > $(eco_top)/merge_gds.log 2>&1 \
	    || { tail -20 $(eco_top)/merge_gds.log; exit 1; })
	# the release's GDS is merged again from its DEF for the XOR, since a copied
	# build can hold a top GDS older than its DEF
	$(call eco_timed,$(eco_top),release_gds,$(eco_top_env) klayout -b -r flow/top/merge_gds.py \
	    -rd def_file=$(eco_top_release)/final.def -rd out=$(eco_top)/release.gds > $(eco_top)/merge_release_gds.log 2>&1 \
	    || { tail -20 $(eco_top)/merge_release_gds.log; exit 1; })
	$(call eco_timed,$(eco_top),compare,python3 flow/eco_trial/compare_gds.py $(eco_top)/release.gds $(eco_top)/final.gds \
	    $(eco_top)/xor.gds $(THREADS) > $(eco_top)/layers.rpt)
	cat $(eco_top)/layers.rpt

eco-trial-top-signoff:
	$(call eco_signoff,hdm_top,$(eco_top),$(ECO_DIR)/so_top$(eco_variant),signoff)

eco-trial-top-checks:
	$(call eco_checks,hdm_top,$(eco_top),$(ECO_DIR)/so_top$(eco_variant),$(ECO_TOP_GROUPS))

# spare check of both changed netlists, with the spares that each level's log names as used
eco_used = $$(sed -n 's/^used //p' $(1)/try.txt | tr ' ' '\n' | sed 's|^|$(2)/|')
eco-trial-spares:
	$(MAKE) netlist-spares NETLIST_TOP=$(eco_top)/final.v NETLIST_SLICE=$(eco_slice)/final.v \
	    SPARES_USED="$(call eco_used,$(eco_slice),hdm_slice) $(call eco_used,$(eco_top),hdm_top)"

# sign-off of a changed layout, whole or by groups of checks
ECO_SIGNOFF_JOBS ?= 4
ECO_SLICE_REPORT ?= $(ECO_RELEASE)/release/hdm_slice/report.json
ECO_SLICE_GROUPS ?= checks decks
ECO_TOP_GROUPS ?= checks
eco_group_checks = frozen,equiv,routing,antenna,slack,electrical,clocks
eco_group_decks = drc,lvs
eco_group_drc = drc
eco_group_lvs = lvs

# The top's drc and lvs take the slice as a black box only where a passing
# run on the same slice GDS is named, so the release's own run is given. Left
# to be found under build/signoff, a scratch build has none, and the slice was
# checked flat with its SRAMs.
eco_signoff_vars = -D eco_layout=$(2) $(if $(filter hdm_top,$(1)),-D slice_report=$(ECO_SLICE_REPORT))

# $(call eco_signoff,level,layout folder,out folder,step): the whole sign-off
eco_signoff = $(call eco_timed,$(2),$(4),signoff run signoff/eco_trial/$(1).toml -j $(ECO_SIGNOFF_JOBS) \
    $(eco_signoff_vars) --out $(3) > $(2)/$(4).log 2>&1); status=$$?; tail -40 $(2)/$(4).log; exit $$status

# $(call eco_checks,level,layout folder,out prefix,groups): one --only run a group, one after another
eco_checks = failed=0; \
	$(foreach group,$(4),$(call eco_timed,$(2),signoff_$(group),signoff run signoff/eco_trial/$(1).toml \
	    --only $(eco_group_$(group)) -j $(ECO_SIGNOFF_JOBS) $(eco_signoff_vars) --out $(3)_$(group) \
	    > $(2)/signoff_$(group).log 2>&1) || failed=1; tail -25 $(2)/signoff_$(group).log;) \
	[ $$failed = 0 ]

# the netlist checks on both changed netlists of a variant, each check's own time beside its log
ECO_NETCHECK_JOBS ?= 4
eco_netcheck = $(ECO_DIR)/netcheck$(eco_variant)
eco-trial-netlists:
	mkdir -p $(eco_netcheck)
	$(call eco_timed,$(eco_netcheck),netlists,$(MAKE) -k -j $(ECO_NETCHECK_JOBS) netlist-reset-x netlist-scan-flush \
	    netlist-power-cycle netlist-bist NETLIST_TOP=$(eco_top)/final.v NETLIST_SLICE=$(eco_slice)/final.v \
	    NETCHECK=$(eco_netcheck) > $(eco_netcheck)/netlists.log 2>&1); status=$$?; \
	    grep -E '^(pass|FAIL|chain|[0-9]+ passed)|netlists:' $(eco_netcheck)/netlists.log; exit $$status

# the stricter antenna deck on each changed GDS of a variant
eco-trial-antenna:
	$(call eco_timed,$(eco_slice),antenna,$(MAKE) antenna-strict ANTENNA_GDS=$(eco_slice)/final.gds ANTENNA_TOP=hdm_slice \
	    ANTENNA_OUT=$(ECO_DIR)/antenna_slice$(eco_variant) > $(eco_slice)/antenna.log 2>&1) || failed=1; \
	    tail -5 $(eco_slice)/antenna.log; \
	$(call eco_timed,$(eco_top),antenna,$(MAKE) antenna-strict ANTENNA_GDS=$(eco_top)/final.gds ANTENNA_TOP=hdm_top \
	    ANTENNA_OUT=$(ECO_DIR)/antenna_top$(eco_variant) > $(eco_top)/antenna.log 2>&1) || failed=1; \
	    tail -5 $(eco_top)/antenna.log; [ "$$failed" != 1 ]

# all four changed layouts, then their whole sign-offs one at a time; the
# slice's variant copies the release again, so no sign-off may run beside it
eco-trial-all:
	for fix in diode jumper; do $(MAKE) eco-trial-slice eco-trial-top ECO_FIX=$$fix || exit 1; done

eco-trial-signoff-all:
	failed=0; for fix in diode jumper; do \
	    $(MAKE) eco-trial-slice-signoff ECO_FIX=$$fix || failed=1; \
	    $(MAKE) eco-trial-top-signoff ECO_FIX=$$fix || failed=1; \
	done; [ $$failed = 0 ]

# the choice must refuse a try whose list of moved nets was cut short
eco_choose_bad = $(ECO_DIR)/choose_negative
eco-trial-choose-negative:
	test -d $(eco_slice)/try_1 || { echo "eco-trial-choose-negative: run eco-trial-slice first"; exit 1; }
	rm -rf $(eco_choose_bad) && mkdir -p $(eco_choose_bad)
	cp -r $(eco_slice)/try_1 $(eco_choose_bad)/try_1
	head -n -1 $(eco_slice)/try_1/nets.rpt > $(eco_choose_bad)/try_1/nets.rpt
	! python3 flow/eco_trial/choose_try.py $(eco_choose_bad) $(eco_choose_bad)/try_1 > $(eco_choose_bad)/cut.log 2>&1
	grep -q 'no total line' $(eco_choose_bad)/cut.log
	sed '1s/ \(clock\|signal\) / wired /' $(eco_slice)/try_1/nets.rpt > $(eco_choose_bad)/try_1/nets.rpt
	! python3 flow/eco_trial/choose_try.py $(eco_choose_bad) $(eco_choose_bad)/try_1 > $(eco_choose_bad)/unparsed.log 2>&1
	grep -q 'unparsed line' $(eco_choose_bad)/unparsed.log
	@echo "eco-trial-choose-negative: the cut list and the unparsed line were refused"
