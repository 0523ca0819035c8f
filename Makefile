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

.PHONY: all ci ci-place lint sim vectors vectors-check function early signoff final_checks

all: place

# continuous integration: function, vectors, flow through global placement and its checks;
# CI places without the timing- and routability-driven passes, which take half an hour at this size
ci: lint vectors-check function ci-place check_floorplan early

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

# the committed vectors must be what the model writes now
vectors-check:
	rm -rf build/vectors
	$(PYTHON) -m model.generate --out build/vectors
	diff -r -q tests/cases build/vectors

function:
	signoff run $(CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants --out build/signoff/function

early:
	signoff run $(CONFIG) -j $(SIGNOFF_CORES) --early $(FLOW_RESULTS)/3_3_place_gp.odb --out build/signoff/early

# the level from the RTL to GDS, the sign-off command and the project's own checks on the final layout;
# both parts run, and the target fails if either fails
signoff: layout
	status=0; \
	signoff run $(CONFIG) -j $(SIGNOFF_CORES) || status=1; \
	$(MAKE) -k final_checks || status=1; \
	exit $$status

final_checks:
	$(PYTHON) scripts/xcheck.py --netlist $(FLOW_RESULTS)/6_final.v
	$(PYTHON) scripts/scan_flush.py $(FLOW_RESULTS)/6_final.v
	ET_DB=$(FLOW_RESULTS)/6_final.odb openroad -no_init -exit scripts/check_vt.tcl
	$(MAKE) check_final
	$(MAKE) clock_report ET_DB=$(FLOW_RESULTS)/6_final.odb ET_SDC=$(FLOW_RESULTS)/6_final.sdc
