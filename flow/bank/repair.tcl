# ============================================================================
# repair.tcl : electrical and setup repair after global placement
# ============================================================================

source $::env(HFE_ROOT)/flow/common/setup.tcl

hfe_load_stage place_global ss

# Buffers come from the cells that synthesis may use. Without this the
# placer's and the resizer's buffering took HB delay cells (90 to 140 ps
# each at SS), which then stood on the request queue's paths.
set_dont_use $::env(HFE_DONT_USE)
hfe_read_sdc $::env(HFE_ROOT)/constraints/hfe_bank.func.sdc
source $::env(HFE_ROOT)/flow/bank/ideal_clock.tcl

estimate_parasitics -placement

# Each signal port gets one buffer beside its pin: the top's driver then sees
# one small load, and the output driver is sized for the channel's wire.
buffer_ports -inputs -outputs

# The scan enable is a constant in this mode, and repair_design leaves a
# constant net alone. It is released for the electrical repair, so that its
# net of some 7,000 scan flops and clock gates gets a buffer tree.
hfe_release_ports scan_en
repair_design -slew_margin $::env(BANK_SLEW_MARGIN)
set_case_analysis 0 [get_ports scan_en]

repair_timing -setup -repair_tns 100

report_worst_slack -max
report_tns

# Cells added by the placer's and the resizer's repairs join the supply nets.
global_connect

hfe_save_stage repair
