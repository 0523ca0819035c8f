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

.PHONY: all ci ci-place lint sim vectors vectors-check checks_selftest function early signoff final_checks

all: place

# continuous integration: function, vectors, flow through global placement and its checks;
# CI places without the timing- and routability-driven passes, which take half an hour at this size
ci: lint vectors-check checks_selftest function ci-place check_floorplan early

ci-place:
	$(MAKE) place FLOW_GPL_TIMING=0 FLOW_EXTRA="GPL_ROUTABILITY_DRIVEN=0"

lint:
	verilator --lint-only -Wall -Wno-fatal --top-module eye_tracker $(RTL_FILES) $(MODELS)

# one bench run, built as the sign-off tool builds it
sim:
	mkdir -p build/sim
	verilator --binary --timing --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module eye_tracker_tb \
		--Mdir build/sim/obj $(RTL_FILES) $(MODELS) tb/eye_tracker_tb.sv -o eye_tracker_tb
	build/sim/obj/eye_tracker_tb +test=$(TEST) +period_ns=1.0

vectors:
	$(PYTHON) -m model.generate

# the committed vectors must be what the model writes now (tests/cases/scan_flush and tests/cases/views hold cases of other checks)
vectors-check:
	rm -rf build/vectors
	$(PYTHON) -m model.generate --out build/vectors
	diff -r -q -x scan_flush -x views tests/cases build/vectors

# the scan flush check on its own cases: a gated chain end passes, a gate not enabled by scan_enable fails
checks_selftest:
	rm -rf build/checks/selftest
	$(PYTHON) tests/cases/scan_flush/make_cases.py build/checks/selftest/cases
	$(PYTHON) scripts/scan_flush.py build/checks/selftest/cases/gated.v --out build/checks/selftest
	status=0; $(PYTHON) scripts/scan_flush.py build/checks/selftest/cases/gate_not_scan_enable.v --out build/checks/selftest \
	  > build/checks/selftest/fail.log 2>&1 || status=$$?; cat build/checks/selftest/fail.log; \
	test $$status -eq 1 && grep -q "chain 3 is broken after c3_f1" build/checks/selftest/fail.log

function:
	signoff run $(CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants --out build/signoff/function

early:
	signoff run $(CONFIG) -j $(SIGNOFF_CORES) --early $(FLOW_RESULTS)/3_3_place_gp.odb --out build/signoff/early

# the level from the RTL to GDS, the sign-off command and the project's own checks on the final layout;
# both parts run, and the target fails if either fails
signoff: layout
	status=0; \
	signoff run $(CONFIG) -D variant=$(ET_VARIANT) -j $(SIGNOFF_CORES) || status=1; \
	$(MAKE) -k final_checks || status=1; \
	exit $$status

# each check is a target of its own, so that make -k runs the rest after a failure
.PHONY: xcheck_final scan_flush_final vt_final clock_final
final_checks: xcheck_final scan_flush_final vt_final check_final clock_final

xcheck_final:
	$(PYTHON) scripts/xcheck.py --netlist $(FLOW_RESULTS)/6_final.v

scan_flush_final:
	$(PYTHON) scripts/scan_flush.py $(FLOW_RESULTS)/6_final.v --segment 512

vt_final:
	ET_DB=$(FLOW_RESULTS)/6_final.odb openroad -no_init -exit scripts/check_vt.tcl

clock_final:
	$(MAKE) clock_report ET_DB=$(FLOW_RESULTS)/6_final.odb ET_SDC=$(FLOW_RESULTS)/6_final.sdc \
	  ET_SPEF_DIR=$(CURDIR)/build/signoff/eye_tracker/parasitics
include eco/eco.mk
