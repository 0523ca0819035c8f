FLOW_HOME ?= /opt/orfs/flow
ET_ARRANGEMENT ?= flank
FLOW_WORK ?= $(CURDIR)/build/flow
FLOW_CORES ?= 4
FLOW_RESULTS = $(FLOW_WORK)/results/asap7/eye_tracker/$(ET_ARRANGEMENT)
FLOW_LOGS = $(FLOW_WORK)/logs/asap7/eye_tracker/$(ET_ARRANGEMENT)

# timing-driven global placement dominates the run time, and CI may switch it off
FLOW_GPL_TIMING ?= 1

# the platform overwrites DONT_USE_CELLS from the design config, so it goes on the command line
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* *_ASAP7_75t_R

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(FLOW_WORK) \
	FLOW_VARIANT=$(ET_ARRANGEMENT) \
	ET_ARRANGEMENT=$(ET_ARRANGEMENT) \
	NUM_CORES=$(FLOW_CORES) \
	DONT_USE_CELLS='$(FLOW_DONT_USE)' \
	GPL_TIMING_DRIVEN=$(FLOW_GPL_TIMING) \
	$(FLOW_EXTRA)

# the flow's run target pipes openroad into tee, so failures are read from the logs
SDC_PROBLEMS = not found|unconstrained endpoint|missing set_input_delay|missing set_output_delay|no clock|unclocked|combinational loop

.PHONY: synth outline floorplan place place_from_synth place_report check_floorplan floorplan_drawing

synth:
	$(ORFS) synth

outline: synth
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/outline.tcl RUN_LOG_NAME_STEM=outline ET_DB=$(FLOW_RESULTS)/1_synth.odb

floorplan:
	$(ORFS) floorplan

place:
	$(ORFS) 3_3_place_gp
	$(MAKE) --no-print-directory -f flow/flow.mk place_report

# floorplan and global placement again from the saved synthesis, without remaking it from the RTL
place_from_synth:
	$(ORFS) do-floorplan do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	$(MAKE) --no-print-directory -f flow/flow.mk place_report

place_report:
	for mode in func shift; do \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/place_report.tcl RUN_LOG_NAME_STEM=3_place_report_$$mode ET_MODE=$$mode; \
	  grep -q "place report complete" $(FLOW_LOGS)/3_place_report_$$mode.log || exit 1; \
	  if grep -E -i "$(SDC_PROBLEMS)" $(FLOW_LOGS)/3_place_report_$$mode.log; then exit 1; fi; \
	done

check_floorplan:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan_floorplan \
	  ET_STAGE=floorplan ET_DB=$(FLOW_RESULTS)/2_floorplan.odb
	grep -q "(floorplan): 0 violations" $(FLOW_LOGS)/check_floorplan_floorplan.log
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan_place \
	  ET_STAGE=place ET_DB=$(FLOW_RESULTS)/3_3_place_gp.odb
	grep -q "(place): 0 violations" $(FLOW_LOGS)/check_floorplan_place.log

floorplan_drawing:
	ET_DB=$(FLOW_RESULTS)/2_floorplan.odb ET_DRAWING=$(CURDIR)/doc/floorplan_packing.svg \
	  openroad -no_init -exit flow/draw_floorplan.tcl
