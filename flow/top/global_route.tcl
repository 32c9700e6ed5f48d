# ============================================================================
# global_route.tcl : hfe_top global routing, repair on its parasitics,
# antennas
# ============================================================================
# The bank's stage (flow/common/global_route.tcl) with two differences for
# the top: the SDC is read once the routes' parasitics are estimated,
# because its port budgets count from the register clock pin nearest the
# registers' mean arrival when it is read, and hold between the core and
# divided clocks is left to the tree's hold stage.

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
pin_access
global_route -congestion_report_file [file join $reports congestion.rpt] -verbose

# ----------------------------------------------------------------------------
# Repair on routed parasitics
# ----------------------------------------------------------------------------
estimate_parasitics -global_routing
hfe_read_sdc $::env(HFE_SDC)
estimate_parasitics -global_routing

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin [hfe_setting SETUP_MARGIN] -repair_tns 100

# Hold is repaired with the scan enable released, so that scan inputs are
# repaired as well as data inputs. With both corners loaded, the divided
# clock takes the slow latency up to its divider at the fast corner too, so
# hold between the two clocks reads up to 120 ps short where sign-off, one
# corner at a time, finds it met. Those paths were repaired in the tree's
# hold stage at the fast corner alone and are left out here.
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]
hfe_release_ports scan_en
repair_timing -hold -hold_margin [hfe_setting HOLD_MARGIN]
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
