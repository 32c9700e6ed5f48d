# ============================================================================
# ir_drop.tcl : static drop per rail at 1.25 times power
# ============================================================================

set scale    $::env(HFE_IR_SCALE)
set macro_mw $::env(HFE_IR_MACRO_MW)
set limit    $::env(HFE_IR_LIMIT_PCT)
set work     $::env(HFE_IR_WORK)
set failures 0

proc fail {message} {
  incr ::failures
  puts "FAIL  $message"
}

# A figure of the bump report that cannot be computed fails the run and
# leaves no report.
set unreported 0
proc unreported {message} {
  incr ::unreported
  fail $message
}

if {$::env(HFE_IR_CASE) ne ""} {
  source $::env(HFE_IR_CASE)
}

# ----------------------------------------------------------------------------
# Database and supply
# ----------------------------------------------------------------------------
# No Liberty is read. With one, the solver takes its own estimate of each
# cell's power in place of the power given below.
read_db $::env(HFE_IR_DATABASE)
set_cmd_units -time ns -capacitance pF -current A -voltage V -resistance kOhm -distance um -power W
set block [ord::get_db_block]
set tech  [ord::get_db_tech]

if {[info procs hfe_fault_database] ne ""} {
  hfe_fault_database
}

# The power was computed at the typical corner, whose supply is its Liberty's.
set stream [open [lindex $::env(HFE_TT_LIBS) 0] rb]
set text [zlib gunzip [read $stream]]
close $stream
if {![regexp {nom_voltage\s*:\s*([0-9.]+)} $text -> supply]} {
  error "ir_drop: no nom_voltage in [lindex $::env(HFE_TT_LIBS) 0]"
}

# The kit's layer values are read without its wire estimates, which need a
# Liberty's units. It gives M8, M9 and V9 no resistance, so they take M7's
# sheet resistance and V8's, as sign-off does.
set stream [open $::env(HFE_PLATFORM_DIR)/setRC.tcl]
foreach line [split [read $stream] \n] {
  if {[string match "set_layer_rc *" $line]} {
    eval $line
  }
}
close $stream
set sheet [[$tech findLayer M7] getResistance]
foreach layer_name {M8 M9} {
  set width [expr {[[$tech findLayer $layer_name] getWidth] / double([$tech getDbUnitsPerMicron])}]
  set_layer_rc -layer $layer_name -resistance [expr {$sheet / $width / 1000.0}]
}
set_layer_rc -via V9 -resistance [expr {[[$tech findLayer V8] getResistance] / 1000.0}]

# ----------------------------------------------------------------------------
# Instance power
# ----------------------------------------------------------------------------
# instances.tsv of sign-off's power run gives each instance's workload power
# in watts. Every macro counts at the requirements' figure instead of its
# Liberty's, and every copy of a hardened block at its own level's total.
proc read_power {path} {
  set stream [open $path]
  gets $stream header
  if {[lindex [split $header \t] 0] ne "instance" || [lindex [split $header \t] 5] ne "total_w"} {
    error "ir_drop: $path is not a power table of instances"
  }
  set watts [dict create]
  set cells [dict create]
  while {[gets $stream line] >= 0} {
    set fields [split $line \t]
    dict set watts [lindex $fields 0] [lindex $fields 5]
    dict set cells [lindex $fields 0] [lindex $fields 1]
  }
  close $stream
  return [list $watts $cells]
}

proc level_total {path} {
  lassign [read_power $path] watts cells
  set total 0.0
  dict for {name value} $watts {
    if {[dict get $cells $name] eq $::env(HFE_IR_MACRO)} {
      set total [expr {$total + $::macro_mw / 1000.0}]
    } else {
      set total [expr {$total + $value}]
    }
  }
  return $total
}

lassign [read_power $::env(HFE_IR_POWER)] watts cells
set block_master [expr {[info exists ::env(HFE_IR_BLOCK)] ? $::env(HFE_IR_BLOCK) : ""}]
if {$block_master ne ""} {
  set block_watts [level_total $::env(HFE_IR_BLOCK_POWER)]
}

