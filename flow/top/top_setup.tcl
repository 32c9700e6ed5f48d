# ============================================================================
# top_setup.tcl : bank views and geometry helpers for hfe_top stages
# ============================================================================

# ----------------------------------------------------------------------------
# Bank views
# ----------------------------------------------------------------------------

proc hfe_top_read_bank_lef {} {
  read_lef $::env(HFE_TOP_BANK_LEF)
}

proc hfe_top_read_bank_lib {corner} {
  read_liberty $::env(HFE_TOP_BANK_[string toupper $corner]_LIB)
}

# The kit's Liberty is read before the bank's, so that the session takes its
# time and load units from the kit.
proc hfe_top_load_stage {stage} {
  hfe_read_libs ss
  hfe_top_read_bank_lib ss
  read_db [hfe_stage_path $stage]
  hfe_set_rc
  hfe_read_sdc $::env(HFE_ROOT)/constraints/hfe_top.func.sdc
}

# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------

proc hfe_top_dbu {microns} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {int(round($microns * $dbu))}]
}

proc hfe_top_snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

proc hfe_top_snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

proc hfe_top_find_site {name} {
  foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $name]
    if {$site ne "NULL"} {
      return $site
    }
  }
  error "no site $name in the loaded LEFs"
}

proc hfe_top_find_block_insts {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

# Removes the part of every row that lies over a box, keeping whole sites on
# both sides.
proc hfe_top_clear_rows {block box} {
  lassign $box x1 y1 x2 y2
  set box_x1 [hfe_top_dbu $x1]
  set box_y1 [hfe_top_dbu $y1]
  set box_x2 [hfe_top_dbu $x2]
  set box_y2 [hfe_top_dbu $y2]

  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMax] <= $box_x1 || [$row_box xMin] >= $box_x2} continue
    if {[$row_box yMax] <= $box_y1 || [$row_box yMin] >= $box_y2} continue

    set name       [$row getName]
    set site       [$row getSite]
    set orient     [$row getOrient]
    set site_width [$site getWidth]
    set row_x1     [$row_box xMin]
    set row_x2     [$row_box xMax]
    set row_y      [$row_box yMin]
    odb::dbRow_destroy $row

    set left_sites [expr {($box_x1 - $row_x1) / $site_width}]
    if {$left_sites > 0} {
      odb::dbRow_create $block ${name}_west $site $row_x1 $row_y $orient \
        HORIZONTAL $left_sites $site_width
    }
    set right_x [expr {$row_x1 + (($box_x2 - $row_x1 + $site_width - 1) / $site_width) * $site_width}]
    set right_sites [expr {($row_x2 - $right_x) / $site_width}]
    if {$right_sites > 0} {
      odb::dbRow_create $block ${name}_east $site $right_x $row_y $orient \
        HORIZONTAL $right_sites $site_width
    }
  }
}

