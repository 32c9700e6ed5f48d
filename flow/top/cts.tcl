# ============================================================================
# cts.tcl : hfe_top clock tree, bank trunk and early divider
# ============================================================================

source $::env(HFE_ROOT)/flow/common/stages.tcl
source $::env(HFE_ROOT)/flow/top/top_setup.tcl

hfe_load_corners $::env(HFE_FROM_STAGE)
hfe_read_sdc $::env(HFE_SDC)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------

# A new clock buffer at a point, from one net to a new net
proc hfe_top_clock_buffer {master name input x y} {
  set block  [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set output [odb::dbNet_create $block ${name}_clk]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Puts one more buffer of the delay master in front of a buffer or a gate
# copy, beside it
proc hfe_top_delay_in_front {cell master name} {
  set pin [$cell findITerm A]
  if {$pin eq "NULL"} {
    set pin [$cell findITerm CLK]
  }
  lassign [$cell getLocation] x y
  set delay [hfe_top_clock_buffer $master $name [$pin getNet] $x $y]
  $pin disconnect
  $pin connect [[$delay findITerm Y] getNet]
  return $delay
}

proc hfe_top_pin_name {iterm} {
  return [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
}

# Latest rising arrival at a pin at the slow corner, in ps
proc hfe_top_arrival {iterm} {
  set name [hfe_top_pin_name $iterm]
  set arrival [get_property [sta::find_pin $name] arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    error "HFE-CTS no clock arrival at $name"
  }
  return $arrival
}

# The latest clock latency inside a hardened block, from its slow Liberty,
# in ps (the view's time unit)
proc hfe_top_block_latency {} {
  foreach lib $::env(HFE_SS_BLOCK_LIBS) {
    set handle [open $lib r]
    set text [read $handle]
    close $handle
    set pattern {max_clock_tree_path\s*;\s*cell_rise\s*\(\s*scalar\s*\)\s*\{\s*values\s*\(\s*"([-0-9.eE+]+)"}
    if {[regexp $pattern $text -> latency]} {
      return $latency
    }
  }
  error "HFE-CTS no max_clock_tree_path in $::env(HFE_SS_BLOCK_LIBS)"
}

proc hfe_top_mean_arrival {iterms} {
  set total 0.0
  foreach iterm $iterms {
    set total [expr {$total + [hfe_top_arrival $iterm]}]
  }
  return [expr {$total / [llength $iterms]}]
}

# ----------------------------------------------------------------------------
# Sinks off the tree
# ----------------------------------------------------------------------------
# Macro clock pins are hung on the register tree after it is built. The
# banks' clock pins and the divider are fed from a trunk of their own, so
# that the top's registers can stand a bank's internal latency behind the
# bank pins.
set bank_master [hfe_setting BANK_MASTER]
set macro_clocks [dict create]
set bank_clocks  [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[$master getName] eq $bank_master && $pin eq [hfe_setting BANK_CLOCK_PIN]} {
      dict set bank_clocks $inst $iterm
      $iterm disconnect
    } elseif {$pin in [hfe_setting MACRO_CLOCK_PINS]} {
      dict lappend macro_clocks $inst $iterm
      $iterm disconnect
    }
  }
}

# The divided clock's gate is the source pin of its generated clock. Its
# clock input comes straight from the port net, and its data input from
# the divider register through an inverter (the scan flop has QN only).
set port_net [[$block findBTerm [hfe_setting CTS_PORT]] getNet]
set divided_pin [lindex [get_property [get_clocks [hfe_setting CTS_DIVIDED_CLOCK]] sources] 0]
set mux [sta::sta_to_db_inst [get_cells -of_objects $divided_pin]]
set mux_clock NULL
set divider_clock NULL
set divider_output NULL
foreach iterm [$mux getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set net [$iterm getNet]
  if {$net eq $port_net} {
    set mux_clock $iterm
    continue
  }
  for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {[$inst findITerm CLK] ne "NULL"} {
      set divider_output $iterm
      set divider_clock [$inst findITerm CLK]
      break
    }
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      break
    }
    set net [[$inst findITerm A] getNet]
  }
}
if {$mux_clock eq "NULL" || $divider_clock eq "NULL"} {
  error "HFE-CTS the clock mux [$mux getName] has no port clock input or no divider register"
}
$mux_clock disconnect
$divider_clock disconnect

# The mux and the inverter behind the divider's QN drive the divided
# clock's root, so they take the strongest sizes of their kinds.
$mux swapMaster [[ord::get_db] findMaster [hfe_setting CTS_MUX_CELL]]
set divider_output_pin [[$divider_clock getInst] findITerm QN]
foreach iterm [[$divider_output_pin getNet] getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isInputSignal] && [string match INV* [[$inst getMaster] getName]]} {
    $inst swapMaster [[ord::get_db] findMaster [hfe_setting CTS_INVERTER_CELL]]
  }
}
puts "HFE-CTS [dict size $bank_clocks] bank clock pins, [dict size $macro_clocks] macros and\
  [[$divider_clock getInst] getName] with [$mux getName] taken off the tree"

