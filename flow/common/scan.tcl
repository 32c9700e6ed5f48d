# ============================================================================
# scan.tcl : scan flop swap and stitching by location
# ============================================================================

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------
# Each DFFHQNx<n> becomes SDFHx<n> of the same flavour, keeping its name,
# place, clock, data and inverted output. SE goes to the scan enable; SI is
# left open until the chains are stitched. Both cells drive QN, so the
# function is unchanged.
proc hfe_scan_swap {scan_enable} {
  set db    [ord::get_db]
  set block [ord::get_db_block]
  set enable_net [[$block findBTerm $scan_enable] getNet]
  set swapped 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([0-9]+)_ASAP7_75t_([A-Z]+)$} $master_name -> drive flavour]} {
      if {[regexp {^(DFF|DHL|DLL|SDFL)} $master_name]} {
        error "HFE-SCAN [$inst getName] is a $master_name, which has no scan twin here"
      }
      continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    if {$scan_master eq "NULL"} {
      error "HFE-SCAN no SDFHx${drive}_ASAP7_75t_$flavour for [$inst getName]"
    }
    set name   [$inst getName]
    set nets   {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan_inst findITerm $pin] connect $net
      }
    }
    [$scan_inst findITerm SE] connect $enable_net
    incr swapped
  }
  puts "HFE-SCAN swapped $swapped flops"
  return $swapped
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------
# The placed scan flops are cut into equal vertical strips, one per chain,
# from west to east. Chain k enters from scan_in[k] on the north edge, runs
# south through the west half of its strip and back north through the east
# half to scan_out[k]. A flop that matches one of the end patterns (a
# synchronizer's first stage) never ends a chain.
proc hfe_scan_stitch {chains {end_patterns {}}} {
  set block [ord::get_db_block]

  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      set box [$inst getBBox]
      lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  set flops [lsort -integer -index 1 $flops]
  set count [llength $flops]
  if {$count < $chains} {
    error "HFE-SCAN $count flops cannot fill $chains chains"
  }

  set lengths {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $count / $chains}]
    set last  [expr {($chain + 1) * $count / $chains - 1}]
    set strip [lrange $flops $first $last]
    set half  [expr {[llength $strip] / 2}]
    set down  [lsort -integer -decreasing -index 2 [lrange $strip 0 [expr {$half - 1}]]]
    set up    [lsort -integer -index 2 [lrange $strip $half end]]
    set order {}
    foreach flop [concat $down $up] {
      lappend order [lindex $flop 0]
    }
    set order [hfe_scan_keep_ends $order $end_patterns]
    hfe_scan_connect $block $order "scan_in\[$chain\]" "scan_out\[$chain\]"
    lappend lengths [llength $order]
  }
  puts "HFE-SCAN $chains chains, lengths $lengths"
  return $lengths
}

proc hfe_scan_keep_ends {order end_patterns} {
  set last [expr {[llength $order] - 1}]
  for {set index $last} {$index > 0} {incr index -1} {
    set name [[lindex $order $index] getName]
    set excluded 0
    foreach pattern $end_patterns {
      if {[string match $pattern $name]} {
        set excluded 1
      }
    }
    if {!$excluded} {
      break
    }
  }
  if {$index != $last} {
    set keeper [lindex $order $index]
    set order [lreplace $order $index $index]
    lappend order $keeper
  }
  return $order
}

proc hfe_scan_connect {block order input output} {
  set in_term [$block findBTerm $input]
  set in_net  [$in_term getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block $input]
    $in_term connect $in_net
  }

  set previous $in_net
  foreach inst $order {
    set scan_in [$inst findITerm SI]
    if {[$scan_in getNet] ne "NULL"} {
      $scan_in disconnect
    }
    $scan_in connect $previous
    set previous [hfe_scan_output_net $block $inst]
  }

  # The RTL ties the scan outputs low. The tie is dropped once the port
  # moves to the chain's last flop.
  set out_term [$block findBTerm $output]
  set old_net  [$out_term getNet]
  $out_term connect $previous
  if {$old_net ne "NULL" && $old_net ne $previous} {
    hfe_scan_drop_tie $old_net
  }
}

proc hfe_scan_output_net {block inst} {
  set output [$inst findITerm QN]
  set net [$output getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_qn"]
    $output connect $net
  }
  return $net
}

# Synthesis may put buffers between the tie and the port. The dead net and
# every cell that drove only it are removed, back to the tie, because
# write_verilog would give a leftover net the port's name and short it to
# the chain.
proc hfe_scan_drop_tie {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
    lappend drivers [$iterm getInst]
  }
  set inputs {}
  foreach inst $drivers {
    set master [[$inst getMaster] getName]
    if {![string match TIE* $master] && ![string match BUF* $master]} {
      error "HFE-SCAN [$net getName] is driven by [$inst getName] ($master), not by a tie"
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
  foreach input [lsort -unique $inputs] {
    hfe_scan_drop_tie $input
  }
}
