# ------------------------------------------------------------------------------
# flow.mk  Layout stages from the netlist to the GDS
# ------------------------------------------------------------------------------

include flow/config.mk

OPENROAD   ?= openroad
STAMPS     ?= $(BUILD_DIR)/stamps
PNR_COMMON  = flow/config.mk flow/outline_$(OUTLINE).mk flow/load.tcl flow/timing.tcl $(SDC_FILE) $(GRADE_FILE) constraints/aaf_ports.tcl

# ==============================================================================
# Stages
# ==============================================================================
# Each stage reads the database of the one before and writes its own. Its
# stamp holds the digest of its script, that database and the common files,
# so a stage is redone only when one of them changes.
define pnr_stage
STAMP_pnr_$(1) = flow/$(2).tcl $(3) $(PNR_COMMON)
$(STAMPS)/pnr_$(1).sha: | $(3)
$(RESULTS_DIR)/$(1).odb: $(STAMPS)/pnr_$(1).sha
	@mkdir -p $(LOG_DIR) $(REPORTS_DIR)
	$(PNR) flow/$(2).tcl > $(LOG_DIR)/$(1).log 2>&1 || (tail -30 $(LOG_DIR)/$(1).log; exit 1)
endef

$(eval $(call pnr_stage,1_floorplan,floorplan,$(SYNTH_NETLIST_FILES)))
$(eval $(call pnr_stage,2_scan_swap,scan_swap,$(RESULTS_DIR)/1_floorplan.odb))
$(eval $(call pnr_stage,3_macros,macros,$(RESULTS_DIR)/2_scan_swap.odb))
$(eval $(call pnr_stage,4_pdn,pdn,$(RESULTS_DIR)/3_macros.odb))
$(eval $(call pnr_stage,5_pins,pins,$(RESULTS_DIR)/4_pdn.odb flow/boundary.tcl))
$(eval $(call pnr_stage,6_stitch,scan_stitch,$(RESULTS_DIR)/5_pins.odb flow/scan_chains.tcl flow/boundary.tcl))
$(eval $(call pnr_stage,6_spares,spares,$(RESULTS_DIR)/6_stitch.odb flow/scan_chains.tcl flow/boundary.tcl))
$(eval $(call pnr_stage,7_place,place,$(RESULTS_DIR)/6_spares.odb flow/scan_chains.tcl flow/fanout_trees.tcl flow/boundary.tcl))
$(eval $(call pnr_stage,8_groute,groute,$(RESULTS_DIR)/7_place.odb))
$(eval $(call pnr_stage,9_cts,cts,$(RESULTS_DIR)/7_place.odb flow/clock_skew.tcl tools/tools.mk))
$(eval $(call pnr_stage,10_post_cts,post_cts,$(RESULTS_DIR)/9_cts.odb flow/clock_skew.tcl flow/repair.tcl flow/scan_chains.tcl flow/boundary.tcl $(FLOW_SDC_FILE) tools/tools.mk))
$(eval $(call pnr_stage,11_route,route,$(RESULTS_DIR)/10_post_cts.odb flow/repair.tcl flow/clock_trunk.tcl $(FLOW_SDC_FILE) tools/tools.mk $(PNR_HOOKS)))
$(eval $(call pnr_stage,12_repair,route_repair,$(RESULTS_DIR)/11_route.odb $(RESULTS_DIR)/11_route.spef flow/repair.tcl $(FLOW_SDC_FILE) tools/tools.mk))

# ==============================================================================
# Reports, pictures and checks
# ==============================================================================
STAMP_pnr_report = flow/report.tcl flow/clock_skew.tcl flow/repair.tcl $(RESULTS_DIR)/8_groute.odb $(PNR_COMMON)
$(STAMPS)/pnr_report.sha: | $(RESULTS_DIR)/8_groute.odb
$(RESULTS_DIR)/aaf.def: $(STAMPS)/pnr_report.sha
	$(PNR) flow/report.tcl > $(LOG_DIR)/9_report.log 2>&1 || (tail -30 $(LOG_DIR)/9_report.log; exit 1)

