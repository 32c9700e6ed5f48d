# ============================================================================
# settings.mk : top floorplan, grid and placement settings
# ============================================================================
# Lengths in um.

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# Height of the north band over the bank array. The east strip follows from
# the 1.5:1 outline and the bank size.
TOP_BAND_HEIGHT      = 24.0
TOP_ASPECT           = 1.5
TOP_CHANNEL          = 12.0
# Gap between the reorder macros and the east edge, for the result pins
TOP_MACRO_EAST_GAP   = 6.0
# Rows are cut this far around banks and macros
TOP_MACRO_HALO       = 2.0
# Shorter row pieces are removed
TOP_MIN_ROW          = 10.0

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------
TOP_TAP_DISTANCE     = 25

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
TOP_BUMP_PITCH       = 50.0
TOP_BUMP_STRAP       = 1.6
TOP_BUMP_STRAP_GAP   = 0.4
TOP_M7_STRAP_WIDTH   = 0.544
TOP_M7_STRAP_GAP     = 0.256
TOP_M7_STRAP_PITCH   = 10.8

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
TOP_SCAN_CHAINS      = 8
# Height of the slabs along which the top's flops are ordered
TOP_SCAN_SLAB        = 10.0

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
TOP_PLACE_DENSITY    = 0.60
# Longest wire between repeaters; shorter than about 150 adds delay
TOP_MAX_WIRE         = 150
# Legalization search, in um across and up
TOP_MAX_DISPLACEMENT = 150 80
# Scan enable tree: cell and loads per buffer
TOP_SCAN_EN_BUFFER   = BUFx4_ASAP7_75t_R
TOP_SCAN_EN_GROUP    = 24
