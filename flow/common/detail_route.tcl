# ============================================================================
# detail_route.tcl : detailed routing and antenna check
# ============================================================================

source $::env(HFE_ROOT)/flow/common/stages.tcl

hfe_load_stage $::env(HFE_FROM_STAGE) ss

set reports [file join $::env(HFE_STAGE_DIR) reports]
file mkdir $reports

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
set bottom [hfe_setting MIN_ROUTING_LAYER]
set top    [hfe_setting MAX_ROUTING_LAYER]
set_routing_layers -signal $bottom-$top -clock [hfe_setting MIN_CLOCK_LAYER]-$top

detailed_route \
  -output_drc           [file join $reports detail_route_drc.rpt] \
  -drc_report_iter_step 10 \
  -verbose 1

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
# A violation found on the detailed wires gets diodes and one more routing
# pass.
if {[check_antennas -report_file [file join $reports antenna_detail_route.txt]]} {
  repair_antennas
  detailed_route \
    -output_drc           [file join $reports detail_route_drc.rpt] \
    -verbose 1
  check_antennas -report_file [file join $reports antenna_detail_route.txt]
}

if {![design_is_routed]} {
  error "HFE-ROUTE nets are left unrouted"
}

hfe_save_stage detail_route
