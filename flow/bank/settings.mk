# ============================================================================
# settings.mk : bank floorplan, grid, scan and placement settings
# ============================================================================
# Lengths in um, times in ps.

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# Cells and macros over the core, in percent, and width over height
BANK_UTILIZATION       = 53
BANK_ASPECT            = 1.5
# Steps of the outline: sites (0.054) with M5 tracks (0.048) across, rows
# (0.27) with M4 tracks (0.048) up
BANK_WIDTH_STEP        = 0.432
BANK_HEIGHT_STEP       = 2.16
# Rows stop this far from the south and north die edges. A rail centred on
# the die edge loses its vias to the straps (PDN-0195) and leaves its row's
# cells off the grid.
BANK_CORE_MARGIN_Y     = 2.16

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# Width between the pin edges of a pair of sketch rows
BANK_MACRO_CHANNEL     = 16.2
# Rows are cut this far around each macro
BANK_MACRO_HALO_X      = 1.08
BANK_MACRO_HALO_Y      = 1.08

# ----------------------------------------------------------------------------
# Pins and routing
# ----------------------------------------------------------------------------
BANK_PIN_LAYER         = M5
BANK_PIN_LENGTH        = 0.4
BANK_MAX_ROUTING_LAYER = M6
BANK_POWER_PIN_LAYER   = M6

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
BANK_M5_STRAP_WIDTH    = 0.12
BANK_M5_STRAP_SPACING  = 0.072
BANK_M5_STRAP_PITCH    = 5.4
BANK_M5_STRAP_OFFSET   = 0.3
BANK_M6_STRAP_WIDTH    = 0.288
BANK_M6_STRAP_SPACING  = 0.096
BANK_M6_STRAP_PITCH    = 5.4
BANK_M6_STRAP_OFFSET   = 0.513

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------
BANK_TAP_DISTANCE      = 25

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
BANK_SCAN_CHAINS       = 8

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
BANK_PLACE_DENSITY     = 0.62
# Slew of an LVT tree at the slow corner, assumed until the tree is built
BANK_CLOCK_SLEW        = 40
