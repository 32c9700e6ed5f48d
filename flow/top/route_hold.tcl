# ============================================================================
# route_hold.tcl : hfe_top hold repair on the global routes, fast corner alone
# ============================================================================
# The global-route stage repairs hold within each clock with both corners
# loaded. There the divided clock takes the slow latency up to its divider
# at FF too (about 120 ps), which would ask for that much more delay on
# every path from the core clock into the divided clock's registers, and
# that much less on the way back. This session loads the fast corner alone
# and repairs every hold miss, those between the two clocks included, on
# the global routes' parasitics. Nets on paths with less setup slack at SS
# than the guard, written by the global-route stage, are left alone, since
# this session cannot see SS.

source $::env(HFE_ROOT)/flow/common/stages.tcl
source $::env(HFE_ROOT)/flow/top/route_common.tcl

hfe_read_libs ff
foreach lib $::env(HFE_FF_BLOCK_LIBS) {
  read_liberty $lib
}
read_db [hfe_stage_path $::env(HFE_FROM_STAGE)]
hfe_set_rc

set_dont_use $::env(HFE_DONT_USE)
set block [ord::get_db_block]
set reports [file join $::env(HFE_STAGE_DIR) reports]
file mkdir $reports

# The router's incremental mode starts from the stage's saved guides, which
# give the parasitics, and routes only what the repair changes.
source $::env(HFE_ROOT)/flow/common/route_layers.tcl
hfe_routing_layers
hfe_top_channel_adjustments
global_route -start_incremental
set ::clock_tree_built 1
estimate_parasitics -global_routing
hfe_read_sdc $::env(HFE_SDC)
estimate_parasitics -global_routing

hfe_release_ports scan_en
puts [format "HFE-ROUTE-HOLD before repair at FF: hold WNS %.1f ps, TNS %.1f ps, %d endpoints" \
  [expr {1e12 * [sta::worst_slack_cmd min]}] [expr {1e12 * [sta::total_negative_slack_cmd min]}] \
  [sta::endpoint_violation_count min]]

# Cells are noted first, so that only the new cells move when they are
# legalized and the routes of the others stay valid.
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

set guarded {}
set handle [open [file join $::env(HFE_STAGE_DIR) route_setup_guard.txt] r]
foreach name [split [string trim [read $handle]] \n] {
  set net [get_nets -quiet $name]
  if {$net ne ""} {
    lappend guarded $net
  }
}
close $handle

# A scan input on a guarded net gets a buffer of its own, whose output net
# the repair may then delay: the scan link from the divided clock's enable
# register into u_axil_slave.address[1] stayed 47.8 ps short on ring 6's
# global routes with its net guarded. Only scan inputs short of the wider
# margin are split off; the buffer loads the guarded net as the pin did.
set buffer_master [[ord::get_db] findMaster [hfe_setting ROUTE_HOLD_SCAN_BUFFER]]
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
    set name hold_scan_split[incr isolated]
    set buffer [odb::dbInst_create $block $buffer_master $name]
    set split  [odb::dbNet_create $block ${name}_net]
    [$buffer findITerm A] connect $db_net
    $iterm disconnect
    $iterm connect $split
    [$buffer findITerm Y] connect $split
    $buffer setLocation {*}[$inst getLocation]
    $buffer setPlacementStatus PLACED
  }
}
puts "HFE-ROUTE-HOLD $isolated scan inputs on guarded nets split off behind [hfe_setting ROUTE_HOLD_SCAN_BUFFER]"
if {[llength $guarded] > 0} {
  set_dont_touch $guarded
}
puts "HFE-ROUTE-HOLD [llength $guarded] nets on setup-critical paths left alone"

repair_timing -hold -hold_margin [hfe_setting ROUTE_HOLD_MARGIN] \
  -max_buffer_percent [hfe_setting HOLD_MAX_BUFFER_PERCENT]

# Paths between the two clocks get a wider margin. On ring 6 the global
# routes' estimate of the worst one (the divider's scan link into the
# divided clock's registers) read its data 45 ps slower at FF than
# sign-off's extraction of the detailed route, and its hold 39 ps better:
# the extraction gave the data nets 0.58 to 0.88 of the estimated loads,
# while the clock arrivals agreed within 12 ps (the top's routing record,
# section 17). Every hold miss that sign-off found there at FF beyond
# 30 ps ran from the core clock into the divided clock's registers.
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

set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement -max_displacement [hfe_setting MAX_DISPLACEMENT]
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect
global_route -end_incremental -allow_congestion \
  -congestion_report_file [file join $reports congestion_route_hold.rpt]
hfe_top_remove_high_guides

estimate_parasitics -global_routing
puts [format "HFE-ROUTE-HOLD after repair at FF: hold WNS %.1f ps, TNS %.1f ps, %d endpoints" \
  [expr {1e12 * [sta::worst_slack_cmd min]}] [expr {1e12 * [sta::total_negative_slack_cmd min]}] \
  [sta::endpoint_violation_count min]]
report_checks -path_delay min -group_path_count 20 -format end > [file join $reports route_hold_min.txt]
set_case_analysis 0 [get_ports scan_en]

hfe_save_stage route_hold
