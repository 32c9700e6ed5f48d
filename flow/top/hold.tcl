# ============================================================================
# hold.tcl : hfe_top hold repair at the fast corner
# ============================================================================

source $::env(HFE_ROOT)/flow/common/stages.tcl

# ----------------------------------------------------------------------------
# Fast corner alone
# ----------------------------------------------------------------------------
# With the slow corner loaded beside it, the divided clock takes the slow
# latency up to its divider here too, and hold repair chases misses that
# sign-off, timing one corner at a time, does not see.
hfe_read_libs ff
foreach lib $::env(HFE_FF_BLOCK_LIBS) {
  read_liberty $lib
}
read_db [hfe_stage_path $::env(HFE_FROM_STAGE)]
hfe_set_rc

# Clock wires as the tree was built, on the layer that routes them
set_wire_rc -clock -layer [hfe_setting CTS_WIRE_LAYER]

set_dont_use $::env(HFE_DONT_USE)

set ::clock_tree_built 1
hfe_read_sdc $::env(HFE_SDC)
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Hold repair
# ----------------------------------------------------------------------------
# The scan enable is released, so that the scan inputs of every flop are
# repaired as well as their data inputs.
hfe_release_ports scan_en
puts [format "HFE-HOLD before repair: hold WNS %.1f ps, %d endpoints" \
  [expr {1e12 * [sta::worst_slack_cmd min]}] [sta::endpoint_violation_count min]]
repair_timing -hold -hold_margin [hfe_setting HOLD_MARGIN]

detailed_placement -max_displacement [hfe_setting MAX_DISPLACEMENT]
check_placement -verbose
global_connect

estimate_parasitics -placement
puts [format "HFE-HOLD after repair, scan enable free: hold WNS %.1f ps, TNS %.1f ps" \
  [expr {1e12 * [sta::worst_slack_cmd min]}] [expr {1e12 * [sta::total_negative_slack_cmd min]}]]
set_case_analysis 0 [get_ports scan_en]
puts [format "HFE-HOLD after repair, functional: hold WNS %.1f ps, setup WNS %.1f ps at the fast corner" \
  [expr {1e12 * [sta::worst_slack_cmd min]}] [expr {1e12 * [sta::worst_slack_cmd max]}]]

hfe_save_stage cts_hold