$(RESULTS_DIR)/aaf.png: flow/image.tcl $(RESULTS_DIR)/aaf.def
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -no_splash -exit flow/image.tcl \
	  > $(LOG_DIR)/image.log 2>&1 || (tail -30 $(LOG_DIR)/image.log; exit 1)

$(RESULTS_DIR)/congestion.png: flow/congestion_map.py $(RESULTS_DIR)/aaf.def
	python3 flow/congestion_map.py $(RESULTS_DIR)/8_groute.guide $(RESULTS_DIR)/aaf.def \
	  $(REPORTS_DIR)/congestion.rpt $@ $(REPORTS_DIR)/channels.rpt

# ==============================================================================
# Routed block
# ==============================================================================
KLAYOUT_PYTHON ?= $(PYTHON_EXE)
FINAL_MODES     = aaf_func aaf_shift

# Timing, markers, clocks and area of the routed block, one session a mode
define final_report
STAMP_pnr_final_$(1) = flow/report.tcl flow/clock_skew.tcl flow/repair.tcl constraints/$(1).sdc \
  $(RESULTS_DIR)/12_repair.odb $(PNR_COMMON)
$(STAMPS)/pnr_final_$(1).sha: | $(RESULTS_DIR)/12_repair.odb
$(REPORTS_DIR)/12_repair/$(1)/timing.rpt: $(STAMPS)/pnr_final_$(1).sha
	REPORT_STAGE=12_repair REPORT_SDC=constraints/$(1).sdc $(PNR) flow/report.tcl \
	  > $(LOG_DIR)/13_report_$(1).log 2>&1 || (tail -30 $(LOG_DIR)/13_report_$(1).log; exit 1)
endef
$(foreach mode,$(FINAL_MODES),$(eval $(call final_report,$(mode))))

# Files that a stage writes beside its database
$(RESULTS_DIR)/11_route.def $(RESULTS_DIR)/11_route.spef: $(RESULTS_DIR)/11_route.odb ;
$(RESULTS_DIR)/final.def: $(RESULTS_DIR)/12_repair.odb ;

STAMP_pnr_gds = flow/gds.py flow/config.mk $(RESULTS_DIR)/final.def
$(STAMPS)/pnr_gds.sha: | $(RESULTS_DIR)/final.def
$(RESULTS_DIR)/aaf.gds: $(STAMPS)/pnr_gds.sha
	$(KLAYOUT_PYTHON) flow/gds.py $(RESULTS_DIR)/final.def $@ > $(LOG_DIR)/14_gds.log 2>&1 \
	  || (tail -30 $(LOG_DIR)/14_gds.log; exit 1)
	@tail -1 $(LOG_DIR)/14_gds.log

$(RESULTS_DIR)/final.png: flow/image.tcl $(RESULTS_DIR)/final.def
	IMAGE_DEF=$(RESULTS_DIR)/final.def QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -no_splash -exit flow/image.tcl \
	  > $(LOG_DIR)/image_final.log 2>&1 || (tail -30 $(LOG_DIR)/image_final.log; exit 1)

# The pins of one port group with their buffers and registers
$(RESULTS_DIR)/final_ports.png: flow/image_ports.tcl $(RESULTS_DIR)/final.def
	IMAGE_DEF=$(RESULTS_DIR)/final.def IMAGE_AREA="$(PORT_IMAGE_AREA)" IMAGE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -no_splash -exit flow/image_ports.tcl \
	  > $(LOG_DIR)/image_ports.log 2>&1 || (tail -30 $(LOG_DIR)/image_ports.log; exit 1)

$(RESULTS_DIR)/floorplan.png: flow/image_floorplan.tcl $(RESULTS_DIR)/final.def
	IMAGE_DEF=$(RESULTS_DIR)/final.def IMAGE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -no_splash -exit flow/image_floorplan.tcl \
	  > $(LOG_DIR)/image_floorplan.log 2>&1 || (tail -30 $(LOG_DIR)/image_floorplan.log; exit 1)

