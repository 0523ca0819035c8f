FLOW_HOME ?= /opt/orfs/flow
ET_ARRANGEMENT ?= east
# the run's folder: the arrangement's name, or a later variant of it (a timing ECO)
ET_VARIANT ?= $(ET_ARRANGEMENT)
FLOW_WORK ?= $(CURDIR)/build/flow
FLOW_CORES ?= 4
FLOW_RESULTS = $(FLOW_WORK)/results/asap7/eye_tracker/$(ET_VARIANT)
FLOW_LOGS = $(FLOW_WORK)/logs/asap7/eye_tracker/$(ET_VARIANT)

# The detailed router holds every finished worker of a batch until the batch ends, about 38 GB here whatever
# the count of threads (runs/pass3.rst, Router memory). With the C library's allocator it also kept what the
# workers had freed and ran out of the machine's 47 GB; with jemalloc it peaked at 43.8 GB at 14 threads
# (runs/pass4.rst). Every other step runs at FLOW_CORES.
FLOW_ROUTE_CORES ?= 14
# gcells a side of the router's workers in the iterations that route every worker (the stock size is 7)
FLOW_ROUTE_FIRST_SIZE ?= 5
# the router's heap: with the C library's allocator, memory that finished workers had freed stayed with the
# process (39.8 GB resident between iterations at 14 threads), and it ran out of memory in the second
# iteration; with two arenas pin access stalled. jemalloc (Debian's libjemalloc2) is loaded in its place
# and hands freed pages back within a second (runs/pass4.rst)
FLOW_JEMALLOC ?= /usr/lib/x86_64-linux-gnu/libjemalloc.so.2
FLOW_ROUTE_MALLOC = LD_PRELOAD=$(FLOW_JEMALLOC) MALLOC_CONF=background_thread:true,dirty_decay_ms:1000,muzzy_decay_ms:0
ORFS_CORES = $(FLOW_CORES)

# timing-driven global placement dominates the run time, and CI may switch it off
FLOW_GPL_TIMING ?= 1

# the platform overwrites DONT_USE_CELLS from the design config, so it goes on the command line
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* *_ASAP7_75t_R

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(FLOW_WORK) \
	FLOW_VARIANT=$(ET_VARIANT) \
	ET_ARRANGEMENT=$(ET_ARRANGEMENT) \
	NUM_CORES=$(ORFS_CORES) \
	DONT_USE_CELLS='$(FLOW_DONT_USE)' \
	GPL_TIMING_DRIVEN=$(FLOW_GPL_TIMING) \
	$(FLOW_EXTRA)

# the flow's run target pipes openroad into tee, so failures are read from the logs
SDC_PROBLEMS = not found|unconstrained endpoint|missing set_input_delay|missing set_output_delay|no clock|unclocked|combinational loop

.PHONY: synth outline floorplan place place_from_synth place_report check_floorplan check_final floorplan_drawing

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
	$(ORFS) SKIP_REPORT_METRICS=1 do-floorplan do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	$(MAKE) --no-print-directory -f flow/flow.mk place_report

# timing of the global placement, or with ET_PLACE_STAGE=3_place of the placement after repair and legalization
ET_PLACE_STAGE ?= 3_3_place_gp
place_report:
	for mode in func shift; do \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/place_report.tcl RUN_LOG_NAME_STEM=$(ET_PLACE_STAGE)_report_$$mode \
	    ET_MODE=$$mode ET_PLACE_STAGE=$(ET_PLACE_STAGE); \
	  grep -q "place report complete" $(FLOW_LOGS)/$(ET_PLACE_STAGE)_report_$$mode.log || exit 1; \
	  if grep -E -i "$(SDC_PROBLEMS)" $(FLOW_LOGS)/$(ET_PLACE_STAGE)_report_$$mode.log; then exit 1; fi; \
	done

# a miss of the check listed in signoff/pending (key check_floorplan.ITEM) is printed and counted apart;
# run again with a list whose row has nothing failing under it, the stale row must fail the check
ET_PENDING ?= $(CURDIR)/signoff/pending
check_floorplan:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan_floorplan \
	  ET_STAGE=floorplan ET_DB=$(FLOW_RESULTS)/2_floorplan.odb ET_PENDING=$(ET_PENDING)
	grep -q "(floorplan): 0 violations" $(FLOW_LOGS)/check_floorplan_floorplan.log
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan_stale \
	  ET_STAGE=floorplan ET_DB=$(FLOW_RESULTS)/2_floorplan.odb ET_PENDING=$(CURDIR)/tests/cases/floorplan_pending/stale || true
	grep -q "(floorplan): 1 violations$$" $(FLOW_LOGS)/check_floorplan_stale.log
	grep -q "^FAIL  nothing fails under the pending row check_floorplan.utilization" $(FLOW_LOGS)/check_floorplan_stale.log
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan_place \
	  ET_STAGE=place ET_DB=$(FLOW_RESULTS)/3_3_place_gp.odb ET_PENDING=$(ET_PENDING)
	grep -q "(place): 0 violations" $(FLOW_LOGS)/check_floorplan_place.log