# ----------------------------------------------------------------------------
# Clock gates split by location
# ----------------------------------------------------------------------------
# A gate's registers spread up to 240 um across the core. Left whole, the
# tree builder hangs the gate high in the tree with a deep subtree of its
# own, and the gate's enable, often straight from a port budget, loses
# that depth. Each gate's registers are therefore cut into groups of at
# most CTS_GATE_GROUP by halving the group along its longer side, and each
# group gets a copy of the gate at its centre before the tree is built.
# The builder then sees each copy as one sink beside the free registers,
# with a subtree of one level at most.
set gate_master [[ord::get_db] findMaster [hfe_setting CTS_GATE_CELL]]
set group_limit [hfe_setting CTS_GATE_GROUP]

proc hfe_top_split_group {loads limit} {
  if {[llength $loads] <= $limit} {
    return [list $loads]
  }
  set xs {}
  set ys {}
  foreach load $loads {
    lassign [[$load getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set index [expr {([lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0]) ? 0 : 1}]
  set keyed {}
  foreach load $loads {
    lappend keyed [list [lindex [[$load getInst] getLocation] $index] [[$load getInst] getName] $load]
  }
  set keyed [lsort -integer -index 0 [lsort -index 1 $keyed]]
  set half [expr {[llength $keyed] / 2}]
  set first  [lmap item [lrange $keyed 0 [expr {$half - 1}]] {lindex $item 2}]
  set second [lmap item [lrange $keyed $half end] {lindex $item 2}]
  return [concat [hfe_top_split_group $first $limit] [hfe_top_split_group $second $limit]]
}

set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
set gate_feeds [dict create]
set copies_made 0
foreach gate [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $gates] {
  set output [[$gate findITerm GCLK] getNet]
  set loads {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] == 0} {
    continue
  }
  $gate swapMaster $gate_master
  set name [string map {/ _ \\ {} [ _ ] _ . _} [$gate getName]]
  set copies {}
  foreach group [hfe_top_split_group $loads $group_limit] {
    set sum_x 0
    set sum_y 0
    foreach load $group {
      lassign [[$load getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set centre_x [expr {$sum_x / [llength $group]}]
    set centre_y [expr {$sum_y / [llength $group]}]
    if {[llength $copies] == 0} {
      set copy $gate
    } else {
      set copy [odb::dbInst_create $block $gate_master ${name}_copy[llength $copies]]
      foreach iterm [$gate getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          [$copy findITerm $pin] connect [$iterm getNet]
        }
      }
      set net [odb::dbNet_create $block ${name}_copy[llength $copies]_gclk]
      $net setSigType CLOCK
      [$copy findITerm GCLK] connect $net
      foreach load $group {
        $load disconnect
        $load connect $net
      }
      incr copies_made
    }
    $copy setLocation $centre_x $centre_y
    $copy setPlacementStatus PLACED
    lappend copies $copy
  }
  dict set gate_feeds $name [list {} $copies]
}
detailed_placement -max_displacement [hfe_setting MAX_DISPLACEMENT]
puts "HFE-CTS [llength $gates] gates split into [expr {[llength $gates] + $copies_made}] gates and copies\
  of at most $group_limit registers"

# ----------------------------------------------------------------------------
# Register tree
# ----------------------------------------------------------------------------
repair_clock_inverters
set_wire_rc -clock -layer [hfe_setting CTS_WIRE_LAYER]

clock_tree_synthesis \
  -buf_list [hfe_setting CTS_BUFFERS] \
  -root_buf [hfe_setting CTS_ROOT_BUFFER] \
  -sink_clustering_enable \
  -repair_clock_nets

# The builder's delay buffers balance its two trees, the copies' and the
# registers', by its own estimate. They are taken out, and both trees are
# balanced below on timed arrivals.
set removed 0
foreach inst [$block getInsts] {
  if {[string match delaybuf_* [$inst getName]]} {
    set input  [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $input
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr removed
  }
}
puts "HFE-CTS $removed delay buffers of the builder removed"

# ----------------------------------------------------------------------------
# Macro clock pins on the register tree
# ----------------------------------------------------------------------------
# As in the bank, each macro gets a buffer of its own beside its clock
# pins, fed from the net one level above its nearest leaf buffer. Leaves
# are found from the port through buffers alone, never through a gate.
set leaves {}
set nets [list $port_net]
for {set index 0} {$index < [llength $nets]} {incr index} {
  set net [lindex $nets $index]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL" && $output ni $nets} {
        lappend nets $output
      }
    } elseif {[[$iterm getMTerm] getSigType] eq "CLOCK" && ![string match ICG* $master]} {
      set driver [$net getFirstOutput]
      if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        lappend leaves [$driver getInst]
      }
    }
  }
}
set leaves [lsort -unique $leaves]
if {[llength $leaves] == 0} {
  error "HFE-CTS no leaf buffer found under [$port_net getName]"
}

set offset [expr {round(2.0 * $dbu)}]
dict for {macro iterms} $macro_clocks {
  set pin_box [[lindex $iterms 0] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

  set nearest {}
  set best 0
  foreach leaf $leaves {
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $pin_x) + abs($leaf_y - $pin_y)}]
    if {$nearest eq {} || $distance < $best} {
      set nearest $leaf
      set best $distance
    }
  }
  set feed   [[$nearest findITerm A] getNet]
  set driver [$feed getFirstOutput]
  if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set feed [[[$driver getInst] findITerm A] getNet]
  }

  set macro_box [$macro getBBox]
  if {$pin_x - [$macro_box xMin] < [$macro_box xMax] - $pin_x} {
    set buffer_x [expr {[$macro_box xMin] - $offset - [[$nearest getMaster] getWidth]}]
  } else {
    set buffer_x [expr {[$macro_box xMax] + $offset}]
  }
  set name [string map {/ _ . _} [$macro getName]]
  set buffer [hfe_top_clock_buffer [[$nearest getMaster] getName] ${name}_clkbuf $feed $buffer_x $pin_y]
  foreach iterm $iterms {
    $iterm connect [[$buffer findITerm Y] getNet]
  }
  puts [format "HFE-CTS %-20s on %s from %s (%.1f um from its leaf)" [$macro getName] [$buffer getName] \
    [$feed getName] [expr {double($best) / $dbu}]]
}

