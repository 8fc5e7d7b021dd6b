export DESIGN_NAME = rxe_parser
export PLATFORM = asap7

FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
PROJECT_ROOT := $(abspath $(FLOW_ROOT)/..)
export FLOW_COMMON = $(FLOW_ROOT)/common
export FLOW_LEVEL = $(FLOW_ROOT)/rxe_parser

# netlist and constraints
export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/parser/*.sv)) \
  $(PROJECT_ROOT)/rtl/common/rxe_pkg.sv $(PROJECT_ROOT)/rtl/common/rxe_sram_256x64.sv \
  $(PROJECT_ROOT)/rtl/common/rxe_clock_gate.sv \
  $(PROJECT_ROOT)/rtl/common/rxe_sync.sv
export SDC_FILE ?= $(PROJECT_ROOT)/constraints/rxe_parser.sdc
export SDC_SCAN_FREE = 1

# libraries and macros
export ASAP7_USE_VT ?= LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export LAYER_PARASITICS_FILE = $(FLOW_COMMON)/rc.tcl

# floorplan
export DIE_AREA ?= 0 0 66.15 488.43
export CORE_AREA ?= 1.08 1.08 65.07 487.35
export FOOTPRINT_TCL = $(FLOW_LEVEL)/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_LEVEL)/macros.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export POST_FLOORPLAN_TCL = $(FLOW_COMMON)/scan_swap.tcl
export PDN_TCL = $(FLOW_COMMON)/pdn_partition.tcl

# placement
export PLACE_DENSITY ?= 0.62
export POST_GLOBAL_PLACE_TCL = $(FLOW_COMMON)/scan_stitch.tcl
# The timing-driven placer stops near zero slack. The framing loop and the byte shifters spread over
# each port's half, so their slack moved by up to 68 ps with the placer's seed and the worst ended
# near -8 ps. A setup repair with margin follows the placement's design repair.
export POST_RESIZE_TCL = $(FLOW_COMMON)/place_repair.tcl
export TNS_END_PERCENT = 100

# clock tree
export FLOW_SDC_FILE = $(PROJECT_ROOT)/constraints/rxe_parser.sdc
export CTS_SRAM_MASTERS = fakeram_256x64
export PRE_CTS_TCL = $(FLOW_COMMON)/cts_prepare.tcl
# The tree builder aims its slew at register clock pins alone, and left trunk and gated-branch nets
# of up to 250 um with 85 to 100 ps on their far pins at SS, so no clock wire runs longer than this.
export CTS_BUF_DISTANCE = 60
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -distance_between_buffers $(CTS_BUF_DISTANCE) $(PNR_CTS_ARGS) \
  -buf_list "BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL"
export POST_CTS_TCL = $(FLOW_COMMON)/cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# Sign-off read hold 4 to 10 ps better than the flow's final report on the routed partitions, and kept
# only 0.4 ps at FF in the slice with a margin of 10 ps, so the repairs aim further above zero.
export HOLD_SLACK_MARGIN = 15
export REPAIR_SETUP_MARGIN = 10

# routing
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M5
export MAX_ROUTING_LAYER = M6
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_COMMON)/route_prepare.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_COMMON)/route.tcl
export ROUTE_SETUP_SHORTFALL = 30
export ROUTE_HOLD_SHORTFALL = 10

# finish
export PRE_FINAL_REPORT_TCL = $(FLOW_COMMON)/final_report.tcl
