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
# Die outline. It was derived from the first synthesized netlist at the
# utilization and aspect above, with the core on steps of 0.432 um across
# (sites and M5 tracks) and 2.16 um up (rows and M4 tracks). It is held at
# that size since the top places the bank by its LEF and pins, and the
# request queue and row index changes for setup moved the cell count.
BANK_DIE_WIDTH         = 139.104
BANK_DIE_HEIGHT        = 95.040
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
BANK_M5_STRAP_PITCH    = 2.7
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

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# An LVT tree of BUFx12 with its wires estimated on M5. The macros' clock
# pins are cut before the tree and hung on the register tree after it.
BANK_CTS_BUFFERS       = BUFx12_ASAP7_75t_L
BANK_CTS_ROOT_BUFFER   = BUFx12_ASAP7_75t_L
BANK_CTS_WIRE_LAYER    = M5
BANK_MACRO_CLOCK_PINS  = rclk wclk
# The request queue's entry gates take their enables from the request ports
# in the same cycle, so each is copied at the leaves of its subtree. The
# copies are SLVT for their shorter setup time and delay.
BANK_CTS_CLONED_GATES  = u_queue/g_entry*.u_gate/u_cell
BANK_CTS_GATE_CELL     = ICGx4_ASAP7_75t_SL

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
# Margins in ps. Hold inside a block reads a few ps worse in flat timing
# than alone, and routing takes some of either margin.
BANK_SETUP_MARGIN      = 10
BANK_HOLD_MARGIN       = 10
# Electrical repair before routing aims this far, in percent, under the slew
# limit of 320 ps at SS. With none, 21 pins of a 54-load net in the register
# file read up to 329.7 ps on the routed extraction after passing on the
# global routes.
BANK_SLEW_MARGIN       = 20

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
BANK_TIE_PORTS         = TIEHIx1_ASAP7_75t_L/H TIELOx1_ASAP7_75t_L/L
BANK_MIN_ROUTING_LAYER = M2
BANK_MIN_CLOCK_LAYER   = M4
BANK_LAYER_ADJUSTMENT  = 0.25

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
# Every flavour, since each gap is filled in the implant of the cells beside it
BANK_FILL_CELLS        = FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R \
                         FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
