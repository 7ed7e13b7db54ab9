# ------------------------------------------------------------------------------
# checks.mk  Layout, scan and reset checks beside sign-off
# ------------------------------------------------------------------------------

CHECKS_DIR         ?= $(BUILD_DIR)/checks
CHECKS_THREADS      = 4

# ==============================================================================
# Limits
# ==============================================================================
MAX_CLOCK_SKEW_PS   = 80
MAX_INSERTION_PS    = 350
MAX_CLOCK_SLEW_PS   = 60
MIN_TRUNK_SHARE_PCT = 90
MAX_SLVT_PCT        = 25
MAX_SPARE_SPREAD_UM = 5

# ==============================================================================
# Inputs
# ==============================================================================
# The newest layout database that exists, routed first
CHECKS_DB_CHOICES   = 12_repair.odb 11_route.odb 10_post_cts.odb 9_cts.odb 8_groute.odb 7_place.odb
CHECKS_DB          ?= $(firstword $(wildcard $(addprefix $(RESULTS_DIR)/,$(CHECKS_DB_CHOICES))))
CHECKS_NAME         = $(basename $(notdir $(CHECKS_DB)))
CHECKS_DEF         ?= $(CHECKS_DIR)/$(CHECKS_NAME).def
CHECKS_NETLIST     ?= $(CHECKS_DIR)/$(CHECKS_NAME).v
CHECKS_SPEF        ?=

