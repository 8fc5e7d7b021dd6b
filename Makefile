include tools/tools.mk

SHELL := /bin/bash
LEVELS := rxe_parser rxe_slice rxe_top
PARTITIONS := rxe_parser rxe_slice
THREADS ?= 4
PYTHON ?= $(or $(PYTHON_EXE),python3)
FLOW_HOME ?= /opt/orfs/flow
EQUIV_WALL_S ?= 1800
BUILD ?= build
# 1 regroups each scan chain of a level by clock leaf once the tree is built (flow/common/scan_leaf_order.tcl).
# Off in the released layouts; a trial setting until a whole run signs it off.
SCAN_LEAF_ORDER ?= 0

.PHONY: budget-table all synth floorplan place final equiv equiv-final early partition-views views model bench signoff ci clean clock-slew floorplan-final FORCE
all: place

# sources of each level, as its design file lists them
design_files = $(shell $(PYTHON) -c 'import glob, json, sys; print(" ".join(" ".join(sorted(glob.glob(f))) for f in json.load(open(sys.argv[1]))["files"]))' designs/$(1).json)
files_rxe_parser := $(call design_files,rxe_parser)
files_rxe_slice := $(call design_files,rxe_slice)
files_rxe_top := $(call design_files,rxe_top)

# libraries at the slow corner, cells first and macros last
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
VT := LVT RVT SLVT
CELL_LIBS := $(foreach vt,$(VT),$(addprefix $(LIB_DIR)/asap7sc7p5t_,AO_$(vt)_SS_nldm_211120.lib.gz \
  INVBUF_$(vt)_SS_nldm_220122.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib \
  SIMPLE_$(vt)_SS_nldm_211120.lib.gz))
libs_rxe_parser := $(CELL_LIBS) $(LIB_DIR)/fakeram_256x64.lib
libs_rxe_slice := $(CELL_LIBS) $(LIB_DIR)/fakeram_256x64.lib $(LIB_DIR)/fakeram_256x128.lib
libs_rxe_top := $(CELL_LIBS) $(LIB_DIR)/fakeram7_64x256.lib views/sensor/rxe_sensor_SS.lib \
  $(wildcard $(BUILD)/views/rxe_parser_slow.lib $(BUILD)/views/rxe_slice_slow.lib)

# The kit's scan flops have no reset and DFFHQx4 has no scan twin, so synthesis maps to DFFHQN of the first
# threshold alone and the floorplan swaps those for scan flops.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFL* DFFASRHQN* DHL* DLL*
SYNTH_DONT_USE := $(filter-out ICG*,$(DONT_USE_CELLS)) DFFHQN*_ASAP7_75t_R DFFHQN*_ASAP7_75t_SL

# black boxes at each level
boxes_rxe_parser :=
boxes_rxe_slice :=
boxes_rxe_top := rxe_parser rxe_slice rxe_sensor

# synthesis
synth: $(foreach level,$(LEVELS),$(BUILD)/$(level)/synth.v)
synth-%: $(BUILD)/%/synth.v ;

$(BUILD)/%/synth.hash: FORCE
	@scripts/stamp $@ $(files_$*) constraints/$*.sdc constraints/budgets.tcl tools/synth.tcl tools/tools.mk \
	  $(filter-out $(LIB_DIR)/%,$(libs_$*)) -- $(SYNTHESIS_VERSION) $(libs_$*) $(boxes_$*) $(SYNTH_DONT_USE)

$(BUILD)/%/synth.v: $(BUILD)/%/synth.hash
	rm -rf $(BUILD)/$*/stages
	mkdir -p $(BUILD)/$*
	$(call synthesize,$*,$(files_$*),$(boxes_$*),$(libs_$*),constraints/$*.sdc,$(BUILD)/$*)
	echo 'source $(abspath constraints/$*.sdc)' > $(BUILD)/$*/synth.sdc
	grep -E '^(cells|registers|area|worst slack)' $(BUILD)/$*/synth_results.txt