# ----------------------------------------------------------------------------
# Trunk
# ----------------------------------------------------------------------------
# The port stands on the north edge over the vertical channel. The trunk
# buffer stands at the channel's north mouth, between the upper banks'
# clock pins, and feeds the register tree's root, one driver for each bank
# and the divider branch. A spine of repeaters runs down the channel
# through its islands to the south mouth, between the lower banks' pins.
set array_x1 {}
dict for {bank iterm} $bank_clocks {
  set box [$bank getBBox]
  if {$array_x1 eq {}} {
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] array_x1 array_y1 array_x2 array_y2
  }
  set array_x1 [expr {min($array_x1, [$box xMin])}]
  set array_y1 [expr {min($array_y1, [$box yMin])}]
  set array_x2 [expr {max($array_x2, [$box xMax])}]
  set array_y2 [expr {max($array_y2, [$box yMax])}]
}
set halo      [expr {round([hfe_setting MACRO_HALO] * $dbu)}]
set port_box  [[lindex [[$block findBTerm [hfe_setting CTS_PORT]] getBPins] 0] getBBox]
set trunk_x   [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set trunk_y   [expr {$array_y2 + $halo}]
set roots {}
foreach iterm [$port_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend roots $iterm
  }
}
set trunk [hfe_top_clock_buffer [hfe_setting CTS_TRUNK_BUFFER] clk_trunk $port_net $trunk_x $trunk_y]
set trunk_net [[$trunk findITerm Y] getNet]
set core_root [hfe_top_clock_buffer [hfe_setting CTS_ROOT_BUFFER] clk_core_root $trunk_net $trunk_x $trunk_y]
foreach iterm $roots {
  $iterm disconnect
  $iterm connect [[$core_root findITerm Y] getNet]
}

