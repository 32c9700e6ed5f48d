# ============================================================================
# pdn.tcl : hfe_top power grid from M1 rails to bump straps
# ============================================================================

source $::env(HFE_ROOT)/flow/common/setup.tcl
source $::env(HFE_ROOT)/flow/top/top_setup.tcl

hfe_top_load_stage floorplan
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Channels
# ----------------------------------------------------------------------------

# The channels carry signal routes only. Obstructions on M5 and M6 keep the
# top's straps out of them while the grid is built, and are removed after.
set channel_obstructions {}
foreach channel_box [hfe_top_channel_boxes $block] {
  lassign $channel_box x1 y1 x2 y2
  foreach layer_name {M5 M6} {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    lappend channel_obstructions [odb::dbObstruction_create $block $layer \
      [hfe_top_dbu $x1] [hfe_top_dbu $y1] [hfe_top_dbu $x2] [hfe_top_dbu $y2]]
  }
}

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

define_pdn_grid -name top -voltage_domains CORE -pins M9

# cell rails
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# top region straps
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# straps over the whole die, down to the banks' M6 pins
add_pdn_stripe -grid top -layer M7 -width $::env(TOP_M7_STRAP_WIDTH) \
  -spacing $::env(TOP_M7_STRAP_GAP) -pitch $::env(TOP_M7_STRAP_PITCH) -offset 2.0 \
  -extend_to_boundary

# Bump straps: a VDD and VSS pair centred on every bump row and column of the
# 50 um array whose origin is the die's lower-left corner. The offset places
# the centre of the VDD strap and counts from the core, which starts one row
# above the die.
set bump_pitch    $::env(TOP_BUMP_PITCH)
set bump_strap    $::env(TOP_BUMP_STRAP)
set bump_gap      $::env(TOP_BUMP_STRAP_GAP)
set core          [$block getCoreArea]
set dbu           [$block getDbUnitsPerMicron]
set first_centre  [expr {$bump_pitch - ($bump_strap + $bump_gap) / 2.0}]
add_pdn_stripe -grid top -layer M8 -width $bump_strap -spacing $bump_gap \
  -pitch $bump_pitch -offset [expr {$first_centre - [$core yMin] / double($dbu)}] \
  -starts_with POWER -extend_to_boundary
add_pdn_stripe -grid top -layer M9 -width $bump_strap -spacing $bump_gap \
  -pitch $bump_pitch -offset [expr {$first_centre - [$core xMin] / double($dbu)}] \
  -starts_with POWER -extend_to_boundary

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# Cut pitches keep V6, V7 and V8 arrays at the deck's cut spacing, which the
# default via arrays break.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.08
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch 0.08
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Banks and reorder macros
# ----------------------------------------------------------------------------

set bank_cells {}
foreach inst [hfe_top_find_block_insts u_bank*] {
  lappend bank_cells [[$inst getMaster] getName]
}
define_pdn_grid -macro -name bank -cells [lsort -unique $bank_cells] \
  -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid bank -layers {M6 M7} -cut_pitch 0.08

set reorder_cells {}
foreach inst [hfe_top_find_block_insts *u_reorder_sram*] {
  lappend reorder_cells [[$inst getMaster] getName]
}
define_pdn_grid -macro -name reorder -cells [lsort -unique $reorder_cells] \
  -voltage_domains CORE -halo [lrepeat 4 $::env(TOP_MACRO_HALO)]
add_pdn_connect -grid reorder -layers {M4 M5}

pdngen

foreach obstruction $channel_obstructions {
  odb::dbObstruction_destroy $obstruction
}

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

check_power_grid -net VDD
check_power_grid -net VSS

# Bump sites and their rails, for the power sources of the drop analysis
set die [$block getDieArea]
set die_width  [expr {[$die xMax] / double([$block getDbUnitsPerMicron])}]
set die_height [expr {[$die yMax] / double([$block getDbUnitsPerMicron])}]
set bumps [open $::env(HFE_STAGE_DIR)/bumps.csv w]
puts $bumps "x_um,y_um,net,m9_strap_x_um,m8_strap_y_um"
set strap_shift [expr {($bump_strap + $bump_gap) / 2.0}]
for {set column 1} {$column * $bump_pitch < $die_width} {incr column} {
  for {set row 1} {$row * $bump_pitch < $die_height} {incr row} {
    set net [expr {($column + $row) % 2 == 0 ? "VDD" : "VSS"}]
    set shift [expr {$net eq "VDD" ? -$strap_shift : $strap_shift}]
    set x [expr {$column * $bump_pitch}]
    set y [expr {$row * $bump_pitch}]
    puts $bumps [format "%.1f,%.1f,%s,%.1f,%.1f" $x $y $net [expr {$x + $shift}] [expr {$y + $shift}]]
  }
}
close $bumps

hfe_save_stage pdn
