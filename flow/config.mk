# ------------------------------------------------------------------------------
# config.mk  Layout settings for the aaf block
# ------------------------------------------------------------------------------

# ==============================================================================
# Outline
# ==============================================================================
# Each outline has its settings file and build folder: the notched block
# (aaf) and the compact rectangle (aaf_compact). Both are laid out from the
# same netlist.
OUTLINE                         ?= notched
export OUTLINE
include flow/outline_$(OUTLINE).mk

# ==============================================================================
# Design and platform
# ==============================================================================
export DESIGN_NAME               = aaf
export PLATFORM                  = asap7
export PLATFORM_DIR              = $(FLOW_HOME)/platforms/asap7
export SYNTH_NETLIST_FILES       = build/synth/aaf.v
export SDC_FILE                  = constraints/aaf_func.sdc
export GRADE_FILE                = constraints/aaf_grade.tcl
export RESULTS_DIR               = $(BUILD_DIR)/pnr
export REPORTS_DIR               = $(BUILD_DIR)/pnr/reports
export LOG_DIR                   = $(BUILD_DIR)/pnr/logs
export NUM_CORES                 = 8

# LVT is the base flavour and gives flops and clock buffers
export ASAP7_USE_VT              = LVT SLVT RVT
export ADDITIONAL_LEFS           = $(foreach m,256x256 64x28 256x32,$(PLATFORM_DIR)/lef/fakeram7_$(m).lef)
export ADDITIONAL_LIBS           = $(foreach m,256x256 64x28 256x32,$(PLATFORM_DIR)/lib/NLDM/fakeram7_$(m).lib)
export DONT_USE_CELLS            = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* SDF* ICG* DLL*

# ==============================================================================
# Floorplan
# ==============================================================================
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
# Power grid
# ==============================================================================
# Rows of cuts in an M5-to-M8 via stack, and the M5 strap pitch over the
# kernel and map memories (doc/spec.rst, power grid)
export PDN_STACK_ROWS            = 8
export PDN_KERNEL_M5_PITCH       = 1.08
# M8 and M9 mesh straps as width, spacing between the rails and pitch (um).
# The outline sets the offset of the first VDD strap's centre from the core
# edge, so that an M9 pair crosses the kernel memories.
export PDN_MESH_WIDTH            = 1.6
export PDN_MESH_SPACING          = 1.6
export PDN_MESH_PITCH            = 21.6
# Memories with a grid of their own, and the layer that its vias to the mesh
# reach, as the floorplan check holds them
export GRID_MEMORY_LAYERS        = fakeram7_64x28 M9 fakeram7_256x32 M8

# ==============================================================================
# Scan
# ==============================================================================
export SCAN_CHAINS               = 8
export SCAN_BALANCE              = 0.10
export LOCKUP_CELL               = DLLx1_ASAP7_75t_L

# ==============================================================================
# Port boundary
# ==============================================================================
# Every port but the clocks has one buffer of the stated cell within
# BOUNDARY_REACH of its pin (um, cell centre to pin centre, along x and y).
# BUFx4 presents 0.53 fF with its stub under the pin limit of 1.5 fF, and
# drives the 19.5 fF of the port environment within 100 ps.
export CLOCK_PORTS               = clk map_clk
export RESET_PORTS               = rst_n map_rst_n
export BOUNDARY_INPUT_CELL       = BUFx4_ASAP7_75t_L
export BOUNDARY_OUTPUT_CELL      = BUFx4_ASAP7_75t_L
export BOUNDARY_REACH            = 5
# Pins on the north and south edges keep this far (um) from the sides of
# the memories that stand against them
export PIN_MACRO_CLEARANCE       = 1.5

# Port registers are those that a port reaches through at most
# PORT_REGISTER_DEPTH logic cells. They and the scan chain ends are held
# PORT_REGISTER_INSET into the core from their pins, within the reach.
export PORT_REGISTER_DEPTH       = 2
export PORT_REGISTER_INSET       = 6
export PORT_REGISTER_REACH       = 30
export SCAN_END_REACH            = 30

# ==============================================================================
# Spare cells
# ==============================================================================
# Clusters start from a square grid of this pitch (um) wherever the first
# placement put logic, and are added until that logic lies within
# SPARE_COVER of one, so that no placed cell lies further than SPARE_REACH
# (um, centre to cluster centre) from one. Each cluster holds the cells
# below as master and count, with its inputs on one tie cell. BUFx4 is the
# buffer that a flop or gate of drive 1 can feed, with a quarter of the
# input load of BUFx12f.
export SPARE_PITCH               = 20
export SPARE_COVER               = 13
export SPARE_REACH               = 20
export SPARE_CELLS               = INVx3_ASAP7_75t_L 1 BUFx12f_ASAP7_75t_L 1 BUFx4_ASAP7_75t_L 1 \
                                   NAND2x2_ASAP7_75t_L 2 NOR2x2_ASAP7_75t_L 2 AOI21x1_ASAP7_75t_L 1 \
                                   OAI21x1_ASAP7_75t_L 1 XOR2x2_ASAP7_75t_L 1 SDFHx1_ASAP7_75t_L 1

