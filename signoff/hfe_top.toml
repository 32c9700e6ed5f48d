# ============================================================================
# hfe_top.toml : sign-off configuration of the top level
# ============================================================================

include  = "signoff/hfe_top.limits.toml"
design   = "designs/hfe_top.json"
patience = 4

[files]
synth = "build/hfe_top/synth.v"
odb   = "build/hfe_top/final.odb"
gds   = "build/hfe_top/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/hfe_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/hfe_top.shift.sdc"]

# ----------------------------------------------------------------------------
# Macros and the hardened bank
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/models/hfe_sram_fault_pkg.sv", "tb/models/fakeregfile_128x64.sv"]

[[macro]]
name = "hfe_bank"
lef  = "build/hfe_bank/views/hfe_bank.lef"
gds  = "build/hfe_bank/final.gds"
lib  = { slow = "build/hfe_bank/views/hfe_bank_ss.lib", typical = "build/hfe_bank/views/hfe_bank_tt.lib", fast = "build/hfe_bank/views/hfe_bank_ff.lib" }

# ----------------------------------------------------------------------------
# Asynchronous inputs
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["rst_n", "cfg_rst_n"]
modes  = ["func"]
reason = "reset pins are asynchronous and pass two-stage synchronizers on clk"

[[crossing]]
scheme = "synchroniser"
from   = ["tck", "tms", "tdi"]
reason = "the TAP is oversampled on clk through two-stage synchronizers"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0, "u_bank*/scan_in*" = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched after synthesis; each bank's scan inputs are tied low in the synthesized netlist and take the top's chain segments at stitching, so they are held at 0 in the functional comparison"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "responses are OKAY (0) or SLVERR (2) only (Harlanbrook-HFE interface, section 4.1 Transfers), so bit 0 of each is always 0"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
# The drop is fed at the bumps: three points on each of the rail's M9 straps
# under a 16 um pad, on the 50 um bump array of the specification's power grid.

