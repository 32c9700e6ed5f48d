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
lib  = { slow = "build/hfe_bank/views/hfe_bank_ss.lib", fast = "build/hfe_bank/views/hfe_bank_ff.lib" }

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
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched after synthesis"
