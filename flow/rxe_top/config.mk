export DESIGN_NAME = rxe_top
export PLATFORM = asap7

FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
PROJECT_ROOT := $(abspath $(FLOW_ROOT)/..)
export FLOW_COMMON = $(FLOW_ROOT)/common
export FLOW_LEVEL = $(FLOW_ROOT)/rxe_top

# netlist and constraints
export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/top/*.sv)) \
  $(PROJECT_ROOT)/rtl/common/rxe_pkg.sv $(PROJECT_ROOT)/rtl/common/rxe_sram_64x256.sv \
  $(PROJECT_ROOT)/rtl/common/rxe_clock_gate.sv $(PROJECT_ROOT)/rtl/common/rxe_sync.sv
export SDC_FILE ?= $(PROJECT_ROOT)/constraints/rxe_top.sdc
export SDC_SCAN_FREE = 1

# partition views, written from each partition's own run
export PARTITION_VIEWS ?= $(PROJECT_ROOT)/build/views
export PARTITION_LEFS = $(PARTITION_VIEWS)/rxe_parser.lef $(PARTITION_VIEWS)/rxe_slice.lef

# libraries and macros
export ASAP7_USE_VT ?= LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
SENSOR_VIEWS = $(PROJECT_ROOT)/views/sensor
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef $(SENSOR_VIEWS)/rxe_sensor.lef \
  $(PARTITION_LEFS)
export ADDITIONAL_GDS = $(SENSOR_VIEWS)/rxe_sensor.gds $(PARTITION_VIEWS)/rxe_parser.gds \
  $(PARTITION_VIEWS)/rxe_slice.gds
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib $(SENSOR_VIEWS)/rxe_sensor_SS.lib \
  $(PARTITION_VIEWS)/rxe_parser_slow.lib $(PARTITION_VIEWS)/rxe_slice_slow.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib \
  $(SENSOR_VIEWS)/rxe_sensor_FF.lib $(PARTITION_VIEWS)/rxe_parser_fast.lib \
  $(PARTITION_VIEWS)/rxe_slice_fast.lib
export LAYER_PARASITICS_FILE = $(FLOW_COMMON)/rc.tcl

# floorplan
export DIE_AREA ?= 0 0 377.406 490.59
export CORE_AREA ?= 1.08 1.08 376.326 489.51
export FOOTPRINT_TCL = $(FLOW_LEVEL)/floorplan.tcl
export PORT_BUFFER_CELL = BUFx4f_ASAP7_75t_L
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export POST_FLOORPLAN_TCL = $(FLOW_COMMON)/scan_swap.tcl
export PDN_TCL = $(FLOW_LEVEL)/pdn.tcl
export POST_PDN_TCL = $(FLOW_LEVEL)/pdn_ring.tcl

# placement
export PLACE_DENSITY ?= 0.70
export PRE_GLOBAL_PLACE_TCL = $(FLOW_LEVEL)/ports.tcl
# the rst_n tree (reset_tree.tcl): its stages, and the layers of its nets, M6 across and M7 along the die
export RESET_TREE_CELL = BUFx12f_ASAP7_75t_SL
export RESET_TREE_LAYERS = M6-M7
export POST_GLOBAL_PLACE_TCL = $(FLOW_COMMON)/scan_stitch.tcl
export POST_RESIZE_TCL = $(FLOW_COMMON)/place_repair.tcl
export TNS_END_PERCENT = 100

# clock tree
export FLOW_SDC_FILE = $(PROJECT_ROOT)/constraints/rxe_top.sdc
export CTS_SRAM_MASTERS = fakeram7_64x256
export CTS_BLOCK_VIEWS = $(PARTITION_VIEWS)/rxe_parser_slow.lib $(PARTITION_VIEWS)/rxe_slice_slow.lib
export CTS_BLOCK_BUFFER = BUFx4f_ASAP7_75t_SL
export CTS_BLOCK_STEP = 8
export CTS_BLOCK_LEAD = rxe_parser 0 rxe_slice 15
export CTS_BLOCK_MOST = 12
export PRE_CTS_TCL = $(FLOW_COMMON)/cts_prepare.tcl
# Leaves behind the gearbox clock gates spread over 120 um at the default cluster size, which took their clock
# pins to the 60 ps slew limit at TT.
# The tree builder aims its slew at register clock pins alone. Its own spacing left two trunk nets
# of 236 um at 92 and 98 ps on their far pins at SS, so no clock wire runs longer than this. At
# 80 um a leaf net behind a gearbox gate still read 70.8 ps.
export CTS_BUF_DISTANCE = 60
export CTS_ARGS = -sink_clustering_enable -sink_clustering_max_diameter 30 -repair_clock_nets -distance_between_buffers $(CTS_BUF_DISTANCE) $(PNR_CTS_ARGS) \
  -buf_list "BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL"
export POST_CTS_TCL = $(FLOW_COMMON)/cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 10
# Sign-off's extracted slews came up to 4 ps over the 320 ps limit on nets that the global
# route's estimate had just under it, so the repairs aim 10% below the limit.
export SLEW_MARGIN = 10
export REPAIR_SETUP_MARGIN = 10

# routing: the top's own signals up to M7, with only M7 over the partitions
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M5
export MAX_ROUTING_LAYER = M7
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_COMMON)/route_prepare.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_COMMON)/route.tcl
# A few steering paths across the strip and the slices' AXI inputs stand at -20 to -35 ps on global
# routes, which routing and the repair after it are left to close.
export ROUTE_SETUP_SHORTFALL = 40
export ROUTE_HOLD_SHORTFALL = 10

# finish
export PRE_FINAL_REPORT_TCL = $(FLOW_COMMON)/final_report.tcl
