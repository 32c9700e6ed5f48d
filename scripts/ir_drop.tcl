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

set sources [dict create VDD {} VSS {}]
if {[info exists ::env(HFE_IR_BUMPS)]} {
  set stream [open $::env(HFE_IR_BUMPS)]
  gets $stream header
  while {[gets $stream line] >= 0} {
    lassign [split $line ,] x y net strap_x strap_y
    if {![on_strap $net M9 $strap_x $strap_y]} {
      fail "bump at ($x, $y) on $net: no $net strap on M9 at ($strap_x, $strap_y)"
    }
    dict lappend sources $net [list $strap_x $strap_y]
  }
  close $stream
}

# ----------------------------------------------------------------------------
# Analysis
# ----------------------------------------------------------------------------
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0

set worst [dict create]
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
    lappend arguments -vsrc $source_file
  }
  if {[catch {analyze_power_grid {*}$arguments} message]} {
    fail "$net: analyze_power_grid stopped: $message"
    continue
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
foreach net {VDD VSS} {
  if {![dict exists $worst $net] || [llength [dict get $worst $net]] == 0} {
    fail "$net: no drop was computed"
    continue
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
      fail "$net: no result of $block_master's own run to add at $name"
      continue
    }
    set total [expr {$drop + [dict get $block_drop $net]}]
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

if {$failures} {
  puts "ir_drop: FAIL, $failures failures"
  exit 1
}
puts "ir_drop: PASS"