.PHONY: floorplan place groute cts route repair final pnr-report check-floorplan check-def ports-image

floorplan: $(RESULTS_DIR)/5_pins.odb
place: $(RESULTS_DIR)/7_place.odb
groute: $(RESULTS_DIR)/8_groute.odb
cts: $(RESULTS_DIR)/10_post_cts.odb
route: $(RESULTS_DIR)/11_route.odb
repair: $(RESULTS_DIR)/12_repair.odb
final: $(RESULTS_DIR)/aaf.gds $(RESULTS_DIR)/final.png \
  $(foreach mode,$(FINAL_MODES),$(REPORTS_DIR)/12_repair/$(mode)/timing.rpt)
pnr-report: $(RESULTS_DIR)/aaf.def $(RESULTS_DIR)/aaf.png $(RESULTS_DIR)/congestion.png
ports-image: $(RESULTS_DIR)/final_ports.png

CHECK_RUN = $(OPENROAD) -no_init -no_splash -exit flow/check_floorplan.tcl

check-floorplan: $(RESULTS_DIR)/7_place.odb
	CHECK_DEF=$(RESULTS_DIR)/5_pins.def CHECK_STAGE=floorplan $(CHECK_RUN)
	CHECK_DEF=$(RESULTS_DIR)/7_place.def CHECK_STAGE=placed $(CHECK_RUN)

# The same check on any DEF, as the test cases use it
check-def:
	CHECK_DEF=$(CHECK_DEF) CHECK_STAGE=$(CHECK_STAGE) $(CHECK_RUN)

# ==============================================================================
# Path profile
# ==============================================================================
# Endpoints under PROFILE_SLACK (ps) by unit and path kind, with the worst
# paths, for the placed block (ideal clocks) and the routed one (behind its
# tree, on the final report's extraction), one table a mode
PROFILE_DIR   = build/profile
PROFILE_SLACK ?= 0
PROFILE_RUN   = PROFILE_SLACK=$(PROFILE_SLACK) $(PNR) flow/profile.tcl
PROFILE_TABLE = python3 scripts/profile_paths.py --slack-max $(PROFILE_SLACK)

.PHONY: profile-placed profile-routed

profile-placed: $(RESULTS_DIR)/7_place.odb
	@mkdir -p $(PROFILE_DIR)
	PROFILE_LAYOUT=$< PROFILE_SDC=$(SDC_FILE) PROFILE_OUT=$(PROFILE_DIR)/placed \
	  $(PROFILE_RUN) > $(PROFILE_DIR)/placed.log 2>&1 || (tail -30 $(PROFILE_DIR)/placed.log; exit 1)
	@set -o pipefail; $(PROFILE_TABLE) $(PROFILE_DIR)/placed.setup.json --title "Placed, setup at SS" \
	  | tee $(PROFILE_DIR)/placed.rst

profile-routed: $(foreach mode,$(FINAL_MODES),$(REPORTS_DIR)/12_repair/$(mode)/timing.rpt)
	@mkdir -p $(PROFILE_DIR)
	@set -o pipefail; for mode in $(FINAL_MODES); do \
	  PROFILE_LAYOUT=$(RESULTS_DIR)/12_repair.odb PROFILE_SDC=constraints/$$mode.sdc \
	  PROFILE_SPEF=$(REPORTS_DIR)/12_repair/$$mode/12_repair.spef PROFILE_OUT=$(PROFILE_DIR)/routed_$$mode \
	    $(PROFILE_RUN) > $(PROFILE_DIR)/routed_$$mode.log 2>&1 || { tail -30 $(PROFILE_DIR)/routed_$$mode.log; exit 1; }; \
	  for check in setup hold; do \
	    $(PROFILE_TABLE) $(PROFILE_DIR)/routed_$$mode.$$check.json --title "Routed, $$mode, $$check" || exit 1; \
	    echo; \
	  done; \
	done | tee $(PROFILE_DIR)/routed.rst
