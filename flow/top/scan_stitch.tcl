# ============================================================================
# scan_stitch.tcl : hfe_top chains stitched by location through the banks
# ============================================================================

set hfe_top_chains        $::env(TOP_SCAN_CHAINS)
set hfe_top_async_inputs  {rst_n cfg_rst_n tck tms tdi}

# ----------------------------------------------------------------------------
# Tracing
# ----------------------------------------------------------------------------

# The flop or port behind a net, through buffers and inverters.
proc hfe_top_source_of {net} {
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        break
      }
    }
    if {$driver eq "NULL"} {
      return {}
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      return [list flop $inst]
    }
    if {![regexp {^(BUF|INV|HB|CKINV)} $master]} {
      return {}
    }
    set net [[$inst findITerm A] getNet]
  }
  return {}
}

# ----------------------------------------------------------------------------
# Units
# ----------------------------------------------------------------------------

# A synchronizer's first stage and its second stage form one unit, so that
# the first stage never ends a chain and feeds only its second stage.
proc hfe_top_scan_units {block} {
  global hfe_top_async_inputs
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }

  set first_stages {}
  set second_of {}
  foreach flop $flops {
    set source [hfe_top_source_of [[$flop findITerm D] getNet]]
    if {[lindex $source 0] eq "port" && [lindex $source 1] in $hfe_top_async_inputs} {
      lappend first_stages $flop
    }
  }
  foreach flop $flops {
    set source [hfe_top_source_of [[$flop findITerm D] getNet]]
    if {[lindex $source 0] eq "flop" && [lindex $source 1] in $first_stages} {
      dict set second_of [lindex $source 1] $flop
    }
  }
  if {[llength $first_stages] != [dict size $second_of]} {
    error "scan: [llength $first_stages] synchronizer first stages but [dict size $second_of] second stages"
  }

  set seconds [dict values $second_of]
  set units {}
  foreach flop $flops {
    if {$flop in $seconds} continue
    if {[dict exists $second_of $flop]} {
      lappend units [list $flop [dict get $second_of $flop]]
    } else {
      lappend units [list $flop]
    }
  }
  puts "HFE-SCAN [llength $flops] flops, [llength $first_stages] synchronizers"
  return $units
}

# ----------------------------------------------------------------------------
# Order
# ----------------------------------------------------------------------------

