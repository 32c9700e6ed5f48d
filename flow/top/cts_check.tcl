# ============================================================================
# cts_check.tcl : hfe_top clock tree figures at the slow corner
# ============================================================================

source $::env(HFE_ROOT)/flow/common/stages.tcl

# ----------------------------------------------------------------------------
# Slow corner alone
# ----------------------------------------------------------------------------
hfe_read_libs ss
foreach lib $::env(HFE_SS_BLOCK_LIBS) {
  read_liberty $lib
}
read_db [hfe_stage_path $::env(HFE_FROM_STAGE)]
hfe_set_rc

# Clock wires as the tree was built, on the layer that routes them
set_wire_rc -clock -layer [hfe_setting CTS_WIRE_LAYER]

# Parasitics first: the SDC's port budgets count from the register clock
# pin nearest the mean arrival when it is read.
set ::clock_tree_built 1
estimate_parasitics -placement
hfe_read_sdc $::env(HFE_SDC)
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Slack and latency
# ----------------------------------------------------------------------------
set reports [file join $::env(HFE_STAGE_DIR) reports]
file mkdir $reports
set handle [open [file join $reports cts.txt] w]
puts $handle "$::env(HFE_LEVEL) cts, slow corner"
puts $handle [format "setup WNS %10.1f ps   TNS %12.1f ps   endpoints %d" \
  [expr {1e12 * [sta::worst_slack_cmd max]}] [expr {1e12 * [sta::total_negative_slack_cmd max]}] \
  [sta::endpoint_violation_count max]]
puts $handle [format "hold  WNS %10.1f ps   TNS %12.1f ps" \
  [expr {1e12 * [sta::worst_slack_cmd min]}] [expr {1e12 * [sta::total_negative_slack_cmd min]}]]
puts $handle [format "max slew violations        %d" [sta::max_slew_violation_count]]
puts $handle [format "max capacitance violations %d" [sta::max_capacitance_violation_count]]

# Latency at the banks' clock pins and the spread over each clock's
# registers, macros and blocks aside
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq [hfe_setting BANK_MASTER]} {
    set pin [sta::find_pin [$inst getName]/[hfe_setting BANK_CLOCK_PIN]]
    puts $handle [format "%-24s clock pin %7.1f ps" [$inst getName] [get_property $pin arrival_max_rise]]
  }
}
foreach clock [list clk [hfe_setting CTS_DIVIDED_CLOCK]] {
  set arrivals {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
      lappend arrivals $arrival
    }
  }
  set arrivals [lsort -real $arrivals]
  set total 0.0
  foreach arrival $arrivals {
    set total [expr {$total + $arrival}]
  }
  puts $handle [format "%-8s registers %6d  latency %7.1f to %7.1f ps, mean %7.1f ps" $clock [llength $arrivals] \
    [lindex $arrivals 0] [lindex $arrivals end] [expr {$total / max([llength $arrivals], 1)}]]
}
close $handle

report_clock_skew -setup >> [file join $reports cts.txt]
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > [file join $reports cts_setup.txt]
report_check_types -violators -max_slew -max_capacitance -max_count 50 > [file join $reports cts_electrical.txt]

set summary [open [file join $reports cts.txt] r]
puts [read $summary]
close $summary

hfe_save_stage cts
