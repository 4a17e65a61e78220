# the kit's views against the stock flow's copy, written to runs/view_set.rst
PYTHON_EXE ?= python3
VIEW_PATHS ?= runs/view_set/paths.txt
CLEAN_SIGNOFF ?= build/signoff

.PHONY: view-diff view-paths

view-diff:
	$(PYTHON_EXE) flow/compare_views.py --paths $(VIEW_PATHS) --out runs/view_set.rst

# worst paths of a whole sign-off's timing reports, kept so that view-diff needs no build
view-paths:
	$(PYTHON_EXE) flow/compare_views.py --take-paths $(CLEAN_SIGNOFF) --paths $(VIEW_PATHS)