# >>> power sources, written by scripts/power_sources.py from build/hfe_top/bumps.csv
[power]
sources.VDD = [
  ["M9", 43.750, 44.0],
  ["M9", 43.750, 50.0],
  ["M9", 43.750, 56.0],
  ["M9", 48.750, 44.0],
  ["M9", 48.750, 50.0],
  ["M9", 48.750, 56.0],
  ["M9", 53.750, 44.0],
  ["M9", 53.750, 50.0],
  ["M9", 53.750, 56.0],
  ["M9", 43.750, 144.0],
  ["M9", 43.750, 150.0],
  ["M9", 43.750, 156.0],
  ["M9", 48.750, 144.0],
  ["M9", 48.750, 150.0],
  ["M9", 48.750, 156.0],
  ["M9", 53.750, 144.0],
  ["M9", 53.750, 150.0],
  ["M9", 53.750, 156.0],
  ["M9", 43.750, 244.0],
  ["M9", 43.750, 250.0],
  ["M9", 43.750, 256.0],
  ["M9", 48.750, 244.0],
  ["M9", 48.750, 250.0],
  ["M9", 48.750, 256.0],
  ["M9", 53.750, 244.0],
  ["M9", 53.750, 250.0],
  ["M9", 53.750, 256.0],
  ["M9", 93.750, 94.0],
  ["M9", 93.750, 100.0],
  ["M9", 93.750, 106.0],
  ["M9", 98.750, 94.0],
  ["M9", 98.750, 100.0],
  ["M9", 98.750, 106.0],
  ["M9", 103.750, 94.0],
  ["M9", 103.750, 100.0],
  ["M9", 103.750, 106.0],
  ["M9", 93.750, 194.0],
  ["M9", 93.750, 200.0],
  ["M9", 93.750, 206.0],
  ["M9", 98.750, 194.0],
  ["M9", 98.750, 200.0],
  ["M9", 98.750, 206.0],
  ["M9", 103.750, 194.0],
  ["M9", 103.750, 200.0],
  ["M9", 103.750, 206.0],
  ["M9", 143.750, 44.0],
  ["M9", 143.750, 50.0],
  ["M9", 143.750, 56.0],
  ["M9", 148.750, 44.0],
  ["M9", 148.750, 50.0],
  ["M9", 148.750, 56.0],
  ["M9", 153.750, 44.0],
  ["M9", 153.750, 50.0],
  ["M9", 153.750, 56.0],
  ["M9", 143.750, 144.0],
  ["M9", 143.750, 150.0],
  ["M9", 143.750, 156.0],
  ["M9", 148.750, 144.0],
  ["M9", 148.750, 150.0],
  ["M9", 148.750, 156.0],
  ["M9", 153.750, 144.0],
  ["M9", 153.750, 150.0],
  ["M9", 153.750, 156.0],
  ["M9", 143.750, 244.0],
  ["M9", 143.750, 250.0],
  ["M9", 143.750, 256.0],
  ["M9", 148.750, 244.0],
  ["M9", 148.750, 250.0],
  ["M9", 148.750, 256.0],
  ["M9", 153.750, 244.0],
  ["M9", 153.750, 250.0],
  ["M9", 153.750, 256.0],
  ["M9", 193.750, 94.0],
  ["M9", 193.750, 100.0],
  ["M9", 193.750, 106.0],
  ["M9", 198.750, 94.0],
  ["M9", 198.750, 100.0],
  ["M9", 198.750, 106.0],
  ["M9", 203.750, 94.0],
  ["M9", 203.750, 100.0],
  ["M9", 203.750, 106.0],
  ["M9", 193.750, 194.0],
  ["M9", 193.750, 200.0],
  ["M9", 193.750, 206.0],
  ["M9", 198.750, 194.0],
  ["M9", 198.750, 200.0],
  ["M9", 198.750, 206.0],
  ["M9", 203.750, 194.0],
  ["M9", 203.750, 200.0],
  ["M9", 203.750, 206.0],
  ["M9", 243.750, 44.0],
  ["M9", 243.750, 50.0],
  ["M9", 243.750, 56.0],
  ["M9", 248.750, 44.0],
  ["M9", 248.750, 50.0],
  ["M9", 248.750, 56.0],
  ["M9", 253.750, 44.0],
  ["M9", 253.750, 50.0],
  ["M9", 253.750, 56.0],
  ["M9", 243.750, 144.0],
  ["M9", 243.750, 150.0],
  ["M9", 243.750, 156.0],
  ["M9", 248.750, 144.0],
  ["M9", 248.750, 150.0],
  ["M9", 248.750, 156.0],
  ["M9", 253.750, 144.0],
  ["M9", 253.750, 150.0],
  ["M9", 253.750, 156.0],
  ["M9", 243.750, 244.0],
  ["M9", 243.750, 250.0],
  ["M9", 243.750, 256.0],
  ["M9", 248.750, 244.0],
  ["M9", 248.750, 250.0],
  ["M9", 248.750, 256.0],
  ["M9", 253.750, 244.0],
  ["M9", 253.750, 250.0],
  ["M9", 253.750, 256.0],
  ["M9", 293.750, 94.0],
  ["M9", 293.750, 100.0],
  ["M9", 293.750, 106.0],
  ["M9", 298.750, 94.0],
  ["M9", 298.750, 100.0],
  ["M9", 298.750, 106.0],
  ["M9", 303.750, 94.0],
  ["M9", 303.750, 100.0],
  ["M9", 303.750, 106.0],
  ["M9", 293.750, 194.0],
  ["M9", 293.750, 200.0],
  ["M9", 293.750, 206.0],
  ["M9", 298.750, 194.0],
  ["M9", 298.750, 200.0],
  ["M9", 298.750, 206.0],
  ["M9", 303.750, 194.0],
  ["M9", 303.750, 200.0],
  ["M9", 303.750, 206.0],
  ["M9", 343.750, 44.0],
  ["M9", 343.750, 50.0],
  ["M9", 343.750, 56.0],
  ["M9", 348.750, 44.0],
  ["M9", 348.750, 50.0],
  ["M9", 348.750, 56.0],
  ["M9", 353.750, 44.0],
  ["M9", 353.750, 50.0],
  ["M9", 353.750, 56.0],
  ["M9", 343.750, 144.0],
  ["M9", 343.750, 150.0],
  ["M9", 343.750, 156.0],
  ["M9", 348.750, 144.0],
  ["M9", 348.750, 150.0],
  ["M9", 348.750, 156.0],
  ["M9", 353.750, 144.0],
  ["M9", 353.750, 150.0],
  ["M9", 353.750, 156.0],
  ["M9", 343.750, 244.0],
  ["M9", 343.750, 250.0],
  ["M9", 343.750, 256.0],
  ["M9", 348.750, 244.0],
  ["M9", 348.750, 250.0],
  ["M9", 348.750, 256.0],
  ["M9", 353.750, 244.0],
  ["M9", 353.750, 250.0],
  ["M9", 353.750, 256.0],
  ["M9", 393.750, 94.0],
  ["M9", 393.750, 100.0],
  ["M9", 393.750, 106.0],
  ["M9", 398.750, 94.0],
  ["M9", 398.750, 100.0],
  ["M9", 398.750, 106.0],
  ["M9", 403.750, 94.0],
  ["M9", 403.750, 100.0],
  ["M9", 403.750, 106.0],
  ["M9", 393.750, 194.0],
  ["M9", 393.750, 200.0],
  ["M9", 393.750, 206.0],
  ["M9", 398.750, 194.0],
  ["M9", 398.750, 200.0],
  ["M9", 398.750, 206.0],
  ["M9", 403.750, 194.0],
  ["M9", 403.750, 200.0],
  ["M9", 403.750, 206.0],
]
sources.VSS = [
  ["M9", 46.250, 94.0],
  ["M9", 46.250, 100.0],
  ["M9", 46.250, 106.0],
  ["M9", 51.250, 94.0],
  ["M9", 51.250, 100.0],
  ["M9", 51.250, 106.0],
  ["M9", 56.250, 94.0],
  ["M9", 56.250, 100.0],
  ["M9", 56.250, 106.0],
  ["M9", 46.250, 194.0],
  ["M9", 46.250, 200.0],
  ["M9", 46.250, 206.0],
  ["M9", 51.250, 194.0],
  ["M9", 51.250, 200.0],
  ["M9", 51.250, 206.0],
  ["M9", 56.250, 194.0],
  ["M9", 56.250, 200.0],
  ["M9", 56.250, 206.0],
  ["M9", 96.250, 44.0],
  ["M9", 96.250, 50.0],
  ["M9", 96.250, 56.0],
  ["M9", 101.250, 44.0],
  ["M9", 101.250, 50.0],
  ["M9", 101.250, 56.0],
  ["M9", 106.250, 44.0],
  ["M9", 106.250, 50.0],
  ["M9", 106.250, 56.0],
  ["M9", 96.250, 144.0],
  ["M9", 96.250, 150.0],
  ["M9", 96.250, 156.0],
  ["M9", 101.250, 144.0],
  ["M9", 101.250, 150.0],
  ["M9", 101.250, 156.0],
  ["M9", 106.250, 144.0],
  ["M9", 106.250, 150.0],
  ["M9", 106.250, 156.0],
  ["M9", 96.250, 244.0],
  ["M9", 96.250, 250.0],
  ["M9", 96.250, 256.0],
  ["M9", 101.250, 244.0],
  ["M9", 101.250, 250.0],
  ["M9", 101.250, 256.0],
  ["M9", 106.250, 244.0],
  ["M9", 106.250, 250.0],
  ["M9", 106.250, 256.0],
  ["M9", 146.250, 94.0],
  ["M9", 146.250, 100.0],
  ["M9", 146.250, 106.0],
  ["M9", 151.250, 94.0],
  ["M9", 151.250, 100.0],
  ["M9", 151.250, 106.0],
  ["M9", 156.250, 94.0],
  ["M9", 156.250, 100.0],
  ["M9", 156.250, 106.0],
  ["M9", 146.250, 194.0],
  ["M9", 146.250, 200.0],
  ["M9", 146.250, 206.0],
  ["M9", 151.250, 194.0],
  ["M9", 151.250, 200.0],
  ["M9", 151.250, 206.0],
  ["M9", 156.250, 194.0],
  ["M9", 156.250, 200.0],
  ["M9", 156.250, 206.0],
  ["M9", 196.250, 44.0],
  ["M9", 196.250, 50.0],
  ["M9", 196.250, 56.0],
  ["M9", 201.250, 44.0],
  ["M9", 201.250, 50.0],
  ["M9", 201.250, 56.0],
  ["M9", 206.250, 44.0],
  ["M9", 206.250, 50.0],
  ["M9", 206.250, 56.0],
  ["M9", 196.250, 144.0],
  ["M9", 196.250, 150.0],
  ["M9", 196.250, 156.0],
  ["M9", 201.250, 144.0],
  ["M9", 201.250, 150.0],
  ["M9", 201.250, 156.0],
  ["M9", 206.250, 144.0],
  ["M9", 206.250, 150.0],
  ["M9", 206.250, 156.0],
  ["M9", 196.250, 244.0],
  ["M9", 196.250, 250.0],
  ["M9", 196.250, 256.0],
  ["M9", 201.250, 244.0],
  ["M9", 201.250, 250.0],
  ["M9", 201.250, 256.0],
  ["M9", 206.250, 244.0],
  ["M9", 206.250, 250.0],
  ["M9", 206.250, 256.0],
  ["M9", 246.250, 94.0],
  ["M9", 246.250, 100.0],
  ["M9", 246.250, 106.0],
  ["M9", 251.250, 94.0],
  ["M9", 251.250, 100.0],
  ["M9", 251.250, 106.0],
  ["M9", 256.250, 94.0],
  ["M9", 256.250, 100.0],
  ["M9", 256.250, 106.0],
  ["M9", 246.250, 194.0],
  ["M9", 246.250, 200.0],
  ["M9", 246.250, 206.0],
  ["M9", 251.250, 194.0],
  ["M9", 251.250, 200.0],
  ["M9", 251.250, 206.0],
  ["M9", 256.250, 194.0],
  ["M9", 256.250, 200.0],
  ["M9", 256.250, 206.0],
  ["M9", 296.250, 44.0],
  ["M9", 296.250, 50.0],
  ["M9", 296.250, 56.0],
  ["M9", 301.250, 44.0],
  ["M9", 301.250, 50.0],
  ["M9", 301.250, 56.0],
  ["M9", 306.250, 44.0],
  ["M9", 306.250, 50.0],
  ["M9", 306.250, 56.0],
  ["M9", 296.250, 144.0],
  ["M9", 296.250, 150.0],
  ["M9", 296.250, 156.0],
  ["M9", 301.250, 144.0],
  ["M9", 301.250, 150.0],
  ["M9", 301.250, 156.0],
  ["M9", 306.250, 144.0],
  ["M9", 306.250, 150.0],
  ["M9", 306.250, 156.0],
  ["M9", 296.250, 244.0],
  ["M9", 296.250, 250.0],
  ["M9", 296.250, 256.0],
  ["M9", 301.250, 244.0],
  ["M9", 301.250, 250.0],
  ["M9", 301.250, 256.0],
  ["M9", 306.250, 244.0],
  ["M9", 306.250, 250.0],
  ["M9", 306.250, 256.0],
  ["M9", 346.250, 94.0],
  ["M9", 346.250, 100.0],
  ["M9", 346.250, 106.0],
  ["M9", 351.250, 94.0],
  ["M9", 351.250, 100.0],
  ["M9", 351.250, 106.0],
  ["M9", 356.250, 94.0],
  ["M9", 356.250, 100.0],
  ["M9", 356.250, 106.0],
  ["M9", 346.250, 194.0],
  ["M9", 346.250, 200.0],
  ["M9", 346.250, 206.0],
  ["M9", 351.250, 194.0],
  ["M9", 351.250, 200.0],
  ["M9", 351.250, 206.0],
  ["M9", 356.250, 194.0],
  ["M9", 356.250, 200.0],
  ["M9", 356.250, 206.0],
  ["M9", 396.250, 44.0],
  ["M9", 396.250, 50.0],
  ["M9", 396.250, 56.0],
  ["M9", 401.250, 44.0],
  ["M9", 401.250, 50.0],
  ["M9", 401.250, 56.0],
  ["M9", 396.250, 144.0],
  ["M9", 396.250, 150.0],
  ["M9", 396.250, 156.0],
  ["M9", 401.250, 144.0],
  ["M9", 401.250, 150.0],
  ["M9", 401.250, 156.0],
  ["M9", 396.250, 244.0],
  ["M9", 396.250, 250.0],
  ["M9", 396.250, 256.0],
  ["M9", 401.250, 244.0],
  ["M9", 401.250, 250.0],
  ["M9", 401.250, 256.0],
]
# <<< power sources