# Where a change of the output format or of a configuration bit lands, the
# registers below get a combinational cluster on every square of
# SPARE_DENSE_PITCH that holds them, unless a cluster stands within half of
# it. No cluster centre stands within SPARE_SPACING (um) of another.
export SPARE_DENSE_PITCH         = 10
export SPARE_DENSE_REGISTERS     = u_normalize.norm_* u_pixel_out.* u_config.*
export SPARE_DENSE_CELLS         = INVx3_ASAP7_75t_L 2 BUFx12f_ASAP7_75t_L 1 BUFx4_ASAP7_75t_L 2 \
                                   NAND2x2_ASAP7_75t_L 2 NOR2x2_ASAP7_75t_L 2 AOI21x1_ASAP7_75t_L 1 \
                                   OAI21x1_ASAP7_75t_L 1 XOR2x2_ASAP7_75t_L 1
export SPARE_SPACING             = 5
export SPARE_TIE                 = TIELOx1_ASAP7_75t_L

# ==============================================================================
# Placement
# ==============================================================================
export OR_SEED                   = 1

# Inverter that takes the place of an inverting chain of the placer's
# repeaters
export RESET_INVERTER            = INVx2_ASAP7_75t_L

# Line-store write data as the buffer at each channel mouth and the branch
# buffer and inverter of each channel column, and the scan_en tree as cell
# and loads a buffer, from the leaves up
export WRITE_TREE                = BUFx8_ASAP7_75t_L {BUFx6f_ASAP7_75t_L INVx5_ASAP7_75t_L} BUFx12f_ASAP7_75t_L
export SCAN_ENABLE_TREE          = BUFx6f_ASAP7_75t_L 40 BUFx8_ASAP7_75t_L 10 BUFx12f_ASAP7_75t_L 10

# ==============================================================================
# Routing
# ==============================================================================
export MIN_ROUTING_LAYER         = M2
export MIN_CLK_ROUTING_LAYER     = M4
export MAX_ROUTING_LAYER         = M7
export ROUTING_LAYER_ADJUSTMENT  = 0.25

# ==============================================================================
# Clock tree
# ==============================================================================
export CTS_WIRE_LAYER            = M5
export CTS_TRUNK_LAYERS          = M6-M7
export CTS_TRUNK_BUFFER          = BUFx16f_ASAP7_75t_L
export CTS_BUFFERS               = BUFx16f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L
export CTS_GATE_CELL             = ICGx5_ASAP7_75t_L
export CTS_MEMORY_GATE_CELL      = ICGx8DC_ASAP7_75t_L
export CTS_MAX_SKEW              = 40
export CTS_MAX_SLEW              = 55
export CTS_MEMORY_WINDOW         = 15
# Memory clock gates stand this far outside the macro's edge (um). The
# outline sets the span from the tree to the gate beyond which the gate's
# clock gets repeaters.
export CTS_MEMORY_GATE_OFFSET    = 1.0
# Tree cells closer than this across a net above the leaves are moved apart (um)
export CTS_SHORTEST_NET          = 10

# ==============================================================================
# Timing repair after the tree
# ==============================================================================
export FLOW_SDC_FILE             = constraints/aaf_flow.sdc
export PORT_BUFFER_DISTANCE      = 20
export SETUP_SLACK_MARGIN        = 10
export HOLD_SLACK_MARGIN         = 10
export HOLD_DELAY_CELLS          = HB*xp67_ASAP7_75t_L HB*xp67_ASAP7_75t_R

# ==============================================================================
# Route and fill
# ==============================================================================
export ROUTE_SETUP_LIMIT         = 20
export FILL_CELLS                = FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R \
                                   FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL

# ==============================================================================
# Repair on the routed block
# ==============================================================================
# The setup margin is set by each outline
export REPAIR_HOLD_MARGIN        = 5
# Slew margin (%) of the repair behind hold repair
export REPAIR_SLEW_MARGIN        = 10

# ==============================================================================
# GDS
# ==============================================================================
# The fakeram7 macros ship a LEF view only
export GDS_ALLOW_EMPTY           = fakeram7_.*
