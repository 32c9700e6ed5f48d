# ============================================================================
# global_route.tcl : global routing, repair on its parasitics, antennas
# ============================================================================

source $::env(HFE_ROOT)/flow/common/stages.tcl

hfe_load_corners $::env(HFE_FROM_STAGE)
set ::clock_tree_built 1
hfe_read_sdc $::env(HFE_SDC)

set reports [file join $::env(HFE_STAGE_DIR) reports]
file mkdir $reports

# ----------------------------------------------------------------------------
# Tie cells
# ----------------------------------------------------------------------------
# Synthesis leaves one tie cell for every constant, and one TIEHI fed 256
# write-mask gates across the sketch macros at about 490 ps of slew. Each
# load gets a tie cell of its own beside it.
foreach port [hfe_setting TIE_PORTS] {
  lassign [split $port /] cell pin
  set library [get_name [get_property [lindex [get_lib_cells */$cell] 0] library]]
  repair_tie_fanout -separation 0.5 $library/$cell/$pin
}
detailed_placement

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------
source $::env(HFE_ROOT)/flow/common/route_layers.tcl
hfe_routing_layers

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
# A route that still overflows after the router's own iterations stops the
# stage here, with the congestion report left for the cause.
pin_access
global_route -congestion_report_file [file join $reports congestion.rpt] -verbose

# ----------------------------------------------------------------------------
# Repair on routed parasitics
# ----------------------------------------------------------------------------
# The cloned clock gates are placed in the tree again on the routes' wires,
# since the tree's own wire estimate placed them. As after the tree, hold
# alone is repaired with the scan enable released.
estimate_parasitics -global_routing

# A level may keep a slew margin, since routed wires read slower than their
# global routes.
set slew_margin 0
if {[info exists ::env($::env(HFE_LEVEL)_SLEW_MARGIN)]} {
  set slew_margin [hfe_setting SLEW_MARGIN]
}

global_route -start_incremental
hfe_balance_gate_copies global_routing
repair_design -slew_margin $slew_margin
repair_timing -setup -setup_margin [hfe_setting SETUP_MARGIN] -repair_tns 100
hfe_release_ports scan_en
repair_timing -hold  -hold_margin  [hfe_setting HOLD_MARGIN]
set_case_analysis 0 [get_ports scan_en]
detailed_placement
global_route -end_incremental -congestion_report_file [file join $reports congestion_repair.rpt]

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
repair_antennas -iterations 5
check_antennas -report_file [file join $reports antenna_global_route.txt]
check_placement -verbose
global_connect

estimate_parasitics -global_routing
hfe_stage_report global_route
hfe_save_stage global_route
