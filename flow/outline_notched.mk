# ------------------------------------------------------------------------------
# outline_notched.mk  Notched outline of the aaf block
# ------------------------------------------------------------------------------

# ==============================================================================
# Level and build folder
# ==============================================================================
LEVEL                            = aaf
BUILD_DIR                        = build
VIEWS_FOLDER                     = views

# ==============================================================================
# Outline
# ==============================================================================
# Core and notch corner (core-relative) as fixed at RTL freeze, in um. The
# floorplan check holds the starting utilization to CORE_UTILIZATION.
export OUTLINE_SHAPE             = notched
export CORE_WIDTH                = 373.68
export CORE_HEIGHT               = 233.28
export NOTCH_X                   = 241.92
export NOTCH_Y                   = 140.40
export CORE_UTILIZATION          = 52
# Notch as shares of the core, as the floorplan check holds it
export NOTCH_WIDTH_SHARE         = 0.35
export NOTCH_HEIGHT_SHARE        = 0.40

# ==============================================================================
# Macros
# ==============================================================================
# Orientation of the map row memories, whose pins are on the west edge in R0
export MAP_ORIENTATION           = R0

# ==============================================================================
# Power grid
# ==============================================================================
# Offset of the M8 and M9 mesh from the core edge (um)
export PDN_MESH_OFFSET           = 2.0

# ==============================================================================
# Placement
# ==============================================================================
export PLACE_DENSITY             = 0.50

# ==============================================================================
# Clock trunk
# ==============================================================================
# Share of the way from a clock gate to the centre of its loads that the
# first buffer of its tree moves
export CTS_GATE_BUFFER_SHARE     = 1.0

# Memories at most on one leaf net
export CTS_MEMORY_NET_SHARE      = 1

# Span from the tree to a memory gate beyond which its clock is repeated (um)
export CTS_MEMORY_REPEAT_SPAN    = 50

# Repeaters at most on a memory gate's clock span longer than
# CTS_MEMORY_REPEAT_SPAN
export CTS_MEMORY_REPEATERS      = 1

# Height of the trunk's root above the clk pin (um). At the pin itself the
# tree builder put one more level ahead of the trunk's branches than in
# release 3.0 (363.5 ps of insertion at SS); on the row of the east taps the
# root drives them itself.
export CTS_ROOT_Y                = 40

# Taps are name, x and y in um
export CTS_TAPS                  = band_west 90 117 band_middle 160 117 band_east 220 117 \
                                   east_west 265 40 east_east 330 40 east_north 305 100

# ==============================================================================
# Repair on the routed block
# ==============================================================================
# Setup margin of the repair after routing (ps)
export REPAIR_SETUP_MARGIN       = 5

# Close view of the map pins on the notch floor, between and beside the map memories (um)
PORT_IMAGE_AREA                  = 240 118 330 146
