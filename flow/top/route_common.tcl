# ============================================================================
# route_common.tcl : hfe_top procedures shared by the clock and routing stages
# ============================================================================

# Capacity adjustments over the channels between the banks: the gap between
# the two rows over the array's width and the gap between the two columns
# over its height, from the banks' placed outlines.
proc hfe_top_channel_adjustments {} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set banks {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "hfe_bank"} {
      lappend banks [$inst getBBox]
    }
  }
  if {[llength $banks] != 4} {
    error "HFE-ROUTE [llength $banks] instances of hfe_bank found, 4 expected"
  }
  set xs {}
  set ys {}
  foreach box $banks {
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  set xs [lsort -integer -unique $xs]
  set ys [lsort -integer -unique $ys]
  if {[llength $xs] != 4 || [llength $ys] != 4} {
    error "HFE-ROUTE the banks do not form a 2 x 2 array"
  }
  lassign $xs array_x0 column_gap_x0 column_gap_x1 array_x1
  lassign $ys array_y0 row_gap_y0 row_gap_y1 array_y1
  set channels [list \
    [list $array_x0 $row_gap_y0 $array_x1 $row_gap_y1] \
    [list $column_gap_x0 $array_y0 $column_gap_x1 $array_y1]]
  foreach channel $channels {
    set box {}
    foreach value $channel {
      lappend box [expr {double($value) / $dbu}]
    }
    foreach layer [hfe_setting CHANNEL_LAYERS] {
      set_global_routing_region_adjustment $box -layer $layer -adjustment [hfe_setting CHANNEL_ADJUSTMENT]
    }
    puts "HFE-ROUTE channel $box: [hfe_setting CHANNEL_LAYERS] at [hfe_setting CHANNEL_ADJUSTMENT]"
  }
}

# The ceiling layer keeps no capacity, but the router still stacks a guide
# on it over each north-edge port's M7 pin (22 nets), and detailed routing
# stops on those (DRT-0155). Each sits in a gcell that its net also has on
# M7, so it is taken out, after every global route that writes guides.
proc hfe_top_remove_high_guides {} {
  set block     [ord::get_db_block]
  set top_level [[[[ord::get_db] getTech] findLayer [hfe_setting MAX_ROUTING_LAYER]] getRoutingLevel]
  set removed   0
  foreach net [$block getNets] {
    foreach guide [$net getGuides] {
      if {[[$guide getLayer] getRoutingLevel] > $top_level} {
        odb::dbGuide_destroy $guide
        incr removed
      }
    }
  }
  puts "HFE-ROUTE $removed guides above [hfe_setting MAX_ROUTING_LAYER] removed"
}

# Writes the nets of every path with less setup slack at SS than the hold
# stages' guard, one a line, for a later session that loads the fast corner
# alone and leaves those nets to setup. The worst path of each endpoint is
# read, with its nets. A session that loads the slow corner alone passes an
# empty corner.
proc hfe_top_write_setup_guard {guard_file paths_file {corner ss}} {
  file mkdir [file dirname $paths_file]
  set corner_option [expr {$corner eq "" ? {} : [list -corner $corner]}]
  report_checks -path_delay max {*}$corner_option -group_path_count 100000 -endpoint_path_count 1 \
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
  puts "HFE-GUARD [dict size $guard_nets] nets on paths with less than [hfe_setting HOLD_SETUP_GUARD] ps of setup slack at SS written to $guard_file"
}

# Loads a stage at the fast corner alone, with the bank's fast view. With
# the slow corner loaded beside it, the divided clock takes the slow
# latency up to its divider here too, and hold repair chases misses that
# sign-off, timing one corner at a time, does not see.
proc hfe_top_load_fast {stage} {
  hfe_read_libs ff
  foreach lib $::env(HFE_FF_BLOCK_LIBS) {
    read_liberty $lib
  }
  read_db [hfe_stage_path $stage]
  hfe_set_rc
  # Clock wires as the tree was built, on the layer that routes them
  set_wire_rc -clock -layer [hfe_setting CTS_WIRE_LAYER]
  set_dont_use $::env(HFE_DONT_USE)
}

# The timing nets named in a setup guard file that exist in the design
proc hfe_top_read_setup_guard {guard_file} {
  set guarded {}
  set handle [open $guard_file r]
  foreach name [split [string trim [read $handle]] \n] {
    set net [get_nets -quiet $name]
    if {$net ne ""} {
      lappend guarded $net
    }
  }
  close $handle
  return $guarded
}

# Shift mode times the hold of every input port from the registers' mean
# clock arrival with no delay outside, the asynchronous inputs too, whose
# hold the functional SDC leaves undefined: on ring 8's route rst_n,
# cfg_rst_n, tck, tms and tdi missed hold into their synchronizers' first
# stages in shift by 23 to 51 ps, since the hold sessions, which read the
# functional SDC, never saw them. They get the shift mode's requirement here.
proc hfe_top_shift_port_holds {} {
  set ports [get_ports {rst_n cfg_rst_n tck tms tdi}]
  foreach port $ports {
    unset_path_exceptions -hold -from $port
  }
  set_input_delay -min 0 {*}[at_mean_arrival clk] $ports
  puts "HFE-HOLD shift-mode hold from [llength $ports] asynchronous inputs"
}

# The top's M7 straps stop at each bank's edge, and the bank's own M7 pairs
# stand elsewhere over it. On ring 6's and ring 8's routes a signal net ran
# on M7 over u_bank2 in the gap that a strap leaves, and the router ended
# with an M7 spacing violation against the strap's end at each of the bank's
# edges, the only two it left, over some 60 iterations of about a minute.
# Each such gap gets an M7 routing obstruction over the bank, the strap's
# width and the layer's spacing on each side.
proc hfe_top_strap_gap_obstructions {} {
  set block   [ord::get_db_block]
  set tech    [[ord::get_db] getTech]
  set layer   [$tech findLayer M7]
  set spacing [$layer getSpacing]
  set reach   [$block getDbUnitsPerMicron]
  set made    0
  foreach bank [$block getInsts] {
    if {![[$bank getMaster] isBlock] || ![string match u_bank* [$bank getName]]} {
      continue
    }
    set box [$bank getBBox]
    set gaps [dict create]
    foreach net_name {VDD VSS} {
      foreach swire [[$block findNet $net_name] getSWires] {
        foreach wire [$swire getWires] {
          if {[$wire isVia] || [$wire getTechLayer] ne $layer || [$wire getDX] > [$wire getDY]} {
            continue
          }
          if {[$wire xMax] <= [$box xMin] || [$wire xMin] >= [$box xMax]} {
            continue
          }
          if {abs([$wire yMax] - [$box yMin]) <= $reach || abs([$wire yMin] - [$box yMax]) <= $reach} {
            dict set gaps [list [$wire xMin] [$wire xMax]] 1
          }
        }
      }
    }
    foreach gap [dict keys $gaps] {
      lassign $gap x1 x2
      odb::dbObstruction_create $block $layer [expr {$x1 - $spacing}] [expr {[$box yMin] - $reach}] \
        [expr {$x2 + $spacing}] [expr {[$box yMax] + $reach}]
      incr made
    }
  }
  puts "HFE-ROUTE $made M7 obstructions over the banks in the gaps of the top's straps"
}
