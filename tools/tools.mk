# Tool commands
# Each stage in the Makefile and flow/flow.mk calls a tool only through these
# variables and functions, so a change of tool stays inside tools/.

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

# Thread counts
SYNTH_THREADS = 4
PNR_THREADS = 4
SIM_THREADS = 1
SIM_BUILD_THREADS = 4
CHECK_BUILD_THREADS = 2
EQUIV_THREADS = 4

# Synthesis: gatesyn
SYNTH = gatesyn
SYNTH_VERSION = $(shell $(SYNTH) --version 2>/dev/null)
# $(call synthesize,OUT_DIR,RTL_FILES)
synthesize = $(SYNTH) tools/synth.tcl $(SYNTH_THREADS) $(1) $(2)

# Place and route: laypnr, which takes OpenROAD's command line
PNR = laypnr -exit -no_init -no_splash -threads $(PNR_THREADS)
PNR_VERSION = $(shell laypnr --version 2>/dev/null)

# Simulation: poppy, four-state, compiled and run in one call
SIM = poppy
SIM_VERSION = $(shell $(SIM) --version 2>/dev/null)
# $(call simulate,FILE_LIST,TOP,SEED,PLUSARGS)
simulate = $(SIM) sim --threads $(SIM_THREADS) --build-threads $(SIM_BUILD_THREADS) \
  -f $(1) --top $(2) --seed $(3) $(4)
# $(call simulate_defined,FILE_LIST,TOP,SEED,PLUSARGS,DEFINES), each define NAME=VALUE
simulate_defined = $(call simulate,$(1),$(2),$(3),$(addprefix -D,$(5)) $(4))

# Four-state runs of check-reset and check-scan
# $(call simulate_four_state,FILES,TOP,SEED)
simulate_four_state = $(SIM) sim --timescale 1ps/1ps --threads $(SIM_THREADS) \
  --build-threads $(CHECK_BUILD_THREADS) $(1) --top $(2) --seed $(3)
# $(call simulate_netlist,FILE_LIST,CELL_MODELS,TOP,PLUSARGS)
# The kit's models go in as libraries (-v), because a module of the same name
# in a source file then wins, as our clock gate model must. Specify blocks
# are off, so every cell switches without delay.
simulate_netlist = $(SIM) sim --timescale 1ps/1ps --threads $(SIM_THREADS) \
  --build-threads $(CHECK_BUILD_THREADS) -nospecify $(addprefix -v ,$(2)) \
  -f $(1) --top $(3) --seed 1 $(4)

# Equivalence: eqcheck, with the reference written by gatesyn
EQUIV = eqcheck
EQUIV_VERSION = $(shell $(EQUIV) --version 2>/dev/null) $(SYNTH_VERSION)
# $(call prove,NETLIST,SYNTH_STAGES,OUT_DIR,RTL_FILES)
prove = tclsh tools/equiv.tcl $(EQUIV_THREADS) $(1) $(2) $(3) $(4)
# $(call prove_netlists,NETLIST,GOLDEN_NETLIST,OUT_DIR)
prove_netlists = tclsh tools/equiv.tcl $(EQUIV_THREADS) $(1) - $(3) --golden-netlist $(2)
# $(call sweep_points,NETLIST,GOLDEN_NETLIST,OUT_DIR) lists in OUT_DIR/report.json
# every point that differs or rests on a register without partner
sweep_points = $(call prove_netlists,$(1),$(2),$(3)) --points

# Installed tools
.PHONY: check-tools
check-tools:
	@for command in $(SYNTH) laypnr $(SIM) $(EQUIV) tclsh; do \
	  command -v $$command > /dev/null || { echo "$$command is not installed"; exit 1; }; \
	done
