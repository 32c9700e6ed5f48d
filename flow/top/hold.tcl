# ============================================================================
# hold.tcl : hfe_top hold repair at the fast corner
# ============================================================================

source $::env(HFE_ROOT)/flow/common/stages.tcl

# ----------------------------------------------------------------------------
# Fast corner alone
# ----------------------------------------------------------------------------
source $::env(HFE_ROOT)/flow/top/route_common.tcl
hfe_top_load_fast $::env(HFE_FROM_STAGE)

# The SDC's port budgets count from the register clock pin nearest the
# registers' mean arrival, chosen when the SDC is read, so the parasitics are
# estimated first. Read on an unloaded tree, it picked a pin 40 to 60 ps
# early at this corner, and every input port took that much of hold repair
# that sign-off does not ask for (the top's routing record, section 9).
set ::clock_tree_built 1
estimate_parasitics -placement
hfe_read_sdc $::env(HFE_SDC)
estimate_parasitics -placement
hfe_top_shift_port_holds

# ----------------------------------------------------------------------------
# Hold repair
# ----------------------------------------------------------------------------
# The scan enable is released, so that the scan inputs of every flop are
# repaired as well as their data inputs.
hfe_release_ports scan_en
puts [format "HFE-HOLD before repair: hold WNS %.1f ps, %d endpoints" \
  [expr {1e12 * [sta::worst_slack_cmd min]}] [sta::endpoint_violation_count min]]

# Nets on paths that the tree stage found short of setup at SS are left
# alone (cts_setup_guard.txt), since this session cannot see SS.
set guarded [hfe_top_read_setup_guard [file join $::env(HFE_STAGE_DIR) cts_setup_guard.txt]]
if {[llength $guarded] > 0} {
  set_dont_touch $guarded
}
puts "HFE-HOLD [llength $guarded] nets on setup-critical paths left alone"

# The stage runs twice. The scan pass repairs scan inputs alone, with the
# kit's delay cells (HOLD_CELLS) freed: they give several buffers' delay in
# one cell, and a scan input fed by a register never binds setup. On data
# paths they cost about four times their fast-corner delay at SS, where this
# session cannot look, so the data pass uses buffers.
if {$::env(HFE_HOLD_PASS) eq "scan"} {
  set data_pins {}
  foreach pin [all_registers -data_pins] {
    if {[get_property $pin lib_pin_name] ne "SI"} {
      lappend data_pins $pin
    }
  }
  foreach pin [get_pins u_bank*/*] {
    if {[get_property $pin direction] eq "input"} {
      lappend data_pins $pin
    }
  }
  set_false_path -hold -to [concat $data_pins [all_outputs]]
  set_false_path -hold -from [all_inputs]
  unset_dont_use [get_lib_cells [hfe_setting HOLD_CELLS]]
}
repair_timing -hold -hold_margin [hfe_setting HOLD_MARGIN] -max_buffer_percent [hfe_setting HOLD_MAX_BUFFER_PERCENT]
if {[llength $guarded] > 0} {
  unset_dont_touch $guarded
}

detailed_placement -max_displacement [hfe_setting MAX_DISPLACEMENT]
check_placement -verbose
global_connect

estimate_parasitics -placement
puts [format "HFE-HOLD after repair, scan enable free: hold WNS %.1f ps, TNS %.1f ps" \
  [expr {1e12 * [sta::worst_slack_cmd min]}] [expr {1e12 * [sta::total_negative_slack_cmd min]}]]
set_case_analysis 0 [get_ports scan_en]
puts [format "HFE-HOLD after repair, functional: hold WNS %.1f ps, setup WNS %.1f ps at the fast corner" \
  [expr {1e12 * [sta::worst_slack_cmd min]}] [expr {1e12 * [sta::worst_slack_cmd max]}]]

hfe_save_stage $::env(HFE_HOLD_STAGE)