# The flow starts from the synthesized netlist. Make is kept from redoing synthesis with -o, and a new
# netlist or flow setting empties the flow's folder. The flow's own make runs serially, because some of
# its files are written as side effects of other targets, and under -j it asks for them too early.
orfs_results = $(BUILD)/$(1)/orfs/results/asap7/$(1)/base
ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/$*/config.mk) \
  WORK_HOME=$(abspath $(BUILD)/$*/orfs) OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(THREADS) PNR_CTS_ARGS='$(PNR_CTS_ARGS)' SCAN_LEAF_ORDER=$(SCAN_LEAF_ORDER) $(PNR_FLOW_VARS_$*) \
  DONT_USE_CELLS='$(DONT_USE_CELLS)' PARTITION_VIEWS=$(abspath $(BUILD)/views) SYNTH_NETLIST_FILES=$(abspath $(BUILD)/$*/synth.v) \
  -o $(abspath $(call orfs_results,$*))/1_2_yosys.v -o $(abspath $(call orfs_results,$*))/1_2_yosys.sdc

$(BUILD)/%/flow.hash: $(BUILD)/%/synth.v FORCE
	@scripts/stamp $@ $(BUILD)/$*/synth.v $(wildcard flow/$*/* flow/common/*) tools/router_settings.tcl tools/eco.tcl tools/reset_tree_routing.tcl constraints/$*.sdc \
	  constraints/budgets.tcl $(if $(filter rxe_top,$*),$(wildcard $(BUILD)/views/*.lef $(BUILD)/views/*.lib)) -- $(PNR_VERSION) $(DONT_USE_CELLS) \
	  $(PNR_FLOW_VARS_$*) SCAN_LEAF_ORDER=$(SCAN_LEAF_ORDER)

$(BUILD)/%/orfs/start: $(BUILD)/%/flow.hash
	rm -rf $(BUILD)/$*/orfs
	mkdir -p $(call orfs_results,$*)
	cp $(BUILD)/$*/synth.v $(call orfs_results,$*)/1_2_yosys.v
	cp $(BUILD)/$*/synth.sdc $(call orfs_results,$*)/1_2_yosys.sdc
	touch $@

floorplan: $(foreach level,$(LEVELS),floorplan-$(level))
floorplan-%: $(BUILD)/%/orfs/start
	$(ORFS) floorplan

place: $(foreach level,$(LEVELS),$(BUILD)/$(level)/placed.def)
place-%: $(BUILD)/%/placed.def ;

$(BUILD)/%/placed.def: $(BUILD)/%/orfs/start
	$(ORFS) place
	$(call export_layout,$(call orfs_results,$*)/3_place.odb,$@,$(BUILD)/$*/placed.v)

# layout through routing
final: $(foreach level,$(LEVELS),$(BUILD)/$(level)/final.def)
final-%: $(BUILD)/%/final.def ;

$(BUILD)/%/final.def: $(BUILD)/%/orfs/start
	$(ORFS) finish
	$(call export_layout,$(call orfs_results,$*)/6_final.odb,$@,$(BUILD)/$*/final.v)
	cp $(call orfs_results,$*)/6_final.gds $(BUILD)/$*/final.gds
	cp $(call orfs_results,$*)/6_final.spef $(BUILD)/$*/final.spef

# clock slew at every pin of each routed tree, at every corner and mode
clock-slew: $(foreach level,$(LEVELS),clock-slew-$(level))
clock-slew-%: $(BUILD)/%/final.def
	BUILD=$(BUILD) PLATFORM_DIR=$(PLATFORM_DIR) scripts/check_clock_slew.sh $* $(BUILD)/$*/final.def $(BUILD)/$*/final.spef $(BUILD)/$*/clock_slew

# flat timing of the assembled design over both levels, in each mode at SS and FF
.PHONY: flat-timing
FLAT_NETLIST_rxe_parser ?= $(BUILD)/rxe_parser/final.v
FLAT_NETLIST_rxe_slice ?= $(BUILD)/rxe_slice/final.v
FLAT_NETLIST_rxe_top ?= $(BUILD)/rxe_top/final.v
FLAT_SPEF_rxe_parser ?= $(BUILD)/rxe_parser/final.spef
FLAT_SPEF_rxe_slice ?= $(BUILD)/rxe_slice/final.spef
FLAT_SPEF_rxe_top ?= $(BUILD)/rxe_top/final.spef
# With FLAT_SPEF_rxe_top empty, the top's wires are estimated from the placed DEF in FLAT_DEF_rxe_top, and the
# report says so. The estimate needs the partitions' LEF views from FLAT_VIEWS.
FLAT_DEF_rxe_top ?=
FLAT_VIEWS ?= $(BUILD)/views
FLAT_DIR ?= $(BUILD)/flat_timing
FLAT_EXE ?= $(PNR_EXE)
flat_libs := $(CELL_LIBS) $(LIB_DIR)/fakeram_256x64.lib $(LIB_DIR)/fakeram_256x128.lib $(LIB_DIR)/fakeram7_64x256.lib \
  views/sensor/rxe_sensor_SS.lib

flat-timing:
	env FLAT_EXE=$(FLAT_EXE) FLAT_ESTIMATE_EXE=$(PNR_EXE) FLAT_THREADS=$(THREADS) FLAT_LIBS='$(flat_libs)' PLATFORM_DIR=$(PLATFORM_DIR) \
	  FLAT_VIEWS=$(FLAT_VIEWS) FLAT_DEF_rxe_top='$(FLAT_DEF_rxe_top)' \
	  $(foreach level,$(LEVELS),FLAT_NETLIST_$(level)='$(FLAT_NETLIST_$(level))' FLAT_SPEF_$(level)='$(FLAT_SPEF_$(level))') \
	  scripts/flat_timing.sh $(FLAT_DIR)

# flat timing once on a spoiled copy of the top's extraction, every wire resistance 50 times over, which must fail
.PHONY: flat-timing-selftest
flat-timing-selftest: $(BUILD)/rxe_top/final.spef
	mkdir -p $(FLAT_DIR)_selftest
	awk '/^\*RES/ { res = 1; print; next } /^\*(END|CAP|CONN)/ { res = 0 } res && NF == 4 { $$4 = $$4 * 50 } { print }' \
	  $< > $(FLAT_DIR)_selftest/rxe_top_spoiled.spef
	$(MAKE) --no-print-directory flat-timing FLAT_DIR=$(FLAT_DIR)_selftest/run \
	  FLAT_SPEF_rxe_top=$(FLAT_DIR)_selftest/rxe_top_spoiled.spef > $(FLAT_DIR)_selftest/run.log 2>&1; \
	status=$$?; tail -n 8 $(FLAT_DIR)_selftest/run.log; \
	if [ $$status = 0 ]; then echo "flat timing selftest: the spoiled extraction passed"; exit 1; fi; \
	grep -q '^flat timing: FAIL' $(FLAT_DIR)_selftest/run.log || { echo "flat timing selftest: no FAIL verdict"; exit 1; }; \
	echo "flat timing selftest: the spoiled extraction fails as it must"

# the final partition budgets beside flat timing's worst crossings, for the specification
BUDGET_RUN ?= the flat timing run
budget-table: $(FLAT_DIR)/flat_timing.rpt
	$(PYTHON) scripts/budget_table.py constraints/budgets.tcl $< '$(BUDGET_RUN)' > doc/partition_budgets.rst

# netlist simulations: a shift through every scan chain, and control outputs known after reset
.PHONY: scan-sim xsim sim-selftest
SIM_NETLIST_rxe_parser ?= $(BUILD)/rxe_parser/final.v
SIM_NETLIST_rxe_slice ?= $(BUILD)/rxe_slice/final.v
SIM_NETLIST_rxe_top ?= $(BUILD)/rxe_top/final.v
sim_netlists_rxe_parser = $(SIM_NETLIST_rxe_parser)
sim_netlists_rxe_slice = $(SIM_NETLIST_rxe_slice)
sim_netlists_rxe_top = $(SIM_NETLIST_rxe_top) $(SIM_NETLIST_rxe_parser) $(SIM_NETLIST_rxe_slice)
sim_models_rxe_parser := views/sram/fakeram_256x64.sv
sim_models_rxe_slice := views/sram/fakeram_256x64.sv views/sram/fakeram_256x128.sv
sim_models_rxe_top := $(sim_models_rxe_slice) views/sram/fakeram7_64x256.sv tb/rxe_sensor_stimulus_pkg.sv \
  views/sensor/rxe_sensor_model.sv
scan_chain_count_rxe_parser := 8
scan_chain_count_rxe_slice := 8
scan_chain_count_rxe_top := 48

# chain lengths as the stitch step logged them, checked against the trace
place_log = $(BUILD)/$(1)/orfs/logs/asap7/$(1)/base/3_3_place_gp.log
STITCH_LOG_rxe_parser ?= $(call place_log,rxe_parser)
STITCH_LOG_rxe_slice ?= $(call place_log,rxe_slice)
STITCH_LOG_rxe_top ?= $(call place_log,rxe_top)
stitch_logs_rxe_parser = rxe_parser=$(STITCH_LOG_rxe_parser)
stitch_logs_rxe_slice = rxe_slice=$(STITCH_LOG_rxe_slice)
stitch_logs_rxe_top = rxe_top=$(STITCH_LOG_rxe_top) $(stitch_logs_rxe_parser) $(stitch_logs_rxe_slice)

SIM_MODELS := $(BUILD)/sim_models
sim_dir = $(or $(SIM_DIR),$(BUILD)/$(1)/$(2))
sim_inputs = for netlist in $(sim_netlists_$(1)); do \
  test -f $$netlist || { echo "FAIL $(2)-$(1): netlist $$netlist not found"; exit 1; }; done

$(SIM_MODELS)/cells.f: scripts/cell_models.py
	$(PYTHON) scripts/cell_models.py --platform $(PLATFORM_DIR)/verilog/stdcell --out $(SIM_MODELS)

scan-sim: $(foreach level,$(LEVELS),scan-sim-$(level))
scan-sim-%: $(SIM_MODELS)/cells.f
	@$(call sim_inputs,$*,scan-sim)
	rm -rf $(call sim_dir,$*,scan_sim)
	mkdir -p $(call sim_dir,$*,scan_sim)
	@dir=$(call sim_dir,$*,scan_sim); failed=0; start=$$SECONDS; \
	$(PYTHON) scripts/scan_chains.py --top $* --chains $(scan_chain_count_$*) \
	  $(addprefix --stitch-log ,$(stitch_logs_$*)) --report $$dir/chains.txt --map $$dir/scan_map.sv \
	  $(sim_netlists_$*) > $$dir/trace.log 2>&1 || failed=1; \
	cat $$dir/trace.log; \
	printf '%s\n' $$(cat $(SIM_MODELS)/cells.f) $(sim_models_$*) $(sim_netlists_$*) tb/netlist/scan_shift.sv \
	  $$dir/scan_map.sv tb/netlist/$*_tb.sv > $$dir/files.f; \
	$(call simulate_netlist,$$dir/files.f,SCAN_SHIFT,$$dir/sim.log) || failed=1; \
	grep -E '^SCAN (FAIL|PASS)' $$dir/sim.log || tail -n 20 $$dir/sim.log; \
	grep -q '^SCAN PASS' $$dir/sim.log || failed=1; \
	echo "$$( [ $$failed = 0 ] && echo PASS || echo FAIL ) scan-sim-$* in $$((SECONDS - start)) s"; \
	exit $$failed

xsim: $(foreach level,$(LEVELS),xsim-$(level))
xsim-%: $(SIM_MODELS)/cells.f
	@$(call sim_inputs,$*,xsim)
	rm -rf $(call sim_dir,$*,xsim)
	mkdir -p $(call sim_dir,$*,xsim)
	@dir=$(call sim_dir,$*,xsim); failed=0; start=$$SECONDS; \
	printf '%s\n' $$(cat $(SIM_MODELS)/cells.f) $(sim_models_$*) $(sim_netlists_$*) tb/netlist/reset_watch.sv \
	  tb/netlist/$*_tb.sv > $$dir/files.f; \
	$(call simulate_netlist,$$dir/files.f,,$$dir/sim.log) || failed=1; \
	grep -E '^RESET (FAIL|PASS)' $$dir/sim.log || tail -n 20 $$dir/sim.log; \
	grep -q '^RESET PASS' $$dir/sim.log || failed=1; \
	echo "$$( [ $$failed = 0 ] && echo PASS || echo FAIL ) xsim-$* in $$((SECONDS - start)) s"; \
	exit $$failed

# Each fault is put into a copy of the slice's netlist, and the check must fail on it for the reason given.
SELFTEST := $(BUILD)/sim_selftest
sim_expect_fail = if $(MAKE) --no-print-directory $(1) SIM_DIR=$(SELFTEST)/$(2) $(3) > $(SELFTEST)/$(2).log 2>&1; then \
  echo "FAIL sim-selftest: $(1) passed on $(2)"; exit 1; fi; \
  grep -q '$(4)' $(SELFTEST)/$(2).log $(SELFTEST)/$(2)/*.log 2>/dev/null || \
  { echo "FAIL sim-selftest: $(1) on $(2) did not report '$(4)'"; tail -n 20 $(SELFTEST)/$(2).log; exit 1; }; \
  echo "failed as it must on $(2): $$(grep -h -m1 '$(4)' $(SELFTEST)/$(2).log $(SELFTEST)/$(2)/*.log 2>/dev/null | head -n 1)"

sim-selftest: $(SIM_MODELS)/cells.f
	rm -rf $(SELFTEST)
	mkdir -p $(SELFTEST)
	$(MAKE) --no-print-directory scan-sim-rxe_slice SIM_DIR=$(SELFTEST)/good > $(SELFTEST)/good.log 2>&1 || \
	  { tail -n 20 $(SELFTEST)/good.log; exit 1; }
	$(PYTHON) scripts/netlist_mutant.py --chains-report $(SELFTEST)/good/chains.txt --cut 3:900 \
	  $(SIM_NETLIST_rxe_slice) $(SELFTEST)/cut.v
	$(PYTHON) scripts/netlist_mutant.py --chains-report $(SELFTEST)/good/chains.txt --cross 2:5:700 \
	  $(SIM_NETLIST_rxe_slice) $(SELFTEST)/crossed.v
	$(PYTHON) scripts/netlist_mutant.py --undrive in_ready $(SIM_NETLIST_rxe_slice) $(SELFTEST)/undriven.v
	head -c 1000000 $(SIM_NETLIST_rxe_slice) > $(SELFTEST)/truncated.v
	@$(call sim_expect_fail,scan-sim-rxe_slice,cut,SIM_NETLIST_rxe_slice=$(SELFTEST)/cut.v,SCAN FAIL chain 3)
	@$(call sim_expect_fail,scan-sim-rxe_slice,crossed,SIM_NETLIST_rxe_slice=$(SELFTEST)/crossed.v,SCAN FAIL chain 2)
	@$(call sim_expect_fail,xsim-rxe_slice,undriven,SIM_NETLIST_rxe_slice=$(SELFTEST)/undriven.v,RESET FAIL in_ready)
	@$(call sim_expect_fail,scan-sim-rxe_slice,unlogged,STITCH_LOG_rxe_slice=$(SELFTEST)/absent.log,stitch record .* not found)
	@$(call sim_expect_fail,scan-sim-rxe_slice,truncated,SIM_NETLIST_rxe_slice=$(SELFTEST)/truncated.v,FAIL scan-sim-rxe_slice in)
	@$(call sim_expect_fail,xsim-rxe_slice,truncated_x,SIM_NETLIST_rxe_slice=$(SELFTEST)/truncated.v,FAIL xsim-rxe_slice in)
	@$(call sim_expect_fail,scan-sim-rxe_slice,absent,SIM_NETLIST_rxe_slice=$(SELFTEST)/absent.v,netlist .* not found)
	@$(call sim_expect_fail,xsim-rxe_slice,absent_x,SIM_NETLIST_rxe_slice=$(SELFTEST)/absent.v,netlist .* not found)
	@echo "PASS sim-selftest"

# Targets of the specification that sign-off does not measure. DEF_LEVEL (DEF_rxe_top, say) names another
# layout of that level, and nothing here rebuilds one.
.PHONY: slvt quiet-ir alarm-stall checks-selftest
layout_def = $(or $(DEF_$(1)),$(BUILD)/$(1)/final.def)

# SLVT share of each level's standard cells
slvt: $(foreach level,$(LEVELS),slvt-$(level))
slvt-%:
	PARTITION_VIEWS=$(abspath $(BUILD)/views) scripts/check_slvt.sh $* $(call layout_def,$*)

# static drop on the quiet pair at the top
quiet-ir:
	PARTITION_VIEWS=$(abspath $(BUILD)/views) PLATFORM_DIR=$(PLATFORM_DIR) \
	  scripts/check_quiet_ir.sh $(call layout_def,rxe_top) $(BUILD)/rxe_top/quiet_ir

# stall after the alarm, from the log of the bench's alarm run
alarm-stall:
	scripts/check_alarm.sh $(BUILD)/bench/_test_alarm.log

# each check on spoiled copies of its inputs
checks-selftest: $(foreach level,$(LEVELS),selftest-slvt-$(level))
	PARTITION_VIEWS=$(abspath $(BUILD)/views) PLATFORM_DIR=$(PLATFORM_DIR) \
	  scripts/check_quiet_ir.sh $(call layout_def,rxe_top) $(BUILD)/rxe_top/quiet_ir --selftest
	scripts/check_alarm.sh $(BUILD)/bench/_test_alarm.log --selftest $(BUILD)/bench/alarm_selftest
selftest-slvt-%:
	PARTITION_VIEWS=$(abspath $(BUILD)/views) scripts/check_slvt.sh $* $(call layout_def,$*) --selftest $(BUILD)/$*/slvt_selftest

# partition views for the top, one corner a session, from the placed layout's estimate or the final layout's extraction
VIEW_LAYOUT ?= placed
view_db = $(call orfs_results,$(1))/$(if $(filter final,$(or $(2),$(VIEW_LAYOUT))),6_final,3_place).odb
partition-views: $(foreach level,$(PARTITIONS),views-$(level))
views-%: $(BUILD)/views/%.$(VIEW_LAYOUT).done ;

$(BUILD)/views/%.$(VIEW_LAYOUT).done: $(BUILD)/%/$(VIEW_LAYOUT).def
	mkdir -p $(BUILD)/views
	rm -f $(BUILD)/views/$*.*.done
	for corner in slow:SS typical:TT fast:FF; do \
	  name=$${corner%:*}; \
	  env VIEW_DB=$(call view_db,$*) VIEW_LEF=$(BUILD)/views/$*.lef VIEW_SDC=constraints/$*.sdc \
	    FLOW_COMMON=flow/common PLATFORM_DIR=$(PLATFORM_DIR) VIEW_NAME=$*_$$name \
	    VIEW_LIBS="$$(echo '$(libs_$*)' | sed "s/_SS_/_$${corner#*:}_/g")" VIEW_LIB=$(BUILD)/views/$*_$$name.lib \
	    $(if $(filter final,$(VIEW_LAYOUT)),VIEW_PROPAGATED=1 VIEW_SPEF=$(BUILD)/$*/final.spef) \
	    $(PNR_EXE) -exit flow/common/views.tcl > $(BUILD)/views/$*_$$name.log 2>&1 || exit 1; \
	done
	$(if $(filter final,$(VIEW_LAYOUT)),cp $(BUILD)/$*/final.gds $(BUILD)/views/$*.gds)
	touch $@

# hand-off views of every level from its final layout, then read back in the timer
HANDOFF := $(BUILD)/handoff
.PHONY: handoff handoff-readback
handoff: $(foreach level,$(LEVELS),handoff-$(level))
	$(MAKE) --no-print-directory handoff-readback

handoff-%: $(BUILD)/%/final.def
	env BUILD=$(BUILD) PLATFORM_DIR=$(PLATFORM_DIR) PYTHON=$(PYTHON) THREADS=$(THREADS) \
	  VIEW_DB=$(call view_db,$*,final) VIEW_EXE=$(PNR_EXE) scripts/handoff.sh $* $(HANDOFF)/$*

handoff-readback:
	PLATFORM_DIR=$(PLATFORM_DIR) PYTHON=$(PYTHON) THREADS=$(THREADS) scripts/handoff_readback.sh $(HANDOFF)

# routed layout pictures for the run records
# The supply layers above M7 are left out, and so are the cells' inner layers, the implants and the die
# marker (235/0), which would cover the rest at this scale. The SRAMs have no layout and are drawn as
# their LEF outlines.
PICTURE_HIDE := M8,M9,V7,V8,V9,M1,V0,V1,V2,V3,V4,V5,V6,well,fin,Gate,Dummy,GCut,Active,Nselect,Pselect,LIG,LISD,SDT,LVT,SLVT,SRAMVT,SRAMDRC,BOUNDARY,TEXT,label,pin,net,235/0
PICTURE_LEFS := $(addprefix $(PLATFORM_DIR)/lef/,fakeram_256x64.lef fakeram_256x128.lef fakeram7_64x256.lef)
picture-%: $(BUILD)/%/final.def
	$(PYTHON) scripts/picture.py $(BUILD)/$*/final.gds --layers $(PLATFORM_DIR)/KLayout/asap7.lyp \
	  --hide $(PICTURE_HIDE) --lef $(PICTURE_LEFS) --size 1000 --out runs/pictures/$*_routed.png
	$(PYTHON) scripts/picture.py $(BUILD)/$*/final.gds --layers $(PLATFORM_DIR)/KLayout/asap7.lyp \
	  --hide $(PICTURE_HIDE) --lef $(PICTURE_LEFS) --size 360 --out runs/pictures/$*_routed_small.png

# equivalence of the last netlist against the RTL
equiv: $(foreach level,$(LEVELS),equiv-$(level))
equiv-%: $(BUILD)/%/placed.def
	$(call prove_equivalence,$*,$(files_$*),$(boxes_$*),$(libs_$*),$(BUILD)/$*/placed.v,$(BUILD)/$*/stages,$(BUILD)/$*/equiv)

# the same on the routed netlist
equiv-final: $(foreach level,$(LEVELS),equiv-final-$(level))
equiv-final-%: $(BUILD)/%/final.def
	$(call prove_equivalence,$*,$(files_$*),$(boxes_$*),$(libs_$*),$(BUILD)/$*/final.v,$(BUILD)/$*/stages,$(BUILD)/$*/equiv_final)

# sign-off before routing, on the placed layout
early: $(foreach level,$(LEVELS),early-$(level))
early-%: $(BUILD)/%/placed.def
	signoff run signoff/$*.toml -j $(THREADS) -D build=$(BUILD) --early $(BUILD)/$*/placed.def --out $(BUILD)/signoff/$*.early

# sensor views
views:
	$(PYTHON) scripts/sensor_views.py --out views/sensor

model:
	$(MAKE) -C model

# testbench on the RTL, with the macros' models and the kit's clock gate, one run for each of its tests
bench_files := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("designs/rxe_top.json"))["bench"]["files"]))')
bench_runs := $(shell $(PYTHON) -c 'import json; print(" ".join(p.replace(" ", ",") for p in json.load(open("designs/rxe_top.json"))["bench"]["plusargs"]))')
bench_models := views/sram/fakeram_256x64.sv views/sram/fakeram_256x128.sv views/sram/fakeram7_64x256.sv \
  views/sensor/rxe_sensor_model.sv $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