# Channel boxes in um, found from the placed banks: the vertical channel
# between the west and east columns, then the horizontal one between the
# lower and upper rows.
proc hfe_top_channel_boxes {block} {
  set dbu [$block getDbUnitsPerMicron]
  foreach name {u_bank0 u_bank1 u_bank2 u_bank3} {
    set box [[$block findInst $name] getBBox]
    set edges($name) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  lassign $edges(u_bank2) west_x1 lower_y1 west_x2 lower_y2
  lassign $edges(u_bank1) east_x1 upper_y1 east_x2 upper_y2
  set vertical [list $west_x2 $lower_y1 $east_x1 $upper_y2]
  set horizontal [list $west_x1 $lower_y2 $east_x2 $upper_y1]
  set boxes {}
  foreach box [list $vertical $horizontal] {
    set microns {}
    foreach value $box {
      lappend microns [expr {$value / double($dbu)}]
    }
    lappend boxes $microns
  }
  return $boxes
}

# Trunk island boxes in um, one for each group of ISLAND_ rows
proc hfe_top_island_boxes {block} {
  set dbu [$block getDbUnitsPerMicron]
  set boxes [dict create]
  foreach row [$block getRows] {
    if {![regexp {^ISLAND_(\d+)_} [$row getName] -> index]} {
      continue
    }
    set box [$row getBBox]
    set edges [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[dict exists $boxes $index]} {
      lassign [dict get $boxes $index] x1 y1 x2 y2
      set edges [list [expr {min($x1, [$box xMin])}] [expr {min($y1, [$box yMin])}] \
                      [expr {max($x2, [$box xMax])}] [expr {max($y2, [$box yMax])}]]
    }
    dict set boxes $index $edges
  }
  set result {}
  foreach index [lsort -integer [dict keys $boxes]] {
    set microns {}
    foreach value [dict get $boxes $index] {
      lappend microns [expr {$value / double($dbu)}]
    }
    lappend result $microns
  }
  return $result
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Stream input over the whole west edge and results over the whole east
# edge, in bit order on alternate M4 and M6 tracks. Configuration, resets
# and test enter at the north edge's west end, above the register file and
# TAP. The clock enters at the north edge over the vertical channel, where
# its trunk starts.
proc hfe_top_snap_track {value offset pitch} {
  return [expr {$offset + round(($value - $offset) / $pitch) * $pitch}]
}

proc hfe_top_spread_pins {block names x} {
  set dbu [$block getDbUnitsPerMicron]
  set die_height [expr {[[$block getDieArea] yMax] / double($dbu)}]
  set margin 4.0
  set step [expr {($die_height - 2.0 * $margin) / ([llength $names] - 1)}]
  set index 0
  foreach name $names {
    set y [expr {$margin + $index * $step}]
    if {$index % 2} {
      place_pin -pin_name $name -layer M6 -location [list $x [hfe_top_snap_track $y 0.016 0.064]] \
        -pin_size {0.069 0.032} -force_to_die_boundary
    } else {
      place_pin -pin_name $name -layer M4 -location [list $x [hfe_top_snap_track $y 0.012 0.048]] \
        -pin_size {0.084 0.024} -force_to_die_boundary
    }
    incr index
  }
}

proc hfe_top_place_pins {block} {
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set die_width  [expr {[$die xMax] / double($dbu)}]
  set die_height [expr {[$die yMax] / double($dbu)}]
  set west_bank  [[$block findInst u_bank0] getBBox]
  set east_bank  [[$block findInst u_bank1] getBBox]

  set clock_x [expr {([$west_bank xMax] + [$east_bank xMin]) / 2.0 / $dbu}]
  place_pin -pin_name clk -layer M5 -location [list [hfe_top_snap_track $clock_x 0.012 0.048] $die_height] \
    -pin_size {0.024 0.4} -force_to_die_boundary

  foreach prefix {s_axis m_axis} x [list 0.0 $die_width] {
    set names {}
    for {set bit 0} {$bit < 256} {incr bit} {
      lappend names ${prefix}_tdata\[$bit\]
      if {$bit == 127} {
        lappend names ${prefix}_tvalid ${prefix}_tready
      }
    }
    hfe_top_spread_pins $block $names $x
  }

  set north_high [expr {([$west_bank xMin] + [$west_bank xMax]) / 2.0 / $dbu}]
  set_io_pin_constraint -region top:2-${north_high} -pin_names {
    s_axil_* rst_n cfg_rst_n tck tms tdi tdo test_mode scan_en
    scan_in[*] scan_out[*]
  }

  place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -corner_avoidance 2 \
    -min_distance 2 -min_distance_in_tracks
}

# ----------------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------------

# Moves the flop behind an output port, and the buffers and inverters
# between them, next to the pin, in the given Vt flavour. Detailed placement
# then legalizes them where they stand.
proc hfe_top_place_beside_pin {block port_name flavour} {
  set dbu [$block getDbUnitsPerMicron]
  set bterm [$block findBTerm $port_name]
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set die [$block getDieArea]
  set step [hfe_top_dbu 1.0]

  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set inward_x 0
  set inward_y 0
  if {$pin_y >= [$die yMax] - $step} {
    set inward_y -1
  } elseif {$pin_y <= [$die yMin] + $step} {
    set inward_y 1
  } elseif {$pin_x <= [$die xMin] + $step} {
    set inward_x 1
  } else {
    set inward_x -1
  }

  set net [$bterm getNet]
  set distance 1
  while {1} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      error "$port_name: no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set x [expr {$pin_x + $inward_x * $distance * $step - ($inward_x < 0 ? [[$inst getMaster] getWidth] : 0)}]
    set y [expr {$pin_y + $inward_y * $distance * $step - ($inward_y < 0 ? [[$inst getMaster] getHeight] : 0)}]
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
    regsub {_ASAP7_75t_[A-Z]+$} $master "_ASAP7_75t_$flavour" fast_master
    if {$fast_master ne $master} {
      replace_cell [$inst getName] [get_lib_cells */$fast_master]
    }
    puts "HFE-PORT $port_name: [$inst getName] ($fast_master) moved beside the pin"
    if {[string match SDFH* $master]} {
      break
    }
    set net [[$inst findITerm A] getNet]
    incr distance 2
  }
}

# ----------------------------------------------------------------------------
# Seeded registers
# ----------------------------------------------------------------------------
# Lays cells FIRM in rows from a corner, left to right, one row after the
# other up (step 1) or down (step -1), for global placement to work around.
# Detailed placement legalizes them once they are set PLACED again.
proc hfe_top_seed_rows {block cells x1 x2 y step} {
  set site [[lindex [$block getRows] 0] getSite]
  set row_height [$site getHeight]
  set gap [$site getWidth]
  set x $x1
  foreach inst $cells {
    set width [[$inst getMaster] getWidth]
    if {$x + $width > $x2} {
      set x $x1
      incr y [expr {$step * $row_height}]
    }
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    incr x [expr {$width + $gap}]
  }
}

# Banks whose pins a register reaches through buffers and inverters
proc hfe_top_banks_reached {inst} {
  set banks {}
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  for {set depth 0} {$depth < 4 && [llength $nets] > 0} {incr depth} {
    set next {}
    foreach net $nets {
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} {
          continue
        }
        set load_inst [$load getInst]
        if {[[$load_inst getMaster] isBlock]} {
          lappend banks [$load_inst getName]
        } elseif {[regexp {^(BUF|INV)} [[$load_inst getMaster] getName]]} {
          lappend next [[$load_inst findITerm Y] getNet]
        } else {
          lappend banks {}
        }
      }
    }
    set nets $next
  }
  return [lsort -unique $banks]
}

