# ------------------------------------------------------------------------------
# config.mk  Layout settings for the aaf block
# ------------------------------------------------------------------------------

# ==============================================================================
# Design and platform
# ==============================================================================
export DESIGN_NAME               = aaf
export PLATFORM                  = asap7
export PLATFORM_DIR              = $(FLOW_HOME)/platforms/asap7
export SYNTH_NETLIST_FILES       = build/synth/aaf.v
export SDC_FILE                  = constraints/aaf_func.sdc
export GRADE_FILE                = constraints/aaf_grade.tcl
export RESULTS_DIR               = build/pnr
export REPORTS_DIR               = build/pnr/reports
export LOG_DIR                   = build/pnr/logs
export NUM_CORES                 = 8

# LVT is the base flavour and gives flops and clock buffers
export ASAP7_USE_VT              = LVT SLVT RVT
export ADDITIONAL_LEFS           = $(foreach m,256x256 64x28 256x32,$(PLATFORM_DIR)/lef/fakeram7_$(m).lef)
export ADDITIONAL_LIBS           = $(foreach m,256x256 64x28 256x32,$(PLATFORM_DIR)/lib/NLDM/fakeram7_$(m).lib)
export DONT_USE_CELLS            = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* SDF* ICG* DLL*

# ==============================================================================
# Floorplan
# ==============================================================================
export CORE_UTILIZATION          = 52
export CORE_ASPECT_RATIO         = 0.625
export NOTCH_WIDTH_SHARE         = 0.35
export NOTCH_HEIGHT_SHARE        = 0.40
export PLACE_SITE                = asap7sc7p5t
export CORE_MARGIN               = 1.08
export TAP_CELL_NAME             = TAPCELL_ASAP7_75t_L
export TAP_DISTANCE              = 25
export MACRO_ROWS_HALO_X         = 1.08
export MACRO_ROWS_HALO_Y         = 3.24
export CHANNEL_WIDTH             = 23
export CHANNEL_MOUTH_DEPTH       = 10
export IO_PLACER_H               = M4
export IO_PLACER_V               = M5
export MAKE_TRACKS               = $(PLATFORM_DIR)/openRoad/make_tracks.tcl

# ==============================================================================
# Scan
# ==============================================================================
export SCAN_CHAINS               = 8
export SCAN_BALANCE              = 0.10
export LOCKUP_CELL               = DLLx1_ASAP7_75t_L

# ==============================================================================
# Placement
# ==============================================================================
export PLACE_DENSITY             = 0.50
export OR_SEED                   = 1

# ==============================================================================
# Routing
# ==============================================================================
export MIN_ROUTING_LAYER         = M2
export MIN_CLK_ROUTING_LAYER     = M4
export MAX_ROUTING_LAYER         = M7
export ROUTING_LAYER_ADJUSTMENT  = 0.25
