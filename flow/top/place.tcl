# ============================================================================
# place.tcl : hfe_top placement, scan stitching, repair and timing
# ============================================================================

source $::env(HFE_ROOT)/flow/common/setup.tcl
source $::env(HFE_ROOT)/flow/top/top_setup.tcl
source $::env(HFE_ROOT)/flow/common/scan.tcl
source $::env(HFE_ROOT)/flow/top/scan_stitch.tcl

hfe_top_load_stage scan
set block [ord::get_db_block]

# Scan flops stay available for sizing; plain flops do not come back.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFF*}

# Routing estimates use global routing's layers and capacities, with the
# ceiling layer that opens M7 over the banks.
set bottom  $::env(TOP_MIN_ROUTING_LAYER)
set top     $::env(TOP_MAX_ROUTING_LAYER)
set ceiling $::env(TOP_GR_CEILING_LAYER)
set_routing_layers -signal $bottom-$ceiling -clock $bottom-$top
set_global_routing_layer_adjustment $bottom-$top $::env(TOP_LAYER_ADJUSTMENT)
set_global_routing_layer_adjustment $ceiling 1.0

set density $::env(TOP_PLACE_DENSITY)

# ----------------------------------------------------------------------------
# Routing strips at the banks' pin edges
# ----------------------------------------------------------------------------
# About 500 bank nets leave each bank's pin edge on M5 and turn into the
# band there. With cells in the band's first rows, global routing overflowed
# along that edge, so those rows get a soft blockage on both bands. Repair
# buffers may still be placed in it.
set array_x1 {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(TOP_BANK_MASTER)} {
    continue
  }
  set box [$inst getBBox]
  if {$array_x1 eq {}} {
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] array_x1 array_y1 array_x2 array_y2
  }
  set array_x1 [expr {min($array_x1, [$box xMin])}]
  set array_y1 [expr {min($array_y1, [$box yMin])}]
  set array_x2 [expr {max($array_x2, [$box xMax])}]
  set array_y2 [expr {max($array_y2, [$box yMax])}]
}
set halo  [hfe_top_dbu $::env(TOP_MACRO_HALO)]
set strip [hfe_top_dbu $::env(TOP_BAND_ROUTING_STRIP)]
foreach box [list \
  [list $array_x1 [expr {$array_y2 + $halo}] $array_x2 [expr {$array_y2 + $halo + $strip}]] \
  [list $array_x1 [expr {$array_y1 - $halo - $strip}] $array_x2 [expr {$array_y1 - $halo}]]] {
  [odb::dbBlockage_create $block {*}$box] setSoft
}

# ----------------------------------------------------------------------------
# Seeds
# ----------------------------------------------------------------------------
# The dispatcher's credit check takes req_dequeue from all four banks in
# one cycle, and its registers were drawn toward the middle of the array,
# where no cell can stand: legalized, the path ran through six long wires
# (-929 ps at placement). They stand at the west strip's edge by the row
# channel's mouth, level with the middle of the array, and the request
# copies in their banks' bands. Both are held until global placement ends.
set seeded [hfe_top_seed_request_copies $block $::env(TOP_BAND_ROUTING_STRIP)]
set control {}
foreach inst [$block getInsts] {
  if {[regexp {^u_dispatcher\.(credits|req_valid|next_tag|tags_in_flight|skid_valid|skid_banks|tag_available)} [$inst getName]]} {
    lappend control $inst
  }
}
lassign [lindex [hfe_top_channel_boxes $block] 1] - channel_y1 - channel_y2
set control_x2 [expr {$array_x1 - $halo}]
set control_x1 [expr {$control_x2 - [hfe_top_dbu $::env(TOP_DISPATCH_SEED_WIDTH)]}]
set control_y  [hfe_top_dbu [expr {($channel_y1 + $channel_y2) / 2.0}]]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
hfe_top_seed_rows $block $control $control_x1 $control_x2 [expr {($control_y / $row_height) * $row_height}] 1
puts "HFE-SEED [llength $control] dispatcher control registers by the row channel's west mouth"
lappend seeded {*}$control

# The statistics unit registers each event before counting it. Placed by
# their loads, the event registers stood by the counters: on ring 12's
# placement the output stall, which comes from the m_axis_tready pin with
# 445 ps of its budget spent outside, missed setup there by 223 ps. Each
# event register stands at the edge of the port that drives its source, a
# few um inside the core, and the counters take it a cycle later.
set core [$block getCoreArea]
set inset [hfe_top_dbu $::env(TOP_EVENT_SEED_INSET)]
foreach {event port} {output_event m_axis_tready sent_event m_axis_tready accepted_event s_axis_tvalid} {
  set inst [$block findInst u_statistics.$event\$_SDFF_PN0_]
  if {$inst eq "NULL"} {
    error "HFE-SEED no register u_statistics.$event"
  }
  set pin_box [[$block findBTerm $port] getBBox]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set y [expr {($pin_y / $row_height) * $row_height}]
  if {[$pin_box xMin] > ([$core xMin] + [$core xMax]) / 2} {
    set x [expr {[$core xMax] - $inset - [[$inst getMaster] getWidth]}]
  } else {
    set x [expr {[$core xMin] + $inset}]
  }
  hfe_top_seed_rows $block [list $inst] $x [expr {$x + [[$inst getMaster] getWidth] + 1}] $y 1
  lappend seeded $inst
  puts "HFE-SEED u_statistics.$event by $port"
}

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

