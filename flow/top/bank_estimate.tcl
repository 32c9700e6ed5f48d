# ============================================================================
# bank_estimate.tcl : planned-size bank abstract for top floorplanning
# ============================================================================

# Until the bank's placed views exist, the top is floorplanned against this
# estimate: the bank's synthesized netlist in an outline of the planned size
# and shape, with its signal pins on the north edge and its M6 straps as
# supply pins. Its timing model has no wire delay inside the bank.

source $::env(HFE_ROOT)/flow/common/setup.tcl
source $::env(HFE_ROOT)/flow/top/top_setup.tcl

hfe_read_lefs
hfe_read_libs ss
read_verilog $::env(HFE_TOP_BANK_NETLIST)
link_design hfe_bank
hfe_read_sdc $::env(HFE_TOP_BANK_SDC)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}

set utilization 0.53
set aspect      1.5
set core_area   [expr {$cell_area / $utilization}]
set height      [hfe_top_snap_up [expr {sqrt($core_area / $aspect)}] 2.16]
set width       [hfe_top_snap_up [expr {$core_area / $height}] 0.432]

initialize_floorplan \
  -die_area  [list 0 0 $width $height] \
  -core_area [list 0 0 $width $height] \
  -site      asap7sc7p5t
source $::env(HFE_PLATFORM_DIR)/openRoad/make_tracks.tcl
puts [format "HFE-BANK-ESTIMATE cells and macros %.1f um2, outline %.3f x %.3f um" \
  $cell_area $width $height]

# ----------------------------------------------------------------------------
# Macros, pins and supply straps
# ----------------------------------------------------------------------------

# The five macros stand along the south edge, evenly spaced.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set spacing [expr {$width / [llength $macros]}]
set index 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros] {
  set x [hfe_top_snap_down [expr {($index + 0.25) * $spacing}] 0.054]
  $inst setOrient R0
  $inst setOrigin [hfe_top_dbu $x] 0
  $inst setPlacementStatus FIRM
  incr index
}

set_io_pin_constraint -region top:* -pin_names [get_ports *]
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2 -min_distance 1 \
  -min_distance_in_tracks

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name bank -voltage_domains CORE -pins M6
add_pdn_stripe -grid bank -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid bank -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid bank -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid bank -layers {M1 M5}
add_pdn_connect -grid bank -layers {M5 M6}
pdngen

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

set view_dir $::env(HFE_TOP_BANK_ESTIMATE_DIR)
file mkdir $view_dir
set_clock_latency -source 0 [all_clocks]
write_timing_model $view_dir/hfe_bank_ss.lib
write_abstract_lef -bloat_occupied_layers $view_dir/hfe_bank.lef