# The registers that drive one bank's inputs alone (its request copies,
# resets and register select) stand in its band just beyond the routing
# strip, in the order of the pins that they drive, so that each bank's
# request bus leaves its band's rows straight into the pins. They are found
# from the bank's pins back through buffers and inverters. The request
# valids stay with the dispatcher, since they take its dispatch decision in
# the cycle of the credit check. The fifth chain's worst path ran from
# u_bank2's BIST status to a register placed beside the sequencer, so the
# registers that capture a bank's outputs are seeded the same way.
proc hfe_top_seed_request_copies {block strip_um} {
  set dbu   [$block getDbUnitsPerMicron]
  set halo  [hfe_top_dbu $::env(TOP_MACRO_HALO)]
  set strip [hfe_top_dbu $strip_um]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set seeded {}
  set array_x1 {}
  set array_x2 {}
  foreach name {u_bank0 u_bank1 u_bank2 u_bank3} {
    set box [[$block findInst $name] getBBox]
    set array_x1 [expr {$array_x1 eq {} ? [$box xMin] : min($array_x1, [$box xMin])}]
    set array_x2 [expr {$array_x2 eq {} ? [$box xMax] : max($array_x2, [$box xMax])}]
  }
  foreach name {u_bank0 u_bank1 u_bank2 u_bank3} {
    set bank [$block findInst $name]
    set box  [$bank getBBox]
    set far  [expr {[$box xMax] < ($array_x1 + $array_x2) / 2}]
    set copies {}
    foreach iterm [$bank getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"
          || [regexp {^(clk|scan_|req_valid)} [[$iterm getMTerm] getName]]} {
        continue
      }
      set source [hfe_top_source_of [$iterm getNet]]
      if {[lindex $source 0] ne "flop" || [[lindex $source 1] getPlacementStatus] eq "FIRM"
          || [hfe_top_banks_reached [lindex $source 1]] ne [list $name]} {
        continue
      }
      set pin_box [$iterm getBBox]
      lappend copies [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [lindex $source 1]]
    }
    set cells {}
    foreach copy [lsort -integer -index 0 $copies] {
      if {[lindex $copy 1] ni $cells} {
        lappend cells [lindex $copy 1]
      }
    }
    if {[$bank getOrient] eq "MX"} {
      set y [expr {(([$box yMin] - $halo - $strip) / $row_height - 1) * $row_height}]
      set step -1
    } else {
      set y [expr {(([$box yMax] + $halo + $strip + $row_height - 1) / $row_height) * $row_height}]
      set step 1
    }
    set x1 [expr {[$box xMin] + $halo}]
    hfe_top_seed_rows $block $cells $x1 [expr {[$box xMin] + [hfe_top_dbu $::env(TOP_REQUEST_SEED_WIDTH)]}] $y $step
    puts "HFE-SEED $name: [llength $cells] request copies in its band"
    lappend seeded {*}$cells

    # Registers that take a bank output straight, or through buffers and
    # inverters, stand east of the request copies, under the result and
    # register pins.
    set captures {}
    foreach iterm [$bank getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"
          || [string match scan_out* [[$iterm getMTerm] getName]]} {
        continue
      }
      set pin_box [$iterm getBBox]
      set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
      set nets [list [$iterm getNet]]
      for {set depth 0} {$depth < 3 && [llength $nets] > 0} {incr depth} {
        set next {}
        foreach net $nets {
          foreach load [$net getITerms] {
            if {![$load isInputSignal]} {
              continue
            }
            set inst [$load getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDFH* $master] && [[$load getMTerm] getName] eq "D"} {
              if {[$inst getPlacementStatus] ne "FIRM"} {
                lappend captures [list $pin_x $inst]
              }
            } elseif {[regexp {^(BUF|INV)} $master]} {
              lappend next [[$inst findITerm Y] getNet]
            }
          }
        }
        set nets $next
      }
    }
    set cells {}
    set merge_cells {}
    foreach capture [lsort -integer -index 0 $captures] {
      set inst [lindex $capture 1]
      if {$inst in $cells || $inst in $merge_cells} {
        continue
      }
      if {$far && [string match u_lane_merge.* [$inst getName]]} {
        lappend merge_cells $inst
      } else {
        lappend cells $inst
      }
    }
    set x1 [expr {[$box xMin] + [hfe_top_dbu $::env(TOP_REQUEST_SEED_WIDTH)]}]
    hfe_top_seed_rows $block $cells $x1 [expr {[$box xMax] + $halo}] $y $step
    puts "HFE-SEED $name: [llength $cells] capture registers in its band"
    lappend seeded {*}$cells

    # The lane merge's captures of a bank in the west column feed lane
    # entries and reorder macros in the east strip, across the array's
    # width: on ring 8's route those paths missed setup at SS by up to
    # 48.8 ps, while the wire from the bank's pins into the captures had
    # about 300 ps to spare at placement. They stand FAR_CAPTURE_SHIFT
    # east of the bank's own captures, two rows further out in the band.
    if {[llength $merge_cells] > 0} {
      set shift [hfe_top_dbu $::env(TOP_FAR_CAPTURE_SHIFT)]
      hfe_top_seed_rows $block $merge_cells [expr {$x1 + $shift}] [expr {[$box xMax] + $halo + $shift}] \
        [expr {$y + 2 * $step * $row_height}] $step
      puts "HFE-SEED $name: [llength $merge_cells] lane merge captures [expr {$::env(TOP_FAR_CAPTURE_SHIFT)}] um east of its pins"
      lappend seeded {*}$merge_cells
    }
  }
  return $seeded
}

