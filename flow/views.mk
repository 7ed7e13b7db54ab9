# ------------------------------------------------------------------------------
# views.mk  Views of the routed block and their checks
# ------------------------------------------------------------------------------

VIEWS_DIR        = $(BUILD_DIR)/views
VIEWS_SRC        = $(VIEWS_DIR)/src
VIEWS_LOG        = $(VIEWS_DIR)/logs
VIEWS_COMMITTED  = $(VIEWS_FOLDER)
VIEWS_THREADS    = 4
VIEWS_MAKEFILE  := $(firstword $(MAKEFILE_LIST))

# ==============================================================================
# Corners and modes
# ==============================================================================
# The model is of the functional mode, one corner a session, each under its
# own grade role
VIEWS_CORNERS    = SS TT FF
VIEWS_ROLE_SS    = slow
VIEWS_ROLE_TT    = typical
VIEWS_ROLE_FF    = fast
VIEWS_MODES      = func shift
VIEWS_MODEL_MODE = func

# Output load of the port environment (constraints/aaf_ports.tcl): the wire
# to the neighbouring port cell and that cell's pin
PORT_WIRE_FF    := $(shell sed -n 's/^set port_wire_cap  *//p' constraints/aaf_ports.tcl)
PORT_CELL_FF    := $(shell sed -n 's/^set port_cell_cap  *//p' constraints/aaf_ports.tcl)
VIEWS_LOAD_FF   := $(shell python3 -c 'print(round($(PORT_WIRE_FF) + $(PORT_CELL_FF), 3))' 2>/dev/null)
VIEWS_TOLERANCE  = 1.0

# Capacitance limit of a data input pin (fF), which the fixed BUFx4 at each
# port keeps (doc/spec.rst, port boundary)
VIEWS_PIN_CAP    = 1.5

# Bounds of the models against the sign-off's own timing (ps): no arc may
# be optimistic, nor pessimistic by more than this
LIBERTY_GAP_PESSIMISM = 10

# ==============================================================================
# Inputs
# ==============================================================================
# The routed database is copied first, so that a new layout written
# meanwhile cannot mix with this one. Nothing here depends on the layout
# targets, so that make never rebuilds the layout from a view. Another
# layout, such as the ECO's (eco/eco_views.mk), is taken by setting
# VIEWS_RESULTS, VIEWS_DB_NAME, VIEWS_DIR and VIEWS_COMMITTED on the make
# command line.
VIEWS_RESULTS    = $(RESULTS_DIR)
VIEWS_DB_NAME    = 12_repair.odb
VIEWS_INPUTS     = $(VIEWS_RESULTS)/$(VIEWS_DB_NAME) $(VIEWS_RESULTS)/final.def $(VIEWS_RESULTS)/aaf.gds
VIEWS_DB         = $(VIEWS_SRC)/$(VIEWS_DB_NAME)
VIEWS_DEF        = $(VIEWS_SRC)/final.def
VIEWS_RUN        = $(PNR)

# Extraction and port timing run in the sign-off's timer, on the routed DEF
VIEWS_TIMER      = $(OPENROAD) -no_init -no_splash -threads $(VIEWS_THREADS) -exit

VIEWS_TARGETS    = views views-src views-sdc views-spef views-layout views-clock-layers views-spares \
                   $(addprefix views-model-,$(VIEWS_CORNERS)) check-views check-liberty check-lef \
                   $(addprefix check-liberty-,$(VIEWS_CORNERS)) liberty-gap $(addprefix liberty-gap-,$(VIEWS_CORNERS)) \
                   input-wire $(addprefix input-wire-,$(VIEWS_CORNERS))
$(VIEWS_TARGETS): NUM_CORES = $(VIEWS_THREADS)

views-src:
	@mkdir -p $(VIEWS_SRC) $(VIEWS_LOG)
	@for file in $(VIEWS_INPUTS); do \
	  [ -f $$file ] || { echo "FAIL views: no routed input '$$file'"; exit 1; }; \
	  cp -p -u $$file $(VIEWS_SRC)/; \
	done

# ==============================================================================
# Constraints
# ==============================================================================
views-sdc:
	@mkdir -p $(VIEWS_DIR)/sdc
	@for mode in $(VIEWS_MODES); do \
	  tclsh flow/views_sdc.tcl constraints/aaf_$$mode.sdc $(VIEWS_DIR)/sdc/aaf_$$mode.sdc || exit 1; \
	done
	tclsh flow/views_sdc.tcl constraints/aaf_$(VIEWS_MODEL_MODE).sdc $(VIEWS_DIR)/sdc/model_$(VIEWS_MODEL_MODE).sdc model