set parts {cells 0.0 macros 0.0 blocks 0.0}
set loads [dict create]
set missing {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [string map {\\ {}} [$inst getName]]
  if {[$master getName] eq $::env(HFE_IR_MACRO)} {
    set part macros
    set power [expr {$macro_mw / 1000.0}]
  } elseif {[$master getName] eq $block_master} {
    set part blocks
    set power $block_watts
  } elseif {[dict exists $watts $name]} {
    set part cells
    set power [dict get $watts $name]
  } else {
    lappend missing $name
    set_pdnsim_inst_power -inst [$inst getName] -power 0.0
    continue
  }
  set power [expr {$power * $scale}]
  dict set parts $part [expr {[dict get $parts $part] + $power}]
  set_pdnsim_inst_power -inst [$inst getName] -power $power
  if {$power > 0} {
    dict set loads $name [$master getName]
  }
}
if {[llength $missing]} {
  fail "[llength $missing] instances have no power, such as [lindex [lsort $missing] 0]; the power table is not of this layout"
}

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
# A bank is fed at its supply pins. The top is fed at its bumps: each feeds
# every M9 strap of its own rail under its pad, where that strap crosses the
# rail's M8 strap nearest the bump. Every point must lie on a strap of its
# rail.
proc on_strap {net_name layer_name x y} {
  set net [$::block findNet $net_name]
  set dbu [$::block getDbUnitsPerMicron]
  set x [expr {round($x * $dbu)}]
  set y [expr {round($y * $dbu)}]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq $layer_name
          && [$box xMin] <= $x && $x <= [$box xMax] && [$box yMin] <= $y && $y <= [$box yMax]} {
        return 1
      }
    }
  }
  return 0
}

set sources    [dict create VDD {} VSS {}]
set bump_net   [dict create]
set bump_m9    [dict create]
set bump_m8    [dict create]
set bump_feeds [dict create]
if {[info exists ::env(HFE_IR_BUMPS)]} {
  set stream [open $::env(HFE_IR_BUMPS)]
  gets $stream header
  set bump_rows {}
  while {[gets $stream line] >= 0} {
    lappend bump_rows [split $line ,]
  }
  close $stream
  if {[info procs hfe_fault_bumps] ne ""} {
    set bump_rows [hfe_fault_bumps $bump_rows]
  }
  foreach row $bump_rows {
    if {[llength $row] != 5 || ![string is double -strict [lindex $row 0]]} {
      unreported "$::env(HFE_IR_BUMPS): unreadable row [join $row ,]"
      continue
    }
    lassign $row x y net strap_x strap_y
    if {![on_strap $net M9 $strap_x $strap_y]} {
      fail "bump at ($x, $y) on $net: no $net strap on M9 at ($strap_x, $strap_y)"
    }
    set bump [format "%.1f %.1f" $x $y]
    if {[dict exists $bump_net $bump] && [dict get $bump_net $bump] ne $net} {
      unreported "bump at ($x, $y) is listed on both VDD and VSS"
    }
    dict set bump_net $bump $net
    dict set bump_m8 $bump $strap_y
    dict lappend bump_m9 $bump $strap_x
    dict lappend bump_feeds $bump [llength [dict get $sources $net]]
    dict lappend sources $net [list $strap_x $strap_y]
  }
}

# ----------------------------------------------------------------------------
# Bump array
# ----------------------------------------------------------------------------
# The array's origin is the die's lower-left corner. Every site of the pitch
# inside the die carries a bump, and neighbouring bumps are on different
# rails.
set sites {}
if {[info exists ::env(HFE_IR_BUMPS)]} {
  set pitch [expr {double($::env(HFE_IR_BUMP_PITCH))}]
  set dbu   [$block getDbUnitsPerMicron]
  set die   [$block getDieArea]
  set origin_x [expr {[$die xMin] / double($dbu)}]
  set origin_y [expr {[$die yMin] / double($dbu)}]
  set columns 0
  while {$origin_x + ($columns + 1) * $pitch < [$die xMax] / double($dbu)} {
    incr columns
  }
  set rows 0
  while {$origin_y + ($rows + 1) * $pitch < [$die yMax] / double($dbu)} {
    incr rows
  }
  set even_rail ""
  for {set column 1} {$column <= $columns} {incr column} {
    for {set row 1} {$row <= $rows} {incr row} {
      set x [expr {$origin_x + $column * $pitch}]
      set y [expr {$origin_y + $row * $pitch}]
      set bump [format "%.1f %.1f" $x $y]
      lappend sites [list $column $row $bump]
      if {![dict exists $bump_net $bump]} {
        unreported [format "bump at (%.1f, %.1f) of the array feeds no strap in bumps.csv" $x $y]
        continue
      }
      set net [dict get $bump_net $bump]
      set other [expr {$net eq "VDD" ? "VSS" : "VDD"}]
      if {$even_rail eq ""} {
        set even_rail [expr {($column + $row) % 2 == 0 ? $net : $other}]
      }
      set expected [expr {($column + $row) % 2 == 0 ? $even_rail : ($even_rail eq "VDD" ? "VSS" : "VDD")}]
      if {$net ne $expected} {
        unreported [format "bump at (%.1f, %.1f) is on %s, where the alternating array puts %s" $x $y $net $expected]
      }
    }
  }
  set on_array [lmap site $sites {lindex $site 2}]
  dict for {bump net} $bump_net {
    if {$bump ni $on_array} {
      unreported "bumps.csv has a bump at ([join $bump {, }]) off the array"
    }
  }
}

