# ============================================================================
# checks.tcl : constraint, macro and supply checks on a stage database
# ============================================================================

source $::env(HFE_ROOT)/flow/common/setup.tcl

set failures {}

proc fail {message} {
  lappend ::failures $message
  puts "HFE-CHECK FAIL $message"
}

# A planted fault for the checks' own test defines hfe_fault_database or
# hfe_fault_constraints.
if {$::env(HFE_CHECK_CASE) ne ""} {
  source $::env(HFE_CHECK_CASE)
}

hfe_load_stage $::env(HFE_CHECK_STAGE) ss

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]

if {[info procs hfe_fault_database] ne ""} {
  hfe_fault_database
}

# ============================================================================
# Constraints
# ============================================================================
set sdc $::env(HFE_CHECK_SDC)
hfe_read_sdc $sdc
hfe_release_ports $::env(HFE_CHECK_RELEASE)
if {[info procs hfe_fault_constraints] ne ""} {
  hfe_fault_constraints
}

foreach query $::hfe_sdc_unmatched {
  fail "[file tail $sdc]: $query matches nothing"
}

set report [file join $::env(HFE_STAGE_DIR) logs check_setup_[file rootname [file tail $sdc]].txt]
check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay -no_clock \
  -multiple_clock -loops -generated_clocks > $report
set handle [open $report]
set text [string trim [read $handle]]
close $handle
if {$text ne ""} {
  foreach line [lrange [split $text "\n"] 0 19] {
    puts "  $line"
  }
  fail "[file tail $sdc]: check_setup reports [llength [split $text "\n"]] lines, see $report"
}

# check_setup misses a port whose delay is missing altogether, so every port
# that carries no clock and no case value must end or start a timed path.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set untimed {}
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  if {$name in $clock_ports || [sta::pin_case_logic_value [sta::get_port_pin $port]] ne "X"} {
    continue
  }
  if {[get_property $port slack_max] eq "INF"} {
    lappend untimed $name
  }
}
if {[llength $untimed]} {
  fail "[file tail $sdc]: [llength $untimed] ports on no timed path, such as [lrange $untimed 0 4]"
}

# The database checks run in the session of the first mode only.
if {!$::env(HFE_CHECK_DATABASE)} {
  puts "HFE-CHECK [expr {[llength $failures] ? "FAILED" : "PASSED"}] [file tail $sdc]"
  exit [expr {[llength $failures] ? 1 : 0}]
}

# ============================================================================
# Macros
# ============================================================================
# Inside the die, on the manufacturing grid, signal pins on their layer's
# tracks, and clear of each other.
set die    [$block getDieArea]
set grid   [$tech getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

foreach inst $macros {
  set name [$inst getName]
  set box  [$inst getBBox]
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    fail "macro $name is not placed"
    continue
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    fail "macro $name lies outside the die"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    fail "macro $name at ($x, $y) is off the manufacturing grid of $grid"
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set mpin  [lindex [[$iterm getMTerm] getMPins] 0]
    set layer [[lindex [$mpin getGeometry] 0] getTechLayer]
    set pin   [$iterm getBBox]
    set tracks [$block findTrackGrid $layer]
    if {[$layer getDirection] eq "HORIZONTAL"} {
      set centre [expr {([$pin yMin] + [$pin yMax]) / 2}]
      set on_track [expr {$centre in [$tracks getGridY]}]
    } else {
      set centre [expr {([$pin xMin] + [$pin xMax]) / 2}]
      set on_track [expr {$centre in [$tracks getGridX]}]
    }
    if {!$on_track} {
      fail "macro $name pin [[$iterm getMTerm] getName] is off the [$layer getName] tracks"
      break
    }
  }
}

for {set first 0} {$first < [llength $macros]} {incr first} {
  for {set second [expr {$first + 1}]} {$second < [llength $macros]} {incr second} {
    set one   [[lindex $macros $first] getBBox]
    set other [[lindex $macros $second] getBBox]
    if {[$one xMin] < [$other xMax] && [$other xMin] < [$one xMax] && [$one yMin] < [$other yMax] && [$other yMin] < [$one yMax]} {
      fail "macros [[lindex $macros $first] getName] and [[lindex $macros $second] getName] overlap"
    }
  }
}

# ============================================================================
# Supply
# ============================================================================
# Every supply pin on a net of its kind, and each net one piece that reaches
# the block pins. Before legalization only fixed cells and the grid are held.
set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      if {$loose < 10} {
        fail "[$inst getName] [[$iterm getMTerm] getName] is not on a $type net"
      }
      incr loose
    }
  }
}
if {$loose > 10} {
  fail "[expr {$loose - 10}] more supply pins are not on a supply net"
}

set grid_options {}
if {$::env(HFE_CHECK_GRID_FIXED_ONLY)} {
  lappend grid_options -floorplanning
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net {*}$grid_options} message]} {
    fail "check_power_grid $net: $message"
  }
}

puts "HFE-CHECK [expr {[llength $failures] ? "FAILED" : "PASSED"}] database and [file tail $sdc]"
exit [expr {[llength $failures] ? 1 : 0}]