# Spine repeaters stand FIRM in the middle of each island, north to south.
set trunk_master [[ord::get_db] findMaster [hfe_setting CTS_TRUNK_BUFFER]]
set site_width   [[[lindex [$block getRows] 0] getSite] getWidth]
set spine_tap    $trunk
set spine_index  0
foreach island [lsort -real -decreasing -index 1 [hfe_top_island_boxes $block]] {
  lassign $island x1 y1 x2 y2
  set x1 [expr {round($x1 * $dbu)}]
  set x2 [expr {round($x2 * $dbu)}]
  set y1 [expr {round($y1 * $dbu)}]
  set y2 [expr {round($y2 * $dbu)}]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set x [expr {$x1 + (($x2 - $x1 - [$trunk_master getWidth]) / 2 / $site_width) * $site_width}]
  set y [expr {$y1 + (($y2 - $y1) / 2 / $row_height) * $row_height}]
  set repeater [hfe_top_clock_buffer [hfe_setting CTS_TRUNK_BUFFER] clk_spine[incr spine_index] \
    [[$spine_tap findITerm Y] getNet] $x $y]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] == $y && [$box xMin] <= $x && [$box xMax] > $x} {
      $repeater setOrient [$row getOrient]
    }
  }
  $repeater setPlacementStatus FIRM
  puts [format "HFE-CTS spine repeater %s at %.1f, %.1f um" [$repeater getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  set spine_tap $repeater
}
set south_y [expr {$array_y1 - $halo - [$trunk_master getHeight]}]
set spine_end [hfe_top_clock_buffer [hfe_setting CTS_TRUNK_BUFFER] clk_spine_south \
  [[$spine_tap findITerm Y] getNet] $trunk_x $south_y]

# Bank drivers stand in the bands just outside each bank's pin edge, beside
# its clock pin.
set bank_drivers [dict create]
dict for {bank iterm} $bank_clocks {
  set pin_box  [$iterm getBBox]
  set pin_x    [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set bank_box [$bank getBBox]
  set master   [[ord::get_db] findMaster [hfe_setting CTS_BANK_BUFFER]]
  if {[$bank getOrient] eq "MX"} {
    set driver_y [expr {[$bank_box yMin] - $halo - [$master getHeight]}]
    set feed $spine_end
  } else {
    set driver_y [expr {[$bank_box yMax] + $halo}]
    set feed $trunk
  }
  set driver_x [expr {$pin_x - round(3.0 * $dbu)}]
  set driver [hfe_top_clock_buffer [hfe_setting CTS_BANK_BUFFER] [$bank getName]_clkbuf \
    [[$feed findITerm Y] getNet] $driver_x $driver_y]
  $iterm connect [[$driver findITerm Y] getNet]
  dict set bank_drivers $bank $driver
}

# The divider and the mux's scan-shift input share one branch, placed at
# the divider register.
lassign [[$divider_clock getInst] getLocation] divider_x divider_y
set divider_buffer [hfe_top_clock_buffer [hfe_setting CTS_DELAY_BUFFER] clk_divider $trunk_net $divider_x $divider_y]
$divider_clock connect [[$divider_buffer findITerm Y] getNet]
set mux_buffer [hfe_top_clock_buffer [hfe_setting CTS_DELAY_BUFFER] clk_divider_mux \
  [[$divider_buffer findITerm Y] getNet] $divider_x $divider_y]
$mux_clock connect [[$mux_buffer findITerm Y] getNet]

# Trunk repeaters. Unrepeated, a trunk net of 285 um read 389 ps of slew
# on placement estimates and 694 ps on global routes. The loads of the
# trunk buffer and of the spine's south end are taken nearest first; each
# joins the nearest tap (either of the two or a repeater) within
# CTS_TRUNK_REACH, or gets repeaters of the trunk's master from the
# nearest tap toward it, along x first and then y, one every
# CTS_TRUNK_REACH at most, which later loads may use as taps in turn. The
# taps stand in the bands, so the x runs stay in rows.
proc hfe_top_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set reach   [expr {round([hfe_setting CTS_TRUNK_REACH] * $dbu)}]
set taps    [list [concat [list $trunk] [hfe_top_centre $trunk]] \
                  [concat [list $spine_end] [hfe_top_centre $spine_end]]]
set repeats 0
set trunk_loads {}
foreach tap_inst [list $trunk $spine_end] {
  lassign [hfe_top_centre $tap_inst] tap_cx tap_cy
  foreach iterm [[[$tap_inst findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal] && ![string match clk_spine* [[$iterm getInst] getName]]} {
      lassign [hfe_top_centre [$iterm getInst]] x y
      lappend trunk_loads [list [expr {abs($x - $tap_cx) + abs($y - $tap_cy)}] [[$iterm getInst] getName] $iterm $x $y]
    }
  }
}
foreach load [lsort -integer -index 0 [lsort -index 1 $trunk_loads]] {
  lassign $load - name iterm x y
  set nearest {}
  foreach tap $taps {
    lassign $tap tap_inst tap_x tap_y
    set distance [expr {abs($x - $tap_x) + abs($y - $tap_y)}]
    if {$nearest eq {} || $distance < [lindex $nearest 1]} {
      set nearest [list $tap_inst $distance $tap_x $tap_y]
    }
  }
  lassign $nearest tap_inst distance tap_x tap_y
  set steps [expr {($distance + $reach - 1) / $reach - 1}]
  for {set step_index 1} {$step_index <= $steps} {incr step_index} {
    # A point step_index * distance / (steps + 1) along the L path
    set along [expr {$distance * $step_index / ($steps + 1)}]
    set run_x [expr {abs($x - $tap_x)}]
    if {$along <= $run_x} {
      set point_x [expr {$tap_x + ($x >= $tap_x ? $along : -$along)}]
      set point_y $tap_y
    } else {
      set point_x $x
      set point_y [expr {$tap_y + ($y >= $tap_y ? $along - $run_x : $run_x - $along)}]
    }
    set repeater [hfe_top_clock_buffer [hfe_setting CTS_TRUNK_BUFFER] clk_trunk_repeat[incr repeats] \
      [[$tap_inst findITerm Y] getNet] $point_x $point_y]
    lappend taps [list $repeater $point_x $point_y]
    set tap_inst $repeater
  }
  if {[$iterm getNet] ne [[$tap_inst findITerm Y] getNet]} {
    $iterm disconnect
    $iterm connect [[$tap_inst findITerm Y] getNet]
  }
  puts [format "HFE-CTS trunk load %s %.1f um from its tap, %d repeaters, fed by %s" \
    $name [expr {double($distance) / $dbu}] $steps [$tap_inst getName]]
}
puts "HFE-CTS $repeats trunk repeaters of at most [hfe_setting CTS_TRUNK_REACH] um"

# ----------------------------------------------------------------------------
# Constraints after the tree
# ----------------------------------------------------------------------------
# Parasitics first: the SDC's port budgets count from the register clock
# pin nearest the mean arrival when it is read.
set ::clock_tree_built 1
estimate_parasitics -placement
hfe_read_sdc $::env(HFE_SDC)
estimate_parasitics -placement
sta::worst_slack_cmd max

# ----------------------------------------------------------------------------
# Balance
# ----------------------------------------------------------------------------
# Bank pins are brought to the latest of them. The register tree then
# follows the banks' registers: the latest latency in the bank's Liberty,
# less half the spread expected inside a bank. The divided clock's
# registers follow the core registers, and the mux's shift input follows
# the divider's output, so that the configuration registers keep their
# place in both modes. Each branch gets a chain of delay buffers, sized
# from the nominal step, timed at the slow corner and corrected once.
set delay_master [hfe_setting CTS_DELAY_BUFFER]
set step         [hfe_setting CTS_DELAY_STEP]
set delays       0
set skip_masters [::clock_arrival::macros]

proc hfe_top_refresh {} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
}

# Mean rising arrival at the slow corner over a clock's registers, macros
# and blocks aside, in ps
proc hfe_top_register_mean {clock} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[[[$pin instance] cell] name] in $::skip_masters} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
      set total [expr {$total + $arrival}]
      incr count
    }
  }
  if {$count == 0} {
    error "HFE-CTS no register of $clock is reached"
  }
  return [expr {$total / $count}]
}

