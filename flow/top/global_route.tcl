# ============================================================================
# global_route.tcl : hfe_top global routing, repair and antennas
# ============================================================================
# Tie cells, global routing, repair on the routes' parasitics and antennas.
# Hold is repaired in the next stage (route_hold.tcl) at the fast corner
# alone, since a session with both corners mixes the divided clock's
# latencies. The repair's incremental route may end with congestion
# (GRT-0116 stopped an earlier start, whose trunk and placement differed):
# it is allowed here, and its congestion report, if written, is left for
# the detailed route's cause.

source $::env(HFE_ROOT)/flow/common/stages.tcl

hfe_load_corners $::env(HFE_FROM_STAGE)
set ::clock_tree_built 1

set reports [file join $::env(HFE_STAGE_DIR) reports]
file mkdir $reports

# ----------------------------------------------------------------------------
# Tie cells
# ----------------------------------------------------------------------------
# Each load gets a tie cell of its own beside it.
foreach port [hfe_setting TIE_PORTS] {
  lassign [split $port /] cell pin
  set library [get_name [get_property [lindex [get_lib_cells */$cell] 0] library]]
  repair_tie_fanout -separation 0.5 $library/$cell/$pin
}
detailed_placement

# ----------------------------------------------------------------------------
# Layers and routing
# ----------------------------------------------------------------------------
# A route that still overflows after the router's own iterations stops the
# stage here, with the congestion report left for the cause.
source $::env(HFE_ROOT)/flow/common/route_layers.tcl
hfe_routing_layers

# Capacity adjustments over the channels between the banks
source $::env(HFE_ROOT)/flow/top/route_common.tcl
hfe_top_channel_adjustments
hfe_top_strap_gap_obstructions

pin_access
global_route -congestion_report_file [file join $reports congestion.rpt] -verbose

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
repair_antennas -iterations 5
check_antennas -report_file [file join $reports antenna_global_route.txt]
check_placement -verbose
global_connect

estimate_parasitics -global_routing
hfe_read_sdc $::env(HFE_SDC)
estimate_parasitics -global_routing

# ----------------------------------------------------------------------------
# Repair on the routes' parasitics
# ----------------------------------------------------------------------------
# Without it the top read -290.0 ps of setup at SS and 1,825 slew misses on
# its global routes (the top's routing record, section 9.7).
# The repair is routed again in full. The router's incremental mode stopped
# on an edge usage of 65,535 (GRT-0228, GRT-0229) on two placements, and a
# full route of the top takes about two minutes.
repair_design
repair_timing -setup -setup_margin [hfe_setting SETUP_MARGIN] -repair_tns 100
detailed_placement
global_route -allow_congestion -congestion_report_file [file join $reports congestion_repair.rpt]

# ----------------------------------------------------------------------------
# Guides above the top routing layer
# ----------------------------------------------------------------------------
# Guides above the top layer, after the repair's incremental route, which
# stacked such guides again on 16 repaired port nets.
hfe_top_remove_high_guides

estimate_parasitics -global_routing
hfe_stage_report global_route

# Nets that the next stage, at the fast corner alone, leaves to setup
hfe_top_write_setup_guard [file join $::env(HFE_STAGE_DIR) route_setup_guard.txt] \
  [file join $reports route_setup_guard_paths.txt]
hfe_save_stage global_route