global_placement -skip_io -density $density -pad_left 1 -pad_right 1
hfe_top_place_pins $block

global_placement -timing_driven -routability_driven -density $density -pad_left 1 -pad_right 1
foreach inst $seeded {
  $inst setPlacementStatus PLACED
}
detailed_placement -max_displacement $::env(TOP_MAX_DISPLACEMENT)
hfe_save_stage place_global

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

hfe_top_stitch_chains $block

# ----------------------------------------------------------------------------
# Ports and repair
# ----------------------------------------------------------------------------

# Port buffering and design repair leave nets under case analysis alone, so
# the mode pins are released while they run. scan_en then gets its input
# buffer and a buffer tree to every scan flop and clock gate.
unset_case_analysis [get_ports {test_mode scan_en}]

# The scan enable's 7,600 loads get a grouped buffer tree first. Left to
# repair_design, that one net held it for over 25 minutes.
hfe_top_buffer_tree $block scan_en $::env(TOP_SCAN_EN_BUFFER) $::env(TOP_SCAN_EN_GROUP)
buffer_ports -inputs -outputs

# s_axil_aclken leaves a dedicated flop beside its pin, so that its 710 ps
# budget on the core clock keeps about 150 ps inside the block. Its flop,
# inverter and port buffer are SLVT.
hfe_top_place_beside_pin $block s_axil_aclken SL

estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Results of the lower banks cross the whole die, and no cell can stand over
# a bank or in a channel. Repeaters every TOP_MAX_WIRE um keep their slew in
# bounds where the band and the east strip allow them.
repair_design -max_wire_length $::env(TOP_MAX_WIRE)

# A repeater put down over a bank has its nearest row up to half a bank away.
# It is lifted to the edge of the top's region, and the nets are repaired
# once more where legalization left them.
hfe_top_lift_off_array $block $::env(TOP_MACRO_HALO)
detailed_placement -max_displacement $::env(TOP_MAX_DISPLACEMENT)
estimate_parasitics -placement
repair_design -max_wire_length $::env(TOP_MAX_WIRE)
hfe_top_lift_off_array $block $::env(TOP_MACRO_HALO)
detailed_placement -max_displacement $::env(TOP_MAX_DISPLACEMENT)
estimate_parasitics -placement
repair_timing -setup -max_passes 10
hfe_top_lift_off_array $block $::env(TOP_MACRO_HALO)
detailed_placement -max_displacement $::env(TOP_MAX_DISPLACEMENT)

# Legalization moves repeaters that were put over a bank to the nearest row,
# which undoes part of the repair. A second pass sizes and swaps Vt only, so
# that nothing new has to be legalized far from where it was wanted.
estimate_parasitics -placement
repair_timing -setup -max_passes 10 -skip_buffering -skip_gate_cloning -skip_pin_swap
hfe_top_lift_off_array $block $::env(TOP_MACRO_HALO)
detailed_placement -max_displacement $::env(TOP_MAX_DISPLACEMENT)
# The trunk islands' blockages come off before the check, since their taps
# stand under them. The islands stay empty until the clock stage puts its
# spine repeaters there.
foreach island [hfe_top_island_boxes $block] {
  lassign [lmap value $island {hfe_top_dbu $value}] x1 y1 x2 y2
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMin] == $x1 && [$box yMin] == $y1 && [$box xMax] == $x2 && [$box yMax] == $y2} {
      odb::dbBlockage_destroy $blockage
    }
  }
}
check_placement -verbose
hfe_save_stage place

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
set report_dir $::env(HFE_STAGE_DIR)/reports
file mkdir $report_dir

report_worst_slack -max > $report_dir/place_slack.txt
report_worst_slack -min >> $report_dir/place_slack.txt
report_tns >> $report_dir/place_slack.txt
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} \
  -format full_clock_expanded > $report_dir/place_setup.txt
report_checks -path_delay min -group_path_count 10 > $report_dir/place_hold.txt
report_checks -path_delay max -to [get_ports s_axil_aclken] \
  -format full_clock_expanded > $report_dir/place_aclken.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > $report_dir/place_electrical.txt
hfe_top_report_cells $block $report_dir/place_cells.txt