proc hfe_top_add_delays {front count} {
  set added {}
  for {set index 0} {$index < $count} {incr index} {
    set front [hfe_top_delay_in_front $front $::delay_master clk_delay[incr ::delays]]
    lappend added $front
  }
  return $added
}

# Takes the frontmost delay buffer out of a chain
proc hfe_top_remove_delay {buffer} {
  set input  [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
}

proc hfe_top_delay_branch {front measure target} {
  set before [uplevel #0 $measure]
  if {$before >= $target - $::step / 2.0} {
    return [list 0 $before]
  }
  set limit [hfe_setting CTS_MAX_DELAYS]
  set chain [hfe_top_add_delays $front [expr {min($limit, max(1, round(($target - $before) / $::step)))}]]
  hfe_top_refresh
  set after [uplevel #0 $measure]
  set each [expr {($after - $before) / [llength $chain]}]
  if {$each > 1.0} {
    set more [expr {min($limit - [llength $chain], round(($target - $after) / $each))}]
    if {$more > 0} {
      lappend chain {*}[hfe_top_add_delays [lindex $chain end] $more]
    }
    for {} {$more < 0 && [llength $chain] > 0} {incr more} {
      hfe_top_remove_delay [lindex $chain end]
      set chain [lrange $chain 0 end-1]
    }
    hfe_top_refresh
    set after [uplevel #0 $measure]
  }
  if {$after < $target - $::step} {
    puts [format "HFE-CTS WARNING %d delay buffers leave the branch %.1f ps short of %.1f ps" \
      [llength $chain] [expr {$target - $after}] $target]
  }
  return [list [llength $chain] $after]
}

set latest 0.0
dict for {bank iterm} $bank_clocks {
  set latest [expr {max($latest, [hfe_top_arrival $iterm])}]
}
dict for {bank iterm} $bank_clocks {
  lassign [hfe_top_delay_branch [dict get $bank_drivers $bank] [list hfe_top_arrival $iterm] $latest] count arrival
  puts [format "HFE-CTS %s clock pin %.1f ps behind %d delay buffers" [$bank getName] $arrival $count]
}

# Registers behind each gate copy follow the free registers.
# Clock pins of the registers behind gate copies, through the builder's
# buffers below them
proc hfe_top_gated_pins {copies} {
  set pins {}
  set nets [lmap copy $copies {[$copy findITerm GCLK] getNet}]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    if {[lindex $nets $index] eq "NULL"} {
      continue
    }
    foreach iterm [[lindex $nets $index] getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      } else {
        lappend pins $iterm
      }
    }
  }
  return $pins
}

set gated {}
set copy_clock [dict create]
dict for {name feeds} $gate_feeds {
  foreach copy [lindex $feeds 1] {
    set pins [hfe_top_gated_pins [list $copy]]
    if {[llength $pins] == 0} {
      puts "HFE-CTS [$copy getName] drives no register and is left out of the balance"
      continue
    }
    foreach iterm $pins {
      dict set gated [[$iterm getInst] getName] 1
    }
    set clocks [lmap clock [get_property [sta::find_pin [hfe_top_pin_name [lindex $pins 0]]] clocks] {get_name $clock}]
    dict set copy_clock $copy [lindex $clocks 0]
  }
}
# Mean rising arrival over a clock's free registers, at the slow corner
proc hfe_top_free_mean {clock} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    set cell [$pin instance]
    if {[[$cell cell] name] in $::skip_masters || [dict exists $::gated [[sta::sta_to_db_inst $cell] getName]]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
      set total [expr {$total + $arrival}]
      incr count
    }
  }
  return [expr {$total / max($count, 1)}]
}

