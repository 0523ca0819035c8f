ROOT := $(abspath ../../..)
RTL := $(ROOT)/rtl
MODELS := $(ROOT)/tb/models
BUILD := $(ROOT)/build/input

VERILATOR := verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-UNUSEDPARAM \
             -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-WIDTHEXPAND -Wno-WIDTHTRUNC
ICARUS := iverilog -g2012

COMMON := $(RTL)/et_pkg.sv $(RTL)/sync_2ff.sv $(RTL)/reset_sync.sv $(RTL)/clock_gate.sv \
          $(MODELS)/ICGx1_ASAP7_75t_R.sv
UNITS := $(RTL)/pixel_capture.sv $(RTL)/async_fifo.sv $(RTL)/frame_parser.sv \
         $(RTL)/config_decoder.sv $(RTL)/settings_regs.sv
TOPS := pixel_capture async_fifo frame_parser config_decoder settings_regs
BENCHES := tb_async_fifo tb_frame_parser tb_config_decoder

.PHONY: all lint icarus synth clean $(BENCHES)

all: lint $(BENCHES) icarus

lint:
	for top in $(TOPS); do \
	  verilator --lint-only -Wall -Wno-UNUSEDPARAM $(COMMON) $(UNITS) --top-module $$top || exit 1; \
	done

$(BENCHES):
	mkdir -p $(BUILD)
	$(VERILATOR) -Mdir $(BUILD)/$@ --top-module $@ $(COMMON) $(UNITS) $@.sv -o $@
	$(BUILD)/$@/$@ | tee $(BUILD)/$@.log
	grep -q "^PASS $@" $(BUILD)/$@.log

# four-state runs
icarus:
	mkdir -p $(BUILD)
	for bench in tb_async_fifo tb_frame_parser; do \
	  $(ICARUS) -o $(BUILD)/$$bench.vvp -s $$bench $(COMMON) $(UNITS) $$bench.sv || exit 1; \
	  vvp -n $(BUILD)/$$bench.vvp | tee $(BUILD)/$$bench.icarus.log; \
	  grep -q "^PASS $$bench" $(BUILD)/$$bench.icarus.log || exit 1; \
	done

# generic cell counts, one unit at a time
synth:
	mkdir -p $(BUILD)
	for top in $(TOPS); do \
	  yosys -q -l $(BUILD)/synth_$$top.log -p "read_slang $(RTL)/et_pkg.sv $(RTL)/sync_2ff.sv \
	    $(RTL)/clock_gate.sv $(MODELS)/ICGx1_ASAP7_75t_R.sv $(UNITS) --top $$top; \
	    chformal -remove; synth -flatten -top $$top; stat" > /dev/null || exit 1; \
	done

clean:
	rm -rf $(BUILD)
