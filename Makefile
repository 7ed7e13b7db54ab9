# ----------------------------------------------------------------------------
# Makefile  Synthesis, layout and checks of the aaf block
# ----------------------------------------------------------------------------

SHELL := /bin/bash
.DEFAULT_GOAL := synth

include tools/tools.mk
include flow/flow.mk
include scripts/checks/checks.mk
include flow/views.mk

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SIGNOFF   ?= signoff
STAMP      = python3 scripts/stamp.py
STAMPS     = $(BUILD_DIR)/stamps
SYNTH_DIR  = build/synth
SYNTH_STAMP = build/stamps/synth.sha
CHECK_DIR  = $(BUILD_DIR)/synth/checks
PLACED_DB  = $(RESULTS_DIR)/7_place.odb
PLACED_DEF = $(RESULTS_DIR)/7_place.def

# The metal-only ECO on the spare cells, with its patched copy of the block
include eco/eco.mk

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# Each stamp holds a digest of its inputs and is rewritten only when that
# digest changes, so a fresh checkout with new file dates redoes nothing.
STAMP_synth   = design.json $(RTL_FILES) constraints/aaf_func.sdc constraints/aaf_grade.tcl constraints/aaf_ports.tcl $(SYNTH_INPUTS)
STAMP_placed  = $(PLACED_DB) scripts/export_placed.tcl flow/load.tcl
STAMP_equiv = design.json $(RTL_FILES) $(SYNTH_DIR)/aaf.v $(CHECK_DIR)/placed.v $(EQUIV_INPUTS)
STAMP_early   = $(PLACED_DEF) $(wildcard constraints/* signoff/*.toml) design.json
STAMP_bench   = design.json $(RTL_FILES) $(wildcard tb/* models/* signoff/*.toml)

$(STAMPS)/%.sha: FORCE
	@$(STAMP) $@ $(STAMP_$*)

# Both outlines share the synthesized netlist and its stamp
$(SYNTH_STAMP): FORCE
	@$(STAMP) $@ $(STAMP_synth)

.PHONY: FORCE

# Inputs that are built must be up to date before they are hashed
$(STAMPS)/placed.sha: | $(PLACED_DB)
$(STAMPS)/equiv.sha: | $(SYNTH_DIR)/aaf.v $(CHECK_DIR)/placed.v
$(STAMPS)/early.sha: | $(PLACED_DB)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# Synthesis writes into run/. The netlist is copied up only when it differs,
# so that the layout is not redone for a netlist that came out the same.
$(SYNTH_DIR)/run/done: $(SYNTH_STAMP)
	@rm -f $@ && mkdir -p $(SYNTH_DIR)/run
	$(SYNTH_RUN) $(SYNTH_DIR)/run $(RTL_FILES) > $(SYNTH_DIR)/run/synth.log 2>&1 || (tail -30 $(SYNTH_DIR)/run/synth.log; exit 1)
	@cat $(SYNTH_DIR)/run/aaf.cells.txt
	@touch $@

$(SYNTH_DIR)/aaf.v: $(SYNTH_DIR)/run/done
	@cmp -s $(SYNTH_DIR)/run/aaf.v $@ || cp $(SYNTH_DIR)/run/aaf.v $@
	@cp $(addprefix $(SYNTH_DIR)/run/,aaf_func.sdc aaf_grade.tcl aaf_ports.tcl aaf.cells.txt) $(SYNTH_DIR)/

# ----------------------------------------------------------------------------
# Placed netlist
# ----------------------------------------------------------------------------

$(CHECK_DIR)/placed.v: $(STAMPS)/placed.sha
	@mkdir -p $(CHECK_DIR)
	PLACED_DB=$(PLACED_DB) PLACED_NETLIST=$@ \
	    $(PNR) scripts/export_placed.tcl > $(CHECK_DIR)/export.log 2>&1 || (tail -30 $(CHECK_DIR)/export.log; exit 1)

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# The placed netlist carries scan and repair buffers, so it is compared
# with scan_en held low and the scan outputs left out on both sides.
$(CHECK_DIR)/equiv.pass: $(STAMPS)/equiv.sha
	@rm -f $@
	$(EQUIV_RUN) $(CHECK_DIR)/placed.v $(SYNTH_DIR)/run/stages $(CHECK_DIR)/equiv $(RTL_FILES) \
	    > $(CHECK_DIR)/equiv.log 2>&1 || (tail -20 $(CHECK_DIR)/equiv.log; exit 1)
	@tail -1 $(CHECK_DIR)/equiv.log
	@touch $@

$(CHECK_DIR)/early.pass: $(STAMPS)/early.sha
	@rm -f $@ && mkdir -p $(CHECK_DIR)
	$(SIGNOFF) run signoff/$(LEVEL).toml --early $(PLACED_DEF)
	@touch $@

# The structure of the placed netlist, spare cells included, as the
# sign-off judges it, before any routing
$(CHECK_DIR)/structure.pass: $(STAMPS)/early.sha
	@rm -f $@ && mkdir -p $(CHECK_DIR)/placed_layout
	@cp $(PLACED_DEF) $(CHECK_DIR)/placed_layout/final.def
	$(SIGNOFF) run signoff/aaf.toml -D layout=$(CHECK_DIR)/placed_layout --only structure \
	    --out $(CHECK_DIR)/structure
	@touch $@

$(CHECK_DIR)/bench.pass: $(STAMPS)/bench.sha
	@rm -f $@ && mkdir -p $(CHECK_DIR)
	$(SIGNOFF) run signoff/aaf.toml --only lock,design,bench,coverage,mutants
	@touch $@

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

.PHONY: synth bench equiv early structure early-synth test ci signoff signoff-level signoff-compact power-groups power-1100

synth: $(SYNTH_DIR)/aaf.v
bench: $(CHECK_DIR)/bench.pass
equiv: $(CHECK_DIR)/equiv.pass
early: $(CHECK_DIR)/early.pass
structure: $(CHECK_DIR)/structure.pass

# Constraints against the synthesized netlist, before any layout
early-synth: $(SYNTH_DIR)/aaf.v
	$(SIGNOFF) run signoff/$(LEVEL).toml --early $(SYNTH_DIR)/aaf.v

# Exit status 5 means the folder holds no test yet
test:
	python3 -m pytest -q tests || [ $$? -eq 5 ]

# Cheapest first, so that a broken model or bench stops the run early. The
# compact derivative is placed from the same netlist and checked after.
ci:
	$(MAKE) test
	$(MAKE) bench
	$(MAKE) synth
	$(MAKE) place
	$(MAKE) check-floorplan
	$(MAKE) equiv
	$(MAKE) structure
	$(MAKE) early
	$(MAKE) OUTLINE=compact place
	$(MAKE) OUTLINE=compact check-floorplan
	$(MAKE) OUTLINE=compact early

# One level from a clean checkout to GDS and its views, then the own checks,
# the checks of the views and the sign-off command under the release bars,
# which compare the figures with runs/signoff.csv. The models are then
# compared with the sign-off's port timing and its power is split by group
# and profiled by memory kind, unit and cell class. Each runs even when
# another fails.
SIGNOFF_FLAGS ?= --release

signoff-level: final
	@status=0; \
	$(MAKE) views || status=1; \
	$(MAKE) checks || status=1; \
	$(MAKE) check-views || status=1; \
	$(SIGNOFF) run signoff/$(LEVEL).toml $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) liberty-gap || status=1; \
	$(MAKE) power-groups || status=1; \
	$(MAKE) power-profile || status=1; \
	exit $$status

# Every level with the same flags: the notched block, its metal-only ECO on
# the routed block and the compact derivative. After a change that moves the
# figures, SIGNOFF_FLAGS=--record writes runs/signoff.csv anew, for a commit
# ahead of the release run.
signoff:
	@status=0; \
	$(MAKE) signoff-level || status=1; \
	$(MAKE) eco-signoff || status=1; \
	$(MAKE) signoff-compact || status=1; \
	exit $$status

signoff-compact:
	$(MAKE) OUTLINE=compact signoff-level

# Power of the last sign-off run by group of cells
SIGNOFF_DIR ?= build/signoff/$(LEVEL)

power-groups:
	@set -o pipefail; python3 scripts/power_groups.py $(SIGNOFF_DIR)/power --limits signoff/aaf.limits.toml \
	  | tee $(SIGNOFF_DIR)_power_groups.txt

# ----------------------------------------------------------------------------
# Power at 1.1 GHz
# ----------------------------------------------------------------------------

# The mission clocks clk at 909 ps. The power check runs the workload at the
# SDC's clk period and the testbench takes its period from design.json, so
# both are copied with clk at 909 ps and the power group alone is run on the
# released layout with them. Its figures are printed beside those of the
# last sign-off run at 833 ps.
MISSION_PERIOD_PS = 909
MISSION_DIR       = $(BUILD_DIR)/power_1100
MISSION_RUN       = build/signoff/$(LEVEL)_power_1100
PERIOD_COPY       = python3 scripts/period_copy.py --clock clk --variable clk_period --period-ps $(MISSION_PERIOD_PS)
POWER_FIGURES     = python3 scripts/power_figures.py

power-1100:
	$(PERIOD_COPY) --design design.json --constraints constraints --out $(MISSION_DIR)
	$(SIGNOFF) run signoff/$(LEVEL).toml --only power -j $(NUM_CORES) --out $(MISSION_RUN) \
	  -D design=$(MISSION_DIR)/design.json -D constraints=$(MISSION_DIR)/constraints
	$(POWER_FIGURES) $(MISSION_RUN)/report.json --beside $(SIGNOFF_DIR)/report.json
