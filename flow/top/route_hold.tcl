# ============================================================================
# route_hold.tcl : hfe_top hold repair on the global routes, fast corner alone
# ============================================================================
# The global-route stage repairs hold within each clock with both corners
# loaded. There the divided clock takes the slow latency up to its divider
# at FF too (about 120 ps), which would ask for that much more delay on
# every path from the core clock into the divided clock's registers, and
# that much less on the way back. This session loads the fast corner alone
# and repairs every hold miss, those between the two clocks included, on
# placement estimates of the globally routed stage's netlist: on ring 6
# they read the worst hold path (the divider's scan link) at -121.1 ps, and
# sign-off's extraction of the detailed route at -116.8 ps, where the
# global routes' estimate read -74.6 ps. Repair on the global routes'
# parasitics re-routed the design after every buffer and had not ended
# after 30 minutes. Nets on paths with less setup slack at SS than the
# guard, written by the global-route stage, are left alone, since this
# session cannot see SS. The design is routed globally again at the end.

source $::env(HFE_ROOT)/flow/common/stages.tcl
source $::env(HFE_ROOT)/flow/top/route_common.tcl

hfe_top_load_fast $::env(HFE_FROM_STAGE)
set block [ord::get_db_block]
set reports [file join $::env(HFE_STAGE_DIR) reports]
file mkdir $reports

set ::clock_tree_built 1
estimate_parasitics -placement
hfe_read_sdc $::env(HFE_SDC)
estimate_parasitics -placement
hfe_top_shift_port_holds
hfe_release_ports scan_en
puts [format "HFE-ROUTE-HOLD before repair at FF: hold WNS %.1f ps, TNS %.1f ps, %d endpoints" \
  [expr {1e12 * [sta::worst_slack_cmd min]}] [expr {1e12 * [sta::total_negative_slack_cmd min]}] \
  [sta::endpoint_violation_count min]]

# Cells are noted first, so that only the new cells move when they are
# legalized and the routes of the others stay valid.
set masters [hfe_note_masters]

set guarded [hfe_top_read_setup_guard [file join $::env(HFE_STAGE_DIR) route_setup_guard.txt]]

# A scan input on a guarded net gets a buffer of its own, whose output net
# the repair may then delay: the scan link from the divided clock's enable
# register into u_axil_slave.address[1] stayed 47.8 ps short on ring 6's
# global routes with its net guarded. Only scan inputs short of the wider
# margin are split off; the buffer loads the guarded net as the pin did.
set buffer_cell [lindex [get_lib_cells */[hfe_setting ROUTE_HOLD_SCAN_BUFFER]] 0]
set dbu [$block getDbUnitsPerMicron]
set isolated 0
foreach net $guarded {
  set db_net [sta::sta_to_db_net $net]
  foreach iterm [$db_net getITerms] {
    if {[[$iterm getMTerm] getName] ne "SI" || ![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin  [sta::find_pin [string map {\\ {}} [$inst getName]]/SI]
    if {$pin eq "NULL" || $pin eq ""} {
      error "HFE-ROUTE-HOLD no timing pin for [$inst getName]/SI"
    }
    set slack [get_property $pin slack_min]
    if {![string is double -strict $slack] || $slack >= [hfe_setting ROUTE_HOLD_CROSSING_MARGIN]} {
      continue
    }
    lassign [$inst getLocation] x y
    set name hold_scan_split[incr isolated]
    insert_buffer -buffer_cell $buffer_cell -net $net -load_pins [list $pin] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name $name -net_name ${name}_net
  }
}
puts "HFE-ROUTE-HOLD $isolated scan inputs on guarded nets split off behind [hfe_setting ROUTE_HOLD_SCAN_BUFFER]"
if {[llength $guarded] > 0} {
  set_dont_touch $guarded
}
puts "HFE-ROUTE-HOLD [llength $guarded] nets on setup-critical paths left alone"

repair_timing -hold -hold_margin [hfe_setting HOLD_MARGIN] \
  -max_buffer_percent [hfe_setting HOLD_MAX_BUFFER_PERCENT]

# Every path has the clock stages' margin on the same estimate. Paths
# between the two clocks get a wider one: every hold miss that sign-off
# found on ring 6's route at FF beyond 30 ps ran from the core clock into
# the divided clock's registers, and those paths have hundreds of ps of
# setup slack at SS (the top's routing record, section 17). With 15 ps on
# every path, ring 6's global routes took 4,092 hold buffers.
set_false_path -hold -from [get_clocks clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks cfg_clk]
puts [format "HFE-ROUTE-HOLD between the clocks: hold WNS %.1f ps, %d endpoints" \
  [expr {1e12 * [sta::worst_slack_cmd min]}] [sta::endpoint_violation_count min]]
repair_timing -hold -hold_margin [hfe_setting ROUTE_HOLD_CROSSING_MARGIN] \
  -max_buffer_percent [hfe_setting HOLD_MAX_BUFFER_PERCENT]
unset_path_exceptions -hold -from [get_clocks clk] -to [get_clocks clk]
unset_path_exceptions -hold -from [get_clocks cfg_clk] -to [get_clocks cfg_clk]
if {[llength $guarded] > 0} {
  unset_dont_touch $guarded
}

hfe_place_changed $masters -max_displacement [hfe_setting MAX_DISPLACEMENT]
check_placement -verbose
global_connect
puts [format "HFE-ROUTE-HOLD after repair at FF on placement estimates: hold WNS %.1f ps, TNS %.1f ps, %d endpoints" \
  [expr {1e12 * [sta::worst_slack_cmd min]}] [expr {1e12 * [sta::total_negative_slack_cmd min]}] \
  [sta::endpoint_violation_count min]]
report_checks -path_delay min -group_path_count 20 -format end > [file join $reports route_hold_min.txt]
set_case_analysis 0 [get_ports scan_en]

# Global routes again, for the detailed route's guides
source $::env(HFE_ROOT)/flow/common/route_layers.tcl
hfe_routing_layers
hfe_top_channel_adjustments
global_route -allow_congestion \
  -congestion_report_file [file join $reports congestion_route_hold.rpt]
hfe_top_remove_high_guides

hfe_save_stage route_hold