# ----------------------------------------------------------------------------
# Cells off the bank array
# ----------------------------------------------------------------------------
# Repair puts buffers on the Steiner points of nets that cross the banks,
# where there are no rows. Each such cell is moved to the nearest edge of
# the array, into the ring of bands and strips, so that legalization finds
# a site close by instead of searching across a bank.
proc hfe_top_lift_off_array {block halo_um} {
  set halo [hfe_top_dbu $halo_um]
  set x1 {}
  foreach name {u_bank0 u_bank1 u_bank2 u_bank3} {
    set box [[$block findInst $name] getBBox]
    if {$x1 eq {}} {
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
    }
    set x1 [expr {min($x1, [$box xMin])}]
    set y1 [expr {min($y1, [$box yMin])}]
    set x2 [expr {max($x2, [$box xMax])}]
    set y2 [expr {max($y2, [$box yMax])}]
  }
  set west  [expr {$x1 - $halo}]
  set south [expr {$y1 - $halo}]
  set east  [expr {$x2 + $halo}]
  set north [expr {$y2 + $halo}]
  set moved 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst isFixed]} {
      continue
    }
    lassign [$inst getLocation] x y
    if {$x >= $east || $y >= $north || $x < $west || $y < $south} {
      continue
    }
    set width  [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set moves [list \
      [list [expr {$north - $y}] $x $north] \
      [list [expr {$y + $height - $south}] $x [expr {$south - $height}]] \
      [list [expr {$east - $x}] $east $y] \
      [list [expr {$x + $width - $west}] [expr {$west - $width}] $y]]
    lassign [lindex [lsort -integer -index 0 $moves] 0] - new_x new_y
    $inst setLocation $new_x $new_y
    incr moved
  }
  puts "HFE-LIFT $moved cells moved off the bank array"
}

