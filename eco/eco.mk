ECO ?= eco1
ECO_CORES ?= 4
ECO_PATCH ?= eco/$(ECO)/$(ECO).patch
ECO_CONFIG = signoff/eye_tracker_$(ECO).toml
ECO_WORK = $(CURDIR)/build/eco/$(ECO)
ECO_TREE = $(ECO_WORK)/src
ECO_BASE_TREE = $(ECO_WORK)/base

# runs for eco_base_fails in place of the ECO's new ones (its failing case: ECO_RUNS=+test=labels)
ECO_RUNS ?=

# every file that git lists in the checkout, tracked or new and not ignored, so build/ stays out;
# the flow results are linked, as the ECO's configuration reads its layout from there
define eco_copy
	mkdir -p $(1)/build
	git ls-files -z --cached --others --exclude-standard | \
	  while IFS= read -r -d '' file; do test -f "$$file" && printf '%s\0' "$$file"; done | \
	  xargs -0 cp --parents -t $(1)
	ln -s $(CURDIR)/build/flow $(1)/build/flow
endef

.PHONY: eco_tree eco_function eco_base_fails eco_signoff

eco_tree:
	test -f $(ECO_PATCH)
	rm -rf $(ECO_TREE)
	$(call eco_copy,$(ECO_TREE))
	patch -p1 --fuzz=0 --batch --no-backup-if-mismatch -d $(ECO_TREE) -i $(abspath $(ECO_PATCH))

# The lock is compared from the project's root, because the tool finds no lock beside the copy
# and reports it as not applicable there. The patch touches nothing under signoff/, so the root's
# locked files are the copy's. Then the copy's vectors must be what its model writes, and design,
# bench, coverage and mutants run on its RTL.
eco_function: eco_tree
	! grep -q '^+++ b/signoff/' $(ECO_PATCH)
	signoff run $(ECO_CONFIG) --only lock --out build/signoff/$(ECO)_lock
	$(MAKE) -C $(ECO_TREE) --no-print-directory vectors-check
	cd $(ECO_TREE) && signoff run $(ECO_CONFIG) -j $(ECO_CORES) --only design,bench,coverage,mutants \
	  --out $(CURDIR)/build/signoff/$(ECO)_function

# the runs that the ECO adds, on the frozen RTL and vectors, where each must fail
eco_base_fails: eco_tree
	rm -rf $(ECO_BASE_TREE)
	$(call eco_copy,$(ECO_BASE_TREE))
	$(PYTHON) eco/base_fails.py write design.json $(ECO_TREE)/design.json $(ECO_BASE_TREE)/design.json \
	  $(if $(ECO_RUNS),--runs $(ECO_RUNS))
	cd $(ECO_BASE_TREE) && { signoff run signoff/eye_tracker.toml -j $(ECO_CORES) --only bench \
	  --out $(CURDIR)/build/signoff/$(ECO)_base_fails; echo "signoff exit $$?"; }
	$(PYTHON) eco/base_fails.py check build/signoff/$(ECO)_base_fails/report.json \
	  design.json $(ECO_TREE)/design.json $(if $(ECO_RUNS),--runs $(ECO_RUNS))

# the sign-off command on the ECO's revision, from the root of its copy (whose design.json and RTL carry
# the patch), then the project's own checks on its final layout from the project's root
# The ECO runs hold both databases for the frozen check: at -j 12 the machine's 47 GB ran out five minutes into
# the ECO 1 run (46.8 GB used, the tool's own process killed at 11.5 GB), where the base run at -j 12 peaked
# at 45.1 GB, so the ECO runs take fewer jobs.
ECO_SIGNOFF_CORES ?= 6
eco_signoff: eco_tree
	status=0; \
	(cd $(ECO_TREE) && signoff run $(ECO_CONFIG) -j $(ECO_SIGNOFF_CORES) $(SIGNOFF_FLAGS) \
	  --out $(CURDIR)/build/signoff/eye_tracker_$(ECO)) || status=1; \
	$(MAKE) -k final_checks eco_frozen_final ET_VARIANT=$(ET_ARRANGEMENT)_$(ECO) ET_VT_TWINS=1 \
	  FINAL_SPEF_DIR=$(CURDIR)/build/signoff/eye_tracker_$(ECO)/parasitics || status=1; \
	exit $$status

# macro places and the special wires and vias of the ECO's final layout against the routed base it started from
.PHONY: eco_frozen_final
eco_frozen_final:
	ET_DB=$(FLOW_RESULTS)/6_final.odb ET_BASE_DB=$(ET_ECO_BASE)/6_final.odb openroad -no_init -exit scripts/check_eco_frozen.tcl
