ROOT := $(abspath ../../..)
BUILD := $(ROOT)/build/stats
BENCH := $(BUILD)/obj/Vstats_tb

SOURCES := $(addprefix $(ROOT)/rtl/,et_pkg.sv clock_gate.sv argmax_unit.sv label_rows.sv \
             boundary_unit.sv pupil_sums.sv iris_moments.sv glint_slots.sv stats_unit.sv) \
           $(ROOT)/tb/models/ICGx1_ASAP7_75t_R.sv stats_tb.sv

# model cases, then generated logits at the width and height limits
MODEL_CASES := labels glints blink
VECTOR_CASES := w16_noise:16:8:noise w48_ties:48:16:ties w64_blobs:64:48:blobs \
                w208_noise:208:24:noise w512_blobs:512:400:blobs w512_noise:512:400:noise

.PHONY: all lint bench cases run synth clean

all: run

lint:
	verilator --lint-only -Wall -Wno-UNUSEDPARAM -I$(ROOT)/rtl $(filter-out stats_tb.sv,$(SOURCES)) \
	  --top-module stats_unit

bench: $(BENCH)

$(BENCH): $(SOURCES)
	verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j 2 \
	  -I$(ROOT)/rtl --top-module stats_tb --Mdir $(BUILD)/obj $(SOURCES) -o Vstats_tb

cases:
	cd $(ROOT) && for c in $(MODEL_CASES); do \
	  python3 -m model.cnn_dump --case $$c --out $(BUILD)/cases/$$c || exit 1; done
	cd $(ROOT) && for v in $(VECTOR_CASES); do \
	  set -- $$(echo $$v | tr : ' '); \
	  PYTHONPATH=$(ROOT) python3 tests/unit/stats/stats_vectors.py --width $$2 --height $$3 \
	    --kind $$4 --out $(BUILD)/cases/$$1 || exit 1; done

run: bench cases
	for c in $(MODEL_CASES) $(foreach v,$(VECTOR_CASES),$(firstword $(subst :, ,$(v)))); do \
	  $(BENCH) +case=$(BUILD)/cases/$$c || exit 1; done

synth:
	mkdir -p $(BUILD)/synth
	cd $(BUILD)/synth && yosys -q -l synth.log -p "read_slang -I $(ROOT)/rtl \
	  $(filter-out stats_tb.sv,$(SOURCES)) --top stats_unit; synth -flatten -top stats_unit; \
	  tee -o stat.txt stat"
	grep -E "cells$$" $(BUILD)/synth/stat.txt

clean:
	rm -rf $(BUILD)
