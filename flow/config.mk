export DESIGN_NAME = eye_tracker
export DESIGN_NICKNAME = eye_tracker
export PLATFORM = asap7

FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(DESIGN_CONFIG))))
PROJECT_DIR := $(patsubst %/,%,$(dir $(FLOW_DIR)))
export ET_FLOW_DIR := $(FLOW_DIR)

# sources
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES ?= $(PROJECT_DIR)/rtl/et_pkg.sv $(filter-out %/et_pkg.sv,$(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv)))
export SDC_FILE = $(FLOW_DIR)/eye_tracker_func.sdc

# SDC_FILE is gone by the clock tree stage, which sources the constraints again after the tree
export ET_SDC_FUNC = $(FLOW_DIR)/eye_tracker_func.sdc

# libraries and corners
export ASAP7_USE_VT = LVT
export CORNER = WC
export CORNERS = slow fast

ASAP7_DIR = $(FLOW_HOME)/platforms/asap7
MACROS = fakeram_256x64 fakeram_256x128 fakeram7_64x256 fakeram7_256x256
MACRO_LIBS = $(foreach macro,$(MACROS),$(ASAP7_DIR)/lib/NLDM/$(macro).lib)

# the clock_gate wrapper instantiates the RVT ICG and the port budgets name an RVT driver
RVT_SLOW_LIBS = $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
                $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
RVT_FAST_LIBS = $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_SEQ_RVT_FF_nldm_220123.lib \
                $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz

export ADDITIONAL_LEFS = $(foreach macro,$(MACROS),$(ASAP7_DIR)/lef/$(macro).lef) \
                         $(ASAP7_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef
export ADDITIONAL_LIBS = $(MACRO_LIBS) $(RVT_SLOW_LIBS)
export ADDITIONAL_GDS = $(ASAP7_DIR)/gds/asap7sc7p5t_28_R_220121a.gds
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS) $(RVT_SLOW_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS) $(RVT_FAST_LIBS)
# every revision may give cells on its last setup paths the SLVT twin and cells on its last hold paths the
# RVT twin (flow/eco_vt_swap.tcl); the swap and every later step, GDS merge, views and checks, then need the
# twins' Liberty, LEF and GDS (the RVT LEF, GDS, sequential and buffer Liberty are there already)
ifeq ($(ET_VT_TWINS),1)
export ADDITIONAL_LEFS += $(ASAP7_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
export ADDITIONAL_GDS += $(ASAP7_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
ET_TWIN_SLOW_T = $(filter-out %_SEQ_PLACEHOLDERVT_SS_nldm_220123.lib,$(WC_NLDM_LIB_FILES_T))
ET_TWIN_FAST_T = $(filter-out %_SEQ_PLACEHOLDERVT_FF_nldm_220123.lib,$(BC_NLDM_LIB_FILES_T))
export SLOW_LIB_FILES += $(subst PLACEHOLDER,SL,$(ET_TWIN_SLOW_T)) \
                         $(subst PLACEHOLDER,R,$(filter-out %_INVBUF_PLACEHOLDERVT_SS_nldm_220122.lib.gz,$(ET_TWIN_SLOW_T)))
export FAST_LIB_FILES += $(subst PLACEHOLDER,SL,$(ET_TWIN_FAST_T)) \
                         $(subst PLACEHOLDER,R,$(filter-out %_INVBUF_PLACEHOLDERVT_FF_nldm_220122.lib.gz,$(ET_TWIN_FAST_T)))
endif

# the stock metrics reports time paths from the ports, whose budgets name a register's clock pin as
# reference; at the floorplan such a report ran for over 20 minutes without end, so they are skipped
export SKIP_REPORT_METRICS = 1

# synthesis
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =

# the solver's microcode ROM (256 x 28 bits) is mapped to logic, above the flow's default size check
export SYNTH_MEMORY_MAX_BITS = 8192

# floorplan
export ET_ARRANGEMENT ?= east
export ET_CORE_UTILIZATION = 46
export ET_CORE_MARGIN = 2.16

# L-shaped outline fixed at RTL freeze (make outline on the frozen netlist), six vertices each
export ET_DIE_BOX = 315.36 388.80
export DIE_AREA = 0 0 315.36 0 315.36 194.40 157.68 194.40 157.68 388.80 0 388.80
export CORE_AREA = 2.16 2.16 313.20 2.16 313.20 192.24 155.52 192.24 155.52 386.64 2.16 386.64
export FOOTPRINT_TCL = $(FLOW_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/pdn_check.tcl

# placement; estimated slews near the limit read up to 1.45 times higher once extracted (runs/fanout.rst)
export PLACE_DENSITY = 0.62
export SLEW_MARGIN = 30
export ET_FANOUT_TREE ?= 0
export CAP_MARGIN = 20
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/global_place_post.tcl
export ET_PORT_BUFFER = BUFx2_ASAP7_75t_$(PRIMARY_VT_TAG)
export ET_SCAN_OUT_GATE = AND2x2_ASAP7_75t_$(PRIMARY_VT_TAG)

# routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# clock tree cells are fixed before the repair after global route, whose incremental route otherwise
# moved a clock trunk below its layer range and stopped on GRT-0116 (runs/grt_repair.rst)
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/grt_pre.tcl

# scan_enable is free in the flow from the resizer on (see resize_pre.tcl)
export PRE_RESIZE_TCL = $(FLOW_DIR)/resize_pre.tcl

# clock tree: SRAM clock pins on the register tree, constraints sourced again before timing repair
export PRE_CTS_TCL = $(FLOW_DIR)/cts_pre.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4f_ASAP7_75t_L
export ET_CLOCK_TRUNK_BUFFER = BUFx16f_ASAP7_75t_L
export ET_CLOCK_TRUNK_STEP = 65
export ET_CLOCK_GATES_PER_BUFFER = 16
export ET_CLOCK_GATE_MIN_SINKS = 32
export ET_CLOCK_GATE_MAX_SINKS = 256
export ET_CLOCK_DELAY_BUFFER = BUFx2_ASAP7_75t_L
export ET_CLOCK_DELAY_STEP = 18
export ET_CLOCK_BALANCE_ROUNDS = 6
export ET_CTS_REPAIR ?= 1
export ET_MACRO_CLOCK_BUFFER = BUFx12f_ASAP7_75t_L
export ET_MACRO_CLOCK_LEAD = 20
export HOLD_SLACK_MARGIN = 10
export SKIP_LAST_GASP = 1

# the final report's power-grid analysis needs M8 and M9 resistance
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/layer_rc.tcl

# the RVT cells that the RTL instantiates (clock gates, port drivers) need RVT fillers beside them:
# the placer fills each gap with cells of its neighbours' threshold (DPL-0050 without them)
export FILL_CELLS = $(addsuffix L,$(FILL_CELLS_T)) $(addsuffix R,$(FILL_CELLS_T))