# the same check on the routed design: chains, pin sides, macros and layers after every repair
check_final:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan_final \
	  ET_STAGE=final ET_DB=$(FLOW_RESULTS)/6_final.odb ET_PENDING=$(ET_PENDING)
	grep -q "(final): 0 violations" $(FLOW_LOGS)/check_floorplan_final.log

floorplan_drawing:
	ET_DB=$(FLOW_RESULTS)/2_floorplan.odb ET_DRAWING=$(CURDIR)/doc/floorplan_packing.svg \
	  openroad -no_init -exit flow/draw_floorplan.tcl

# later stages, each from the saved database of the one before, so that a changed hook reruns only its own stage
.PHONY: cts_from_place cts_resume grt_from_cts route_from_grt finish_from_route gds_from_final layout

# the stock metrics of these stages take minutes at this size, and the tree's come before its timing repair,
# so cts_post.tcl reports slack itself
cts_from_place: place_repair cts_from_placed

# repair and legalization after global placement
.PHONY: place_repair
place_repair:
	$(ORFS) SKIP_REPORT_METRICS=1 do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

# the tree stage alone, from the saved placement
.PHONY: cts_from_placed
cts_from_placed:
	$(ORFS) SKIP_REPORT_METRICS=1 do-4_1_cts do-4_cts

# the tree stage's repair alone, from its snapshot (run cts_from_place with FLOW_EXTRA=CTS_SNAPSHOTS=1)
cts_resume:
	$(ORFS) SKIP_REPORT_METRICS=1 run RUN_SCRIPT=$(CURDIR)/flow/cts_resume.tcl RUN_LOG_NAME_STEM=4_1_cts_resume
	test -f $(FLOW_RESULTS)/4_1_cts.odb
	cp $(FLOW_RESULTS)/4_1_cts.odb $(FLOW_RESULTS)/4_cts.odb

grt_from_cts:
	$(ORFS) do-5_1_grt

# the detailed route runs one iteration at a time (flow/route.tcl), with smaller workers in the first
# iterations, which route every worker and set the memory peak
route_from_grt: ORFS_CORES = $(FLOW_ROUTE_CORES)
route_from_grt:
	test -f $(FLOW_JEMALLOC)
	$(FLOW_ROUTE_MALLOC) $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/route.tcl RUN_LOG_NAME_STEM=5_2_route \
	  ET_ROUTE_FIRST_SIZE=$(FLOW_ROUTE_FIRST_SIZE)
	grep -q "route: done" $(FLOW_LOGS)/5_2_route.log
	$(ORFS) do-5_3_fillcell do-5_route do-5_route.sdc

# where the router's markers lie after iteration ET_ROUTE_ITER (scripts/route_markers.tcl), on the global-route database
ET_ROUTE_ITER ?= 1
.PHONY: route_markers
route_markers:
	ET_DB=$(FLOW_RESULTS)/5_1_grt.odb ET_DRC=$(FLOW_WORK)/reports/asap7/eye_tracker/$(ET_VARIANT)/5_route_drc.rpt-$(ET_ROUTE_ITER).rpt \
	  openroad -no_init -exit scripts/route_markers.tcl > $(FLOW_LOGS)/route_markers_$(ET_ROUTE_ITER).log 2>&1
	grep -q "route_markers: done" $(FLOW_LOGS)/route_markers_$(ET_ROUTE_ITER).log
	grep "route_markers:" $(FLOW_LOGS)/route_markers_$(ET_ROUTE_ITER).log

