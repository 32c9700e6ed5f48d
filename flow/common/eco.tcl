# ============================================================================
# eco.tcl : last timing and slew fixes on the routed database
# ============================================================================

source $::env(HFE_ROOT)/flow/common/stages.tcl

hfe_load_corners $::env(HFE_FROM_STAGE)
hfe_read_routed_timing $::env(HFE_SDC) $::env(HFE_SPEF)

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Misses on the extracted layout
# ----------------------------------------------------------------------------
# Hold is judged and repaired with the scan enable released, so that the
# scan inputs count too.
set setup  [expr {1e12 * [sta::worst_slack_cmd max]}]
set slews  [sta::max_slew_violation_count]
set loads  [sta::max_capacitance_violation_count]
hfe_release_ports scan_en
set hold   [expr {1e12 * [sta::worst_slack_cmd min]}]
set_case_analysis 0 [get_ports scan_en]
puts [format "HFE-ECO before: setup %.1f ps, hold %.1f ps, %d slew and %d capacitance violations" \
  $setup $hold $slews $loads]

if {$setup >= 0 && $hold >= 0 && $slews == 0 && $loads == 0} {
  puts "HFE-ECO nothing to fix"
  hfe_save_stage eco
  exit
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Cells and connections are noted first, so that only new and resized cells
# move and only nets whose pins changed are routed again.
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set pins [dict create]
foreach net [$block getNets] {
  set names {}
  foreach iterm [$net getITerms] {
    lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  dict set pins [$net getName] [lsort $names]
}

remove_fillers
set bottom [hfe_setting MIN_ROUTING_LAYER]
set top    [hfe_setting MAX_ROUTING_LAYER]
set_routing_layers -signal $bottom-$top -clock [hfe_setting MIN_CLOCK_LAYER]-$top
set_global_routing_layer_adjustment $bottom-$top [hfe_setting LAYER_ADJUSTMENT]
global_route -start_incremental

repair_design
repair_timing -setup -setup_margin [hfe_setting SETUP_MARGIN]
hfe_release_ports scan_en
repair_timing -hold  -hold_margin  [hfe_setting HOLD_MARGIN]
set_case_analysis 0 [get_ports scan_en]

set locked {}
set moved  [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    dict set moved $name 1
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

set changed 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set names {}
  set touched 0
  foreach iterm [$net getITerms] {
    set inst_name [[$iterm getInst] getName]
    lappend names $inst_name/[[$iterm getMTerm] getName]
    if {[dict exists $moved $inst_name]} {
      set touched 1
    }
  }
  set name [$net getName]
  if {!$touched && [dict exists $pins $name] && [dict get $pins $name] eq [lsort $names]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr changed
}
puts "HFE-ECO $changed nets to route again"

global_route -end_incremental
detailed_route \
  -output_drc           [file join $::env(HFE_STAGE_DIR) reports eco_drc.rpt] \
  -verbose 1

filler_placement [hfe_setting FILL_CELLS]
check_placement -verbose
global_connect

if {![design_is_routed]} {
  error "HFE-ECO nets are left unrouted"
}

hfe_save_stage eco
