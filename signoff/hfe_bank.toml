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
# Port budgets
# ----------------------------------------------------------------------------
# The top's request registers sit in the north band, up to about 300 um of M7
# from a lower bank's north pins, and its result capture sits in the east
# strip, up to about 350 um away. The specification derives 55% of the period
# outside for inputs and 60% for outputs from those distances.

[[timing.port]]
name       = ["*"]
modes      = ["func"]
input_pct  = [0, 55]
output_pct = [0, 60]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 30

[[timing.port]]
name       = ["*"]
modes      = ["shift"]
input_pct  = [0, 40]
output_pct = [0, 40]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 30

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
