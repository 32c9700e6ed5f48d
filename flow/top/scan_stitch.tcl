# ============================================================================
# scan_stitch.tcl : hfe_top chains stitched by location through the banks
# ============================================================================

set hfe_top_chains        $::env(TOP_SCAN_CHAINS)
set hfe_top_async_inputs  {rst_n cfg_rst_n tck tms tdi}
set hfe_top_bank_order    {u_bank0 u_bank1 u_bank2 u_bank3}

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

# Units are ordered along horizontal slabs, west to east and back, and cut
# into equal runs of flops, one per chain.
proc hfe_top_order_units {units slab_height} {
  set keyed {}
  foreach unit $units {
    lassign [[lindex $unit 0] getLocation] x y
    set slab [expr {int($y / $slab_height)}]
    set along [expr {$slab % 2 == 0 ? $x : -$x}]
    lappend keyed [list $slab $along $unit]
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

proc hfe_top_stitch_chains {block slab_height} {
  global hfe_top_chains hfe_top_bank_order
  set units    [hfe_top_order_units [hfe_top_scan_units $block] $slab_height]
  set segments [hfe_top_split_units $units $hfe_top_chains]

  set report [open $::env(HFE_STAGE_DIR)/scan_chains.txt w]
  for {set chain 0} {$chain < $hfe_top_chains} {incr chain} {
    set segment [lindex $segments $chain]

    # scan_in port to the first flop
    set scan_in_port [$block findBTerm "scan_in\[$chain\]"]
    set previous [$scan_in_port getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block scan_chain${chain}_head]
      $scan_in_port connect $previous
    }

    # the top's own segment
    foreach flop $segment {
      [$flop findITerm SI] connect $previous
      set previous [hfe_top_output_net $block [$flop findITerm QN] [$flop getName]_scan]
    }

    # then bank chain k of each bank in turn
    foreach bank_name $hfe_top_bank_order {
      set bank [$block findInst $bank_name]
      set bank_in [$bank findITerm "scan_in\[$chain\]"]
      hfe_top_cut_tie $bank_in
      $bank_in connect $previous
      set previous [hfe_top_output_net $block [$bank findITerm "scan_out\[$chain\]"] \
        scan_chain${chain}_${bank_name}]
    }

    # scan_out port, cut from its tie
    set scan_out_port [$block findBTerm "scan_out\[$chain\]"]
    set tie_net [$scan_out_port getNet]
    if {$tie_net ne "NULL"} {
      $scan_out_port disconnect
      hfe_scan_drop_tie $tie_net
    }
    $scan_out_port connect $previous

    puts $report [format "chain %d  top flops %5d  first %s  last %s" $chain \
      [llength $segment] [[lindex $segment 0] getName] [[lindex $segment end] getName]]
  }
  close $report
}
