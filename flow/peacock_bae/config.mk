# Peacock-BAE top flow settings

# Design
export DESIGN_NAME = peacock_bae
export DESIGN_NICKNAME = peacock_bae
export PLATFORM = asap7
export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/common/*.sv)) \
                        $(sort $(wildcard $(PROJECT_ROOT)/rtl/slice/*.sv)) \
                        $(sort $(wildcard $(PROJECT_ROOT)/rtl/top/*.sv))
export SDC_FILE = $(PROJECT_ROOT)/constraints/peacock_bae.func.sdc
export LEVEL_SDC = $(SDC_FILE)
export LEVEL_DIR = $(PROJECT_ROOT)/flow/peacock_bae

# Hardened slice and SRAMs
# The slice is synthesized as a black box and placed from its abstract.
export SLICE_VIEWS ?= $(PROJECT_ROOT)/build/lane_slice/abstract
export SYNTH_BLACKBOXES = lane_slice
export SYNTH_CANONICALIZE_TCL = $(LEVEL_DIR)/synth.tcl
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(SLICE_VIEWS)/lane_slice.lef
SRAM_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
            $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
# Synthesis reads no slice view, so that the black box keeps the RTL's ports.
export ADDITIONAL_LIBS = $(SRAM_LIBS)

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
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIBS) $(SLICE_VIEWS)/lane_slice_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIBS) $(SLICE_VIEWS)/lane_slice_fast.lib
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(SRAM_LIBS) $(SLICE_VIEWS)/lane_slice_typical.lib

# Floorplan
# The outline follows the slice's abstract and the SRAMs, in floorplan.tcl.
export PRE_FLOORPLAN_TCL = $(LEVEL_DIR)/floorplan.tcl
export FOOTPRINT_TCL = $(LEVEL_DIR)/footprint.tcl
export LAYER_PARASITICS_FILE = $(LEVEL_DIR)/setup.tcl
export PDN_TCL = $(LEVEL_DIR)/pdn.tcl
export TARGET_UTILIZATION = 53
export SLICE_CHANNEL = 10
export SRAM_CHANNEL = 16
# One row pair below the first full pass's 24 um, so that the die stays inside
# its goal around the slices of the mended RTL (93.2 x 139.3 um)
export STRIP_BAND = 22.92
export SOUTH_BAND = 3.24
# Rows stop 5 um from a macro, so that no row is left in a 10 um channel
export MACRO_ROWS_HALO_X = 5
export MACRO_ROWS_HALO_Y = 1.08
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export FASTROUTE_TCL = $(LEVEL_DIR)/fastroute.tcl
# Detailed routing clears a few overflowed cells faster than thirty more
# rounds of global routing, which took an hour on this strip.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 10 -congestion_report_iter_step 5 -allow_congestion -verbose

# Placement
export PLACE_DENSITY = 0.45
export GPL_ROUTABILITY_DRIVEN = 1
export GPL_TIMING_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(LEVEL_DIR)/scan_chains.tcl
export PRE_RESIZE_TCL = $(PROJECT_ROOT)/flow/common/scan_enable.tcl
export PRE_DETAIL_PLACE_TCL = $(LEVEL_DIR)/lift.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT_ROOT)/flow/common/supply.tcl

# Clock tree
# clock_tree.tcl builds the core_clk trunk to the slices' pins and the local
# taps, and names the nets that the tree builder works on.
export PRE_CTS_TCL = $(LEVEL_DIR)/clock_tree.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(LEVEL_DIR)/clock.tcl
export HOLD_SLACK_MARGIN = 15
export SETUP_SLACK_MARGIN = 0

# Reports
export SKIP_REPORT_METRICS = 1