# Units are ordered clockwise around the ring of bands and strips, from the
# middle of the west edge, in narrow sectors about the die's centre,
# outward and inward in turn, and cut into equal runs of flops, one per
# chain. Chains 0 and 1 then run past
# u_bank0's pins, 2 and 3 past u_bank1's, 4 and 5 past u_bank3's and 6 and
# 7 past u_bank2's.
proc hfe_top_order_units {block units sectors} {
  set die [$block getDieArea]
  set centre_x [expr {([$die xMin] + [$die xMax]) / 2.0}]
  set centre_y [expr {([$die yMin] + [$die yMax]) / 2.0}]
  set keyed {}
  foreach unit $units {
    lassign [[lindex $unit 0] getLocation] x y
    set angle [expr {atan2($y - $centre_y, $centre_x - $x)}]
    if {$angle < 0} {
      set angle [expr {$angle + 2 * acos(-1)}]
    }
    set sector [expr {int($angle / (2 * acos(-1)) * $sectors)}]
    set radius [expr {hypot($x - $centre_x, $y - $centre_y)}]
    lappend keyed [list $sector [expr {$sector % 2 ? -$radius : $radius}] $unit]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

proc hfe_top_split_units {units chains} {
  set total 0
  foreach unit $units {
    incr total [llength $unit]
  }
  set segments {}
  set segment {}
  set filled 0
  set index 1
  foreach unit $units {
    lappend segment {*}$unit
    incr filled [llength $unit]
    if {$index < $chains && $filled >= ($total * $index) / $chains} {
      lappend segments $segment
      set segment {}
      incr index
    }
  }
  lappend segments $segment
  return $segments
}

# The test ports allow half a period outside the top, so each chain starts
# and ends at a single flop picked nearest its own scan_in and scan_out
# ports. Those flops come out of the units before the ring is ordered.
proc hfe_top_take_nearest {units_name block port_name} {
  upvar $units_name units
  set pin_box [[lindex [[$block findBTerm $port_name] getBPins] 0] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set best {}
  set index 0
  foreach unit $units {
    if {[llength $unit] == 1} {
      lassign [[lindex $unit 0] getLocation] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$best eq {} || $distance < [lindex $best 1]} {
        set best [list $index $distance]
      }
    }
    incr index
  }
  set flop [lindex $units [lindex $best 0] 0]
  set units [lreplace $units [lindex $best 0] [lindex $best 0]]
  return $flop
}

# ----------------------------------------------------------------------------
# Wiring
# ----------------------------------------------------------------------------

proc hfe_top_output_net {block iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

# A bank scan input is tied low by the RTL. The tie is cut, and its cell is
# removed once nothing else uses it.
proc hfe_top_cut_tie {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return
  }
  $iterm disconnect
  hfe_scan_drop_tie $net
}

# Chain k takes bank chain j of the two banks that its part of the ring
# passes, each joined where the ring comes nearest the bank chain's scan
# input pin, and runs from its head flop to its tail flop.
proc hfe_top_stitch_chains {block} {
  global hfe_top_chains
  set units [hfe_top_scan_units $block]
  set heads {}
  set tails {}
  for {set chain 0} {$chain < $hfe_top_chains} {incr chain} {
    lappend heads [hfe_top_take_nearest units $block "scan_in\[$chain\]"]
    lappend tails [hfe_top_take_nearest units $block "scan_out\[$chain\]"]
  }
  set segments [hfe_top_split_units [hfe_top_order_units $block $units $::env(TOP_SCAN_SECTORS)] $hfe_top_chains]
  set banks_by_pair {u_bank0 u_bank1 u_bank3 u_bank2}
  set per_chain [expr {32 / $hfe_top_chains}]

  set report [open $::env(HFE_STAGE_DIR)/scan_chains.txt w]
  for {set chain 0} {$chain < $hfe_top_chains} {incr chain} {
    set segment [lindex $segments $chain]

    # bank chains and where they join
    set bank_name [lindex $banks_by_pair [expr {$chain / 2}]]
    set bank [$block findInst $bank_name]
    set joins {}
    set bank_chains {}
    for {set offset 0} {$offset < $per_chain} {incr offset} {
      set bank_chain [expr {($chain % 2) * $per_chain + $offset}]
      set pin_box [[$bank findITerm "scan_in\[$bank_chain\]"] getBBox]
      set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
      set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
      set best {}
      set index 0
      foreach flop $segment {
        lassign [$flop getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq {} || $distance < [lindex $best 1]} {
          set best [list $index $distance]
        }
        incr index
      }
      lappend joins [list [lindex $best 0] $bank_chain]
      lappend bank_chains $bank_chain
    }
    set joins [lsort -integer -index 0 $joins]

    # scan_in port to the head flop
    set scan_in_port [$block findBTerm "scan_in\[$chain\]"]
    set previous [$scan_in_port getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block scan_chain${chain}_head]
      $scan_in_port connect $previous
    }
    set elements [list [list flop [lindex $heads $chain]]]
    set index 0
    foreach flop $segment {
      while {[llength $joins] > 0 && [lindex $joins 0 0] == $index} {
        lappend elements [list bank [lindex $joins 0 1]]
        set joins [lrange $joins 1 end]
      }
      lappend elements [list flop $flop]
      incr index
    }
    foreach join $joins {
      lappend elements [list bank [lindex $join 1]]
    }
    lappend elements [list flop [lindex $tails $chain]]

    foreach element $elements {
      lassign $element kind item
      if {$kind eq "flop"} {
        [$item findITerm SI] connect $previous
        set previous [hfe_top_output_net $block [$item findITerm QN] [$item getName]_scan]
      } else {
        set bank_in [$bank findITerm "scan_in\[$item\]"]
        hfe_top_cut_tie $bank_in
        $bank_in connect $previous
        set previous [hfe_top_output_net $block [$bank findITerm "scan_out\[$item\]"] \
          scan_chain${chain}_${bank_name}_$item]
      }
    }

    # scan_out port, cut from its tie
    set scan_out_port [$block findBTerm "scan_out\[$chain\]"]
    set tie_net [$scan_out_port getNet]
    if {$tie_net ne "NULL"} {
      $scan_out_port disconnect
      hfe_scan_drop_tie $tie_net
    }
    $scan_out_port connect $previous

    puts $report [format "chain %d  top flops %5d  %s chains %s  first %s  last %s" $chain \
      [expr {[llength $segment] + 2}] $bank_name [join $bank_chains ,] \
      [[lindex $heads $chain] getName] [[lindex $tails $chain] getName]]
  }
  close $report
}
