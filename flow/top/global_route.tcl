# ============================================================================
# global_route.tcl : hfe_top global routing, repair and antennas
# ============================================================================
# Tie cells, global routing, repair on the routes' parasitics (setup, then
# hold) and antennas. The repair's incremental route may end with congestion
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

# The channels between the banks: the gap between the two rows over the
# array's width and the gap between the two columns over its height, from
# the banks' placed outlines.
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

# Hold is repaired again on the routes' parasitics, scan inputs too. After
# the clock stages alone, ring 6 read -32.1 ps at FF on placement estimates
# and sign-off -116.8 ps at FF on its route, with misses at every corner
# (the top's routing record, section 17): this stage's wire buffers sped
# up the short paths into the divided clock's registers. Both corners are
# loaded, so that no hold buffer costs setup at SS. The divided clock then
# takes the slow latency up to its divider at FF too, about 40 ps: paths
# into its registers are repaired by that much more than sign-off asks,
# and paths out of them by that much less.
hfe_release_ports scan_en
puts [format "HFE-ROUTE before hold repair: hold WNS %.1f ps, %d endpoints" \
  [expr {1e12 * [sta::worst_slack_cmd min]}] [sta::endpoint_violation_count min]]
repair_timing -hold -hold_margin [hfe_setting ROUTE_HOLD_MARGIN] \
  -max_buffer_percent [hfe_setting HOLD_MAX_BUFFER_PERCENT]
puts [format "HFE-ROUTE after hold repair: hold WNS %.1f ps, %d endpoints, setup WNS %.1f ps" \
  [expr {1e12 * [sta::worst_slack_cmd min]}] [sta::endpoint_violation_count min] \
  [expr {1e12 * [sta::worst_slack_cmd max]}]]
set_case_analysis 0 [get_ports scan_en]
detailed_placement
global_route -allow_congestion -congestion_report_file [file join $reports congestion_repair.rpt]

# ----------------------------------------------------------------------------
# Guides above the top routing layer
# ----------------------------------------------------------------------------
# The ceiling layer keeps no capacity, but the router still stacks a guide
# on it over each north-edge port's M7 pin (22 nets), and detailed routing
# stops on those (DRT-0155). Each sits in a gcell that its net also has on
# M7, so it is taken out. This comes after the repair's incremental route,
# which stacked such guides again on 16 repaired port nets.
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

estimate_parasitics -global_routing
hfe_stage_report global_route
hfe_save_stage global_route
