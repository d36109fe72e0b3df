# ============================================================================
# tools.mk : command lines of synthesis, layout, simulation, equivalence
# ============================================================================

# ----------------------------------------------------------------------------
# Programs
# ----------------------------------------------------------------------------
SYNTH_TOOL  ?= gatesyn
PNR_TOOL    ?= laypnr
SIM_TOOL    ?= poppy
EQUIV_TOOL  ?= eqcheck

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# $(call synthesize,TOP,FILE_LIST,SDC,OUT_DIR,BLACK_BOXES)
synthesize = SYNTH_THREADS=$(NUM_CORES) $(SYNTH_TOOL) tools/synth.tcl $1 $2 $3 $4 $5

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
# $(call layout,SCRIPT): a flow/ stage; LEVEL and RESULTS_DIR come from the environment
layout = $(PNR_TOOL) -exit $1

# The layout tool's warning for a constraint that matches no object
LAYOUT_UNMATCHED_SDC = WARNING STA-[0-9]+\].*(not found|does nothing)

# ----------------------------------------------------------------------------
# Timing across the hierarchy
# ----------------------------------------------------------------------------
# $(call analyze,SCRIPT): a timing script of flow/ on the final netlists of
# both levels; level, mode, corner and folders come from the environment
analyze = $(PNR_TOOL) -exit $1

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------
# $(call simulate,FILE_LIST): compiles and runs a unit testbench at once
simulate = $(SIM_TOOL) sim -f $1 --threads $(NUM_CORES)

# $(call simulate_bench,FILE_LIST,TOP): a testbench of the whole block, whose
# files set no time unit of their own
simulate_bench = $(SIM_TOOL) sim -f $1 --top $2 --timescale 1ns/1ps --threads $(NUM_CORES)

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------
# $(call equivalence,LEVEL,WORK_DIR,BLACK_BOXES): the level's final netlist
# against its RTL. EQUIV_DESIGN_<level>, EQUIV_NETLIST_<level> and
# EQUIV_STAGES_<level> name another design description, netlist and
# synthesis stages (a changed top), and EQUIV_RENAME_<level> a file of spare
# flops and the RTL registers that they implement. For the fault test, EQUIV_MUTATION=NAME=NEW_CELL swaps the
# first cell of master NAME, or the instance NAME, and the check must fail.
EQUIV_THREADS  ?= 4
EQUIV_WALL_S   ?= 1800
EQUIV_RSS_GB   ?= 16
EQUIV_MUTATION ?=
equivalence = EQUIV_DESIGN=$(or $(EQUIV_DESIGN_$1),designs/$1.json) EQUIV_RENAME=$(EQUIV_RENAME_$1) EQUIV_THREADS=$(EQUIV_THREADS) EQUIV_WALL_S=$(EQUIV_WALL_S) EQUIV_RSS_GB=$(EQUIV_RSS_GB) \
    EQUIV_MUTATION=$(EQUIV_MUTATION) SYNTH_TOOL=$(SYNTH_TOOL) EQUIV_TOOL=$(EQUIV_TOOL) PYTHON=$(PYTHON) \
    tools/equiv/run.sh $1 $(or $(EQUIV_NETLIST_$1),$(BUILD)/$1/final.v) $(or $(EQUIV_STAGES_$1),$(BUILD)/$1/stages) $2 $3

# ----------------------------------------------------------------------------
# Netlist and reset simulation
# ----------------------------------------------------------------------------
NETSIM_THREADS ?= 4

# $(call simulate_netlist,FILE_LIST,TOP,PLUSARG_FILE): final netlists with the
# kit's cell models in four states, with zero delays
simulate_netlist = $(SIM_TOOL) sim -f $1 -f $3 --top $2 -nospecify --threads $(NETSIM_THREADS)

# $(call simulate_xcheck,FILE_LIST,TOP): four-state RTL run, assertions on
simulate_xcheck = $(SIM_TOOL) sim -f $1 --top $2 --threads $(NETSIM_THREADS)

# ----------------------------------------------------------------------------
# Versions, for the run records
# ----------------------------------------------------------------------------
tool_versions = { $(SYNTH_TOOL) --version; $(PNR_TOOL) -version; $(SIM_TOOL) --version; $(EQUIV_TOOL) --version; } 2>&1

# ----------------------------------------------------------------------------
# Presence of the tools, for continuous integration
# ----------------------------------------------------------------------------
.PHONY: tools-check
tools-check:
	@for tool in $(SYNTH_TOOL) $(PNR_TOOL) $(SIM_TOOL) $(EQUIV_TOOL); do \
	    command -v $$tool > /dev/null || { echo "tools: $$tool is not installed"; exit 1; }; \
	done
