# ============================================================================
# hfe_bank.toml : sign-off configuration of the bank partition
# ============================================================================

include = "signoff/hfe_bank.limits.toml"
design  = "designs/hfe_bank.json"

[files]
synth = "build/hfe_bank/synth.v"
odb   = "build/hfe_bank/final.odb"
gds   = "build/hfe_bank/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/hfe_bank.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/hfe_bank.shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/models/hfe_sram_fault_pkg.sv", "tb/models/fakeregfile_128x64.sv"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched after synthesis"
