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

.PHONY: all ci ci-place lint sim vectors vectors-check function early signoff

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
	signoff run $(CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench,mutants --out build/signoff/function

early:
	signoff run $(CONFIG) -j $(SIGNOFF_CORES) --early $(FLOW_RESULTS)/3_3_place_gp.odb --out build/signoff/early

signoff:
	signoff run $(CONFIG) -j $(SIGNOFF_CORES)
