# ============================================================================
# settings.mk : top floorplan, grid and placement settings
# ============================================================================
# Lengths in um.

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# The banks' pin edges face a north and a south band, and a west and an
# east strip join the bands into a ring around the array. The east strip
# follows from the 1.5:1 outline.
TOP_NORTH_BAND       = 34.0
TOP_SOUTH_BAND       = 34.0
TOP_WEST_STRIP       = 60.0
TOP_ASPECT           = 1.5
TOP_CHANNEL          = 12.0
# Gap between the reorder macros and the east edge, for the result pins
TOP_MACRO_EAST_GAP   = 6.0
# Rows are cut this far around banks and macros
TOP_MACRO_HALO       = 2.0
# Shorter row pieces are removed
TOP_MIN_ROW          = 10.0
# Row islands for the clock trunk's repeaters in the vertical channel,
# spaced evenly between the bands, and their margin to the banks
TOP_ISLAND_COUNT     = 2
TOP_ISLAND_HEIGHT    = 6.5
TOP_ISLAND_MARGIN    = 0.5

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------
TOP_TAP_DISTANCE     = 25

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
# M8 and M9 carry VDD and VSS pairs at a pitch that divides the bump pitch,
# and each rail has three straps whole under every 16 um pad. Straps of 1 um
# and wider need 1 um between them in the deck (M8.S.8, M9.S.8).
TOP_BUMP_PITCH       = 50.0
TOP_BUMP_PAD         = 16.0
TOP_BUMP_STRAP_PITCH = 5.0
TOP_BUMP_STRAP       = 1.5
TOP_BUMP_STRAP_GAP   = 1.0
TOP_M7_STRAP_WIDTH   = 0.544
TOP_M7_STRAP_GAP     = 0.256
TOP_M7_STRAP_PITCH   = 10.8
# Pairs of M7 straps over each bank, the first and last this far inside its
# edges
TOP_BANK_M7_PAIRS    = 13
TOP_BANK_M7_EDGE     = 0.128

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
TOP_SCAN_CHAINS      = 8
# Sectors about the die's centre in which the top's flops are ordered
# outward and inward in turn, about 10 um of the ring's length each
TOP_SCAN_SECTORS     = 136

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
TOP_PLACE_DENSITY    = 0.45
# Soft placement blockage over each band's first rows along the banks' pin
# edges, where the banks' nets turn into the band
TOP_BAND_ROUTING_STRIP = 4.0
# Width of the rows that seed the dispatcher's control registers at the
# west strip's edge, and of the rows from each bank's west edge that seed
# its request copies (its request pins span 84 um of its pin edge)
TOP_DISPATCH_SEED_WIDTH = 14.0
TOP_REQUEST_SEED_WIDTH  = 84.0
# The lane merge's captures of the west column's banks stand this far east
# of their banks' own captures, in um
TOP_FAR_CAPTURE_SHIFT = 100.0
# The statistics' event registers stand this far inside the core from the
# edge of the port that drives their source, in um
TOP_EVENT_SEED_INSET  = 8.0
# Longest wire between repeaters; shorter than about 150 adds delay
TOP_MAX_WIRE         = 150
# Legalization search, in um across and up
TOP_MAX_DISPLACEMENT = 150 80
# Scan enable tree: cell and loads per buffer
TOP_SCAN_EN_BUFFER   = BUFx4_ASAP7_75t_R
TOP_SCAN_EN_GROUP    = 24

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# Times in ps. An LVT tree of BUFx12 with its wires estimated on M5 feeds
# the registers, with each clock gate copied to the leaves of its subtree.
# The banks' clock pins and the divider hang on a trunk of their own at the
# port, and the register tree's root is delayed until the registers stand
# with the banks' registers.
TOP_CTS_PORT           = clk
TOP_CTS_DIVIDED_CLOCK  = cfg_clk
TOP_CTS_BUFFERS        = BUFx12_ASAP7_75t_L
TOP_CTS_ROOT_BUFFER    = BUFx12_ASAP7_75t_L
TOP_CTS_WIRE_LAYER     = M5
TOP_CTS_TRUNK_BUFFER   = BUFx24_ASAP7_75t_L
TOP_CTS_BANK_BUFFER    = BUFx16f_ASAP7_75t_L
TOP_CTS_DELAY_BUFFER   = BUFx4_ASAP7_75t_L
TOP_CTS_GATE_CELL      = ICGx4_ASAP7_75t_L
TOP_CTS_MUX_CELL       = AO22x2_ASAP7_75t_L
TOP_CTS_INVERTER_CELL  = INVx4_ASAP7_75t_L
TOP_CTS_DIVIDER_CELL   = SDFHx4_ASAP7_75t_L
TOP_CTS_DIVIDER_STATE_BUFFER = BUFx2_ASAP7_75t_L
TOP_CTS_DELAY_STEP     = 20
TOP_CTS_MAX_DELAYS     = 16
# Half the spread of a bank's own tree, taken off its latest latency
TOP_CTS_BANK_OFFSET    = 20
# Latest that a bank pin is delayed to when a region tree comes later than
# the banks' registers. One delay buffer moves a bank pin by up to 40 ps,
# and global routes read the pins 12 to 15 ps later than placement: a
# target of 285 ps left the pins at 288.3 to 312.0 ps on global routes,
# over the specification's 295 ps.
TOP_CTS_BANK_PIN_LIMIT = 255
TOP_BANK_MASTER        = hfe_bank
TOP_BANK_CLOCK_PIN     = clk
TOP_MACRO_CLOCK_PINS   = rclk wclk

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
TOP_SETUP_MARGIN       = 10
# Most of the top's hold endpoints are scan inputs a few ps short, so the
# margin sets most of the repair: 10 ps took 3,135 cells and 4 ps 2,101 on
# one tree (the top's routing record, section 9).
TOP_HOLD_MARGIN        = 4
# Delay cells for the scan inputs' hold repair (RVT and LVT, outside the SLVT share)
TOP_HOLD_CELLS         = */HB*xp67_ASAP7_75t_R */HB*xp67_ASAP7_75t_L

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
# Over a bank only M7 is free, so the lower banks' buses and clock cross
# the upper banks on it.
TOP_TIE_PORTS          = TIEHIx1_ASAP7_75t_L/H TIELOx1_ASAP7_75t_L/L
TOP_MIN_ROUTING_LAYER  = M2
TOP_MAX_ROUTING_LAYER  = M7
TOP_MIN_CLOCK_LAYER    = M4
TOP_LAYER_ADJUSTMENT   = 0.15
# Global routing counts M8 with no capacity, so that M7 keeps its tracks
# over the banks (flow/common/route_layers.tcl). Detailed routing stays on
# M2 to M7.
TOP_GR_CEILING_LAYER   = M8
# In the channels between the banks, global routing leaves M2 and M3 this
# share of their capacity unused. With the full capacity the router took
# the lower banks' nets east along the row channel on M2 and north in the
# column channel on M3 (36 to 46 ohm/um), as short as a route over the
# upper bank on M7 (12.5 ohm/um) but several times slower. M4 stays open:
# with it reduced too, nets from the east strip to u_bank3's pins lost the
# row channel and the route overflowed on M6 (the top's routing record,
# section 13).
TOP_CHANNEL_LAYERS     = M2 M3
TOP_CHANNEL_ADJUSTMENT = 0.95

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
# Every flavour, since each gap is filled in the implant of the cells beside
# it: with the L fillers alone, filler placement stopped on DPL-0050 (no
# fillers for RVTN)
TOP_FILL_CELLS         = FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R \
                         FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
