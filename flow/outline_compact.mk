# ------------------------------------------------------------------------------
# outline_compact.mk  Plain rectangle of the compact derivative
# ------------------------------------------------------------------------------

# ==============================================================================
# Level and build folder
# ==============================================================================
LEVEL                            = aaf_compact
BUILD_DIR                        = build/compact
VIEWS_FOLDER                     = views/compact

# ==============================================================================
# Outline
# ==============================================================================
# Core in um, derived in doc/spec.rst (compact derivative). The floorplan
# check holds the starting utilization to CORE_UTILIZATION.
export OUTLINE_SHAPE             = rectangle
export CORE_WIDTH                = 280.80
export CORE_HEIGHT               = 224.64
export NOTCH_X                   =
export NOTCH_Y                   =
export CORE_UTILIZATION          = 62

# ==============================================================================
# Macros
# ==============================================================================
# Orientation of the map row memories, whose pins are on the west edge in R0
export MAP_ORIENTATION           = R0

# ==============================================================================
# Power grid
# ==============================================================================
# Offset of the M8 and M9 mesh from the core edge (um). At the core width of
# 280.8 um, a whole number of pitches, the notched offset of 2.0 um leaves the
# kernel column at the east edge between two pairs. 10.8 um puts a pair of
# M9 straps over the column, 4 um inside its edges.
export PDN_MESH_OFFSET           = 10.8

# ==============================================================================
# Placement
# ==============================================================================
export PLACE_DENSITY             = 0.58

# ==============================================================================
# Clock trunk
# ==============================================================================
# Memories at most on one leaf net. Two memory gates on one net, 32 um
# either side of its BUFx6f, gave 76.8 ps at their clock pins with the root
# above the pin. One a net takes the map row's memories 103 to 126 um from
# their nets, through repeaters.
export CTS_MEMORY_NET_SHARE      = 1

# Span from the tree to a memory gate beyond which its clock is repeated
# (um). Spans of 43 and 45 um without a repeater gave 65.7 ps at the gates'
# clock pins here, where leaf nets carry more loads than the notched block's.
export CTS_MEMORY_REPEAT_SPAN    = 35

# Repeaters at most on a memory gate's clock span longer than
# CTS_MEMORY_REPEAT_SPAN
export CTS_MEMORY_REPEATERS      = 2

# Share of the way from a clock gate to the centre of its loads that the
# first buffer of its tree moves. Half the way keeps the gate's wire within
# the clock slew limit in the denser east strip, where the whole way left
# 29 um between an ICGx5 and its buffer and 63 ps at the buffer.
export CTS_GATE_BUFFER_SHARE     = 0.5

# Height of the trunk's root above the clk pin (um). At the pin itself the
# tree builder put a buffer of its own 54 um up, ahead of the trunk's
# branches (356.7 ps of insertion at SS); between the south-east tap and the
# band of taps the root drives those branches itself.
export CTS_ROOT_Y                = 60

# Taps are name, x and y in um: three over the band between the line-store
# rows and three over the east strip, south of, beside and north of the
# kernel column and map row
export CTS_TAPS                  = band_west 40 113 band_middle 110 113 band_east 185 113 \
                                   east_south 255 35 east_middle 240 105 east_north 255 205

# ==============================================================================
# Repair on the routed block
# ==============================================================================
# Setup margin of the repair after routing (ps). Here the router's timer read
# the input paths from s_axis_tvalid and map_tvalid 9.3 ps better than the
# sign-off does (its delays of the AO32x1 on them are shorter), and with the
# default 5 ps twelve of them missed setup at sign-off by up to 3.0 ps.
export REPAIR_SETUP_MARGIN       = 15

# Close view of the pixel input pins on the west edge (um)
PORT_IMAGE_AREA                  = 0 88 40 140