proc hfe_top_free_means {} {
  set means [dict create]
  foreach clock [list clk [hfe_setting CTS_DIVIDED_CLOCK]] {
    dict set means $clock [hfe_top_free_mean $clock]
  }
  return $means
}
set free_means [hfe_top_free_means]

proc hfe_top_copy_offset {copy} {
  set free_mean [dict get $::free_means [dict get $::copy_clock $copy]]
  return [expr {[hfe_top_mean_arrival [hfe_top_gated_pins [list $copy]]] - $free_mean}]
}

# A late group moves its root buffer one level up the builder's tree at a
# time, at most three, never onto the mux output or the trunk. Copies are
# not moved one by one, because up to 80 of them then landed on one leaf
# net and their registers were clocked 400 ps late.
for {set round 0} {$round < 3} {incr round} {
  set moved 0
  dict for {name feeds} $gate_feeds {
    lassign $feeds driver copies
    if {$driver eq {}} {
      continue
    }
    set timed {}
    foreach copy $copies {
      if {[dict exists $::copy_clock $copy]} {
        lappend timed $copy
      }
    }
    set copies $timed
    if {[llength $copies] == 0} {
      continue
    }
    set offsets [lmap copy $copies {hfe_top_copy_offset $copy}]
    if {[tcl::mathop::+ {*}$offsets] / [llength $offsets] < $step} {
      continue
    }
    set above [[[$driver findITerm A] getNet] getFirstOutput]
    if {$above eq "NULL" || ![string match BUF* [[[$above getInst] getMaster] getName]]} {
      continue
    }
    set top_driver [[[[$above getInst] findITerm A] getNet] getFirstOutput]
    if {$top_driver eq "NULL" || ![string match BUF* [[[$top_driver getInst] getMaster] getName]]
        || [$above getInst] eq $core_root} {
      continue
    }
    [$driver findITerm A] disconnect
    [$driver findITerm A] connect [[[$above getInst] findITerm A] getNet]
    incr moved
  }
  if {$moved == 0} {
    break
  }
  hfe_top_refresh
  puts "HFE-CTS $moved late gate groups moved one level up"
}

