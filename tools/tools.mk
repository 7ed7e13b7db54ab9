# ----------------------------------------------------------------------------
# tools.mk  Commands and options of the design tools
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

SYNTH        ?= gatesyn
SYNTH_SCRIPT  = tools/synth.tcl
SYNTH_RUN     = $(SYNTH) $(SYNTH_SCRIPT)
SYNTH_INPUTS  = $(SYNTH_SCRIPT) tools/tools.mk

# A gate patch mapped onto the spare cells: patch, netlist, then the cells
ECO_MAP_SCRIPT = tools/eco_map.tcl
ECO_MAP_RUN    = $(SYNTH) $(ECO_MAP_SCRIPT)

# ----------------------------------------------------------------------------
# Place and route
# ----------------------------------------------------------------------------

PNR          ?= laypnr -no_init -no_splash -threads $(NUM_CORES) -exit

# Options that only laypnr's commands take: the tree builder's skew and slew
# aims, setup repair confined to failing paths, and hold repair confined to
# the ends that miss. The hooks hold its own commands.
export PNR_CTS_ARGS   = -max_skew $(CTS_MAX_SKEW) -max_slew $(CTS_MAX_SLEW)
export PNR_SETUP_ARGS = -few_cells
export PNR_HOLD_ARGS  = -hold_missed_only
export PNR_HOOKS      = tools/pnr_hooks.tcl

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

SIM          ?= poppy
SIM_RUN       = $(SIM) sim --seed 1

# Four-state runs of the checks, {files} a file list and {top} the bench
SIM_CHECK     = $(SIM) sim --seed 1 --threads 4 -f {files} --top {top}

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

EQUIV_RUN     = tools/eqcheck.sh
EQUIV_INPUTS  = tools/eqcheck.sh tools/tools.mk scripts/drop_ports.py