CLOCK_SDC          ?= constraints/aaf_func.sdc
CLOCK_NAMES        ?= clk map_clk
LAYER_REPORT       ?= $(CHECKS_DIR)/clock_layers.rpt
SLVT_DESIGN        ?= $(CHECKS_DEF)
RESET_FILES        ?= $(RTL_FILES)
CAPTURE_DESIGN     ?= design.json
CAPTURE_RUN        ?= +test=stalls
MACRO_MODELS        = $(wildcard models/fakeram7_*.sv)
SLOW_LIBERTY        = $(foreach vt,$(ASAP7_USE_VT),'$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*')
CELL_LEFS           = $(foreach vt,$(patsubst %VT,%,$(ASAP7_USE_VT)),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                      $(ADDITIONAL_LEFS)
SPARES_REPORT      ?= $(CHECKS_DIR)/spares.rpt
# Spares that an ECO took into use, one name a line, for a layout after it
SPARES_USED        ?=

CHECK_TARGETS       = check-clock-tree check-clock-layers check-scan-shift check-reset-x \
                      check-late-capture check-slvt check-spares check-layout

.PHONY: checks checks-always $(CHECK_TARGETS)

$(CHECK_TARGETS) $(CHECKS_DIR)/$(CHECKS_NAME).def: NUM_CORES = $(CHECKS_THREADS)

# ==============================================================================
# DEF and netlist of the database
# ==============================================================================
# The layout databases are read here and never made. Nothing below depends
# on them, because make would otherwise rebuild the layout from a check.
# The export is redone by date instead.
$(CHECKS_DIR)/$(CHECKS_NAME).def: checks-always
	@[ -f "$(CHECKS_DB)" ] || { echo "FAIL no layout database '$(CHECKS_DB)'"; exit 1; }
	@mkdir -p $(CHECKS_DIR)
	@if [ ! -f $@ ] || [ $(CHECKS_DB) -nt $@ ]; then \
	  CHECKS_DB=$(CHECKS_DB) EXPORT_DEF=$@.part EXPORT_NETLIST=$(CHECKS_DIR)/$(CHECKS_NAME).v \
	  $(PNR) scripts/checks/export.tcl > $(CHECKS_DIR)/export.log 2>&1 \
	  || { tail -20 $(CHECKS_DIR)/export.log; echo "FAIL export of $(CHECKS_DB)"; exit 1; }; \
	  mv $@.part $@; \
	fi

$(CHECKS_DIR)/$(CHECKS_NAME).v: $(CHECKS_DIR)/$(CHECKS_NAME).def

# ==============================================================================
# Checks
# ==============================================================================
# A crash that still exits 0 must not pass, so each check is judged by its
# own PASS line as well as by its exit status. The console shows the check's
# own lines from its title on, and the log keeps the rest.
CHECK_LOG = $(CHECKS_DIR)/$(CHECK_NAME).log
JUDGE = @mkdir -p $(CHECKS_DIR); set -o pipefail; \
  $(CHECK_COMMAND) 2>&1 | tee $(CHECK_LOG) | awk '/^$(CHECK_NAME) /{on = 1} (on && !/^\[/) || /^(PASS|FAIL) /'; \
  status=$$?; \
  if [ $$status -ne 0 ] || ! grep -q '^PASS $(CHECK_NAME) ' $(CHECK_LOG); then \
    grep -q '^FAIL $(CHECK_NAME) ' $(CHECK_LOG) || echo "FAIL $(CHECK_NAME) did not finish, see $(CHECK_LOG)"; \
    exit 1; \
  fi

check-clock-tree: CHECK_NAME = clock_tree
check-clock-tree: CHECK_COMMAND = CLOCK_DB=$(CHECKS_DB) CLOCK_SDC=$(CLOCK_SDC) \
  CLOCK_SPEF=$(CHECKS_SPEF) CLOCK_EXTRACTED=$(CHECKS_DIR)/$(CHECKS_NAME).spef \
  CLOCK_NAMES="$(CLOCK_NAMES)" CLOCK_MAX_SKEW=$(MAX_CLOCK_SKEW_PS) \
  CLOCK_MAX_INSERTION=$(MAX_INSERTION_PS) CLOCK_MAX_SLEW=$(MAX_CLOCK_SLEW_PS) \
  $(PNR) scripts/checks/clock_tree.tcl
check-clock-tree:
	$(JUDGE)

check-clock-layers: CHECK_NAME = clock_layers
check-clock-layers: CHECK_COMMAND = python3 scripts/checks/clock_layers.py $(CHECKS_DEF) \
  --report $(LAYER_REPORT) --min $(MIN_TRUNK_SHARE_PCT) --clocks $(CLOCK_NAMES)
check-clock-layers: $(CHECKS_DEF)
	$(JUDGE)

check-scan-shift: CHECK_NAME = scan_shift
check-scan-shift: CHECK_COMMAND = python3 scripts/checks/scan_shift.py --netlist $(CHECKS_NETLIST) \
  --liberty $(SLOW_LIBERTY) --models $(MACRO_MODELS) --simulator '$(SIM_CHECK)' \
  --work $(CHECKS_DIR)/scan_shift
check-scan-shift: $(CHECKS_NETLIST)
	$(JUDGE)

check-reset-x: CHECK_NAME = reset_x
check-reset-x: CHECK_COMMAND = python3 scripts/checks/reset_x.py --files $(RESET_FILES) \
  --models $(wildcard models/*.sv) --simulator '$(SIM_CHECK)' --work $(CHECKS_DIR)/reset_x
check-reset-x:
	$(JUDGE)

# The stall run is used because a late read in the line store shows only
# while the stream is held at the end of a word
check-late-capture: CHECK_NAME = late_capture
check-late-capture: CHECK_COMMAND = python3 scripts/checks/late_capture.py --design $(CAPTURE_DESIGN) \
  --run $(CAPTURE_RUN) --models $(wildcard models/*.sv) --simulator '$(SIM_CHECK)' \
  --work $(CHECKS_DIR)/late_capture
check-late-capture:
	$(JUDGE)

check-slvt: CHECK_NAME = slvt_share
check-slvt: CHECK_COMMAND = python3 scripts/checks/slvt_share.py $(SLVT_DESIGN) --max $(MAX_SLVT_PCT)
check-slvt: $(SLVT_DESIGN)
	$(JUDGE)

check-spares: CHECK_NAME = spares
check-spares: CHECK_COMMAND = python3 scripts/checks/spares.py $(CHECKS_DEF) --lef $(CELL_LEFS) \
  --cells $(SPARE_CELLS) --dense-cells $(SPARE_DENSE_CELLS) --tie $(SPARE_TIE) --reach $(SPARE_REACH) \
  --spread $(MAX_SPARE_SPREAD_UM) --spacing $(SPARE_SPACING) \
  --report $(SPARES_REPORT) $(if $(SPARES_USED),--used $(SPARES_USED))
check-spares: $(CHECKS_DEF)
	$(JUDGE)

# Utilization on the notched core and chain balance, from the floorplan check
check-layout: $(CHECKS_DEF)
	@$(MAKE) --no-print-directory check-def CHECK_DEF=$(CHECKS_DEF) CHECK_STAGE=placed

# Every check reads the same database, even if a newer one appears meanwhile
checks:
	@status=0; for target in $(CHECK_TARGETS); do \
	  $(MAKE) --no-print-directory $$target CHECKS_DB=$(CHECKS_DB) || status=1; done; exit $$status

# ==============================================================================
# Power profile
# ==============================================================================
# Power of a sign-off run by memory kind, unit and cell class. The target
# has no prerequisites, so it never starts the layout, and POWER_DEF must be
# the routed DEF of the layout that the run signed off.
POWER_RUN          ?= build/signoff/$(LEVEL)
POWER_DEF          ?= $(RESULTS_DIR)/final.def
POWER_LIMITS       ?= signoff/$(LEVEL).limits.toml
POWER_PROFILE      ?= $(CHECKS_DIR)/power_profile.rst

.PHONY: power-profile

power-profile: CHECK_NAME = power_profile
power-profile: CHECK_COMMAND = python3 scripts/power_profile.py $(POWER_RUN) --def $(POWER_DEF) \
  --limits $(POWER_LIMITS) --output $(POWER_PROFILE)
power-profile:
	$(JUDGE)
