# ============================================================================
# eco_round.tcl : timing ECO on extracted parasitics, changed nets routed
# ============================================================================

source $::env(HFE_ROOT)/flow/common/stages.tcl

hfe_load_corners $::env(HFE_FROM_STAGE)
set block [ord::get_db_block]

set reports [file join $::env(HFE_STAGE_DIR) reports]
file mkdir $reports
set round $::env(HFE_TO_STAGE)

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# Every net keeps the extraction of the routed stage, which equals sign-off's.
# A net that repair changes is estimated from placement, with the level's
# own signal wire values, since the kit's read about 0.57 of the extracted
# resistance. Estimating before the SPEF is read stops repair (EST-0104),
# so the source is only named.
set_wire_rc -signal -resistance [hfe_setting ECO_SIGNAL_RES] -capacitance [hfe_setting ECO_SIGNAL_CAP]
hfe_read_routed_timing $::env(HFE_SDC) $::env(HFE_SPEF)
est::set_parasitics_src placement

# Hold is judged with the scan enable released, so that scan inputs count.
proc hfe_eco_misses {} {
  set setup [expr {1e12 * [sta::worst_slack_cmd max]}]
  set slews [sta::max_slew_violation_count]
  set loads [sta::max_capacitance_violation_count]
  hfe_release_ports scan_en
  set hold  [expr {1e12 * [sta::worst_slack_cmd min]}]
  set_case_analysis 0 [get_ports scan_en]
  return [format "setup %.1f ps, hold %.1f ps, %d slew and %d capacitance violations" $setup $hold $slews $loads]
}

puts "HFE-ECO $round before: [hfe_eco_misses]"

# ----------------------------------------------------------------------------
# Netlist before repair
# ----------------------------------------------------------------------------
proc hfe_net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

set places [dict create]
foreach inst [$block getInsts] {
  dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set connections [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    dict set connections [$net getName] [hfe_net_pins $net]
  }
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
remove_fillers
repair_design
repair_timing -setup -setup_margin [hfe_setting SETUP_MARGIN]
hfe_release_ports scan_en
repair_timing -hold  -hold_margin  [hfe_setting HOLD_MARGIN]
set_case_analysis 0 [get_ports scan_en]

# Only new and resized cells move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $places $name] && [lindex [dict get $places $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

puts "HFE-ECO $round after, changed nets estimated: [hfe_eco_misses]"

# ----------------------------------------------------------------------------
# Nets to route again
# ----------------------------------------------------------------------------
# A cell that changed only its Vt flavour keeps its pin shapes, so its nets
# keep their wires.
proc hfe_footprint {master} {
  regsub {_ASAP7_75t_(SL|L|R)$} $master {} footprint
  return $footprint
}

set moved [dict create]
set made 0
set resized 0
set shifted 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $places $name]} {
    dict set moved $name 1
    incr made
    continue
  }
  lassign [dict get $places $name] master location orient
  if {[hfe_footprint $master] ne [hfe_footprint [[$inst getMaster] getName]]} {
    dict set moved $name 1
    incr resized
  } elseif {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
    dict set moved $name 1
    incr shifted
  }
}

set changed {}
set held {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  set touched [expr {![dict exists $connections $name] || [dict get $connections $name] ne [hfe_net_pins $net]}]
  foreach iterm [$net getITerms] {
    if {[dict exists $moved [[$iterm getInst] getName]]} {
      set touched 1
      break
    }
  }
  if {$touched} {
    lappend changed $net
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  } elseif {[$net getWire] ne "NULL"} {
    lappend held $net
  }
}
puts "HFE-ECO $round: $made cells made, $resized resized, $shifted moved; [llength $changed] nets to route again,\
  [llength $held] kept"

# ----------------------------------------------------------------------------
# Kept wires as special wires
# ----------------------------------------------------------------------------
# The detailed router reroutes every net in its first three iterations, 21
# minutes each on the bank for about a thousand changed nets. A special net
# is never routed, and its special wires are obstacles to the others, so
# each kept net gets a copy of its wire as special wires for the time of
# the route. The router ignores the ordinary wire of a special net, which
# stays as it is, but reads its old guides, which no longer reach its pins
# (DRT-0218): those are cleared.
set path_iterator [odb::new_dbWirePathItr]
set path          [odb::new_dbWirePath]
set path_shape    [odb::new_dbWirePathShape]