# ----------------------------------------------------------------------------
# Analysis
# ----------------------------------------------------------------------------
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0

# Current of each feed point: the segments from the M9 nodes under the point
# to the rest of the grid carry it. The segments' currents are magnitudes, and
# every node of the grid lies below the supply, so each flows away from the
# point.
proc feed_currents {net em_file} {
  set half [expr {$::env(HFE_IR_SOURCE_SIZE) / 2.0 + 1e-6}]
  set points [dict get $::sources $net]
  set currents [lrepeat [llength $points] 0.0]
  set nodes [lrepeat [llength $points] 0]
  set stream [open $em_file]
  gets $stream header
  if {![string match "Node0 Layer,*,Current" $header]} {
    close $stream
    unreported "$net: $em_file is not a current report"
    return {}
  }
  while {[gets $stream line] >= 0} {
    if {[string first M9 $line] < 0} {
      continue
    }
    set fields [split $line ,]
    set ends {}
    foreach {layer x y} [lrange $fields 0 5] {
      set found -1
      if {$layer eq "M9"} {
        set index 0
        foreach point $points {
          if {abs($x - [lindex $point 0]) <= $half && abs($y - [lindex $point 1]) <= $half} {
            set found $index
            lset nodes $index 1
            break
          }
          incr index
        }
      }
      lappend ends $found
    }
    lassign $ends first second
    if {($first < 0) != ($second < 0)} {
      set index [expr {max($first, $second)}]
      lset currents $index [expr {[lindex $currents $index] + abs([lindex $fields 6])}]
    }
  }
  close $stream
  foreach point $points found $nodes {
    if {!$found} {
      unreported "$net: no M9 node of the grid under the feed point at ([join $point {, }])"
    }
  }
  return $currents
}

