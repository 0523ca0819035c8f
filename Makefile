SHELL := /bin/bash
export TMPDIR := /tmp

CONFIG := signoff/eye_tracker.toml
PYTHON ?= python3
SIGNOFF_CORES ?= 8

# compile order comes from design.json: packages first, then modules
RTL_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
MODELS := $(wildcard tb/models/*.sv)
TEST ?= labels

include flow/flow.mk

.PHONY: all ci ci-place lint unit sim vectors vectors-check checks_selftest function early signoff final_checks

all: place

# continuous integration: function, vectors, flow through global placement and its checks;
# CI places without the timing- and routability-driven passes, which take half an hour at this size
ci: lint vectors-check unit checks_selftest function ci-place eco_frozen_selftest check_floorplan early

ci-place:
	$(MAKE) place FLOW_GPL_TIMING=0 FLOW_EXTRA="GPL_ROUTABILITY_DRIVEN=0"

lint:
	verilator --lint-only -Wall -Wno-fatal --top-module eye_tracker $(RTL_FILES) $(MODELS)

# the stem feed's unit bench at 16 and 32 lanes, and its failure on a cut that takes a pass's columns twice
unit:
	$(MAKE) -C tests/unit/stem_feed test negative

# one bench run, built as the sign-off tool builds it
sim:
	mkdir -p build/sim
	verilator --binary --timing --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module eye_tracker_tb \
		--Mdir build/sim/obj $(RTL_FILES) $(MODELS) tb/eye_tracker_tb.sv -o eye_tracker_tb
	build/sim/obj/eye_tracker_tb +test=$(TEST) +period_ns=1.0

vectors:
	$(PYTHON) -m model.generate

# the committed vectors must be what the model writes now (tests/cases/scan_flush, spef_drop_nets, views, eco_frozen and floorplan_pending
# hold cases of other checks)
vectors-check:
	rm -rf build/vectors
	$(PYTHON) -m model.generate --out build/vectors
	diff -r -q -x scan_flush -x spef_drop_nets -x views -x eco_frozen -x floorplan_pending tests/cases build/vectors

# the scan flush check on its own cases: a gated chain end passes, a gate not enabled by scan_enable fails;
# the SPEF filter of the timing ECO stage keeps the right sections and fails on a section without *END
checks_selftest:
	rm -rf build/checks/selftest
	$(PYTHON) tests/cases/scan_flush/make_cases.py build/checks/selftest/cases
	$(PYTHON) scripts/scan_flush.py build/checks/selftest/cases/gated.v --out build/checks/selftest
	status=0; $(PYTHON) scripts/scan_flush.py build/checks/selftest/cases/gate_not_scan_enable.v --out build/checks/selftest \
	  > build/checks/selftest/fail.log 2>&1 || status=$$?; cat build/checks/selftest/fail.log; \
	test $$status -eq 1 && grep -q "chain 3 is broken after c3_f1" build/checks/selftest/fail.log
	$(PYTHON) scripts/spef_drop_nets.py tests/cases/spef_drop_nets/good.spef build/checks/selftest/good.spef \
	  tests/cases/spef_drop_nets/names | tee build/checks/selftest/spef.log; \
	grep -q "2 of 3 nets left out" build/checks/selftest/spef.log && grep -q "^\*D_NET \*2 " build/checks/selftest/good.spef \
	  && ! grep -q "^\*D_NET \*[13] " build/checks/selftest/good.spef
	status=0; $(PYTHON) scripts/spef_drop_nets.py tests/cases/spef_drop_nets/no_end.spef build/checks/selftest/no_end.spef \
	  tests/cases/spef_drop_nets/names > build/checks/selftest/spef_fail.log 2>&1 || status=$$?; \
	cat build/checks/selftest/spef_fail.log; test $$status -eq 1 && grep -q "before the \*END" build/checks/selftest/spef_fail.log
	ET_PROOF_DIR=build/checks/selftest/eco_proof openroad -no_init -exit tests/eco/eco_proof_test.tcl \
	  > build/checks/selftest/eco_proof.log 2>&1; status=$$?; grep "eco_proof_test:" build/checks/selftest/eco_proof.log; \
	test $$status -eq 0 && grep -q "eco_proof_test: PASS" build/checks/selftest/eco_proof.log

# the ECO revisions' frozen check (scripts/check_eco_frozen.tcl) on the CI placement: the database passes against
# itself, and a copy with one macro moved and one VDD strap on M9 cut fails with exactly those differences
ECO_FROZEN_DB ?= $(FLOW_RESULTS)/3_3_place_gp.odb
ECO_FROZEN_OUT ?= build/checks/eco_frozen
.PHONY: eco_frozen_selftest
eco_frozen_selftest:
	rm -rf $(ECO_FROZEN_OUT)
	mkdir -p $(ECO_FROZEN_OUT)
	ET_DB=$(ECO_FROZEN_DB) ET_BASE_DB=$(ECO_FROZEN_DB) openroad -no_init -exit scripts/check_eco_frozen.tcl \
	  > $(ECO_FROZEN_OUT)/same.log 2>&1; status=$$?; grep -e "check_eco_frozen:" -e "CHECK" $(ECO_FROZEN_OUT)/same.log; \
	test $$status -eq 0 && grep -q "^ECO FROZEN CHECK PASS" $(ECO_FROZEN_OUT)/same.log
	ET_DB=$(ECO_FROZEN_DB) ET_CASE_DB=$(ECO_FROZEN_OUT)/moved_cut.odb openroad -no_init -exit \
	  tests/cases/eco_frozen/make_case.tcl > $(ECO_FROZEN_OUT)/make_case.log 2>&1; status=$$?; \
	grep "make_case:" $(ECO_FROZEN_OUT)/make_case.log; test $$status -eq 0
	status=0; ET_DB=$(ECO_FROZEN_OUT)/moved_cut.odb ET_BASE_DB=$(ECO_FROZEN_DB) openroad -no_init -exit \
	  scripts/check_eco_frozen.tcl > $(ECO_FROZEN_OUT)/moved_cut.log 2>&1 || status=$$?; \
	grep -e "check_eco_frozen:" -e "CHECK" $(ECO_FROZEN_OUT)/moved_cut.log; test $$status -eq 1 \
	  && grep -q -E "in the ECO, 1 with a difference; .*, 1 missing from the ECO, 2 not in the base$$" $(ECO_FROZEN_OUT)/moved_cut.log \
	  && grep -q "^check_eco_frozen: macro .* in the base, .* in the ECO$$" $(ECO_FROZEN_OUT)/moved_cut.log \
	  && grep -q "^check_eco_frozen: shape missing from the ECO: VDD M9 STRIPE " $(ECO_FROZEN_OUT)/moved_cut.log

function:
	signoff run $(CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants --out build/signoff/function

early:
	signoff run $(CONFIG) -D variant=$(ET_ARRANGEMENT) -j $(SIGNOFF_CORES) --early $(FLOW_RESULTS)/3_3_place_gp.odb --out build/signoff/early

# The three revisions from the RTL to GDS: the layout, its sign-off extraction and the timing ECO stage on it
# make the base revision (<arrangement>_base), and each functional ECO starts from that routed base.
# Each stage target runs its stage again; a stage whose inputs are unchanged can be skipped by hand.
.PHONY: base revisions eco_signoff release
base: layout
	signoff run $(CONFIG) -D variant=$(ET_ARRANGEMENT) -j $(SIGNOFF_CORES) --only slack --out build/signoff/layout_slack; \
	  test -s build/signoff/layout_slack/parasitics/SS.spef
	$(MAKE) --no-print-directory -f flow/flow.mk eco_from_final ET_ECO_SPEF=$(CURDIR)/build/signoff/layout_slack/parasitics

revisions: base
	$(MAKE) --no-print-directory -f flow/flow.mk eco1_from_base
	$(MAKE) --no-print-directory -f flow/flow.mk eco2_from_base

# the sign-off command on each revision (SIGNOFF_FLAGS=--release for the release bars), the project's own
# checks on each final layout, and the hand-off views; every part runs, and the target fails if any fails
SIGNOFF_FLAGS ?=
signoff: revisions
	status=0; \
	$(MAKE) --no-print-directory judge_revisions || status=1; \
	exit $$status

.PHONY: judge_revisions
judge_revisions:
	status=0; \
	signoff run $(CONFIG) -D variant=$(ET_BASE_VARIANT) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) \
	  --out build/signoff/eye_tracker || status=1; \
	$(MAKE) -k final_checks ET_VARIANT=$(ET_BASE_VARIANT) ET_VT_TWINS=1 FINAL_SPEF_DIR=$(CURDIR)/build/signoff/eye_tracker/parasitics \
	  || status=1; \
	for eco in eco1 eco2; do $(MAKE) --no-print-directory eco_signoff ECO=$$eco || status=1; done; \
	$(MAKE) --no-print-directory views_all || status=1; \
	exit $$status

release:
	$(MAKE) --no-print-directory signoff SIGNOFF_FLAGS=--release

# each check is a target of its own, so that make -k runs the rest after a failure
.PHONY: xcheck_final scan_flush_final vt_final clock_final
final_checks: xcheck_final scan_flush_final vt_final check_final clock_final

xcheck_final:
	$(PYTHON) scripts/xcheck.py --netlist $(FLOW_RESULTS)/6_final.v

scan_flush_final:
	$(PYTHON) scripts/scan_flush.py $(FLOW_RESULTS)/6_final.v --segment 512

vt_final:
	ET_DB=$(FLOW_RESULTS)/6_final.odb openroad -no_init -exit scripts/check_vt.tcl

# the sign-off run's extraction of the same layout
FINAL_SPEF_DIR ?= $(CURDIR)/build/signoff/eye_tracker/parasitics
clock_final:
	$(MAKE) clock_report ET_DB=$(FLOW_RESULTS)/6_final.odb ET_SDC=$(FLOW_RESULTS)/6_final.sdc \
	  ET_SPEF_DIR=$(FINAL_SPEF_DIR)
include eco/eco.mk
