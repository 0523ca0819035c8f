ROOT  := $(abspath ../../..)
HERE  := $(ROOT)/tests/unit/stem_feed
BUILD := $(ROOT)/build/stem_feed

# 16 is the project's lane count, 32 allows passes of 6 and 8 columns
LANE_COUNTS := 16 32

BENCH := $(HERE)/stem_feed_tb.sv
PATCH := $(HERE)/cases/stem_feed_double_take.patch
RAW := $(ROOT)/rtl/sram_256x64.sv $(ROOT)/tb/models/fakeram_256x64.sv

VERILATOR := verilator --binary --timing --assert -Wno-fatal -Wno-WIDTH -Wno-UNUSED -j 2 \
             --top-module stem_feed_tb

.PHONY: all test negative clean
.SECONDARY:

all: test

$(BUILD)/lanes%/et_pkg.sv: $(ROOT)/rtl/et_pkg.sv
	mkdir -p $(dir $@)
	sed 's/parameter int LANES = [0-9]*;/parameter int LANES = $*;/' $< > $@

# the count taken off twice at a cut in the cycle of a pass
$(BUILD)/double_take/stem_feed.sv: $(ROOT)/rtl/stem_feed.sv $(PATCH)
	mkdir -p $(dir $@)
	cp $< $@
	patch -s $@ $(PATCH)

$(BUILD)/mended%/stem_feed_tb: $(BUILD)/lanes%/et_pkg.sv $(ROOT)/rtl/cnn_pkg.sv $(ROOT)/rtl/stem_feed.sv $(RAW) $(BENCH)
	$(VERILATOR) --Mdir $(dir $@) -o stem_feed_tb $^

$(BUILD)/double_take%/stem_feed_tb: $(BUILD)/lanes%/et_pkg.sv $(ROOT)/rtl/cnn_pkg.sv $(BUILD)/double_take/stem_feed.sv $(RAW) $(BENCH)
	$(VERILATOR) --Mdir $(dir $@) -o stem_feed_tb $^

test: $(foreach lanes,$(LANE_COUNTS),$(BUILD)/mended$(lanes)/stem_feed_tb)
	@status=0; for lanes in $(LANE_COUNTS); do \
	  $(BUILD)/mended$$lanes/stem_feed_tb > $(BUILD)/mended$$lanes.log 2>&1; code=$$?; \
	  grep "STEM FEED" $(BUILD)/mended$$lanes.log; \
	  if [ $$code -ne 0 ] || ! grep -q "STEM FEED PASS" $(BUILD)/mended$$lanes.log; then status=1; fi; \
	done; exit $$status

# the bench must fail on the double subtraction at every lane count
negative: $(foreach lanes,$(LANE_COUNTS),$(BUILD)/double_take$(lanes)/stem_feed_tb)
	@status=0; for lanes in $(LANE_COUNTS); do \
	  $(BUILD)/double_take$$lanes/stem_feed_tb > $(BUILD)/double_take$$lanes.log 2>&1; code=$$?; \
	  grep "STEM FEED" $(BUILD)/double_take$$lanes.log; \
	  if [ $$code -eq 0 ] || ! grep -q "STEM FEED FAIL" $(BUILD)/double_take$$lanes.log; then status=1; fi; \
	done; \
	if [ $$status -eq 0 ]; then echo "negative check: the bench rejects the double subtraction"; fi; \
	exit $$status

clean:
	rm -rf $(BUILD)
