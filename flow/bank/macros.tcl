# ============================================================================
# macros.tcl : register file macros on the south edge
# ============================================================================

source $::env(HFE_ROOT)/flow/common/setup.tcl

hfe_load_stage floorplan ss

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# ----------------------------------------------------------------------------
# Macros by query
# ----------------------------------------------------------------------------
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {[llength $macros] != 5} {
  error "HFE-MACROS expected 5 macros, found [llength $macros]"
}

proc find_macro {macros pattern} {
  foreach inst $macros {
    if {[string match $pattern [$inst getName]]} {
      return $inst
    }
  }
  error "HFE-MACROS no macro matches $pattern"
}

set row0  [find_macro $macros *u_row0_sram*]
set row1  [find_macro $macros *u_row1_sram*]
set row2  [find_macro $macros *u_row2_sram*]
set row3  [find_macro $macros *u_row3_sram*]
set stamp [find_macro $macros *u_stamp_sram*]

# ----------------------------------------------------------------------------
# Positions
# ----------------------------------------------------------------------------
# The pins are on the west edge of the master. Each pair of sketch rows
# stands pin edge to pin edge (MY then R0) around a channel that holds the
# pair's forwarding and merge logic. Pair 0-1 backs onto the west edge, the
# timestamp table onto the east edge with its pins facing the logic, and
# pair 2-3 stands midway between.
set macro_width [expr {double([[$row0 getMaster] getWidth]) / $dbu}]
set channel     $::env(BANK_MACRO_CHANNEL)
set pair_width  [expr {2 * $macro_width + $channel}]
set core_left   [expr {double([$core xMin]) / $dbu}]
set core_right  [expr {double([$core xMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]

set pair0_x [expr {$core_left}]
set stamp_x [expr {$core_right - $macro_width}]
set pair2_x [expr {($pair0_x + $pair_width + $stamp_x - $pair_width) / 2.0}]

# Macros snap to the placement sites so that the cut rows end on a site.
set site_width 0.054
proc on_sites {x site_width} {
  return [expr {$site_width * floor($x / $site_width + 1e-6)}]
}

place_macro -macro_name [$row0 getName]  -orientation MY \
  -location [list [on_sites $pair0_x $site_width] $core_bottom]
place_macro -macro_name [$row1 getName]  -orientation R0 \
  -location [list [on_sites [expr {$pair0_x + $macro_width + $channel}] $site_width] $core_bottom]
place_macro -macro_name [$row2 getName]  -orientation MY \
  -location [list [on_sites $pair2_x $site_width] $core_bottom]
place_macro -macro_name [$row3 getName]  -orientation R0 \
  -location [list [on_sites [expr {$pair2_x + $macro_width + $channel}] $site_width] $core_bottom]
place_macro -macro_name [$stamp getName] -orientation R0 \
  -location [list [on_sites $stamp_x $site_width] $core_bottom]

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------
# A halo on each macro, and rows cut by the same amount, keep cells clear of
# the macro edges and give every row segment beside a macro its own endcaps.
set halo_x [expr {round($::env(BANK_MACRO_HALO_X) * $dbu)}]
set halo_y [expr {round($::env(BANK_MACRO_HALO_Y) * $dbu)}]

foreach inst $macros {
  $inst setPlacementStatus FIRM
  odb::dbBox_create $inst $halo_x $halo_y $halo_x $halo_y
}

cut_rows \
  -halo_width_x $::env(BANK_MACRO_HALO_X) \
  -halo_width_y $::env(BANK_MACRO_HALO_Y)

foreach inst $macros {
  set box [$inst getBBox]
  puts [format "HFE-MACROS %-28s %-4s x %8.3f y %8.3f" [$inst getName] [$inst getOrient] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}

hfe_save_stage macros