# The registers behind the copies come later than the free registers, by
# the copy's delay and the depth of the copies' own tree. The free
# registers' tree, whose root net the builder names CLOCK_regs, is delayed
# to the copies' mean first, and early copies are then delayed one by one.
foreach clock [list clk [hfe_setting CTS_DIVIDED_CLOCK]] {
  set regs_net [$block findNet ${clock}_regs]
  if {$regs_net eq "NULL" || [$regs_net getFirstOutput] eq "NULL"} {
    puts "HFE-CTS WARNING no register tree root ${clock}_regs"
    continue
  }
  set pins {}
  dict for {copy copy_clock_name} $copy_clock {
    if {$copy_clock_name eq $clock} {
      lappend pins {*}[hfe_top_gated_pins [list $copy]]
    }
  }
  if {[llength $pins] == 0} {
    continue
  }
  set gated_mean [hfe_top_mean_arrival $pins]
  lassign [hfe_top_delay_branch [[$regs_net getFirstOutput] getInst] [list hfe_top_free_mean $clock] $gated_mean] count free_mean
  puts [format "HFE-CTS free registers on %s %.1f ps behind %d delay buffers, registers behind its copies %.1f ps" \
    $clock $free_mean $count $gated_mean]
}
set free_means [hfe_top_free_means]

# Each copy then gets delay buffers of its own, because a group's mean hid
# copies 260 ps apart. They are counted from the nominal step and
# corrected once from the timed result.
set added 0
foreach pass {first correction} {
  dict for {copy clock} $copy_clock {
    set count [expr {max(0, round(-[hfe_top_copy_offset $copy] / $step))}]
    set count [expr {min($count, [hfe_setting CTS_MAX_DELAYS])}]
    incr added [llength [hfe_top_add_delays $copy $count]]
  }
  hfe_top_refresh
}

