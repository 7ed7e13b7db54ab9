# ----------------------------------------------------------------------------
# eco.mk  Patched copy of the block for a metal-only change
# ----------------------------------------------------------------------------

ECO_DIR    = build/eco
ECO_SRC    = $(ECO_DIR)/src
ECO_DESIGN = $(ECO_SRC)/design.json

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

ECO_STAMPS  = $(ECO_DIR)/stamps
ECO_PATCHES = $(sort $(wildcard eco/*.patch))
ECO_COPIED  = design.json $(shell find rtl tb model models doc constraints tests -type f -not -path '*/__pycache__/*' | sort)

# Synthesis reads the constraints from the project's root, so they are
# hashed there as well as in the copy.
STAMP_eco_src   = eco/eco.mk $(ECO_PATCHES) $(ECO_COPIED)
STAMP_eco_synth = $(ECO_STAMPS)/eco_src.sha constraints/aaf_func.sdc constraints/aaf_grade.tcl constraints/aaf_ports.tcl $(SYNTH_INPUTS)

$(ECO_STAMPS)/%.sha: FORCE
	@$(STAMP) $@ $(STAMP_$*)

$(ECO_STAMPS)/eco_synth.sha: | $(ECO_DIR)/src.done

# ----------------------------------------------------------------------------
# Copy and patches
# ----------------------------------------------------------------------------

# The sign-off command takes the paths in a design JSON from the project's
# root, not from the file's folder. The copy's paths are therefore rewritten
# to start at the root. The layout settings are not copied and keep the
# base's path.
define ECO_ROOT_PATHS
import json, os

def root(path):
    moved = os.path.join("$(ECO_SRC)", path)
    if not os.path.exists(moved):
        raise SystemExit(f"$(ECO_DESIGN): {path} is not in the copy")
    return moved

design = json.load(open("$(ECO_DESIGN)"))
bench = design["bench"]
for group, keys in ((design, ("files", "inc", "verilog")), (bench, ("files", "inc", "data"))):
    for key in keys:
        if key in group:
            group[key] = [root(path) for path in group[key]]
design["spec"] = root(design["spec"])
design["model"] = root(design["model"])
design["flow"]["sdc"] = [root(path) for path in design["flow"]["sdc"]]

with open("$(ECO_DESIGN)", "w") as target:
    json.dump(design, target, indent=2)
    target.write("\n")
endef
export ECO_ROOT_PATHS

# A patch must land exactly where it was made, so fuzz and rejects both
# stop the copy.
$(ECO_DIR)/src.done: $(ECO_STAMPS)/eco_src.sha
	@rm -rf $@ $(ECO_SRC) && mkdir -p $(ECO_SRC)
	@cp --parents $(ECO_COPIED) $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
	    echo "applying $$patch"; \
	    patch -d $(ECO_SRC) -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- < $$patch || exit 1; \
	done
	@python3 -c "$$ECO_ROOT_PATHS"
	@touch $@

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# As the base's synthesis, with the legal range clip kept as a module of its
# own for the change by spare cells
ECO_SYNTH = $(ECO_DIR)/synth
ECO_KEEP  = aaf_legal_clip
ECO_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN)"))["files"]))')

$(ECO_SYNTH)/run/done: $(ECO_STAMPS)/eco_synth.sha
	@rm -f $@ && mkdir -p $(ECO_SYNTH)/run
	SYNTH_KEEP_MODULES="$(ECO_KEEP)" $(SYNTH_RUN) $(ECO_SYNTH)/run $(ECO_FILES) > $(ECO_SYNTH)/run/synth.log 2>&1 || (tail -30 $(ECO_SYNTH)/run/synth.log; exit 1)
	@cat $(ECO_SYNTH)/run/aaf.cells.txt
	@touch $@

$(ECO_SYNTH)/aaf.v: $(ECO_SYNTH)/run/done
	@cmp -s $(ECO_SYNTH)/run/aaf.v $@ || cp $(ECO_SYNTH)/run/aaf.v $@
	@cp $(addprefix $(ECO_SYNTH)/run/,aaf_func.sdc aaf_grade.tcl aaf_ports.tcl aaf.cells.txt) $(ECO_SYNTH)/

# ----------------------------------------------------------------------------
# Testbench
# ----------------------------------------------------------------------------

# Every run of the copy's bench in the simulator, with the first clock's
# period added last as the sign-off's bench check adds it. A run passes when
# the simulator exits cleanly and its last line is BENCH PASS.
ECO_SIM = $(ECO_DIR)/sim

define ECO_SIM_RUNS
import glob, json, shlex, subprocess, sys

design = json.load(open("$(ECO_DESIGN)"))
bench = design["bench"]
listing = "$(ECO_SIM)/files.f"
with open(listing, "w") as target:
    target.write("\n".join(sorted(glob.glob("$(ECO_SRC)/models/*.sv")) + design["files"] + bench["files"]) + "\n")

command = "$(SIM_CHECK)".replace("{files}", listing).replace("{top}", bench["top"])
period = "+period_ns=" + str(design["clocks"][0]["period_ns"])
passed = 0
failed = 0
for plusargs in bench["plusargs"]:
    name = ",".join(word.lstrip("+") for word in plusargs.split())
    log = f"$(ECO_SIM)/{name}.log"
    with open(log, "w") as output:
        status = subprocess.run(shlex.split(command) + plusargs.split() + [period],
                                stdout=output, stderr=subprocess.STDOUT).returncode
    text = open(log).read()
    lines = text.splitlines()
    if status == 0 and lines and lines[-1].strip() == "BENCH PASS" and "BENCH FAIL" not in text:
        print(f"PASS {name}")
        passed += 1
    else:
        print(f"FAIL {name} (exit {status}, see {log})")
        failed += 1

print(f"{passed} passed, {failed} failed")
sys.exit(1 if failed or not passed else 0)
endef
export ECO_SIM_RUNS

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

.PHONY: eco-src eco-synth eco-sim eco-bench

eco-src: $(ECO_DIR)/src.done
eco-synth: $(ECO_SYNTH)/aaf.v

eco-sim: $(ECO_DIR)/src.done
	@mkdir -p $(ECO_SIM)
	@python3 -c "$$ECO_SIM_RUNS"

eco-bench: $(ECO_DIR)/src.done
	$(SIGNOFF) run signoff/aaf_eco.toml --only design,bench --out $(ECO_DIR)/signoff_bench

# ----------------------------------------------------------------------------
# Gate patch
# ----------------------------------------------------------------------------

# The change's module and the new register's fan-in come from the copy's
# netlist, named by the base's pins, and are mapped onto the functions of
# the combinational spares.
ECO_PATCH        = $(ECO_DIR)/patch
ECO_SPARE_GATES  = $(filter-out SDFH% TIE%,$(filter %_ASAP7_75t_L,$(SPARE_CELLS)))
ECO_LIBRARY_DIR  = $(PLATFORM_DIR)/lib/NLDM

# The patch reads gate outputs of the routed base, named as its own netlist
# names them
STAMP_eco_base = $(RESULTS_DIR)/12_repair.odb scripts/export_placed.tcl
$(ECO_STAMPS)/eco_base.sha: | $(RESULTS_DIR)/12_repair.odb

$(ECO_PATCH)/layout.v: $(ECO_STAMPS)/eco_base.sha
	@mkdir -p $(ECO_PATCH)
	PLACED_DB=$(RESULTS_DIR)/12_repair.odb PLACED_NETLIST=$@ \
	  $(PNR) scripts/export_placed.tcl > $(ECO_PATCH)/layout.log 2>&1 || (tail -30 $(ECO_PATCH)/layout.log; exit 1)

STAMP_eco_patch  = $(ECO_SYNTH)/aaf.v $(SYNTH_DIR)/aaf.v $(ECO_PATCH)/layout.v scripts/eco_patch.py $(ECO_MAP_SCRIPT) flow/config.mk eco/eco.mk
$(ECO_STAMPS)/eco_patch.sha: | $(ECO_SYNTH)/aaf.v $(SYNTH_DIR)/aaf.v $(ECO_PATCH)/layout.v

$(ECO_PATCH)/gates.txt: $(ECO_STAMPS)/eco_patch.sha
	@mkdir -p $(ECO_PATCH)
	python3 scripts/eco_patch.py derive $(ECO_SYNTH)/aaf.v $(SYNTH_DIR)/aaf.v --module $(ECO_KEEP) \
	  --after code=clipped --read-base --layout-netlist $(ECO_PATCH)/layout.v --library-dir $(ECO_LIBRARY_DIR) \
	  --patch $(ECO_PATCH)/patch.v --ports $(ECO_PATCH)/ports.txt
	$(ECO_MAP_RUN) $(ECO_PATCH)/patch.v $(ECO_PATCH)/mapped.v $(ECO_SPARE_GATES) \
	  > $(ECO_PATCH)/map.log 2>&1 || (tail -20 $(ECO_PATCH)/map.log; exit 1)
	python3 scripts/eco_patch.py gates $(ECO_PATCH)/mapped.v --cells $(ECO_SPARE_GATES) --gates $@

$(ECO_PATCH)/ports.txt: $(ECO_PATCH)/gates.txt ;

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

# The ECO starts from the base's routed database and writes its own. Cells,
# places and fill stay as they are; only spare pins and wires change.
ECO_PNR          = $(ECO_DIR)/pnr
ECO_REPORTS      = $(ECO_PNR)/reports
export ECO_BUFFER_SPAN        = 25
export ECO_SEARCH             = 40
export ECO_REPEAT_SPAN        = 60
export ECO_WEAK_SPAN          = 20
export ECO_PAIR_REACH         = 8
export ECO_TAP_LEVEL          = 50
export ECO_GATE_LENGTH        = 15
export ECO_PATH_WEIGHT        = 10
export ECO_TAP_ARRIVAL_WEIGHT = 1.0
export ECO_LONG_BUFFER        = BUFx12f_ASAP7_75t_L
export ECO_TAP_BUFFER         = BUFx4_ASAP7_75t_L

STAMP_eco_layout = eco/eco.mk flow/spare_eco.tcl flow/scan_chains.tcl flow/clock_trunk.tcl flow/eco_classes.tcl \
                   $(RESULTS_DIR)/12_repair.odb $(ECO_PATCH)/gates.txt $(ECO_PATCH)/ports.txt $(PNR_COMMON) $(PNR_HOOKS)
$(ECO_STAMPS)/eco_layout.sha: | $(RESULTS_DIR)/12_repair.odb $(ECO_PATCH)/gates.txt

$(ECO_PNR)/patch.odb: $(ECO_STAMPS)/eco_layout.sha
	@mkdir -p $(ECO_REPORTS)
	ECO_BASE_DB=$(RESULTS_DIR)/12_repair.odb ECO_PORTS=$(ECO_PATCH)/ports.txt ECO_GATES=$(ECO_PATCH)/gates.txt \
	ECO_PATCH_DB=$@ ECO_REPORTS=$(ECO_REPORTS) \
	  $(PNR) flow/spare_eco.tcl > $(ECO_PNR)/eco.log 2>&1 || (tail -30 $(ECO_PNR)/eco.log; exit 1)
	@grep -E '^(Patch|Spares used|Buffers|Repeaters|Nets touched|ECO wall)' $(ECO_PNR)/eco.log

# Transition repair of the routed patch on the remaining spares, judged by
# the timer on extracted wires
export ECO_REPAIR_REACH  = 40
export ECO_REPAIR_ROUNDS = 6

STAMP_eco_repair = eco/eco.mk flow/eco_repair.tcl flow/scan_chains.tcl flow/clock_trunk.tcl flow/eco_classes.tcl flow/repair.tcl \
                   $(ECO_PNR)/patch.odb $(PNR_COMMON) $(PNR_HOOKS) $(FLOW_SDC_FILE)
$(ECO_STAMPS)/eco_repair.sha: | $(ECO_PNR)/patch.odb

$(ECO_PNR)/eco.odb: $(ECO_STAMPS)/eco_repair.sha
	ECO_PATCH_DB=$(ECO_PNR)/patch.odb ECO_RESULTS=$(ECO_PNR) ECO_REPORTS=$(ECO_REPORTS) \
	  $(PNR) flow/eco_repair.tcl > $(ECO_PNR)/repair.log 2>&1 || (tail -30 $(ECO_PNR)/repair.log; exit 1)
	@grep -E '^(Repair|Round|Left|Spares used|Nets touched|Patch paths)' $(ECO_PNR)/repair.log

$(ECO_PNR)/final.def: $(ECO_PNR)/eco.odb ;

$(ECO_PNR)/aaf.gds: $(ECO_PNR)/final.def flow/gds.py
	$(KLAYOUT_PYTHON) flow/gds.py $(ECO_PNR)/final.def $@ > $(ECO_PNR)/gds.log 2>&1 \
	  || (tail -30 $(ECO_PNR)/gds.log; exit 1)

# Timing of the changed layout in each mode, as the base's final reports
$(ECO_REPORTS)/eco/%/timing.rpt: $(ECO_PNR)/eco.odb flow/report.tcl constraints/%.sdc
	REPORT_STAGE=eco REPORT_SDC=constraints/$*.sdc RESULTS_DIR=$(ECO_PNR) REPORTS_DIR=$(ECO_REPORTS) \
	REPORT_DRC=$(ECO_REPORTS)/eco_drc.rpt \
	  $(PNR) flow/report.tcl > $(ECO_PNR)/report_$*.log 2>&1 || (tail -30 $(ECO_PNR)/report_$*.log; exit 1)

$(ECO_PNR)/final.png: $(ECO_PNR)/final.def flow/image.tcl
	IMAGE_DEF=$(ECO_PNR)/final.def IMAGE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -no_splash -exit flow/image.tcl > $(ECO_PNR)/image.log 2>&1 \
	  || (tail -30 $(ECO_PNR)/image.log; exit 1)

# The floorplan picture with the clusters whose spares the ECO uses marked
$(ECO_PNR)/floorplan.png: $(ECO_PNR)/final.def flow/image_floorplan.tcl
	IMAGE_DEF=$(ECO_PNR)/final.def IMAGE_PNG=$@ IMAGE_USED=$(ECO_REPORTS)/spares_used.txt \
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -no_splash -exit flow/image_floorplan.tcl \
	  > $(ECO_PNR)/image_floorplan.log 2>&1 || (tail -30 $(ECO_PNR)/image_floorplan.log; exit 1)

# ----------------------------------------------------------------------------
# Checks and sign-off
# ----------------------------------------------------------------------------

# The project's checks on the changed layout, with the spares in use named
ECO_CHECKS = $(ECO_DIR)/checks

eco-checks: $(ECO_PNR)/eco.odb
	$(MAKE) checks CHECKS_DB=$(ECO_PNR)/eco.odb CHECKS_DIR=$(ECO_CHECKS) \
	  SPARES_USED=$(ECO_REPORTS)/spares_used.txt RESET_FILES="$(ECO_FILES)"

# Slow pins of the ECO layout by cause, from the slew report of its
# sign-off at SS in the functional mode. It is a diagnosis of a miss, so a
# report with no slow pin fails it as well as a missing one.
ECO_SLOW_PINS = $(ECO_DIR)/slow_pins.txt

eco-diagnose:
	DIAGNOSE_DB=$(ECO_PNR)/eco.odb DIAGNOSE_SLEW_REPORT=$(ECO_DIR)/signoff/timing/func/SS/max_slew.rpt \
	DIAGNOSE_TABLE=$(ECO_SLOW_PINS) $(PNR) flow/eco_diagnose.tcl > $(ECO_DIR)/diagnose.log 2>&1 \
	  || (tail -5 $(ECO_DIR)/diagnose.log; exit 1)
	@grep -E '^(Pins over|Class)' $(ECO_DIR)/diagnose.log

.PHONY: eco-patch eco-layout eco-checks eco eco-signoff eco-diagnose eco-power-1100

eco-patch: $(ECO_PATCH)/gates.txt
eco-layout: $(ECO_PNR)/aaf.gds $(foreach mode,$(FINAL_MODES),$(ECO_REPORTS)/eco/$(mode)/timing.rpt) \
            $(ECO_PNR)/floorplan.png
eco: eco-layout

# The ECO's sign-off after the base's, with the same flags, so that a
# release run holds it to the release bars and a recording run writes its
# rows of the record
ECO_SIGNOFF_FLAGS ?= $(SIGNOFF_FLAGS)

eco-signoff: eco-layout
	@status=0; \
	$(MAKE) eco-views || status=1; \
	$(MAKE) eco-checks || status=1; \
	$(MAKE) eco-check-views || status=1; \
	$(SIGNOFF) run signoff/aaf_eco.toml $(ECO_SIGNOFF_FLAGS) --out $(ECO_DIR)/signoff || status=1; \
	$(MAKE) eco-liberty-gap || status=1; \
	$(MAKE) eco-port-moves || status=1; \
	exit $$status

# The power group on the ECO layout with clk at 909 ps, from copies of the
# patched design file and constraints, as make power-1100 runs it on the base
ECO_MISSION_DIR = $(ECO_DIR)/power_1100
ECO_MISSION_RUN = $(ECO_DIR)/signoff_power_1100

eco-power-1100: $(ECO_DIR)/src.done
	$(PERIOD_COPY) --design $(ECO_DESIGN) --constraints $(ECO_SRC)/constraints --out $(ECO_MISSION_DIR)
	$(SIGNOFF) run signoff/aaf_eco.toml --only power -j $(NUM_CORES) --out $(ECO_MISSION_RUN) \
	  -D design=$(ECO_MISSION_DIR)/design.json -D constraints=$(ECO_MISSION_DIR)/constraints
	$(POWER_FIGURES) $(ECO_MISSION_RUN)/report.json --beside $(ECO_DIR)/signoff/report.json

include eco/eco_views.mk
