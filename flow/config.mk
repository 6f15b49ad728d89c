# Aloe-LIC flow settings

export DESIGN_NAME = aloe_lic
export DESIGN_NICKNAME = aloe_lic
export PLATFORM = asap7

PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))..)
export FLOW_SCRIPTS = $(PROJECT_DIR)/flow

# Libraries and corners
# Setup is repaired at SS and hold at FF from the first run, with both macros' views in each corner.
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export GDS_ALLOW_EMPTY = fake.*

# Constraints
# The flow times the functional mode with scan_en free. SDC_FILE is gone by the clock tree step,
# so the files also have names of their own.
export SDC_FILE = $(PROJECT_DIR)/constraints/aloe_lic_func.sdc
export FUNC_SDC_FILE = $(SDC_FILE)
export SHIFT_SDC_FILE = $(PROJECT_DIR)/constraints/aloe_lic_shift.sdc
export SCAN_EN_FREE = 1

# Synthesis
export VERILOG_FILES = $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
export SYNTH_HDL_FRONTEND = slang

# Leave the adders and multipliers to ABC's delay mapping, without Yosys's generic ABC pass ahead of it.
# The kit's FAx1 and HAxp5 ripple cells are too slow for the lane and fit multipliers at 1 GHz.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# Floorplan
export PRE_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/outline.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl
export PRE_IO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/pins.tcl
export PLACE_PINS_ARGS = -min_distance 4 -min_distance_in_tracks
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/macros.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(FLOW_SCRIPTS)/pdn.tcl

# Placement
# Repair with margins that cover the gap between the estimates and the sign-off extraction.
# Run 007 met every limit on the flow's estimates, and its sign-off SPEF then showed 444.6 ps of slew against 320
# on seven nets, setup 1.9 ps short at SS and hold 1.1 ps over at FF with 10 ps of hold margin. The slew and
# capacitance margins (percent) apply to each repair_design, the setup and hold margins (ps) to each timing repair.
export SLEW_MARGIN = 30
export CAP_MARGIN = 20
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 20

export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/connect.tcl
export POST_RESIZE_TCL = $(FLOW_SCRIPTS)/place_repair.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/connect.tcl

# Clock tree
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/cts_pre.tcl
export POST_CTS_TCL = $(FLOW_SCRIPTS)/cts_post.tcl
# Build the tree from SLVT BUFx16f leaves over clusters of up to 24 flops, with a BUFx24 root.
# The LVT tree of the first runs had 411 ps of insertion against 350. CTS_ARGS replaces CTS_BUF_LIST and the
# clustering variables, so every flag is given here.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -root_buf BUFx24_ASAP7_75t_SL \
                  -buf_list {BUFx16f_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx8_ASAP7_75t_SL} \
                  -sink_clustering_size 24 -sink_clustering_max_diameter 60
export TNS_END_PERCENT = 100

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/route_pre.tcl

# Final report
export PRE_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/final_pre.tcl