proc hfe_hold_net {net} {
  set special [odb::dbSWire_create $net ROUTED]
  odb::dbWirePathItr_begin $::path_iterator [$net getWire]
  while {[odb::dbWirePathItr_getNextPath $::path_iterator $::path]} {
    while {[odb::dbWirePathItr_getNextShape $::path_iterator $::path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $::path_shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set point [odb::dbWirePathShape_point_get $::path_shape]
        odb::dbSBox_create $special $via [$point getX] [$point getY] NONE
      } else {
        set box [$shape getBox]
        odb::dbSBox_create $special [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
      }
    }
  }
  $net clearGuides
  $net setSpecial
}

proc hfe_release_net {net} {
  $net destroySWires
  $net clearSpecial
}

foreach net $held {
  hfe_hold_net $net
}

# Access points that the earlier routes saved in the database stopped the
# router's last write (signal 11 in updateDbAccessPoints) once kept nets
# were special. They are taken out, and the router saves its own.
foreach point [$block getAccessPoints] {
  odb::dbAccessPoint_destroy $point
}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
# A pin that the moved cells leave without an access point stops the router
# (DRT-1231), also on a kept net. That net then loses its wire and is routed
# with the changed ones.
source $::env(HFE_ROOT)/flow/common/route_layers.tcl
hfe_routing_layers

proc hfe_blocked_nets {message} {
  set nets {}
  foreach word [split $message " \t\n()'\""] {
    set at [string last / $word]
    if {$at < 0} {
      continue
    }
    set inst [[ord::get_db_block] findInst [string range $word 0 $at-1]]
    if {$inst eq "NULL"} {
      continue
    }
    set iterm [$inst findITerm [string range $word $at+1 end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    if {[[$iterm getNet] isSpecial]} {
      lappend nets [$iterm getNet]
    } else {
      lappend nets {*}[hfe_nets_over $inst]
    }
  }
  return [lsort -unique $nets]
}

# Kept nets with a special wire over the cell, which may cover the pin.
proc hfe_nets_over {inst} {
  set cell [$inst getBBox]
  set nets {}
  foreach net $::held {
    if {![$net isSpecial]} {
      continue
    }
    foreach wire [$net getSWires] {
      foreach box [$wire getWires] {
        if {[$box xMax] > [$cell xMin] && [$box xMin] < [$cell xMax]
            && [$box yMax] > [$cell yMin] && [$box yMin] < [$cell yMax]} {
          lappend nets $net
          break
        }
      }
    }
  }
  return $nets
}

# Even with every kept net special, a sweep of the whole die takes six to
# nine minutes on the bank. The route is therefore stepped: one sweep that
# follows the guides, then at most ECO_ROUTE_PASSES passes over the
# violations alone. Violations that the held wires leave no room to mend
# stay in the route and its report.
proc hfe_route_changed {drc_report} {
  detailed_route -single_step_dr -output_drc $drc_report -verbose 1
  drt::step_dr 7 0 3 8 0 8 0.8 1 1
  set offsets {-2 -4 -1 -3 -5 -6 0}
  for {set pass 0} {$pass < [hfe_setting ECO_ROUTE_PASSES] && [drt::detailed_route_num_drvs] > 0} {incr pass} {
    drt::step_dr 7 [lindex $offsets [expr {$pass % 7}]] 8 8 32 0 0.95 0 0
  }
  drt::step_end
}

set start [clock seconds]
for {set attempt 1} {1} {incr attempt} {
  global_route -congestion_report_file [file join $reports ${round}_congestion.rpt]
  utl::teeStringBegin
  set failed [catch {hfe_route_changed [file join $reports ${round}_drc.rpt]} message]
  set output [utl::teeStringEnd]
  if {!$failed} {
    break
  }
  set blocked [hfe_blocked_nets [join [lsearch -all -inline [split $output \n] {*ERROR*}] \n]]
  if {$attempt == 3 || [llength $blocked] == 0} {
    error "HFE-ECO detailed route failed: $message"
  }
  foreach net $blocked {
    hfe_release_net $net
    odb::dbWire_destroy [$net getWire]
    lappend changed $net
  }
  puts "HFE-ECO $round: [llength $blocked] kept nets routed again after: $message"
}
puts "HFE-ECO $round routed [llength $changed] nets in [expr {[clock seconds] - $start}] s,\
  [drt::detailed_route_num_drvs] violations left"

foreach net $held {
  if {[$net isSpecial]} {
    hfe_release_net $net
  }
}

# ----------------------------------------------------------------------------
# Fill and supplies
# ----------------------------------------------------------------------------
filler_placement [hfe_setting FILL_CELLS]
check_placement -verbose
global_connect

if {![design_is_routed]} {
  error "HFE-ECO nets are left unrouted"
}

hfe_save_stage $round
