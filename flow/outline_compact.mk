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
# Taps are name, x and y in um: three over the band between the line-store
# rows and three over the east strip
export CTS_TAPS                  = band_west 40 113 band_middle 110 113 band_east 185 113 \
                                   east_south 255 35 east_middle 245 105 east_north 255 160
