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