# the stock final step stops on the notch's obstructions (flow/final_report.tcl), so fill and the SDC copy
# come from the flow and the rest from the own script
finish_from_route:
	$(ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/final_report.tcl RUN_LOG_NAME_STEM=6_report
	grep -q "final_report: done" $(FLOW_LOGS)/6_report.log

gds_from_final:
	$(ORFS) do-gds

# the last setup endpoints of a routed revision by threshold-voltage swap (flow/eco_vt_swap.tcl): the SLVT twin
# of a cell has its footprint and pins, so no wire changes; run on every revision with ET_VT_TWINS=1, which gives
# its GDS merge the SLVT cells, and every later step on the revision keeps ET_VT_TWINS=1
ET_VT_SETUP_MARGIN ?= 3.0
.PHONY: eco_vt_swap
eco_vt_swap:
	test "$(ET_VT_TWINS)" = 1
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_vt_swap.tcl RUN_LOG_NAME_STEM=6_vt_swap ET_VT_SETUP_MARGIN=$(ET_VT_SETUP_MARGIN)
	grep -q "eco_vt_swap: done" $(FLOW_LOGS)/6_vt_swap.log
	grep "eco_vt_swap:" $(FLOW_LOGS)/6_vt_swap.log

# timing ECO on the routed database (flow/eco_timing.tcl) with the sign-off run's parasitics, written as the
# variant <arrangement>_base, the base revision, and taken on through fill, the final report and GDS
ET_BASE_VARIANT = $(ET_ARRANGEMENT)_base
ET_ECO_SPEF ?= $(CURDIR)/build/signoff/layout_slack/parasitics
ET_ECO_FROM = $(FLOW_WORK)/results/asap7/eye_tracker/$(ET_ARRANGEMENT)
.PHONY: eco_from_final
eco_from_final:
	test -f $(ET_ECO_FROM)/6_final.odb
	test -d $(ET_ECO_SPEF)
	$(MAKE) --no-print-directory -f flow/flow.mk eco_stage ET_VARIANT=$(ET_BASE_VARIANT)

.PHONY: eco_stage eco_stage_grt
# the repair writes the global-route database of the variant (eco_stage_grt, to judge it before a route), and
# the detailed route runs in a session of its own at the router's pinned count (route_from_grt), without the
# repair's timing data beside it
eco_stage_grt:
	mkdir -p $(FLOW_RESULTS) $(FLOW_LOGS)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_timing.tcl RUN_LOG_NAME_STEM=5_eco \
	  ET_ECO_IN=$(ET_ECO_FROM)/6_final.odb ET_ECO_SDC=$(ET_ECO_FROM)/6_final.sdc ET_ECO_SPEF=$(ET_ECO_SPEF)
	grep -q "eco_timing: done" $(FLOW_LOGS)/5_eco.log

eco_stage: eco_stage_grt
	$(MAKE) --no-print-directory -f flow/flow.mk route_from_grt finish_from_route
	$(MAKE) --no-print-directory -f flow/flow.mk eco_vt_swap gds_from_final ET_VT_TWINS=1
	# the sign-off configuration reads the synthesized netlist beside the variant's layout
	cp $(ET_ECO_FROM)/1_2_yosys.v $(FLOW_RESULTS)/1_2_yosys.v

# the whole flow from the RTL to GDS, by the flow's own dependencies
layout:
	$(ORFS) grt
	$(MAKE) --no-print-directory -f flow/flow.mk route_from_grt finish_from_route gds_from_final

# the sign-off power sources at the bumps, from the floorplan's M9 straps
.PHONY: feed_points
feed_points:
	ET_DB=$(FLOW_RESULTS)/2_floorplan.odb openroad -no_init -exit scripts/feed_points.tcl > $(FLOW_LOGS)/feed_points.log 2>&1
	! grep -q "feed_points: FAIL" $(FLOW_LOGS)/feed_points.log
	{ echo "# generated by scripts/feed_points.tcl from the floorplan's power grid (make feed_points); do not edit"; \
	  echo "[power]"; grep "^sources" $(FLOW_LOGS)/feed_points.log; } > signoff/eye_tracker.feed.toml

# clock arrivals after the tree at every corner; a clock, macro or port register that can't be found fails
.PHONY: clock_report
clock_report: ET_DB ?= $(FLOW_RESULTS)/4_1_cts.odb
clock_report: ET_SDC ?= $(FLOW_RESULTS)/4_cts.sdc
clock_report: ET_SPEF_DIR ?=
clock_report: ET_ARRIVALS ?=
clock_report:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/clock_report.tcl RUN_LOG_NAME_STEM=clock_report ET_DB=$(ET_DB) ET_SDC=$(ET_SDC) \
	  ET_SPEF_DIR=$(ET_SPEF_DIR) ET_ARRIVALS=$(ET_ARRIVALS)
	grep -q "clock report complete" $(FLOW_LOGS)/clock_report.log
	if grep -E "^\[ERROR|^Error:" $(FLOW_LOGS)/clock_report.log; then exit 1; fi

# the clock skew map at SS of the routed layout (runs/skew_map.png): clock arrivals of every clk_core register and
# SRAM clock pin from the extracted parasitics (ET_SPEF_DIR), drawn by scripts/skew_map.py
.PHONY: skew_map
skew_map: ET_SPEF_DIR ?= $(CURDIR)/build/signoff/eye_tracker/parasitics
skew_map: ET_SKEW_CORNER ?= slow
skew_map:
	test -f $(ET_SPEF_DIR)/SS.spef
	$(MAKE) --no-print-directory -f flow/flow.mk clock_report ET_DB=$(FLOW_RESULTS)/6_final.odb \
	  ET_SDC=$(FLOW_RESULTS)/6_final.sdc ET_SPEF_DIR=$(ET_SPEF_DIR) ET_ARRIVALS=$(FLOW_LOGS)/clock_arrivals.csv
	$${PYTHON_EXE:-python3} scripts/skew_map.py $(FLOW_LOGS)/clock_arrivals.csv $(ET_SKEW_CORNER) $(FLOW_LOGS)/skew_map.svg \
	  --title "clk_core arrival at SS, $(ET_VARIANT)"
	convert $(FLOW_LOGS)/skew_map.svg -resize 720x -colors 128 -strip PNG8:runs/skew_map.png

# room, slack and clock leaves around the two ECO regions of the routed base, at SS with the sign-off run's
# parasitics; the rounding step must keep 60 ps of setup slack (ET_ROUNDING_SLACK)
.PHONY: eco_readiness
eco_readiness: ET_DB ?= $(FLOW_RESULTS)/6_final.odb
eco_readiness: ET_SPEF ?= $(CURDIR)/build/signoff/eye_tracker/parasitics/SS.spef
eco_readiness: ET_ROUNDING_SLACK ?= 60.0
eco_readiness:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/eco_readiness.tcl RUN_LOG_NAME_STEM=eco_readiness ET_DB=$(ET_DB) \
	  ET_SDC=$(CURDIR)/flow/eye_tracker_func.sdc ET_SPEF=$(ET_SPEF) ET_ROUNDING_SLACK=$(ET_ROUNDING_SLACK)
	grep -q "eco_readiness: done" $(FLOW_LOGS)/eco_readiness.log
	! grep -E "eco_readiness: FAIL|^\[ERROR|^Error:" $(FLOW_LOGS)/eco_readiness.log

# the signal pins of the routed layout by port, edge and layer, for doc/integration.rst
.PHONY: pin_list
pin_list:
	ET_DB=$(FLOW_RESULTS)/6_final.odb ET_PIN_LIST=$(CURDIR)/doc/pins.inc openroad -no_init -exit scripts/pin_list.tcl \
	  > $(FLOW_LOGS)/pin_list.log 2>&1
	grep -q "pin_list: done" $(FLOW_LOGS)/pin_list.log

# the routed database with cells coloured by unit, macros and signal pins, for the README (runs/layout.png)
.PHONY: layout_picture
layout_picture:
	mkdir -p $(FLOW_LOGS)
	ET_DB=$(FLOW_RESULTS)/6_final.odb ET_SVG=$(FLOW_LOGS)/layout.svg openroad -no_init -exit scripts/layout_picture.tcl \
	  > $(FLOW_LOGS)/layout_picture.log 2>&1
	convert $(FLOW_LOGS)/layout.svg -resize 720x -colors 128 -strip PNG8:runs/layout.png

# the changed region of a functional ECO's routed layout (scripts/eco_picture.tcl), for runs/<variant>_region.png
.PHONY: eco_picture
eco_picture:
	mkdir -p $(FLOW_LOGS)
	ET_DB=$(FLOW_RESULTS)/6_final.odb ET_ECO_REPORT=$(FLOW_WORK)/reports/asap7/eye_tracker/$(ET_VARIANT)/5_eco_functional.rpt \
	  ET_SWAP_LOG=$(FLOW_LOGS)/6_vt_swap.log ET_SVG=$(FLOW_LOGS)/eco_region.svg openroad -no_init -exit scripts/eco_picture.tcl > $(FLOW_LOGS)/eco_picture.log 2>&1
	grep -q "eco_picture: done" $(FLOW_LOGS)/eco_picture.log
	grep "eco_picture:" $(FLOW_LOGS)/eco_picture.log
	convert $(FLOW_LOGS)/eco_region.svg -resize 720x -colors 128 -strip PNG8:runs/$(ET_VARIANT)_region.png

# the routed GDS as a picture of its routing layers (scripts/gds_picture.py), for runs/route.png
.PHONY: route_picture
route_picture:
	$${PYTHON_EXE:-python3} scripts/gds_picture.py $(FLOW_RESULTS)/6_final.gds runs/route.png 700

# functional ECO on the routed base (flow/eco_functional.tcl): the patched RTL of build/eco/<eco>/src is
# synthesized as the variant <arrangement>_<eco>, whose netlist then stands for the design, and its changed
# cones go into a copy of the base's database, which is taken on through detailed route, fill, the final
# report and GDS (ET_ECO_BASE names another routed variant as the base)
ET_ECO ?= eco2
ET_ECO_BASE ?= $(FLOW_WORK)/results/asap7/eye_tracker/$(ET_BASE_VARIANT)
ET_ECO_RTL = $(CURDIR)/build/eco/$(ET_ECO)/src/rtl
ET_ECO_SOURCES = $(ET_ECO_RTL)/et_pkg.sv $(filter-out %/et_pkg.sv,$(sort $(wildcard $(ET_ECO_RTL)/*.sv)))

# both netlists flat, with the database's '/' between levels, as BLIF that a Tcl script can read
define eco_flat_netlist
	yosys -q -l $(FLOW_LOGS)/$(notdir $(2)).log -p "read_verilog $(1); hierarchy -top eye_tracker; \
	  setattr -mod -unset keep_hierarchy; flatten -noscopeinfo -separator /; opt_clean -purge; \
	  write_blif -impltf -cname $(2)"
endef

.PHONY: eco1_from_base eco2_from_base eco_functional eco_synth eco_functional_stage
eco1_from_base:
	$(MAKE) --no-print-directory -f flow/flow.mk eco_functional ET_ECO=eco1

eco2_from_base:
	$(MAKE) --no-print-directory -f flow/flow.mk eco_functional ET_ECO=eco2

eco_functional:
	$(MAKE) --no-print-directory eco_tree ECO=$(ET_ECO)
	$(MAKE) --no-print-directory -f flow/flow.mk eco_synth ET_VARIANT=$(ET_ARRANGEMENT)_$(ET_ECO)
	$(MAKE) --no-print-directory -f flow/flow.mk eco_functional_stage ET_VARIANT=$(ET_ARRANGEMENT)_$(ET_ECO) ET_VT_TWINS=1
	$(MAKE) --no-print-directory -f flow/flow.mk route_from_grt finish_from_route \
	  ET_VARIANT=$(ET_ARRANGEMENT)_$(ET_ECO) ET_VT_TWINS=1
	$(MAKE) --no-print-directory -f flow/flow.mk eco_vt_swap gds_from_final \
	  ET_VARIANT=$(ET_ARRANGEMENT)_$(ET_ECO) ET_VT_TWINS=1

eco_synth:
	test -f $(ET_ECO_RTL)/et_pkg.sv
	$(ORFS) synth VERILOG_FILES='$(ET_ECO_SOURCES)'

eco_functional_stage:
	test -f $(ET_ECO_BASE)/6_final.odb
	test -f $(FLOW_RESULTS)/1_2_yosys.v
	mkdir -p $(FLOW_LOGS) $(FLOW_WORK)/reports/asap7/eye_tracker/$(ET_VARIANT)
	cp $(ET_ECO_BASE)/6_final.odb $(FLOW_RESULTS)/5_eco_base.odb
	cp $(ET_ECO_BASE)/6_final.sdc $(FLOW_RESULTS)/5_eco_base.sdc
	$(call eco_flat_netlist,$(ET_ECO_BASE)/1_2_yosys.v,$(FLOW_RESULTS)/5_eco_base.blif)
	$(call eco_flat_netlist,$(FLOW_RESULTS)/1_2_yosys.v,$(FLOW_RESULTS)/5_eco_new.blif)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_functional.tcl RUN_LOG_NAME_STEM=5_eco_functional ET_ECO_NAME=$(ET_ECO) \
	  ET_ECO_BASE_NETLIST=$(FLOW_RESULTS)/5_eco_base.blif ET_ECO_NETLIST=$(FLOW_RESULTS)/5_eco_new.blif
	grep -q "eco_functional: done" $(FLOW_LOGS)/5_eco_functional.log
include flow/views.mk