bench: $(BUILD)/bench/rxe_tb
	failed=0; \
	for run in $(bench_runs); do \
	  log=$(BUILD)/bench/$${run//[+=,]/_}.log; \
	  $(BUILD)/bench/rxe_tb $${run//,/ } +period_ns=0.714 > $$log 2>&1; \
	  grep -q '^BENCH PASS' $$log && echo "PASS $$run" || { echo "FAIL $$run: $$(grep -m1 ERROR $$log)"; failed=1; }; \
	done; \
	exit $$failed

# one run of the testbench by name, in the run list or not
bench-%: $(BUILD)/bench/rxe_tb
	$(BUILD)/bench/rxe_tb +test=$* +period_ns=0.714 > $(BUILD)/bench/_test_$*.log 2>&1; \
	grep -q '^BENCH PASS' $(BUILD)/bench/_test_$*.log || { grep -m 3 ERROR $(BUILD)/bench/_test_$*.log; exit 1; }

# connections hopping between the input ports under random AXI holds, over 40 seeds, outside the run list
.PHONY: bench-hop-order
bench-hop-order: $(BUILD)/bench/rxe_tb
	failed=; \
	for seed in $$(seq 1 40); do \
	  log=$(BUILD)/bench/_hop_order_$$seed.log; \
	  $(BUILD)/bench/rxe_tb +test=hop_order +seed=$$seed +period_ns=0.714 > $$log 2>&1; \
	  grep -q '^BENCH PASS' $$log || failed="$$failed $$seed"; \
	done; \
	[ -z "$$failed" ] || { echo "hop order fails at seeds$$failed"; exit 1; }

$(BUILD)/bench/rxe_tb: $(files_rxe_top) $(bench_files) $(bench_models)
	mkdir -p $(BUILD)/bench
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(THREADS) --top-module rxe_tb \
	  -Mdir $(BUILD)/bench/obj -o ../rxe_tb rtl/common/rxe_pkg.sv $(filter %_pkg.sv,$(bench_files)) \
	  $(filter-out rtl/common/rxe_pkg.sv rtl/top/rxe_sensor.sv,$(files_rxe_top)) $(bench_models) \
	  $(filter-out %_pkg.sv,$(bench_files)) > $(BUILD)/bench/build.log 2>&1 || (tail -n 20 $(BUILD)/bench/build.log; exit 1)

# the SRAMs' Liberty views without power, so that sign-off's power and IR analysis take each SRAM at the fixed
# power of its configuration alone
SRAM_LIBS := $(addprefix $(LIB_DIR)/,fakeram_256x64.lib fakeram_256x128.lib fakeram7_64x256.lib)
.PHONY: sram-power-views
sram-power-views: $(SRAM_LIBS) scripts/sram_power_views.py
	$(PYTHON) scripts/sram_power_views.py --out $(BUILD)/views/sram $(SRAM_LIBS)

# whole sign-off from routed layouts, partitions first
# Every check runs, so that one failure does not hide the rest, and the target fails at the end.
SIGNOFF_ARGS ?= --record
OWN_CHECKS := clock-slew floorplan-final slvt quiet-ir bench alarm-stall scan-sim xsim flat-timing \
  checks-selftest sim-selftest
signoff: sram-power-views
	$(MAKE) final-rxe_parser final-rxe_slice
	$(MAKE) VIEW_LAYOUT=final partition-views
	$(MAKE) final-rxe_top
	failed=0; \
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml -D build=$(BUILD) $(SIGNOFF_ARGS) || failed=1; \
	done; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || { echo "FAIL $$check"; failed=1; }; \
	done; \
	exit $$failed

# the floorplan rules on each placed and final layout, utilization on the placed one alone
floorplan-final: $(foreach level,$(LEVELS),floorplan-final-$(level))
floorplan-final-%: $(BUILD)/%/placed.def
	scripts/check_floorplan.sh $* $(BUILD)/$*/placed.def
	FLOORPLAN_REPORT_ONLY=utilization scripts/check_floorplan.sh $* $(BUILD)/$*/final.def

ci:
	bash scripts/ci

clean:
	rm -rf $(foreach level,$(LEVELS),$(BUILD)/$(level)) $(BUILD)/bench

FORCE:

.SECONDARY:
