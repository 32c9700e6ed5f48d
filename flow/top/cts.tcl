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
# clock's root, so they take the strongest sizes of their kinds. The
# divider register takes the strongest scan flop, and its other loads go
# behind a buffer of their own: with its feedback logic on the same net,
# its QN took 173 ps at SS.
$mux swapMaster [[ord::get_db] findMaster [hfe_setting CTS_MUX_CELL]]
set divider_register [$divider_clock getInst]
$divider_register swapMaster [[ord::get_db] findMaster [hfe_setting CTS_DIVIDER_CELL]]
set divider_output_pin [$divider_register findITerm QN]
set divider_inverters {}
set net [$divider_output getNet]
while {[[$net getFirstOutput] getInst] ne $divider_register} {
  set inst [[$net getFirstOutput] getInst]
  if {[string match INV* [[$inst getMaster] getName]]} {
    $inst swapMaster [[ord::get_db] findMaster [hfe_setting CTS_INVERTER_CELL]]
  }
  lappend divider_inverters $inst
  set net [[$inst findITerm A] getNet]
}
set divider_others {}
foreach iterm [[$divider_output_pin getNet] getITerms] {
  if {[$iterm isInputSignal] && [$iterm getInst] ni $divider_inverters} {
    lappend divider_others $iterm
  }
}
if {[llength $divider_others] > 0} {
  lassign [$divider_register getLocation] x y
  set state_buffer [odb::dbInst_create $block [[ord::get_db] findMaster [hfe_setting CTS_DIVIDER_STATE_BUFFER]] clk_divider_state]
  set state_net [odb::dbNet_create $block clk_divider_state_net]
  [$state_buffer findITerm A] connect [$divider_output_pin getNet]
  [$state_buffer findITerm Y] connect $state_net
  foreach iterm $divider_others {
    $iterm disconnect
    $iterm connect $state_net
  }
  lappend divider_inverters $state_buffer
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
# most CTS_GATE_GROUP, spanning at most CTS_GATE_SPAN, by halving the group
# along its longer side, and each group gets a copy of the gate at its
# centre before the tree is built. The builder then sees each copy as one
# sink beside the free registers, and the copy drives its registers
# itself.
set gate_master [[ord::get_db] findMaster [hfe_setting CTS_GATE_CELL]]
set group_limit [hfe_setting CTS_GATE_GROUP]
set group_span  [expr {round([hfe_setting CTS_GATE_SPAN] * $dbu)}]

proc hfe_top_split_group {loads limit span} {
  set xs {}
  set ys {}
  foreach load $loads {
    lassign [[$load getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set extent [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
  if {[llength $loads] == 1 || ([llength $loads] <= $limit && $extent <= $span)} {
    return [list $loads]
  }
  set index [expr {([lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0]) ? 0 : 1}]
  set keyed {}
  foreach load $loads {
    lappend keyed [list [lindex [[$load getInst] getLocation] $index] [[$load getInst] getName] $load]
  }
  set keyed [lsort -integer -index 0 [lsort -index 1 $keyed]]
  set half [expr {[llength $keyed] / 2}]
  set first  [lmap item [lrange $keyed 0 [expr {$half - 1}]] {lindex $item 2}]
  set second [lmap item [lrange $keyed $half end] {lindex $item 2}]
  return [concat [hfe_top_split_group $first $limit $span] [hfe_top_split_group $second $limit $span]]
}

set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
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
  foreach group [hfe_top_split_group $loads $group_limit $group_span] {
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
}
detailed_placement -max_displacement [hfe_setting MAX_DISPLACEMENT]
puts "HFE-CTS [llength $gates] gates split into [expr {[llength $gates] + $copies_made}] gates and copies\
  of at most $group_limit registers"

# ----------------------------------------------------------------------------
# Register tree by region
# ----------------------------------------------------------------------------
# One tree over the whole ring put its branch points beside the banks and
# spread the registers over 190 to 666 ps. The ring is cut into eight
# regions, each strip and band in halves, and each region's sinks get a
# root buffer at their centre. The builder then draws a tree below each
# root alone, and the roots are fed from the trunk further down.
proc hfe_top_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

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
set array_cx [expr {($array_x1 + $array_x2) / 2}]
set array_cy [expr {($array_y1 + $array_y2) / 2}]

# The trunk buffer stands at the vertical channel's north mouth, under the
# clock port.
set halo      [expr {round([hfe_setting MACRO_HALO] * $dbu)}]
set port_box  [[lindex [[$block findBTerm [hfe_setting CTS_PORT]] getBPins] 0] getBBox]
set trunk_x   [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set trunk_y   [expr {$array_y2 + $halo}]

# The divider register, its inverter and the clock mux are moved beside
# the trunk buffer, so that the divided clock starts from the trunk's own
# latency. Where the placer left them, 170 um down the north band, the
# configuration registers came 110 ps after the core registers.
set source_x [expr {$trunk_x - round(4.0 * $dbu)}]
set source_y [expr {$trunk_y + round(6.0 * $dbu)}]
foreach inst [concat [list [$divider_clock getInst] $mux] $divider_inverters] {
  $inst setLocation $source_x $source_y
  $inst setPlacementStatus PLACED
}

proc hfe_top_region {x y} {
  if {$x < $::array_x1 || $x > $::array_x2} {
    set side [expr {$x < $::array_x1 ? "west" : "east"}]
    return ${side}_[expr {$y < $::array_cy ? "south" : "north"}]
  }
  set side [expr {$y < $::array_cy ? "south" : "north"}]
  return ${side}_[expr {$x < $::array_cx ? "west" : "east"}]
}

set region_sinks [dict create]
foreach iterm [$port_net getITerms] {
  if {[$iterm isInputSignal]} {
    lassign [hfe_top_centre [$iterm getInst]] x y
    dict lappend region_sinks [hfe_top_region $x $y] $iterm
  }
}
set region_roots [dict create]
dict for {region sinks} $region_sinks {
  set sum_x 0
  set sum_y 0
  foreach iterm $sinks {
    lassign [hfe_top_centre [$iterm getInst]] x y
    incr sum_x $x
    incr sum_y $y
  }
  set root [hfe_top_clock_buffer [hfe_setting CTS_ROOT_BUFFER] clk_region_$region $port_net \
    [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]]
  set root_net [[$root findITerm Y] getNet]
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $root_net
  }
  dict set region_roots $region $root
  puts "HFE-CTS region $region: [llength $sinks] sinks on [$root getName]"
}
# The divided clock's registers get a root of their own at their centre,
# fed from the clock mux by repeaters like the region roots.
set cfg_net NULL
foreach iterm [$mux getITerms] {
  if {[$iterm isOutputSignal]} {
    set cfg_net [$iterm getNet]
  }
}
set cfg_sinks {}
set sum_x 0
set sum_y 0
foreach iterm [$cfg_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend cfg_sinks $iterm
    lassign [hfe_top_centre [$iterm getInst]] x y
    incr sum_x $x
    incr sum_y $y
  }
}
set cfg_root [hfe_top_clock_buffer [hfe_setting CTS_ROOT_BUFFER] clk_region_cfg $cfg_net \
  [expr {$sum_x / [llength $cfg_sinks]}] [expr {$sum_y / [llength $cfg_sinks]}]]
foreach iterm $cfg_sinks {
  $iterm disconnect
  $iterm connect [[$cfg_root findITerm Y] getNet]
}
puts "HFE-CTS [llength $cfg_sinks] sinks of the divided clock on [$cfg_root getName]"
detailed_placement -max_displacement [hfe_setting MAX_DISPLACEMENT]

# The gated nets are left out of the list, so that each gate copy drives
# its 20 registers or fewer itself. A tree below each copy put two more
# buffer levels (45 ps at SS) between the copy and its registers.
set tree_nets {}
dict for {region root} $region_roots {
  lappend tree_nets [[[$root findITerm Y] getNet] getName]
}
lappend tree_nets [[[$cfg_root findITerm Y] getNet] getName]
puts "HFE-CTS trees on [llength $tree_nets] nets"

repair_clock_inverters
set_wire_rc -clock -layer [hfe_setting CTS_WIRE_LAYER]

clock_tree_synthesis \
  -clk_nets [join $tree_nets " "] \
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
# clock pins, and feeds the northern region roots, one driver for each
# upper bank and the divider branch. A spine of repeaters runs down the
# channel through its islands to the south mouth, between the lower banks'
# pins, and feeds the southern region roots and the lower banks.
set trunk [hfe_top_clock_buffer [hfe_setting CTS_TRUNK_BUFFER] clk_trunk $port_net $trunk_x $trunk_y]
set trunk_net [[$trunk findITerm Y] getNet]

# Spine repeaters stand FIRM in the middle of each island, north to south.
set trunk_master [[ord::get_db] findMaster [hfe_setting CTS_TRUNK_BUFFER]]
set site_width   [[[lindex [$block getRows] 0] getSite] getWidth]
set spine_tap    $trunk
set spine_index  0
set spine_chain  {}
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
  # The orientation comes from the island's row at that height. Turning an
  # instance keeps its origin and moves its outline, so it is put back on
  # the row afterwards: left turned about its origin, the MX repeaters sat
  # one row low with their supply pins on the other rail's line, apart from
  # the grid (sign-off's grid check on ring 6).
  set placed_on_row 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] == $y && [$box xMin] <= $x && [$box xMax] > $x} {
      $repeater setOrient [$row getOrient]
      $repeater setLocation $x $y
      set placed_on_row 1
    }
  }
  if {!$placed_on_row || [[$repeater getBBox] yMin] != $y} {
    error "HFE-CTS spine repeater [$repeater getName] is not on an island row at [expr {double($y) / $dbu}] um"
  }
  $repeater setPlacementStatus FIRM
  puts [format "HFE-CTS spine repeater %s at %.1f, %.1f um" [$repeater getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  set spine_tap $repeater
  lappend spine_chain $repeater
}
set south_y [expr {$array_y1 - $halo - [$trunk_master getHeight]}]
set spine_end [hfe_top_clock_buffer [hfe_setting CTS_TRUNK_BUFFER] clk_spine_south \
  [[$spine_tap findITerm Y] getNet] $trunk_x $south_y]

dict for {region root} $region_roots {
  set feed [expr {[string match *south* $region] ? $spine_end : $trunk}]
  [$root findITerm A] disconnect
  [$root findITerm A] connect [[$feed findITerm Y] getNet]
}

# The builder's long-wire repair buffered the port net out to the region
# roots, and the mux's output out to its root. Those buffers drive nothing
# once the roots are fed by their chains, and are removed.
proc hfe_top_remove_dangling {net keep} {
  set dangling {}
  set nets [list $net]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && $inst ni $keep} {
        if {![string match BUF* [[$inst getMaster] getName]]} {
          error "HFE-CTS [$inst getName] is still on [$net getName] below the builder's buffers"
        }
        lappend dangling $inst
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  foreach inst $dangling {
    set output [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
  }
  puts "HFE-CTS [llength $dangling] buffers of the builder left on [$net getName] removed"
}
hfe_top_remove_dangling $port_net [list $trunk]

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
# on placement estimates and 694 ps on global routes. Each load of the
# trunk buffer and of the spine's south end joins the nearer of the two
# within CTS_TRUNK_STUB, or gets a chain of its own: a repeater of the
# trunk's master beside the tap, then one every CTS_TRUNK_REACH at most
# toward the load, along x first and then y. The taps stand in the bands,
# so the x runs stay in rows. Chains that branched off other loads' chains
# stacked up to six repeaters before a region root (100 ps more than its
# own chain), and eight branches of up to 80 um on the trunk buffer's own
# net took the bank pins from 250 to 330 ps. The bank drivers keep their
# direct branch, since a repeater at the spine's end took the lower banks'
# pins past 295 ps.
set reach   [expr {round([hfe_setting CTS_TRUNK_REACH] * $dbu)}]
set stub    [expr {round([hfe_setting CTS_TRUNK_STUB] * $dbu)}]
set repeats 0

# Repeaters from a tap to a load along the L path, x first; returns their
# count
proc hfe_top_chain {tap_inst iterm branch} {
  lassign [hfe_top_centre $tap_inst] tap_x tap_y
  lassign [hfe_top_centre [$iterm getInst]] x y
  set distance [expr {abs($x - $tap_x) + abs($y - $tap_y)}]
  set steps [expr {($distance + $::reach - 1) / $::reach - 1}]
  set first 1
  if {$branch && $distance > $::stub} {
    set first 0
  }
  for {set step_index $first} {$step_index <= $steps} {incr step_index} {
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
    set tap_inst [hfe_top_clock_buffer [hfe_setting CTS_TRUNK_BUFFER] clk_trunk_repeat[incr ::repeats] \
      [[$tap_inst findITerm Y] getNet] $point_x $point_y]
  }
  if {[$iterm getNet] ne [[$tap_inst findITerm Y] getNet]} {
    $iterm disconnect
    $iterm connect [[$tap_inst findITerm Y] getNet]
  }
  return [expr {$steps + 1 - $first}]
}
# The spine's length counts toward its south end, and a chain never turns
# across the bank array: a load in the north band is fed from the trunk
# buffer, one in the south band from the spine's end, and one in a strip
# from whichever is nearer along the wire. A strip's southern half fed
# through the spine came 100 ps later than through the north band.
set spine_length 0
set previous [hfe_top_centre $trunk]
foreach repeater [concat $spine_chain [list $spine_end]] {
  set centre [hfe_top_centre $repeater]
  incr spine_length [expr {abs([lindex $centre 0] - [lindex $previous 0]) + abs([lindex $centre 1] - [lindex $previous 1])}]
  set previous $centre
}
set taps    [list [concat [list $trunk] [hfe_top_centre $trunk] 0 north] \
                  [concat [list $spine_end] [hfe_top_centre $spine_end] $spine_length south]]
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
  set in_strip [expr {$x < $array_x1 || $x > $array_x2}]
  set side [expr {$y > $array_cy ? "north" : "south"}]
  foreach tap $taps {
    lassign $tap tap_inst tap_x tap_y offset tap_side
    if {!$in_strip && $tap_side ne $side} {
      continue
    }
    set distance [expr {abs($x - $tap_x) + abs($y - $tap_y)}]
    if {$nearest eq {} || $offset + $distance < [lindex $nearest 4]} {
      set nearest [list $tap_inst $distance $tap_x $tap_y [expr {$offset + $distance}]]
    }
  }
  lassign $nearest tap_inst distance
  set steps [hfe_top_chain $tap_inst $iterm [expr {[$iterm getInst] ni [dict values $bank_drivers]}]]
  puts [format "HFE-CTS trunk load %s %.1f um from its tap, %d repeaters" $name [expr {double($distance) / $dbu}] $steps]
}

[$cfg_root findITerm A] disconnect
hfe_top_remove_dangling $cfg_net {}
set steps [hfe_top_chain $mux [$cfg_root findITerm A] 1]
puts "HFE-CTS [$cfg_root getName] fed from [$mux getName] through $steps repeaters"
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
# Bank pins are brought to the latest of them. Inside each region tree, and
# in the divided clock's tree, the free registers are delayed to the mean
# of the registers behind the gate copies, and each early copy gets delay
# buffers of its own. Every region root is then delayed to the banks'
# registers: the latest latency in the bank's Liberty, less half the spread
# expected inside a bank. Where a region cannot come that early, the bank
# pins are delayed instead, up to CTS_BANK_PIN_LIMIT. The divided clock's
# registers follow the core registers, and the mux's shift input follows
# the divider's output, so that the configuration registers keep their
# place in both modes. Each delay is a chain of delay buffers, sized from
# the nominal step, timed at the slow corner and corrected once, all
# branches of a step together.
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

# Items are {front measure target}. Returns {count arrival} for each.
# Chains are corrected up to three times, because each branch's buffers
# also move the others' loads and slews.
proc hfe_top_delay_branches {items} {
  set limit  [hfe_setting CTS_MAX_DELAYS]
  set chains {}
  set befores [lmap item $items {uplevel #0 [lindex $item 1]}]
  foreach item $items before $befores {
    lassign $item front measure target
    if {$before >= $target - $::step / 2.0} {
      lappend chains {}
    } else {
      lappend chains [hfe_top_add_delays $front [expr {min($limit, max(1, round(($target - $before) / $::step)))}]]
    }
  }
  if {[llength [concat {*}$chains]] == 0} {
    return [lmap before $befores {list 0 $before}]
  }
  hfe_top_refresh

  # A buffer's measured step is kept, so that a branch does not swing
  # between one buffer too many and one too few.
  set eaches [lmap item $items {expr {$::step}}]
  for {set round 0} {$round < 3} {incr round} {
    set changed 0
    set corrected {}
    set measured {}
    set afters [lmap item $items {uplevel #0 [lindex $item 1]}]
    foreach item $items chain $chains before $befores each $eaches after $afters {
      lassign $item front measure target
      if {[llength $chain] > 0 && $after - $before > [llength $chain]} {
        set each [expr {($after - $before) / [llength $chain]}]
      }
      lappend measured $each
      set more [expr {round(($target - $after) / $each)}]
      set more [expr {min($limit - [llength $chain], max($more, -[llength $chain]))}]
      if {$more > 0} {
        set front_inst [expr {[llength $chain] > 0 ? [lindex $chain end] : $front}]
        lappend chain {*}[hfe_top_add_delays $front_inst $more]
        set changed 1
      }
      for {} {$more < 0} {incr more} {
        hfe_top_remove_delay [lindex $chain end]
        set chain [lrange $chain 0 end-1]
        set changed 1
      }
      lappend corrected $chain
    }
    set chains $corrected
    set eaches $measured
    if {!$changed} {
      break
    }
    hfe_top_refresh
  }

  set results {}
  foreach item $items chain $chains {
    lassign $item front measure target
    set after [uplevel #0 $measure]
    if {abs($after - $target) > $::step} {
      puts [format "HFE-CTS WARNING %d delay buffers leave the branch at %s %.1f ps from %.1f ps" \
        [llength $chain] [$front getName] [expr {$after - $target}] $target]
    }
    lappend results [list [llength $chain] $after]
  }
  return $results
}

# Register clock pins below a net, through buffers, and through gates when
# asked; macros and blocks aside
proc hfe_top_tree_pins {net through_gates} {
  set pins {}
  set nets [list $net]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      set output NULL
      if {[string match BUF* $master]} {
        set output [[$inst findITerm Y] getNet]
      } elseif {[string match ICG* $master]} {
        if {$through_gates} {
          set output [[$inst findITerm GCLK] getNet]
        }
      } elseif {![[$inst getMaster] isBlock] && $master ni $::skip_masters} {
        lappend pins $iterm
      }
      if {$output ne "NULL"} {
        lappend nets $output
      }
    }
  }
  return $pins
}

# Gates below a net, through buffers alone
proc hfe_top_tree_gates {net} {
  set gates {}
  set nets [list $net]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      } elseif {[string match ICG* $master]} {
        lappend gates $inst
      }
    }
  }
  return $gates
}

proc hfe_top_pins_mean {pins} {
  if {[llength $pins] == 0} {
    return 0.0
  }
  return [hfe_top_mean_arrival $pins]
}

proc hfe_top_free_mean {net} {
  return [hfe_top_pins_mean [hfe_top_tree_pins $net 0]]
}

proc hfe_top_tree_mean {net} {
  return [hfe_top_pins_mean [hfe_top_tree_pins $net 1]]
}

proc hfe_top_copy_mean {copy} {
  return [hfe_top_pins_mean [hfe_top_tree_pins [[$copy findITerm GCLK] getNet] 1]]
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

# Bank pins
set latest 0.0
dict for {bank iterm} $bank_clocks {
  set latest [expr {max($latest, [hfe_top_arrival $iterm])}]
}
set items {}
dict for {bank iterm} $bank_clocks {
  lappend items [list [dict get $bank_drivers $bank] [list hfe_top_arrival $iterm] $latest]
}
foreach bank [dict keys $bank_clocks] result [hfe_top_delay_branches $items] {
  puts [format "HFE-CTS %s clock pin %.1f ps behind %d delay buffers" [$bank getName] [lindex $result 1] [lindex $result 0]]
}

# Trees: each region's root net, and the divided clock's root net
set trees [dict create]
dict for {region root} $region_roots {
  dict set trees $region [[$root findITerm Y] getNet]
}
dict set trees [hfe_setting CTS_DIVIDED_CLOCK] [[$cfg_root findITerm Y] getNet]

# Free registers to the copies' mean
set items {}
set names {}
dict for {tree net} $trees {
  set gated {}
  foreach gate [hfe_top_tree_gates $net] {
    lappend gated {*}[hfe_top_tree_pins [[$gate findITerm GCLK] getNet] 1]
  }
  set regs_net [$block findNet [$net getName]_regs]
  if {[llength $gated] == 0 || $regs_net eq "NULL" || [$regs_net getFirstOutput] eq "NULL"} {
    continue
  }
  lappend items [list [[$regs_net getFirstOutput] getInst] [list hfe_top_free_mean $net] [hfe_top_mean_arrival $gated]]
  lappend names $tree
}
foreach tree $names item $items result [hfe_top_delay_branches $items] {
  puts [format "HFE-CTS %s: free registers %.1f ps behind %d delay buffers, registers behind its copies %.1f ps" \
    $tree [lindex $result 1] [lindex $result 0] [lindex $item 2]]
}

# Each copy then gets delay buffers of its own, because a group's mean hid
# copies 260 ps apart. They are counted from the nominal step and
# corrected once from the timed result.
set copy_tree [dict create]
dict for {tree net} $trees {
  foreach gate [hfe_top_tree_gates $net] {
    if {[llength [hfe_top_tree_pins [[$gate findITerm GCLK] getNet] 1]] > 0} {
      dict set copy_tree $gate $net
    } else {
      puts "HFE-CTS [$gate getName] drives no register and is left out of the balance"
    }
  }
}
set added 0
foreach pass {first correction} {
  set free_means [dict create]
  dict for {tree net} $trees {
    dict set free_means $net [hfe_top_free_mean $net]
  }
  dict for {copy net} $copy_tree {
    set free_mean [dict get $free_means $net]
    if {$free_mean == 0.0} {
      continue
    }
    set count [expr {max(0, round(([hfe_top_copy_mean $copy] - $free_mean) / -$step))}]
    set count [expr {min($count, [hfe_setting CTS_MAX_DELAYS])}]
    incr added [llength [hfe_top_add_delays $copy $count]]
  }
  hfe_top_refresh
}
puts "HFE-CTS $added delay buffers ahead of gate copies"

# Leaves to their tree's mean
# Registers on one leaf buffer that come more than half a step before the
# tree's mean get delay buffers in front of their leaf, counted from the
# nominal step. A leaf that also drives buffers or gates is left alone.
proc hfe_top_tree_leaves {net} {
  set leaves {}
  set nets [list $net]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        set output [[$inst findITerm Y] getNet]
      } elseif {[string match ICG* $master]} {
        set output [[$inst findITerm GCLK] getNet]
      } else {
        continue
      }
      if {$output eq "NULL"} {
        continue
      }
      lappend nets $output
      set cells 0
      set registers 0
      foreach load [$output getITerms] {
        if {![$load isInputSignal]} {
          continue
        }
        set load_master [[$load getInst] getMaster]
        if {[regexp {^(BUF|ICG)} [$load_master getName]]} {
          incr cells
        } elseif {![$load_master isBlock] && [$load_master getName] ni $::skip_masters} {
          incr registers
        }
      }
      if {$cells == 0 && $registers > 0} {
        lappend leaves $inst
      }
    }
  }
  return $leaves
}

set added 0
dict for {tree net} $trees {
  set mean [hfe_top_tree_mean $net]
  foreach leaf [hfe_top_tree_leaves $net] {
    set output [expr {[string match ICG* [[$leaf getMaster] getName]] ? "GCLK" : "Y"}]
    set pins [hfe_top_tree_pins [[$leaf findITerm $output] getNet] 0]
    set count [expr {min([hfe_setting CTS_MAX_DELAYS], round(($mean - [hfe_top_mean_arrival $pins]) / $step))}]
    if {$count > 0} {
      incr added [llength [hfe_top_add_delays $leaf $count]]
    }
  }
}
hfe_top_refresh
puts "HFE-CTS $added delay buffers ahead of early leaves"

# Regions to the banks' registers
set bank_latency [hfe_top_block_latency]
proc hfe_top_bank_target {} {
  return [expr {[hfe_top_mean_arrival [dict values $::bank_clocks]] + $::bank_latency - [hfe_setting CTS_BANK_OFFSET]}]
}
set target [hfe_top_bank_target]
set latest_region 0.0
dict for {region root} $region_roots {
  set latest_region [expr {max($latest_region, [hfe_top_tree_mean [dict get $trees $region]])}]
}
if {$latest_region > $target + $step / 2.0} {
  set latest_pin 0.0
  dict for {bank iterm} $bank_clocks {
    set latest_pin [expr {max($latest_pin, [hfe_top_arrival $iterm])}]
  }
  set pin_target [expr {min([hfe_setting CTS_BANK_PIN_LIMIT], $latest_pin + $latest_region - $target)}]
  set items {}
  dict for {bank iterm} $bank_clocks {
    lappend items [list [dict get $bank_drivers $bank] [list hfe_top_arrival $iterm] $pin_target]
  }
  hfe_top_delay_branches $items
  puts [format "HFE-CTS latest region %.1f ps after the banks' registers at %.1f ps: bank pins delayed toward %.1f ps" \
    $latest_region $target $pin_target]
  set target [hfe_top_bank_target]
}
set items {}
dict for {region root} $region_roots {
  lappend items [list $root [list hfe_top_tree_mean [dict get $trees $region]] $target]
}
foreach region [dict keys $region_roots] result [hfe_top_delay_branches $items] {
  set arrivals [lsort -real [lmap pin [hfe_top_tree_pins [dict get $trees $region] 1] {hfe_top_arrival $pin}]]
  set count [llength $arrivals]
  puts [format "HFE-CTS region %-10s %.1f ps behind %d delay buffers, %.1f / %.1f / %.1f / %.1f ps (min, 5%%, 95%%, max) over %d registers (target %.1f ps)" \
    $region [lindex $result 1] [lindex $result 0] [lindex $arrivals 0] [lindex $arrivals [expr {$count / 20}]] \
    [lindex $arrivals [expr {$count * 19 / 20}]] [lindex $arrivals end] $count $target]
}
dict for {tree net} $trees {
  set free_mean [hfe_top_free_mean $net]
  set offsets {}
  foreach gate [hfe_top_tree_gates $net] {
    if {[dict exists $copy_tree $gate]} {
      lappend offsets [list [expr {[hfe_top_copy_mean $gate] - $free_mean}] [$gate getName]]
    }
  }
  set offsets [lsort -real -index 0 $offsets]
  if {[llength $offsets] > 0} {
    puts [format "HFE-CTS %s: free registers %.1f ps, %d copies %+.1f to %+.1f ps from them (latest %s)" \
      $tree $free_mean [llength $offsets] [lindex $offsets 0 0] [lindex $offsets end 0] [lindex $offsets end 1]]
  }
}
# Port registers to their mean
# Sign-off holds every register on a port path within 5% of the period of
# those registers' mean clock arrival (44.4 ps), at every corner. On ring 8's
# route the stream input's registers in the west strip came 51.5 ps before
# that mean at SS, the only corner that missed. A leaf whose port registers
# come more than CTS_PORT_WINDOW before the port registers' mean gets delay
# buffers in front, counted from the nominal step, as long as its latest
# port register stays that far short of the mean on the other side.
proc hfe_top_is_register {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && [$master getName] ni $::skip_masters
                && ![string match ICG* [$master getName]] && [$master findMTerm CLK] ne "NULL"}]
}

# Registers reached from an input port, or reaching an output port, through
# logic alone: the netlist is walked forward from each input and backward
# from each output, and a register ends the walk.
proc hfe_top_port_register_pins {} {
  set block [ord::get_db_block]
  # The clock, and the mode ports, which the functional mode holds
  set skipped {clk}
  foreach port [hfe_setting CTS_CONSTANT_PORTS] {
    lappend skipped $port
  }
  set registers [dict create]
  set seen [dict create]
  set forward {}
  set backward {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getName] in $skipped || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$bterm getIoType] eq "INPUT"} {
      lappend forward $net
    } else {
      lappend backward $net
    }
  }
  for {set index 0} {$index < [llength $forward]} {incr index} {
    set net [lindex $forward $index]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[hfe_top_is_register $inst]} {
        if {[[$iterm getMTerm] getName] ne "CLK"} {
          dict set registers [$inst getName] $inst
        }
      } elseif {![[$inst getMaster] isBlock] && ![string match ICG* [[$inst getMaster] getName]]
                && ![dict exists $seen [$inst getName]]} {
        dict set seen [$inst getName] 1
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend forward [$output getNet]
          }
        }
      }
    }
  }
  set seen [dict create]
  for {set index 0} {$index < [llength $backward]} {incr index} {
    set net [lindex $backward $index]
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[hfe_top_is_register $inst]} {
        dict set registers [$inst getName] $inst
      } elseif {![[$inst getMaster] isBlock] && ![string match ICG* [[$inst getMaster] getName]]
                && ![dict exists $seen [$inst getName]]} {
        dict set seen [$inst getName] 1
        foreach input [$inst getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"
              && [[$input getNet] getSigType] ni {POWER GROUND}} {
            lappend backward [$input getNet]
          }
        }
      }
    }
  }
  set pins [dict create]
  dict for {name inst} $registers {
    set iterm [$inst findITerm CLK]
    if {[$iterm getNet] ne "NULL"} {
      dict set pins [hfe_top_pin_name $iterm] $iterm
    }
  }
  return $pins
}

set port_pins  [hfe_top_port_register_pins]
foreach iterm [hfe_top_tree_pins [dict get $trees [hfe_setting CTS_DIVIDED_CLOCK]] 1] {
  dict unset port_pins [hfe_top_pin_name $iterm]
}
set port_mean  [hfe_top_mean_arrival [dict values $port_pins]]
set window     [hfe_setting CTS_PORT_WINDOW]
set added 0
set leaves_delayed 0
dict for {tree net} $trees {
  if {$tree eq [hfe_setting CTS_DIVIDED_CLOCK]} {
    continue
  }
  foreach leaf [hfe_top_tree_leaves $net] {
    set output [expr {[string match ICG* [[$leaf getMaster] getName]] ? "GCLK" : "Y"}]
    set arrivals {}
    foreach iterm [[[$leaf findITerm $output] getNet] getITerms] {
      if {[dict exists $port_pins [hfe_top_pin_name $iterm]]} {
        lappend arrivals [hfe_top_arrival $iterm]
      }
    }
    if {[llength $arrivals] == 0} {
      continue
    }
    set earliest [tcl::mathfunc::min {*}$arrivals]
    set latest   [tcl::mathfunc::max {*}$arrivals]
    set need  [expr {int(ceil(($port_mean - $window - $earliest) / $step))}]
    set room  [expr {int(floor(($port_mean + $window - $latest) / $step))}]
    set count [expr {min($need, $room, [hfe_setting CTS_MAX_DELAYS])}]
    if {$count > 0} {
      incr added [llength [hfe_top_add_delays $leaf $count]]
      incr leaves_delayed
    }
  }
}
hfe_top_refresh
set port_arrivals [lmap iterm [dict values $port_pins] {hfe_top_arrival $iterm}]
set port_mean_after [expr {[tcl::mathop::+ {*}$port_arrivals] / [llength $port_arrivals]}]
puts [format "HFE-CTS %d port registers, mean %.1f ps: %d delay buffers ahead of %d leaves; now %.1f to %.1f ps around a mean of %.1f ps" \
  [dict size $port_pins] $port_mean $added $leaves_delayed [tcl::mathfunc::min {*}$port_arrivals] \
  [tcl::mathfunc::max {*}$port_arrivals] $port_mean_after]

set core_mean [hfe_top_register_mean clk]
puts [format "HFE-CTS registers on clk %.1f ps (target %.1f ps: bank pins plus %.1f less %s)" \
  $core_mean $target $bank_latency [hfe_setting CTS_BANK_OFFSET]]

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
source $::env(HFE_ROOT)/flow/top/route_common.tcl
hfe_top_write_setup_guard [file join $::env(HFE_STAGE_DIR) cts_setup_guard.txt] \
  [file join $::env(HFE_STAGE_DIR) reports cts_setup_guard_paths.txt]

hfe_save_stage cts_tree
