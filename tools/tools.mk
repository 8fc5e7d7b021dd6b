# synthesis
SYNTHESIS_VERSION := $(shell gatesyn --version 2>/dev/null | head -n 1)

# $(call synthesize,TOP,FILES,BLACKBOXES,LIBS,SDC,OUT)
synthesize = env SYNTH_TOP='$(1)' SYNTH_FILES='$(2)' SYNTH_BLACKBOXES='$(3)' SYNTH_LIBS='$(4)' \
  SYNTH_SDC='$(5)' SYNTH_OUT='$(6)' SYNTH_THREADS='$(THREADS)' SYNTH_DONT_USE='$(SYNTH_DONT_USE)' \
  gatesyn tools/synth.tcl > $(6)/synth.log 2>&1 || (tail -n 30 $(6)/synth.log; exit 1)

# place and route
PNR_EXE := /usr/local/bin/laypnr
PNR_VERSION := $(shell $(PNR_EXE) -version 2>/dev/null | head -n 1)

# the tree builder's own limits: slew aim at register clock pins and skew bound, in ps
PNR_CTS_ARGS := -max_slew 70 -max_skew 30

# The router's repairs would also buffer every net into or over a hardened block against coupling
# from its neighbours, which no limit asks for. At the top that put 30,095 buffers into the strip
# at global route and left 57,784 tracks of overflow, so those cures are off there, from the
# floorplan on.
PNR_FLOW_VARS_rxe_top = PRE_FLOORPLAN_TCL=$(abspath tools/router_settings.tcl)
# The top's ECO after detailed routing (tools/eco.tcl) times the router's extraction at once
# (extract_parasitics -for_timing) and repairs with few cells (repair_timing -few_cells), so that
# only the touched nets are routed again; it acts where an end has under 5 ps of setup or under 7 ps of
# hold. Its extraction read an SRAM data pin's hold 4.6 ps above sign-off's (+3.4 against -1.2 ps).
# The nets of the top's rst_n tree keep to the upper layers (tools/reset_tree_routing.tcl).
PNR_FLOW_VARS_rxe_top += RESET_TREE_ROUTING_TCL=$(abspath tools/reset_tree_routing.tcl)
PNR_FLOW_VARS_rxe_top += POST_DETAIL_ROUTE_TCL=$(abspath tools/eco.tcl) ECO_SETUP_MARGIN=5 ECO_HOLD_MARGIN=7 \
  ECO_RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules

# After the top's placement repair and a legalization, the paths that fail again are repaired with few cells.
PNR_FLOW_VARS_rxe_top += PLACE_REPAIR_AGAIN_ARGS=-few_cells

# At the parser's placement the repair resized 26,008 cells for 11 failing ends, 4,561 of them up, and
# took placed utilization from 58% to 60.2%; with few cells it changes only the failing paths.
PNR_FLOW_VARS_rxe_parser = PLACE_REPAIR_ARGS=-few_cells

# The parser's rx0_conn[8] input missed hold at sign-off by 0.3 fs after routing, where the router's
# extraction read +1.0 ps, so the parser also takes the ECO after detailed routing, with the top's margins.
# It resized one cell there, and the next end read +9.4 ps.
PNR_FLOW_VARS_rxe_parser += POST_DETAIL_ROUTE_TCL=$(abspath tools/eco.tcl) ECO_SETUP_MARGIN=5 ECO_HOLD_MARGIN=7 \
  ECO_RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules

# The router's databases are not readable by OpenROAD, so every layout leaves the flow as DEF and Verilog.
# $(call export_layout,ODB,DEF,VERILOG)
export_layout = env LAYOUT_DB='$(1)' LAYOUT_DEF='$(2)' LAYOUT_VERILOG='$(3)' \
  $(PNR_EXE) -exit -no_init tools/export_layout.tcl > $(2).log 2>&1 || (tail -n 30 $(2).log; exit 1)

# equivalence
EQUIV_VERSION := $(shell eqcheck --version 2>/dev/null | head -n 1)

# $(call prove_equivalence,TOP,FILES,BLACKBOXES,LIBS,NETLIST,STAGES,DIR)
prove_equivalence = env EQUIV_TOP='$(1)' EQUIV_FILES='$(2)' EQUIV_BLACKBOXES='$(3)' EQUIV_LIBS='$(4)' \
  EQUIV_NETLIST='$(5)' EQUIV_STAGES='$(6)' EQUIV_DIR='$(7)' EQUIV_THREADS='$(THREADS)' \
  EQUIV_WALL_S='$(EQUIV_WALL_S)' bash tools/equivalence.sh

# simulation
SIMULATION_VERSION := $(shell poppy --version 2>/dev/null | head -n 1)
SIMULATION_SEED ?= 1
SIMULATION_TIMEOUT_S ?= 1800

# Netlists run in four states from an unknown start with the specify blocks off. Events are then ordered
# by the clock-to-output delay that the build's copy of the cell models gives every flop.
# $(call simulate_netlist,FILE_LIST,DEFINES,LOG)
simulate_netlist = timeout $(SIMULATION_TIMEOUT_S) poppy sim -f $(1) --top tb --seed $(SIMULATION_SEED) -nospecify \
  --timescale 1ns/1ps --threads $(THREADS) $(addprefix -D,$(2)) > $(3) 2>&1
