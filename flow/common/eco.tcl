# ============================================================================
# eco.tcl : last timing and slew fixes on the routed database
# ============================================================================
# eco_repair.tcl repairs a copy of the routed stage without its wires and
# writes the repaired cells and connections (HFE_ECO_CHANGES). This session
# applies them to the routed stage: new cells are made, changed masters
# swapped, moved cells placed, pins connected again and removed cells
# taken out. Only the nets whose pins changed lose their wires; they get
# global routes in the router's incremental mode and are routed in detail
# beside the wires that stay.

source $::env(HFE_ROOT)/flow/common/stages.tcl

hfe_load_stage $::env(HFE_FROM_STAGE) ss
set block [ord::get_db_block]
set db    [ord::get_db]

set handle [open $::env(HFE_ECO_CHANGES) r]
set lines [split [string trim [read $handle]] \n]
close $handle
if {[llength $lines] == 0} {
  puts "HFE-ECO nothing to apply"
  hfe_save_stage eco
  exit
}

remove_fillers
source $::env(HFE_ROOT)/flow/common/route_layers.tcl
hfe_routing_layers
global_route -start_incremental

source $::env(HFE_ROOT)/flow/common/eco_apply.tcl
hfe_eco_apply $::env(HFE_ECO_CHANGES)

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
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
