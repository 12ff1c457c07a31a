# Lane slice flow settings

# Design
export DESIGN_NAME = lane_slice
export DESIGN_NICKNAME = lane_slice
export PLATFORM = asap7
export VERILOG_FILES ?= $(addprefix $(PROJECT_ROOT)/rtl/common/,sync_cell.sv reset_sync.sv clock_gate.sv ring_node.sv) \
                        $(sort $(wildcard $(PROJECT_ROOT)/rtl/slice/*.sv))
export SDC_FILE = $(PROJECT_ROOT)/constraints/lane_slice.func.sdc
export LEVEL_SDC = $(SDC_FILE)
export LEVEL_DIR = $(PROJECT_ROOT)/flow/lane_slice

# Synthesis
# Flops and clock buffers come from the first Vt named.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export SYNTH_HDL_FRONTEND = slang
export ADDER_MAP_FILE =
export SYNTH_ARGS ?=
export ABC_CLOCK_PERIOD_IN_PS = 976.5625
# Register arrays stay in flops; the largest is a correlator history.
export SYNTH_MEMORY_MAX_BITS = 16384

# Corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES)

# Floorplan
# The outline is computed in floorplan.tcl from the scan netlist.
export PRE_FLOORPLAN_TCL = $(LEVEL_DIR)/floorplan.tcl
export FOOTPRINT_TCL = $(LEVEL_DIR)/pins.tcl
export LAYER_PARASITICS_FILE = $(LEVEL_DIR)/setup.tcl
export PDN_TCL = $(LEVEL_DIR)/pdn.tcl
export TARGET_UTILIZATION = 58
# Routed cell area over the scan netlist's, measured on the first full pass
# (7,226 um2 routed from 6,852 um2 at the floorplan)
export ROUTING_GROWTH = 1.055
export CORE_ASPECT = 1.5
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5

# Placement
export PLACE_DENSITY = 0.62
export GPL_ROUTABILITY_DRIVEN = 1
export GPL_TIMING_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(LEVEL_DIR)/scan_chains.tcl
export PRE_RESIZE_TCL = $(LEVEL_DIR)/resize.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT_ROOT)/flow/common/supply.tcl

# Clock tree
# SLVT buffers and clusters of 30 flops took the core_clk arrival at the
# flops from 267-302 ps to 245-267 ps at SS in a trial on the placed slice.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
  -buf_list {BUFx24_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} \
  -root_buf BUFx24_ASAP7_75t_SL -sink_clustering_size 30 -sink_clustering_max_diameter 60
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(LEVEL_DIR)/clock.tcl
export HOLD_SLACK_MARGIN = 15
# Sign-off's extraction read 10 ps less setup slack than the flow's
export SETUP_SLACK_MARGIN = 10

# Reports
export SKIP_REPORT_METRICS = 1
