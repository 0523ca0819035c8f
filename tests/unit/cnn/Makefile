ROOT  := $(abspath ../../..)
BUILD := $(ROOT)/build/cnn
LANES ?= 24

RTL := et_pkg cnn_pkg cnn_memories cnn_sequencer cnn_fetch cnn_issue cnn_param_file \
       stem_feed window_regs weight_stage mac_lane mac_array requant_unit requant_round \
       output_writer cnn_engine clock_gate sram_256x64 sram_256x128 sram_64x256 sram_256x256
SOURCES := $(BUILD)/lanes$(LANES)/et_pkg.sv $(addprefix $(ROOT)/rtl/,$(addsuffix .sv,$(filter-out et_pkg,$(RTL)))) \
           $(wildcard $(ROOT)/tb/models/*.sv) $(ROOT)/tests/unit/cnn/cnn_tb.sv
SIM := $(BUILD)/obj$(LANES)/cnn_tb

LABELS := $(BUILD)/labels
WIDE   := $(BUILD)/random128
FULL   := $(BUILD)/random512
NARROW := $(BUILD)/random16
CUT    := $(BUILD)/random80
SMALL  := $(BUILD)/random16x16

# lines of 1.25 W, the shortest that the specification allows at 16 lanes
RUNS := \
  "+case=$(LABELS) +frames=2 +line_length=80" \
  "+case=$(LABELS) +frames=2 +line_length=80 +consume_delay=300" \
  "+case=$(LABELS) +frames=1 +line_length=80 +burst=4 +burst_lines=4" \
  "+case=$(LABELS) +frames=1 +line_length=80 +cut_line=20" \
  "+case=$(LABELS) +frames=1 +line_length=80 +cut_line=3" \
  "+case=$(LABELS) +frames=1 +line_length=80 +burst=1 +burst_start=9 +burst_lines=1 +expect_overrun" \
  "+case=$(WIDE) +frames=2 +line_length=160" \
  "+case=$(FULL) +frames=1 +line_length=640" \
  "+case=$(NARROW) +frames=2 +line_length=20" \
  "+case=$(WIDE) +frames=1 +line_length=164 +next_case=$(SMALL) +next_frames=1 +next_line_length=24" \
  "+case=$(WIDE) +frames=2 +line_length=164 +next_case=$(SMALL) +next_frames=1 +next_line_length=24" \
  "+case=$(SMALL) +frames=1 +line_length=24 +next_case=$(WIDE) +next_frames=1 +next_line_length=164"

# a frame end on the first pixel of window row 9 reaches group 0's mid_dw row at 32 lanes
ifeq ($(LANES),32)
RUNS += "+case=$(CUT) +frames=1 +line_length=112 +cut_line=9 +cut_pixels=1"
RUNS += "+case=$(WIDE) +frames=1 +line_length=160 +next_case=$(SMALL) +next_frames=1 +next_line_length=20"
endif

.PHONY: all test negative clean

all: test

$(BUILD)/lanes$(LANES)/et_pkg.sv: $(ROOT)/rtl/et_pkg.sv
	mkdir -p $(dir $@)
	sed 's/parameter int LANES = [0-9]*;/parameter int LANES = $(LANES);/' $< > $@

$(SIM): $(SOURCES)
	verilator --binary --timing --assert -Wno-fatal -Wno-WIDTH -Wno-UNUSED -j 2 \
	  --top-module cnn_tb --Mdir $(BUILD)/obj$(LANES) -o cnn_tb $(SOURCES)

$(LABELS)/head.hex:
	cd $(ROOT) && python3 -m model.cnn_dump --case labels --out $(LABELS)

$(WIDE)/head.hex:
	cd $(ROOT) && python3 -m tests.unit.cnn.random_case --width 128 --height 16 --seed 3 --out $(WIDE)

$(FULL)/head.hex:
	cd $(ROOT) && python3 -m tests.unit.cnn.random_case --width 512 --height 8 --seed 5 --out $(FULL)

$(NARROW)/head.hex:
	cd $(ROOT) && python3 -m tests.unit.cnn.random_case --width 16 --height 8 --seed 7 --out $(NARROW)

$(CUT)/head.hex:
	cd $(ROOT) && python3 -m tests.unit.cnn.random_case --width 80 --height 16 --seed 9 --out $(CUT)

$(SMALL)/head.hex:
	cd $(ROOT) && python3 -m tests.unit.cnn.random_case --width 16 --height 16 --seed 3 --pixel-seed 11 --out $(SMALL)

CASES := $(LABELS)/head.hex $(WIDE)/head.hex $(FULL)/head.hex $(NARROW)/head.hex $(CUT)/head.hex $(SMALL)/head.hex

test: $(SIM) $(CASES)
	@status=0; for run in $(RUNS); do \
	  result=$$(cd $(ROOT) && $(SIM) $$run | grep -E "PASS|FAIL"); \
	  echo "LANES=$(LANES) $$run: $$result"; \
	  case "$$result" in PASS) ;; *) status=1 ;; esac; \
	done; exit $$status

# one changed logit byte must make the bench fail
negative: $(SIM) $(LABELS)/head.hex
	rm -rf $(BUILD)/broken && cp -r $(LABELS) $(BUILD)/broken
	sed -i '37s/^./f/' $(BUILD)/broken/head.hex
	cd $(ROOT) && ! $(SIM) +case=$(BUILD)/broken +frames=1 +line_length=80 | grep -q PASS
	@echo "negative check: the bench rejects a changed logit"

clean:
	rm -rf $(BUILD)/obj$(LANES) $(BUILD)/lanes$(LANES)