# ==============================================================================
# Parasitics
# ==============================================================================
# The routed DEF is extracted with the platform's rules and via resistances,
# as sign-off extracts the final layout, to keep the views independent of
# any sign-off run in build/. One file serves every corner, as sign-off has
# a single RC corner.
views-spef: views-src
	@mkdir -p $(VIEWS_DIR)/spef $(VIEWS_LOG)
	@rm -f $(VIEWS_DIR)/spef/*
	VIEWS_DEF=$(VIEWS_DEF) VIEWS_SPEF=$(VIEWS_DIR)/spef/aaf.spef \
	  $(VIEWS_TIMER) flow/views_extract.tcl > $(VIEWS_LOG)/extract.log 2>&1 \
	  || { tail -20 $(VIEWS_LOG)/extract.log; echo "FAIL views: extraction"; exit 1; }
	@for corner in $(VIEWS_CORNERS); do ln -f $(VIEWS_DIR)/spef/aaf.spef $(VIEWS_DIR)/spef/aaf_$$corner.spef; done
	@rm $(VIEWS_DIR)/spef/aaf.spef

# ==============================================================================
# Layout views
# ==============================================================================
# The GDS is the flow's own, which DRC and LVS read, linked and never rebuilt
views-layout: views-src
	VIEWS_DB=$(VIEWS_DB) VIEWS_NETLIST=$(VIEWS_DIR)/aaf.v VIEWS_PG_NETLIST=$(VIEWS_DIR)/aaf.pg.v \
	  VIEWS_LEF=$(VIEWS_DIR)/aaf.lef $(VIEWS_RUN) flow/views_layout.tcl > $(VIEWS_LOG)/layout.log 2>&1 \
	  || { tail -20 $(VIEWS_LOG)/layout.log; echo "FAIL views: netlists and LEF"; exit 1; }
	@tail -1 $(VIEWS_LOG)/layout.log
	ln -f $(VIEWS_SRC)/aaf.gds $(VIEWS_DIR)/aaf.gds

# The clock layer report of this DEF. The check's verdict is its own
# business, so only a missing report fails here.
views-clock-layers: views-src
	@rm -f $(VIEWS_DIR)/clock_layers.rpt
	-@python3 scripts/checks/clock_layers.py $(VIEWS_SRC)/final.def --report $(VIEWS_DIR)/clock_layers.rpt \
	  --min $(MIN_TRUNK_SHARE_PCT) --clocks $(CLOCK_NAMES) > $(VIEWS_LOG)/clock_layers.log 2>&1
	@grep -h '^\(PASS\|FAIL\) clock_layers' $(VIEWS_LOG)/clock_layers.log
	@[ -s $(VIEWS_DIR)/clock_layers.rpt ] || { echo "FAIL views: no clock layer report"; exit 1; }

# The spare cells with their places and clocks, for changes in the metal
# layers alone
views-spares: views-src
	@mkdir -p $(VIEWS_LOG)
	python3 scripts/spare_map.py $(VIEWS_SRC)/final.def --lef $(CELL_LEFS) --output $(VIEWS_DIR)/aaf_spares.txt \
	  > $(VIEWS_LOG)/spares.log 2>&1 || { cat $(VIEWS_LOG)/spares.log; echo "FAIL views: spare map"; exit 1; }
	@tail -1 $(VIEWS_LOG)/spares.log

# ==============================================================================
# Timing models
# ==============================================================================
# The ports' figures come first, from a session of their own in the
# sign-off's timer on the routed DEF, because the router's timer left the
# models up to 11 ps optimistic against the sign-off (tools/README.rst). The
# model's session in the router then moves each table onto them.
define views_model
views-model-$(1): views-src views-sdc views-spef
	@mkdir -p $(VIEWS_DIR)/ports
	@[ -n "$(VIEWS_LOAD_FF)" ] || { echo "FAIL views: no output load in constraints/aaf_ports.tcl"; exit 1; }
	VIEWS_CORNER=$(1) VIEWS_ROLE=$(VIEWS_ROLE_$(1)) VIEWS_DEF=$(VIEWS_DEF) \
	  VIEWS_SPEF=$(VIEWS_DIR)/spef/aaf_$(1).spef VIEWS_SDC=$(VIEWS_DIR)/sdc/model_$(VIEWS_MODEL_MODE).sdc \
	  VIEWS_PORTS=$(VIEWS_DIR)/ports/aaf_$(1).tsv $$(VIEWS_TIMER) flow/views_ports.tcl > $(VIEWS_LOG)/ports_$(1).log 2>&1 \
	  || { tail -20 $(VIEWS_LOG)/ports_$(1).log; echo "FAIL views: port checks at $(1)"; exit 1; }
	VIEWS_CORNER=$(1) VIEWS_ROLE=$(VIEWS_ROLE_$(1)) VIEWS_DB=$(VIEWS_DB) VIEWS_LOAD=$(VIEWS_LOAD_FF) \
	  VIEWS_SPEF=$(VIEWS_DIR)/spef/aaf_$(1).spef VIEWS_SDC=$(VIEWS_DIR)/sdc/model_$(VIEWS_MODEL_MODE).sdc \
	  VIEWS_PORTS=$(VIEWS_DIR)/ports/aaf_$(1).tsv VIEWS_MODEL=$(VIEWS_DIR)/aaf_$(1).lib \
	  $$(VIEWS_RUN) flow/views_timing.tcl > $(VIEWS_LOG)/model_$(1).log 2>&1 \
	  || { tail -20 $(VIEWS_LOG)/model_$(1).log; echo "FAIL views: model at $(1)"; exit 1; }
	@grep -h '^worst slack\|offsets' $(VIEWS_LOG)/model_$(1).log | sed 's/^/$(1) /'
endef
$(foreach corner,$(VIEWS_CORNERS),$(eval $(call views_model,$(corner))))

# ==============================================================================
# Inputs at the pin
# ==============================================================================
# The port budgets count at the pin, where the constraints' driving cell
# adds its delay after them. Each data input is timed on the routed block
# both ways, at every corner, and the figures are printed.
INPUT_WIRE_DIR = $(VIEWS_DIR)/input_wire

define input_wire
input-wire-$(1): views-src views-sdc views-spef
	@mkdir -p $(INPUT_WIRE_DIR)
	@PORT_CORNER=$(1) PORT_ROLE=$(VIEWS_ROLE_$(1)) PORT_SDC=$(VIEWS_DIR)/sdc/aaf_$(VIEWS_MODEL_MODE).sdc \
	  PORT_SPEF=$(VIEWS_DIR)/spef/aaf_$(1).spef PORT_OUT=$(INPUT_WIRE_DIR)/$(1) VIEWS_DEF=$(VIEWS_DEF) \
	  $$(VIEWS_TIMER) scripts/input_wire.tcl > $(INPUT_WIRE_DIR)/$(1).log 2>&1 \
	  || { tail -20 $(INPUT_WIRE_DIR)/$(1).log; echo "FAIL input_wire $(1)"; exit 1; }
	@grep '^$(1) ' $(INPUT_WIRE_DIR)/$(1).log
endef
$(foreach corner,$(VIEWS_CORNERS),$(eval $(call input_wire,$(corner))))

input-wire: $(addprefix input-wire-,$(VIEWS_CORNERS))

# ==============================================================================
# Targets
# ==============================================================================
.PHONY: views views-src views-sdc views-spef views-layout views-clock-layers views-spares views-update \
        check-views check-liberty check-lef $(addprefix views-model-,$(VIEWS_CORNERS)) \
        liberty-gap $(addprefix liberty-gap-,$(VIEWS_CORNERS)) input-wire $(addprefix input-wire-,$(VIEWS_CORNERS))

views: views-src views-sdc views-spef views-layout views-clock-layers views-spares \
       $(addprefix views-model-,$(VIEWS_CORNERS))
	@ls $(VIEWS_DIR)

# Copies the built LEF, Liberty and spare map into the repository, for a commit
views-update:
	@mkdir -p $(VIEWS_COMMITTED)
	cp $(VIEWS_DIR)/aaf.lef $(addprefix $(VIEWS_DIR)/aaf_,$(addsuffix .lib,$(VIEWS_CORNERS))) \
	  $(VIEWS_DIR)/aaf_spares.txt $(VIEWS_COMMITTED)/

# ==============================================================================
# Checks of the views
# ==============================================================================
# Each check is judged by its PASS line as well as by its exit status
VIEWS_JUDGE = set -o pipefail; $(1) 2>&1 | tee $(2); \
  status=$$?; grep -q '^PASS ' $(2) && [ $$status -eq 0 ] || { \
    grep -q '^FAIL ' $(2) || echo "FAIL $(3) did not finish, see $(2)"; exit 1; }

# The routed block is timed in the model's own timer, on the functional
# mode's constraints with the port environment of constraints/aaf_ports.tcl
LIBERTY_CHECK_SDC = constraints/aaf_$(VIEWS_MODEL_MODE).sdc
LIBERTY_CHECK_DEF = $(VIEWS_DEF)

define liberty_check
check-liberty-$(1):
	@mkdir -p $(VIEWS_DIR)/checks
	@[ -f $(LIBERTY_CHECK_DEF) ] || { echo "FAIL liberty_check $(1): no DEF $(LIBERTY_CHECK_DEF)"; exit 1; }
	@[ -n "$(VIEWS_LOAD_FF)" ] || { echo "FAIL liberty_check $(1): no output load in constraints/aaf_ports.tcl"; exit 1; }
	@CHECK_CORNER=$(1) CHECK_ROLE=$(VIEWS_ROLE_$(1)) VIEWS_DEF=$(LIBERTY_CHECK_DEF) \
	  CHECK_SPEF=$(VIEWS_DIR)/spef/aaf_$(1).spef CHECK_SDC=$(LIBERTY_CHECK_SDC) \
	  CHECK_FIGURES=$(VIEWS_DIR)/checks/figures_$(1).tsv $$(VIEWS_TIMER) scripts/checks/liberty_check.tcl \
	  > $(VIEWS_DIR)/checks/figures_$(1).log 2>&1 \
	  || { tail -20 $(VIEWS_DIR)/checks/figures_$(1).log; echo "FAIL liberty_check $(1): routed timing"; exit 1; }
	@$$(call VIEWS_JUDGE,python3 scripts/checks/liberty_check.py $(VIEWS_DIR)/aaf_$(1).lib \
	  $(VIEWS_DIR)/checks/figures_$(1).tsv --corner $(1) --load $(VIEWS_LOAD_FF) --tolerance $(VIEWS_TOLERANCE) \
	  --outline $(LIBERTY_CHECK_DEF) --pin-cap $(VIEWS_PIN_CAP),\
	  $(VIEWS_DIR)/checks/liberty_$(1).log,liberty_check)
endef
$(foreach corner,$(VIEWS_CORNERS),$(eval $(call liberty_check,$(corner))))

check-liberty:
	@status=0; for corner in $(VIEWS_CORNERS); do \
	  $(MAKE) --no-print-directory -f $(VIEWS_MAKEFILE) check-liberty-$$corner || status=1; done; exit $$status

LEF_CHECK_LEF ?= $(VIEWS_DIR)/aaf.lef
LEF_CHECK_DEF ?= $(VIEWS_SRC)/final.def

check-lef:
	@mkdir -p $(VIEWS_DIR)/checks
	@$(call VIEWS_JUDGE,python3 scripts/checks/lef_check.py $(LEF_CHECK_LEF) $(LEF_CHECK_DEF),\
	  $(VIEWS_DIR)/checks/lef.log,lef_check)

# ==============================================================================
# Models against a sign-off run
# ==============================================================================
# Each model's port figures against the sign-off's own timing of the same
# layout, on its database, SPEF and effective SDC, in the sign-off's own
# timer. An arc that is optimistic, or pessimistic by more than
# LIBERTY_GAP_PESSIMISM, fails.
LIBERTY_GAP_RUN  ?= build/signoff/$(LEVEL)
LIBERTY_GAP_MODE  = $(VIEWS_MODEL_MODE)

define liberty_gap
liberty-gap-$(1):
	@mkdir -p $(VIEWS_DIR)/checks
	@rm -f $(VIEWS_DIR)/checks/signoff_$(1).tsv $(VIEWS_DIR)/checks/liberty_gap_$(1).tsv
	@[ -n "$(VIEWS_LOAD_FF)" ] || { echo "FAIL liberty_signoff $(1): no output load in constraints/aaf_ports.tcl"; exit 1; }
	@for file in $(LIBERTY_GAP_RUN)/report.json $(LIBERTY_GAP_RUN)/layout/final.odb \
	    $(LIBERTY_GAP_RUN)/parasitics/$(1).spef $(addprefix $(LIBERTY_GAP_RUN)/timing/$(LIBERTY_GAP_MODE)/$(1)/,sta.tcl effective.sdc) \
	    $(VIEWS_DIR)/aaf_$(1).lib $(VIEWS_SRC)/final.def; do \
	  [ -f $$$$file ] || { echo "FAIL liberty_signoff $(1): no input '$$$$file'"; exit 1; }; \
	done
	@GAP_RUN=$(LIBERTY_GAP_RUN) GAP_MODE=$(LIBERTY_GAP_MODE) GAP_CORNER=$(1) \
	  GAP_FIGURES=$(VIEWS_DIR)/checks/signoff_$(1).tsv $$(VIEWS_TIMER) scripts/checks/liberty_signoff.tcl \
	  > $(VIEWS_DIR)/checks/signoff_$(1).log 2>&1 \
	  || { tail -20 $(VIEWS_DIR)/checks/signoff_$(1).log; echo "FAIL liberty_signoff $(1): sign-off timing"; exit 1; }
	@$$(call VIEWS_JUDGE,python3 scripts/checks/liberty_signoff.py $(VIEWS_DIR)/aaf_$(1).lib \
	  $(VIEWS_DIR)/checks/signoff_$(1).tsv --corner $(1) --load $(VIEWS_LOAD_FF) \
	  --pessimism $(LIBERTY_GAP_PESSIMISM) --report $(LIBERTY_GAP_RUN)/report.json --design $(VIEWS_SRC)/final.def \
	  $(if $(LIBERTY_GAP_DEF),--run-def $(LIBERTY_GAP_DEF)) \
	  --table $(VIEWS_DIR)/checks/liberty_gap_$(1).tsv,$(VIEWS_DIR)/checks/liberty_gap_$(1).log,liberty_signoff)
endef
$(foreach corner,$(VIEWS_CORNERS),$(eval $(call liberty_gap,$(corner))))

liberty-gap:
	@status=0; for corner in $(VIEWS_CORNERS); do \
	  $(MAKE) --no-print-directory -f $(VIEWS_MAKEFILE) liberty-gap-$$corner || status=1; done; \
	[ $$status -eq 0 ] || exit 1; \
	cat $(addprefix $(VIEWS_DIR)/checks/liberty_gap_,$(addsuffix .tsv,$(VIEWS_CORNERS))) \
	  | awk '!/^#/ || !seen[$$0]++' > $(VIEWS_DIR)/checks/liberty_gap.tsv; \
	head -1 $(VIEWS_DIR)/checks/liberty_gap.tsv; \
	tail -n +2 $(VIEWS_DIR)/checks/liberty_gap.tsv | sed 's/^# //' | column -t -s "$$(printf '\t')"

check-views:
	@status=0; \
	$(MAKE) --no-print-directory -f $(VIEWS_MAKEFILE) check-lef || status=1; \
	$(MAKE) --no-print-directory -f $(VIEWS_MAKEFILE) check-liberty || status=1; \
	exit $$status

# ------------------------------------------------------------------------------
# Port timing against an earlier release
# ------------------------------------------------------------------------------
# The committed models against those of the release named, read from its
# commit, as the integration notes quote them. Each build compares with its
# own folder of that release.
PREVIOUS_RELEASE ?= d21d346
PREVIOUS_VIEWS    = $(VIEWS_DIR)/previous

.PHONY: release-port-moves

release-port-moves:
	@rm -rf $(PREVIOUS_VIEWS) && mkdir -p $(PREVIOUS_VIEWS)
	@for corner in $(VIEWS_CORNERS); do \
	  git show $(PREVIOUS_RELEASE):$(VIEWS_COMMITTED)/aaf_$$corner.lib > $(PREVIOUS_VIEWS)/aaf_$$corner.lib || exit 1; \
	done
	python3 scripts/liberty_compare.py $(PREVIOUS_VIEWS) $(VIEWS_COMMITTED) --corners $(VIEWS_CORNERS) \
	  --output $(VIEWS_DIR)/release_port_moves.txt

# The compact derivative's committed models against the notched block's,
# port by port, as the integration notes quote them
COMPACT_PORT_MOVES = build/compact/views/port_moves.txt

.PHONY: compact-port-moves

compact-port-moves:
	@mkdir -p $(dir $(COMPACT_PORT_MOVES))
	python3 scripts/liberty_compare.py views views/compact --corners $(VIEWS_CORNERS) \
	  --output $(COMPACT_PORT_MOVES)
