# A finished layout timed on the view set's libraries with no stage rerun: the
# slice's timing views of each corner, written from its final database, for a
# top sign-off run with -D slice_views=$(LIBRARY_ONLY_OUT)/slice_views.
LIBRARY_ONLY_BUILD ?= build
LIBRARY_ONLY_OUT ?= build/library_only

.PHONY: library-only-views
library-only-views:
	rm -rf $(LIBRARY_ONLY_OUT)/slice_views && mkdir -p $(LIBRARY_ONLY_OUT)/slice_views
	grep -v set_driving_cell constraints/hdm_slice_func.sdc > $(LIBRARY_ONLY_OUT)/slice_views/hdm_slice_views.sdc
	$(foreach corner,$(slice_corners),$(slice_env) RESULTS_DIR=$(LIBRARY_ONLY_BUILD)/hdm_slice VIEW_CORNER=$(corner) \
	    VIEW_DIR=$(LIBRARY_ONLY_OUT)/slice_views VIEW_SDC=$(LIBRARY_ONLY_OUT)/slice_views/hdm_slice_views.sdc \
	    VIEW_LIBS="$(call slice_view_libs,$(corner))" \
	    $(call layout,$(LIBRARY_ONLY_OUT)/slice_views/$(corner).log,flow/slice/views.tcl) && ) true

# Release 1.2 and earlier laid the slice out on the stock flow's technology LEF,
# whose via rules the kit's lacks, so their slice is read with that LEF here.
.PHONY: library-only-timing
library-only-timing: library-only-views
	sed '/^# the slice is laid out on the kit/,/^lef = /d' signoff/hdm_slice.toml > $(LIBRARY_ONLY_OUT)/hdm_slice.toml
	signoff run $(LIBRARY_ONLY_OUT)/hdm_slice.toml --only timing -j $(SIGNOFF_JOBS) --out $(LIBRARY_ONLY_OUT)/hdm_slice \
	    > $(LIBRARY_ONLY_OUT)/hdm_slice.log 2>&1 || true
	signoff run signoff/hdm_top.toml --only timing -j $(SIGNOFF_JOBS) -D slice_views=$(LIBRARY_ONLY_OUT)/slice_views \
	    --out $(LIBRARY_ONLY_OUT)/hdm_top > $(LIBRARY_ONLY_OUT)/hdm_top.log 2>&1 || true
	tail -1 $(LIBRARY_ONLY_OUT)/hdm_slice.log $(LIBRARY_ONLY_OUT)/hdm_top.log
	grep -q '^SIGNOFF PARTIAL' $(LIBRARY_ONLY_OUT)/hdm_slice.log && grep -q '^SIGNOFF PARTIAL' $(LIBRARY_ONLY_OUT)/hdm_top.log
