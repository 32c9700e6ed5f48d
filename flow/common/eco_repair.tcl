# ============================================================================
# eco_repair.tcl : ECO repair on a copy of the routed database without wires
# ============================================================================
# The router's incremental mode, started on a detailed routed database,
# rebuilds its routes from the saved guides, which do not always reach
# each pin of a net: repair stopped on them (RSZ-0074, on nets of two and
# four pins), and without the mode a netlist edit crashed in the router's
# callback. Repair therefore runs on a copy whose signal wires are taken
# out and whose nets are routed globally again. Every net keeps its
# extracted parasitics until repair changes it; changed nets are timed on
# their new global routes. The session writes the repaired netlist and
# placement as a list of cells and connections (HFE_ECO_CHANGES), which
# eco.tcl applies to the routed database, and saves nothing else.

source $::env(HFE_ROOT)/flow/common/stages.tcl

hfe_load_corners $::env(HFE_FROM_STAGE)
hfe_read_routed_timing $::env(HFE_SDC) $::env(HFE_SPEF)

set block [ord::get_db_block]
set changes $::env(HFE_ECO_CHANGES)

# ----------------------------------------------------------------------------
# Misses on the extracted layout
# ----------------------------------------------------------------------------
# Hold is judged and repaired with the scan enable released, so that the
# scan inputs count too.
proc hfe_eco_misses {} {
  set setup [expr {1e12 * [sta::worst_slack_cmd max]}]
  set slews [sta::max_slew_violation_count]
  set loads [sta::max_capacitance_violation_count]
  hfe_release_ports scan_en
  set hold  [expr {1e12 * [sta::worst_slack_cmd min]}]
  set_case_analysis 0 [get_ports scan_en]
  return [list $setup $hold $slews $loads]
}

lassign [hfe_eco_misses] setup hold slews loads
puts [format "HFE-ECO before: setup %.1f ps, hold %.1f ps, %d slew and %d capacitance violations" \
  $setup $hold $slews $loads]

if {$setup >= 0 && $hold >= 0 && $slews == 0 && $loads == 0} {
  puts "HFE-ECO nothing to fix"
  close [open $changes w]
  exit
}

# ----------------------------------------------------------------------------
# Global routes without the detailed wires
# ----------------------------------------------------------------------------
remove_fillers
set cleared 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr cleared
  }
}
puts "HFE-ECO signal wires taken out of $cleared nets in this session"

source $::env(HFE_ROOT)/flow/common/route_layers.tcl
hfe_routing_layers
global_route
estimate_parasitics -global_routing
hfe_read_spef $::env(HFE_SPEF)

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Cells are noted first, so that only new and resized cells move.
set masters [hfe_note_masters]

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin [hfe_setting SETUP_MARGIN]
hfe_release_ports scan_en
repair_timing -hold  -hold_margin  [hfe_setting HOLD_MARGIN]
set_case_analysis 0 [get_ports scan_en]

hfe_place_changed $masters
global_route -end_incremental
estimate_parasitics -global_routing

lassign [hfe_eco_misses] setup hold slews loads
puts [format "HFE-ECO after, changed nets on global routes: setup %.1f ps, hold %.1f ps, %d slew and %d capacitance violations" \
  $setup $hold $slews $loads]

# ----------------------------------------------------------------------------
# Changes for the routed database
# ----------------------------------------------------------------------------
# One Tcl list a line: every cell with its master and place, every signal
# net and every cell pin with its net.
set handle [open $changes w]
foreach inst [$block getInsts] {
  puts $handle [list inst [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] \
    [$inst getOrient] [$inst getPlacementStatus]]
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  puts $handle [list net [$net getName] [$net getSigType]]
  foreach iterm [$net getITerms] {
    puts $handle [list pin [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$net getName]]
  }
}
close $handle
puts "HFE-ECO changes written to $changes"
