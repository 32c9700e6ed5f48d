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
# They stop two rows clear of the trunk islands, whose rails reach M7
# through their own M5 and M6. Stopped at the island's edge, the M5 straps
# missed its outer rails (PDN-0178).
set channel_boxes [hfe_top_channel_boxes $block]
set island_boxes  [hfe_top_island_boxes $block]
set island_clear  0.54
lassign [lindex $channel_boxes 0] column_x1 column_y1 column_x2 column_y2
set obstructed [list [lindex $channel_boxes 1]]
set piece_y1 $column_y1
foreach island [lsort -real -index 1 $island_boxes] {
  lassign $island - y1 - y2
  lappend obstructed [list $column_x1 $piece_y1 $column_x2 [expr {$y1 - $island_clear}]]
  set piece_y1 [expr {$y2 + $island_clear}]
}
lappend obstructed [list $column_x1 $piece_y1 $column_x2 $column_y2]

set channel_obstructions {}
foreach box $obstructed {
  lassign $box x1 y1 x2 y2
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

# Bump straps: VDD and VSS pairs on M8 and M9 at a pitch that divides the
# 50 um bump array, so that every pad covers the same straps. The array's
# origin is the die's lower-left corner, and the VDD strap of a pair lies just
# below each bump row and left of each bump column. The offset places the
# centre of the VDD strap and counts from the core, which starts one row
# above the die.
set bump_pitch    $::env(TOP_BUMP_PITCH)
set strap_pitch   $::env(TOP_BUMP_STRAP_PITCH)
set strap_width   $::env(TOP_BUMP_STRAP)
set strap_gap     $::env(TOP_BUMP_STRAP_GAP)
set core          [$block getCoreArea]
set dbu           [$block getDbUnitsPerMicron]
set first_centre  [expr {fmod($bump_pitch - ($strap_width + $strap_gap) / 2.0, $strap_pitch)}]
add_pdn_stripe -grid top -layer M8 -width $strap_width -spacing $strap_gap \
  -pitch $strap_pitch -offset [expr {$first_centre - [$core yMin] / double($dbu)}] \
  -starts_with POWER -extend_to_boundary
add_pdn_stripe -grid top -layer M9 -width $strap_width -spacing $strap_gap \
  -pitch $strap_pitch -offset [expr {$first_centre - [$core xMin] / double($dbu)}] \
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

# The drop analysis feeds a hardened block at the centre of each of its pin
# shapes: both ends of every M6 pin strap and its middle. The banks' own M7
# straps therefore put a VDD and VSS pair at both edges and on the centre
# line of each bank, as many pairs as the top's pitch would give. Under the
# top's straps those M6 ends reached M7 over up to 6.7 um.
set bank_width  [expr {[[[lindex [hfe_top_find_block_insts u_bank*] 0] getMaster] getWidth] / double($dbu)}]
set m7_width    $::env(TOP_M7_STRAP_WIDTH)
set m7_gap      $::env(TOP_M7_STRAP_GAP)
set edge_centre [expr {$::env(TOP_BANK_M7_EDGE) + $m7_width / 2.0}]
set bank_pitch  [expr {($bank_width - 2 * $edge_centre - $m7_width - $m7_gap) / ($::env(TOP_BANK_M7_PAIRS) - 1)}]
add_pdn_stripe -grid bank -layer M7 -width $m7_width -spacing $m7_gap -pitch $bank_pitch \
  -offset $edge_centre -starts_with POWER
add_pdn_connect -grid bank -layers {M6 M7} -cut_pitch 0.08
add_pdn_connect -grid bank -layers {M7 M8} -cut_pitch 0.08

set reorder_cells {}
foreach inst [hfe_top_find_block_insts *u_reorder_sram*] {
  lappend reorder_cells [[$inst getMaster] getName]
}
define_pdn_grid -macro -name reorder -cells [lsort -unique $reorder_cells] \
  -voltage_domains CORE -halo [lrepeat 4 $::env(TOP_MACRO_HALO)]

# Each reorder macro draws its supply through dense M5, M6 at twice the
# top's density and one M7 pair over its middle. With the top's straps alone
# its supply pins met one M5 strap.
set macro_width [expr {[[[lindex [hfe_top_find_block_insts *u_reorder_sram*] 0] getMaster] getWidth] / double($dbu)}]
add_pdn_stripe -grid reorder -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 1.0
add_pdn_stripe -grid reorder -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.513
add_pdn_stripe -grid reorder -layer M7 -width $m7_width -spacing $m7_gap -pitch $macro_width \
  -offset [expr {($macro_width - $m7_gap) / 2.0 - $m7_width / 2.0}] -starts_with POWER -number_of_straps 1
add_pdn_connect -grid reorder -layers {M4 M5}
add_pdn_connect -grid reorder -layers {M5 M6}
add_pdn_connect -grid reorder -layers {M6 M7} -cut_pitch 0.08
add_pdn_connect -grid reorder -layers {M7 M8} -cut_pitch 0.08

pdngen

foreach obstruction $channel_obstructions {
  odb::dbObstruction_destroy $obstruction
}

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

check_power_grid -net VDD
check_power_grid -net VSS

# ----------------------------------------------------------------------------
# Bump feeds
# ----------------------------------------------------------------------------

# Centres in um of a net's straps on one layer
proc strap_centres {block net_name layer_name} {
  set dbu [$block getDbUnitsPerMicron]
  set centres {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} {
        continue
      }
      if {[$box getDX] < [$box getDY]} {
        lappend centres [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      } else {
        lappend centres [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      }
    }
  }
  return [lsort -real -unique $centres]
}

foreach net_name {VDD VSS} {
  set m9_centres($net_name) [strap_centres $block $net_name M9]
  set m8_centres($net_name) [strap_centres $block $net_name M8]
}

# A bump feeds every M9 strap of its rail that lies whole under its pad. Each
# row of bumps.csv is one such strap, with the rail's M8 strap nearest the
# bump's centre, and these are the feed points of the drop analysis.
set die [$block getDieArea]
set die_width  [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set pad_reach  [expr {($::env(TOP_BUMP_PAD) - $strap_width) / 2.0}]
set bumps [open $::env(HFE_STAGE_DIR)/bumps.csv w]
puts $bumps "x_um,y_um,net,m9_strap_x_um,m8_strap_y_um"
for {set column 1} {$column * $bump_pitch < $die_width} {incr column} {
  for {set row 1} {$row * $bump_pitch < $die_height} {incr row} {
    set net [expr {($column + $row) % 2 == 0 ? "VDD" : "VSS"}]
    set x [expr {$column * $bump_pitch}]
    set y [expr {$row * $bump_pitch}]
    set strap_y [lindex $m8_centres($net) 0]
    foreach centre $m8_centres($net) {
      if {abs($centre - $y) < abs($strap_y - $y)} {
        set strap_y $centre
      }
    }
    set fed 0
    foreach strap_x $m9_centres($net) {
      if {abs($strap_x - $x) <= $pad_reach + 1e-6} {
        puts $bumps [format "%.1f,%.1f,%s,%.3f,%.3f" $x $y $net $strap_x $strap_y]
        incr fed
      }
    }
    if {$fed == 0} {
      error "bump at ($x, $y) on $net: no $net strap on M9 under its pad"
    }
  }
}
close $bumps

hfe_save_stage pdn
