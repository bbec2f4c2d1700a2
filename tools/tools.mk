# Team tools and their common options

SYNTH := gatesyn
PNR   := laypnr
SIM   := poppy
EQUIV := eqcheck

# Runs repeat exactly only at a fixed thread count, so it is pinned.
override THREADS := 8

# synthesis: tools/synth.tcl reads the SYNTH_* variables from the environment
SYNTH_RUN = $(SYNTH) tools/synth.tcl

# place and route: plain OpenROAD Tcl, sourced by the router, with hooks
# for the steps that need the router's own commands
PNR_RUN = $(PNR) -no_init -no_splash -threads $(THREADS) -exit
export FLOW_HOOKS := tools/hooks

# simulation
SIM_RUN = $(SIM) sim
# $(1) file list, $(2) top module
sim_files = $(SIM_RUN) -f $(1) --top $(2)

# equivalence: reference from the RTL, job file and proof (tools/equiv.sh)
EQUIV_RUN = bash tools/equiv.sh

export SYNTH_THREADS := $(THREADS)