# ----------------------------------------------------------------------------
# Buffer tree of a high-fanout net
# ----------------------------------------------------------------------------
# The loads are ordered along horizontal slabs, alternating in direction, and
# cut into groups of at most group_size, each behind one buffer at the
# group's centre. The buffers' inputs are grouped the same way, level by
# level, until the port's net has at most group_size loads.
proc hfe_top_buffer_tree {block port_name master_name group_size} {
  set master [[ord::get_db] findMaster $master_name]
  set net    [[$block findBTerm $port_name] getNet]
  set name   [string map {[ _ ] _} $port_name]
  set level  0
  while {1} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [[$iterm getInst] getLocation] x y
        lappend loads [list $iterm $x $y]
      }
    }
    if {[llength $loads] <= $group_size} {
      break
    }

    set groups [expr {int(ceil(double([llength $loads]) / $group_size))}]
    set slabs  [expr {max(1, int(round(sqrt($groups))))}]
    set per_slab [expr {int(ceil(double([llength $loads]) / $slabs))}]
    set ordered {}
    set by_y [lsort -integer -index 2 $loads]
    for {set slab 0} {$slab < $slabs} {incr slab} {
      set part [lrange $by_y [expr {$slab * $per_slab}] [expr {($slab + 1) * $per_slab - 1}]]
      if {$slab % 2} {
        lappend ordered {*}[lsort -integer -decreasing -index 1 $part]
      } else {
        lappend ordered {*}[lsort -integer -index 1 $part]
      }
    }

    set count 0
    for {set first 0} {$first < [llength $ordered]} {incr first $group_size} {
      set group [lrange $ordered $first [expr {$first + $group_size - 1}]]
      set buffer [odb::dbInst_create $block $master ${name}_tree${level}_$count]
      set branch [odb::dbNet_create $block ${name}_tree${level}_${count}_net]
      set sum_x 0
      set sum_y 0
      foreach load $group {
        lassign $load iterm x y
        $iterm disconnect
        $iterm connect $branch
        incr sum_x $x
        incr sum_y $y
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $branch
      $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
      $buffer setPlacementStatus PLACED
      incr count
    }
    puts "HFE-TREE $port_name level $level: $count buffers"
    incr level
  }
}

# ----------------------------------------------------------------------------
# Cell counts
# ----------------------------------------------------------------------------

proc hfe_top_report_cells {block file} {
  set counts [dict create total 0 flops 0 buffers 0 L 0 R 0 SL 0 macros 0 physical 0]
  set cell_area 0.0
  set row_area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
      dict incr counts macros
      continue
    }
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
      dict incr counts physical
      continue
    }
    dict incr counts total
    if {[string match SDFH* $name]} {
      dict incr counts flops
    }
    if {[regexp {^(BUF|HB)} $name]} {
      dict incr counts buffers
    }
    if {[regexp {_ASAP7_75t_([A-Z]+)$} $name -> flavour]} {
      dict incr counts $flavour
    }
  }
  set total [dict get $counts total]
  set report [open $file w]
  puts $report [format "%-24s %8d" "standard cells" $total]
  puts $report [format "%-24s %8d" "scan flops" [dict get $counts flops]]
  puts $report [format "%-24s %8d" "buffers" [dict get $counts buffers]]
  puts $report [format "%-24s %8d" "macros and banks" [dict get $counts macros]]
  puts $report [format "%-24s %8d" "taps and fill" [dict get $counts physical]]
  set dbu [$block getDbUnitsPerMicron]
  puts $report [format "%-24s %8.0f um2" "cell area" [expr {$cell_area / $dbu / $dbu}]]
  puts $report [format "%-24s %8.0f um2" "row area" [expr {$row_area / $dbu / $dbu}]]
  puts $report [format "%-24s %8.1f%%" "row utilization" [expr {100.0 * $cell_area / max($row_area, 1.0)}]]
  foreach flavour {L R SL} label {LVT RVT SLVT} {
    set count [dict get $counts $flavour]
    puts $report [format "%-24s %8d %6.1f%%" $label $count [expr {100.0 * $count / max($total, 1)}]]
  }
  close $report
}
