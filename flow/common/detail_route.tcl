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

# DETAIL_ROUTE_END_ITER, where the level sets it, ends the router after
# that optimization iteration (0 is the first) and leaves the violations
# that remain in the route and its report: a bounded first pass whose
# database goes to sign-off dirty. Empty means the router's own limit.
set end_iter_name $::env(HFE_LEVEL)_DETAIL_ROUTE_END_ITER
set end_iter {}
if {[info exists ::env($end_iter_name)]} {
  set end_iter $::env($end_iter_name)
}
set end_iter_args {}
if {$end_iter ne ""} {
  set end_iter_args [list -droute_end_iter $end_iter]
  puts "HFE-ROUTE detailed routing ends after iteration $end_iter"
}

detailed_route \
  -output_drc           [file join $reports detail_route_drc.rpt] \
  -drc_report_iter_step 10 \
  -verbose 1 \
  {*}$end_iter_args

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
# A violation found on the detailed wires gets diodes and one more routing
# pass.
if {[check_antennas -report_file [file join $reports antenna_detail_route.txt]]} {
  repair_antennas
  detailed_route \
    -output_drc           [file join $reports detail_route_drc.rpt] \
    -verbose 1 \
    {*}$end_iter_args
  check_antennas -report_file [file join $reports antenna_detail_route.txt]
}

if {![design_is_routed]} {
  error "HFE-ROUTE nets are left unrouted"
}

hfe_save_stage detail_route
