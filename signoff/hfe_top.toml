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
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*", "u_bank*/scan_in*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched after synthesis; each bank's scan inputs are tied low in the synthesized netlist and take the top's chain segments at stitching"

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
# The drop is fed at the bumps: three points on the rail's M9 strap under
# each 16 um pad, on the 50 um bump array of the specification's power grid.

# >>> power sources, written by scripts/power_sources.py from build/hfe_top/bumps.csv
[power]
sources.VDD = [
  ["M9", 49.0, 44.0],
  ["M9", 49.0, 50.0],
  ["M9", 49.0, 56.0],
  ["M9", 49.0, 144.0],
  ["M9", 49.0, 150.0],
  ["M9", 49.0, 156.0],
  ["M9", 49.0, 244.0],
  ["M9", 49.0, 250.0],
  ["M9", 49.0, 256.0],
  ["M9", 99.0, 94.0],
  ["M9", 99.0, 100.0],
  ["M9", 99.0, 106.0],
  ["M9", 99.0, 194.0],
  ["M9", 99.0, 200.0],
  ["M9", 99.0, 206.0],
  ["M9", 149.0, 44.0],
  ["M9", 149.0, 50.0],
  ["M9", 149.0, 56.0],
  ["M9", 149.0, 144.0],
  ["M9", 149.0, 150.0],
  ["M9", 149.0, 156.0],
  ["M9", 149.0, 244.0],
  ["M9", 149.0, 250.0],
  ["M9", 149.0, 256.0],
  ["M9", 199.0, 94.0],
  ["M9", 199.0, 100.0],
  ["M9", 199.0, 106.0],
  ["M9", 199.0, 194.0],
  ["M9", 199.0, 200.0],
  ["M9", 199.0, 206.0],
  ["M9", 249.0, 44.0],
  ["M9", 249.0, 50.0],
  ["M9", 249.0, 56.0],
  ["M9", 249.0, 144.0],
  ["M9", 249.0, 150.0],
  ["M9", 249.0, 156.0],
  ["M9", 249.0, 244.0],
  ["M9", 249.0, 250.0],
  ["M9", 249.0, 256.0],
  ["M9", 299.0, 94.0],
  ["M9", 299.0, 100.0],
  ["M9", 299.0, 106.0],
  ["M9", 299.0, 194.0],
  ["M9", 299.0, 200.0],
  ["M9", 299.0, 206.0],
  ["M9", 349.0, 44.0],
  ["M9", 349.0, 50.0],
  ["M9", 349.0, 56.0],
  ["M9", 349.0, 144.0],
  ["M9", 349.0, 150.0],
  ["M9", 349.0, 156.0],
  ["M9", 349.0, 244.0],
  ["M9", 349.0, 250.0],
  ["M9", 349.0, 256.0],
]
sources.VSS = [
  ["M9", 51.0, 94.0],
  ["M9", 51.0, 100.0],
  ["M9", 51.0, 106.0],
  ["M9", 51.0, 194.0],
  ["M9", 51.0, 200.0],
  ["M9", 51.0, 206.0],
  ["M9", 101.0, 44.0],
  ["M9", 101.0, 50.0],
  ["M9", 101.0, 56.0],
  ["M9", 101.0, 144.0],
  ["M9", 101.0, 150.0],
  ["M9", 101.0, 156.0],
  ["M9", 101.0, 244.0],
  ["M9", 101.0, 250.0],
  ["M9", 101.0, 256.0],
  ["M9", 151.0, 94.0],
  ["M9", 151.0, 100.0],
  ["M9", 151.0, 106.0],
  ["M9", 151.0, 194.0],
  ["M9", 151.0, 200.0],
  ["M9", 151.0, 206.0],
  ["M9", 201.0, 44.0],
  ["M9", 201.0, 50.0],
  ["M9", 201.0, 56.0],
  ["M9", 201.0, 144.0],
  ["M9", 201.0, 150.0],
  ["M9", 201.0, 156.0],
  ["M9", 201.0, 244.0],
  ["M9", 201.0, 250.0],
  ["M9", 201.0, 256.0],
  ["M9", 251.0, 94.0],
  ["M9", 251.0, 100.0],
  ["M9", 251.0, 106.0],
  ["M9", 251.0, 194.0],
  ["M9", 251.0, 200.0],
  ["M9", 251.0, 206.0],
  ["M9", 301.0, 44.0],
  ["M9", 301.0, 50.0],
  ["M9", 301.0, 56.0],
  ["M9", 301.0, 144.0],
  ["M9", 301.0, 150.0],
  ["M9", 301.0, 156.0],
  ["M9", 301.0, 244.0],
  ["M9", 301.0, 250.0],
  ["M9", 301.0, 256.0],
  ["M9", 351.0, 94.0],
  ["M9", 351.0, 100.0],
  ["M9", 351.0, 106.0],
  ["M9", 351.0, 194.0],
  ["M9", 351.0, 200.0],
  ["M9", 351.0, 206.0],
]
# <<< power sources
