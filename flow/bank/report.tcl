# ============================================================================
# report.tcl : placed bank timing, area and Vt mix
# ============================================================================

source $::env(HFE_ROOT)/flow/common/setup.tcl

hfe_load_stage place_detail ss

set reports [file join $::env(HFE_STAGE_DIR) reports]
file mkdir $reports
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# Timing by mode
# ============================================================================
# One mode is read at a time, so each mode is reported in a session of its
# own: the mode comes from HFE_REPORT_MODE.
set mode $::env(HFE_REPORT_MODE)
hfe_read_sdc $::env(HFE_ROOT)/constraints/hfe_bank.$mode.sdc
if {$mode eq "shift"} {
  hfe_release_ports scan_en
}
source $::env(HFE_ROOT)/flow/bank/ideal_clock.tcl
estimate_parasitics -placement

set summary [file join $reports timing_$mode.txt]
report_checks -path_delay max -group_path_count 20 -format end > $summary.ends
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > [file join $reports setup_$mode.txt]
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 > [file join $reports hold_$mode.txt]

set handle [open $summary w]
puts $handle "hfe_bank placed, mode $mode, slow corner, ideal clocks"
puts $handle [format "%-28s %10.1f ps" "setup WNS"      [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $handle [format "%-28s %10.1f ps" "setup TNS"      [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $handle [format "%-28s %10.1f ps" "hold WNS"       [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts $handle [format "%-28s %10.1f ps" "hold TNS"       [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
close $handle

if {$mode ne "func"} {
  exit
}

# ============================================================================
# Area and utilization
# ============================================================================
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
set counts [dict create]
set areas  [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  set area   [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set group macro
  } elseif {[string match TAPCELL* $name]} {
    set group tap
  } elseif {[regexp {_ASAP7_75t_(SL|L|R)$} $name -> flavour]} {
    set group [dict get {L LVT R RVT SL SLVT} $flavour]
  } else {
    set group other
  }
  dict incr counts $group
  dict set areas $group [expr {[dict exists $areas $group] ? [dict get $areas $group] + $area : $area}]
}

set cells 0
foreach group {LVT RVT SLVT} {
  if {[dict exists $counts $group]} {
    incr cells [dict get $counts $group]
  }
}
set used 0.0
dict for {group area} $areas {
  set used [expr {$used + $area}]
}

set handle [open [file join $reports area.txt] w]
puts $handle "hfe_bank placed: area, utilization and Vt mix"
puts $handle [format "%-28s %10.3f x %.3f um" "core" [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}]]
puts $handle [format "%-28s %10.1f um2" "core area" $core_area]
puts $handle [format "%-28s %10.1f %%" "utilization" [expr {100.0 * $used / $core_area}]]
puts $handle ""
puts $handle [format "%-10s %8s %8s %10s" group cells share area_um2]
foreach group {LVT RVT SLVT tap macro other} {
  if {![dict exists $counts $group]} {
    continue
  }
  set count [dict get $counts $group]
  set share [expr {$group in {LVT RVT SLVT} ? [format "%.1f%%" [expr {100.0 * $count / $cells}]] : "-"}]
  puts $handle [format "%-10s %8d %8s %10.1f" $group $count $share [dict get $areas $group]]
}
close $handle

report_design_area