set worst [dict create]
set feed_current [dict create]
foreach net {VDD VSS} {
  set arguments [list -net $net -voltage_file $work/$net.voltage.csv]
  if {[llength [dict get $sources $net]]} {
    set source_file $work/$net.sources.csv
    set stream [open $source_file w]
    foreach point [dict get $sources $net] {
      puts $stream [format "%.3f,%.3f,%.3f,%.3f" {*}$point $::env(HFE_IR_SOURCE_SIZE) \
        [expr {$net eq "VDD" ? $supply : 0.0}]]
    }
    close $stream
    lappend arguments -vsrc $source_file -enable_em -em_outfile $work/$net.current.csv
  }
  if {[catch {analyze_power_grid {*}$arguments} message]} {
    fail "$net: analyze_power_grid stopped: $message"
    continue
  }
  if {[llength [dict get $sources $net]]} {
    dict set feed_current $net [feed_currents $net $work/$net.current.csv]
  }

  # Worst drop of each instance over its supply pins
  set stream [open $work/$net.voltage.csv]
  gets $stream header
  set drops [dict create]
  while {[gets $stream line] >= 0} {
    set fields [split $line ,]
    set name [string map {\\ {}} [lindex $fields 0]]
    if {![dict exists $loads $name]} {
      continue
    }
    set voltage [lindex $fields 5]
    set drop [expr {$net eq "VDD" ? $supply - $voltage : $voltage}]
    if {![dict exists $drops $name] || $drop > [dict get $drops $name]} {
      dict set drops $name $drop
    }
  }
  close $stream
  if {[dict size $drops] != [dict size $loads]} {
    fail "$net: [expr {[dict size $loads] - [dict size $drops]}] loaded instances have no voltage"
  }
  dict set worst $net [lsort -real -decreasing -index 1 [lmap {name drop} $drops {list $name $drop}]]
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set design [$block getName]
puts [format "ir_drop: %s, %g times the workload's power, macros at %g mW, supply %.3f V" \
  $design $scale $macro_mw $supply]
puts [format "power: %.2f mW (cells %.2f, macros %.2f, blocks %.2f) in %d instances" \
  [expr {1000 * ([dict get $parts cells] + [dict get $parts macros] + [dict get $parts blocks])}] \
  [expr {1000 * [dict get $parts cells]}] [expr {1000 * [dict get $parts macros]}] \
  [expr {1000 * [dict get $parts blocks]}] [dict size $loads]]
if {[info exists ::env(HFE_IR_BUMPS)]} {
  puts "sources: [llength [dict get $sources VDD]] VDD and [llength [dict get $sources VSS]] VSS\
    bump points on M9, $::env(HFE_IR_SOURCE_SIZE) um square"
} else {
  puts "sources: the supply pins of $design"
}

# A block's own worst drop, from its run, adds to the top's drop at its pins.
set block_drop [dict create]
if {[info exists ::env(HFE_IR_BLOCK_RESULT)]} {
  set stream [open $::env(HFE_IR_BLOCK_RESULT)]
  while {[gets $stream line] >= 0} {
    lassign $line net millivolts
    dict set block_drop $net [expr {$millivolts / 1000.0}]
  }
  close $stream
}

puts ""
puts [format "%-4s %-22s %9s %8s %8s  %s" Rail Where "Drop mV" "Drop %" "Limit %" Instance]
set result [open $work/result.txt w]
set level_rows {}
foreach net {VDD VSS} {
  if {![dict exists $worst $net] || [llength [dict get $worst $net]] == 0} {
    unreported "$net: no drop was computed"
    continue
  }
  foreach entry [dict get $worst $net] {
    if {[dict get $loads [lindex $entry 0]] ne $block_master} {
      lappend level_rows [list $net $design {*}$entry]
      break
    }
  }
  lassign [lindex [dict get $worst $net] 0] name drop
  set share [expr {100.0 * $drop / $supply}]
  puts [format "%-4s %-22s %9.2f %8.3f %8.3f  %s" $net $design [expr {1000 * $drop}] $share $limit $name]
  puts $result [format "%s %.4f %.4f" $net [expr {1000 * $drop}] $share]
  if {$share > $limit} {
    fail [format "%s drop %.3f%% at %s, above the limit of %g%%" $net $share $name $limit]
  }

  # Each hardened block: the top's drop at its pins plus its own worst
  foreach entry [dict get $worst $net] {
    lassign $entry name drop
    if {[dict get $loads $name] ne $block_master} {
      continue
    }
    set share [expr {100.0 * $drop / $supply}]
    puts [format "%-4s %-22s %9.2f %8.3f %8s  %s" $net "$name pins" [expr {1000 * $drop}] $share - $name]
    if {![dict exists $block_drop $net]} {
      unreported "$net: no result of $block_master's own run to add at $name"
      continue
    }
    set total [expr {$drop + [dict get $block_drop $net]}]
    lappend level_rows [list $net $name $name $total]
    set share [expr {100.0 * $total / $supply}]
    puts [format "%-4s %-22s %9.2f %8.3f %8.3f  %s" $net "$name and its own" [expr {1000 * $total}] \
      $share $::env(HFE_IR_TOTAL_PCT) $name]
    if {$share > $::env(HFE_IR_TOTAL_PCT)} {
      fail [format "%s drop %.3f%% at %s with its own, above the limit of %g%%" $net $share $name \
        $::env(HFE_IR_TOTAL_PCT)]
    }
  }
}
close $result

# ----------------------------------------------------------------------------
# Bump report
# ----------------------------------------------------------------------------
# Each bump with its rail, place, the straps it feeds and its current, the
# rails' currents against the power drawn, and the worst drop of the top's
# own instances and of each bank against the requirements' limit per rail.
if {[info exists ::env(HFE_IR_BUMPS)]} {
  set report_file $work/bump_report.txt
  file delete $report_file
  set total_power [expr {[dict get $parts cells] + [dict get $parts macros] + [dict get $parts blocks]}]
  set drawn [expr {1000.0 * $total_power / $supply}]
  set lines {}
  lappend lines "Bump-to-grid report of $design"
  lappend lines "Written by scripts/ir_drop.tcl from $::env(HFE_IR_DATABASE)"
  lappend lines [format "Power %.2f mW, %g times the workload's, every %s at %g mW; supply %.3f V" \
    [expr {1000 * $total_power}] $scale $::env(HFE_IR_MACRO) $macro_mw $supply]
  lappend lines [format "Array of %g um from the die's corner at (%.1f, %.1f), %d columns by %d rows" \
    $pitch $origin_x $origin_y $columns $rows]
  lappend lines ""
  lappend lines [format "%-7s %-4s %7s %7s  %-26s %9s %11s" Bump Rail "x um" "y um" "M9 straps fed, x um" \
    "M8 y um" "Current mA"]
  foreach net {VDD VSS} {
    if {![dict exists $feed_current $net] || [llength [dict get $feed_current $net]] == 0} {
      unreported "$net: no current of its feed points was computed"
    }
  }
  set rail_sum [dict create VDD 0.0 VSS 0.0]
  set rail_bumps [dict create VDD 0 VSS 0]
  foreach site $sites {
    lassign $site column row bump
    if {![dict exists $bump_net $bump]} {
      continue
    }
    set net [dict get $bump_net $bump]
    if {![dict exists $feed_current $net] || [llength [dict get $feed_current $net]] == 0} {
      continue
    }
    set current 0.0
    foreach index [dict get $bump_feeds $bump] {
      set current [expr {$current + 1000.0 * [lindex [dict get $feed_current $net] $index]}]
    }
    if {$current <= 0.0} {
      unreported [format "bump at (%s) on %s carries no current" [join $bump {, }] $net]
    }
    dict set rail_sum $net [expr {[dict get $rail_sum $net] + $current}]
    dict incr rail_bumps $net
    lappend lines [format "%-7s %-4s %7.1f %7.1f  %-26s %9.3f %11.3f" "$column,$row" $net {*}$bump \
      [join [lmap x [dict get $bump_m9 $bump] {format %.3f $x}] " "] [dict get $bump_m8 $bump] $current]
  }

  # The bumps of a rail carry what its instances draw.
  lappend lines ""
  lappend lines [format "%-4s %6s %12s %12s" Rail Bumps "Bumps mA" "Drawn mA"]
  foreach net {VDD VSS} {
    set sum [dict get $rail_sum $net]
    lappend lines [format "%-4s %6d %12.3f %12.3f" $net [dict get $rail_bumps $net] $sum $drawn]
    if {abs($sum - $drawn) > 0.01 * $drawn} {
      unreported [format "%s: the bumps carry %.3f mA, the instances draw %.3f mA" $net $sum $drawn]
    }
  }

  lappend lines ""
  lappend lines [format "%-4s %-10s %9s %8s %8s  %-6s %s" Rail Where "Drop mV" "Drop %" "Limit %" Result Instance]
  foreach net {VDD VSS} {
    set count 0
    foreach row $level_rows {
      lassign $row rail where name drop
      if {$rail ne $net} {
        continue
      }
      incr count
      set share [expr {100.0 * $drop / $supply}]
      lappend lines [format "%-4s %-10s %9.2f %8.3f %8.3f  %-6s %s" $net $where [expr {1000 * $drop}] $share \
        $::env(HFE_IR_TOTAL_PCT) [expr {$share > $::env(HFE_IR_TOTAL_PCT) ? "FAIL" : "pass"}] \
        [expr {$where eq $name ? "at its pins, with $block_master's own worst" : $name}]]
    }
    if {$count == 0} {
      unreported "$net: no drop for the bump report"
    }
  }

  if {$unreported} {
    puts "FAIL  no bump report, since the findings above leave figures out"
  } else {
    set stream [open $report_file w]
    puts $stream [join $lines \n]
    close $stream
    puts "bump report: $report_file"
  }
}

if {$failures} {
  puts "ir_drop: FAIL, $failures failures"
  exit 1
}
puts "ir_drop: PASS"