dict for {clock free_mean} $free_means {
  set offsets {}
  dict for {copy copy_clock_name} $copy_clock {
    if {$copy_clock_name eq $clock} {
      lappend offsets [list [hfe_top_copy_offset $copy] [$copy getName]]
    }
  }
  set offsets [lsort -real -index 0 $offsets]
  puts [format "HFE-CTS free registers on %s %.1f ps, its %d gate copies %+.1f to %+.1f ps from them (latest %s)" \
    $clock $free_mean [llength $offsets] [lindex $offsets 0 0] [lindex $offsets end 0] [lindex $offsets end 1]]
}
puts "HFE-CTS $added delay buffers ahead of gate copies"

set bank_latency [hfe_top_block_latency]
set target [expr {[hfe_top_mean_arrival [dict values $bank_clocks]] + $bank_latency - [hfe_setting CTS_BANK_OFFSET]}]
lassign [hfe_top_delay_branch $core_root {hfe_top_register_mean clk} $target] count core_mean
puts [format "HFE-CTS registers on clk %.1f ps behind %d delay buffers (target %.1f ps: bank pins plus %.1f less %s)" \
  $core_mean $count $target $bank_latency [hfe_setting CTS_BANK_OFFSET]]

set divided_clock [hfe_setting CTS_DIVIDED_CLOCK]
lassign [hfe_top_delay_branch $divider_buffer [list hfe_top_register_mean $divided_clock] $core_mean] count divided_mean
puts [format "HFE-CTS registers on %s %.1f ps behind %d delay buffers" $divided_clock $divided_mean $count]

lassign [hfe_top_delay_branch $mux_buffer [list hfe_top_arrival $mux_clock] [hfe_top_arrival $divider_output]] count arrival
puts [format "HFE-CTS mux shift input %.1f ps behind %d delay buffers, divider output %.1f ps" \
  $arrival $count [hfe_top_arrival $divider_output]]

# ----------------------------------------------------------------------------
# Setup repair
# ----------------------------------------------------------------------------
# Each split gate's enable now loads all of its copies, so the nets are
# repaired before the slack. Hold is repaired in the next stage with the
# fast corner alone, because with both corners loaded the divided clock
# takes the slow latency up to its divider at the fast corner too, and the
# repair chased hold misses that sign-off does not see. The gate copies
# share their gate's scan enable net, which reached 1.2 ns of slew, so the
# mode pins are released while the nets are repaired.
hfe_release_ports {scan_en test_mode}
repair_design
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin [hfe_setting SETUP_MARGIN] -repair_tns 100

dict for {bank iterm} $bank_clocks {
  puts [format "HFE-CTS %s clock pin %.1f ps" [$bank getName] [hfe_top_arrival $iterm]]
}

# ----------------------------------------------------------------------------
# Setup guard for hold repair
# ----------------------------------------------------------------------------
# The fast-corner session cannot see setup at SS, and its hold buffers on
# gate enables once took SS setup from -111 to -331 ps. Every net on the
# worst path into each endpoint with less than HOLD_SETUP_GUARD of SS
# setup slack is written out here, and the hold session leaves those nets
# alone: guarding the endpoint's own net alone let hold buffers in further
# up the path.
set guard_file [file join $::env(HFE_STAGE_DIR) cts_setup_guard.txt]
set paths_file [file join $::env(HFE_STAGE_DIR) reports cts_setup_guard_paths.txt]
file mkdir [file dirname $paths_file]
report_checks -path_delay max -corner ss -group_path_count 100000 -endpoint_path_count 1 \
  -slack_max [hfe_setting HOLD_SETUP_GUARD] -fields {net} -format full > $paths_file
set handle [open $paths_file r]
set guard_nets [dict create]
foreach line [split [read $handle] \n] {
  if {[regexp {^\s*[0-9]*\s*(\S+) \(net\)\s*$} $line -> net]} {
    dict set guard_nets $net 1
  }
}
close $handle
set handle [open $guard_file w]
foreach net [dict keys $guard_nets] {
  puts $handle $net
}
close $handle
puts "HFE-CTS [dict size $guard_nets] nets on paths with less than [hfe_setting HOLD_SETUP_GUARD] ps of setup slack at SS written to $guard_file"

hfe_save_stage cts_tree
