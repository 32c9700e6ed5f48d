# ============================================================================
# floorplan.tcl : hfe_top die, bank array, reorder macros and pins
# ============================================================================

source $::env(HFE_ROOT)/flow/common/setup.tcl
source $::env(HFE_ROOT)/flow/top/top_setup.tcl

hfe_read_lefs
hfe_top_read_bank_lef
hfe_read_libs ss
hfe_top_read_bank_lib ss

read_verilog $::env(HFE_TOP_NETLIST)
link_design hfe_top
hfe_read_sdc $::env(HFE_ROOT)/constraints/hfe_top.func.sdc

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Sizes
# ----------------------------------------------------------------------------

set site       [hfe_top_find_site asap7sc7p5t]
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

# Bank masters are the hardened blocks among the instances named u_bankN.
set banks {}
foreach name {u_bank0 u_bank1 u_bank2 u_bank3} {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} {
    error "floorplan: $name is not a placed block"
  }
  lappend banks $inst
}
set bank_master [[lindex $banks 0] getMaster]
set bank_width  [expr {double([$bank_master getWidth]) / $dbu}]
set bank_height [expr {double([$bank_master getHeight]) / $dbu}]

# The channels carry routes only. Offsets are rounded down to the placement
# grid, so that a channel never exceeds the specification's 12 um. A bank's
# north pins stand on its own M5 tracks, so the east column also keeps the
# M5 pitch: on the site grid alone it stood 0.75 of a pitch off the top's
# tracks, and the router found no access point for one of its pins
# (DRT-0073, u_bank1/bist_done and u_bank3/bist_done).
proc hfe_top_gcd {a b} {
  while {$b != 0} {
    lassign [list $b [expr {$a % $b}]] a b
  }
  return $a
}
set site_dbu     [$site getWidth]
set m5_pitch_dbu [[[ord::get_db_tech] findLayer M5] getPitch]
set column_grid  [expr {double($site_dbu * $m5_pitch_dbu / [hfe_top_gcd $site_dbu $m5_pitch_dbu]) / $dbu}]
set channel      $::env(TOP_CHANNEL)
set right_x      [hfe_top_snap_down [expr {$bank_width + $channel}] $column_grid]
set upper_y      [hfe_top_snap_down [expr {$bank_height + $channel}] $row_height]
set array_width  [expr {$right_x + $bank_width}]
set array_height [expr {$upper_y + $bank_height}]

# The bands and strips form a ring around the array. Band heights and the
# west strip are settings, and the east strip follows from the 1.5:1
# outline.
set north_band   $::env(TOP_NORTH_BAND)
set south_band   [hfe_top_snap_up $::env(TOP_SOUTH_BAND) $row_height]
set west_strip   [hfe_top_snap_up $::env(TOP_WEST_STRIP) $column_grid]
set die_height   [hfe_top_snap_up [expr {$south_band + $array_height + $north_band}] $row_height]
set die_width    [hfe_top_snap_up [expr {$::env(TOP_ASPECT) * $die_height}] $site_width]
set east_strip   [expr {$die_width - $west_strip - $array_width}]
if {$east_strip < 30.0} {
  error "floorplan: east strip of $east_strip um cannot hold the reorder macros"
}

# ----------------------------------------------------------------------------
# Die and rows
# ----------------------------------------------------------------------------

# The core stops one row short of the south and north edges, so that the
# outer rails and their vias lie inside the die.
initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list 0 $row_height $die_width [expr {$die_height - $row_height}]] \
  -site      [$site getName]
source $::env(HFE_PLATFORM_DIR)/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# Bank array
# ----------------------------------------------------------------------------

# u_bank0 NW and u_bank1 NE in R0 with their pins north, u_bank2 SW and
# u_bank3 SE in MX with their pins south. MX keeps every pin on its M5 track.
set west_x  $west_strip
set east_x  [expr {$west_strip + $right_x}]
set lower_y $south_band
set upper_y [expr {$south_band + $upper_y}]
set bank_places [list \
  [list $west_x $upper_y R0] \
  [list $east_x $upper_y R0] \
  [list $west_x $lower_y MX] \
  [list $east_x $lower_y MX]]

foreach inst $banks place $bank_places {
  lassign $place x y orient
  $inst setOrient $orient
  $inst setLocation [hfe_top_dbu $x] [hfe_top_dbu $y]
  $inst setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Reorder macros
# ----------------------------------------------------------------------------

# One macro per lane, lane 0 lowest, each centred in a quarter of the east
# edge. R0 puts the pins on the west edge, towards the lane merge. A gap is
# left to the east edge for the result pins and their buffers.
set east_gap $::env(TOP_MACRO_EAST_GAP)
set reorder_macros {}
for {set lane 0} {$lane < 4} {incr lane} {
  set matches [hfe_top_find_block_insts "*u_reorder_sram${lane}*u_macro"]
  if {[llength $matches] != 1} {
    error "floorplan: expected one reorder macro for lane $lane, found [llength $matches]"
  }
  lappend reorder_macros [lindex $matches 0]
}

set macro_master [[lindex $reorder_macros 0] getMaster]
set macro_width  [expr {double([$macro_master getWidth]) / $dbu}]
set macro_height [expr {double([$macro_master getHeight]) / $dbu}]
set macro_x      [hfe_top_snap_down [expr {$die_width - $east_gap - $macro_width}] $site_width]

# The macro's pins are M4 stubs on its west edge at multiples of the M4
# pitch, so its origin goes to the nearest multiple too. On the row grid
# alone the detailed router found no path to them (DRT-0255).
set m4_pitch [expr {double([[[ord::get_db_tech] findLayer M4] getPitch]) / $dbu}]
set lane 0
foreach inst $reorder_macros {
  set centre [expr {($lane + 0.5) * $die_height / 4.0}]
  set y [hfe_top_snap_down [expr {$centre - $macro_height / 2.0}] $row_height]
  set y [expr {round($y / $m4_pitch) * $m4_pitch}]
  $inst setOrient R0
  $inst setOrigin [hfe_top_dbu $macro_x] [hfe_top_dbu $y]
  $inst setPlacementStatus FIRM
  incr lane
}

# ----------------------------------------------------------------------------
# Channels and trunk islands
# ----------------------------------------------------------------------------

# The clock trunk runs down the vertical channel from the north band to the
# south band, about 206 um, so the channel holds evenly spaced islands of
# rows for its repeaters alone. Everywhere else the channels carry routes
# only.
set channels [hfe_top_channel_boxes $block]
lassign [lindex $channels 0] column_x1 column_y1 column_x2 column_y2
set halo          $::env(TOP_MACRO_HALO)
set island_count  $::env(TOP_ISLAND_COUNT)
set island_height [hfe_top_snap_up $::env(TOP_ISLAND_HEIGHT) $row_height]
set island_x1     [hfe_top_snap_up [expr {$column_x1 + $::env(TOP_ISLAND_MARGIN)}] $site_width]
set island_x2     [hfe_top_snap_down [expr {$column_x2 - $::env(TOP_ISLAND_MARGIN)}] $site_width]
set spine_top     [expr {$column_y2 + $halo}]
set spine_step    [expr {($column_y2 - $column_y1 + 2.0 * $halo) / ($island_count + 1)}]
set islands {}
for {set index 1} {$index <= $island_count} {incr index} {
  set centre [expr {$spine_top - $index * $spine_step}]
  set y1 [hfe_top_snap_down [expr {$centre - $island_height / 2.0}] $row_height]
  lappend islands [list $island_x1 $y1 $island_x2 [expr {$y1 + $island_height}]]
}

# The vertical channel's blockage stops at each island, and each island
# gets a blockage of its own that the clock stage removes once its
# repeaters stand.
set pieces [list [lindex $channels 1]]
set piece_y1 $column_y1
foreach island [lsort -real -index 1 $islands] {
  lassign $island - y1 - y2
  lappend pieces [list $column_x1 $piece_y1 $column_x2 $y1]
  set piece_y1 $y2
}
lappend pieces [list $column_x1 $piece_y1 $column_x2 $column_y2]
foreach box [concat $pieces $islands] {
  lassign $box x1 y1 x2 y2
  odb::dbBlockage_create $block \
    [hfe_top_dbu $x1] [hfe_top_dbu $y1] [hfe_top_dbu $x2] [hfe_top_dbu $y2]
}

# Rows are cut at the macros first, then removed from the channels, so that
# no tap or filler lands where only routes go. Pieces narrower than the
# minimum row are dropped, because their rails reach no strap.
cut_rows -halo_width_x $halo -halo_width_y $halo -row_min_width $::env(TOP_MIN_ROW)
foreach channel_box $channels {
  hfe_top_clear_rows $block $channel_box
}

# Island rows take the orientation of the core's rows at the same height.
set row_orients [dict create]
foreach row [$block getRows] {
  dict set row_orients [[$row getBBox] yMin] [$row getOrient]
}
set island_index 0
foreach island $islands {
  lassign $island x1 y1 x2 y2
  set sites [expr {int(round(($x2 - $x1) / $site_width))}]
  set row_index 0
  for {set y [hfe_top_dbu $y1]} {$y < [hfe_top_dbu $y2]} {incr y [$site getHeight]} {
    if {![dict exists $row_orients $y]} {
      error "floorplan: island $island_index has no core row at [expr {double($y) / $dbu}] um"
    }
    odb::dbRow_create $block ISLAND_${island_index}_$row_index $site [hfe_top_dbu $x1] $y \
      [dict get $row_orients $y] HORIZONTAL $sites [$site getWidth]
    incr row_index
  }
  incr island_index
}

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

# Rows are already cut, so tapcell takes no halo of its own, which would
# remove the trunk islands.
tapcell \
  -distance $::env(TOP_TAP_DISTANCE) \
  -tapcell_master $::env(HFE_TAP_CELL) \
  -endcap_master $::env(HFE_TAP_CELL) \
  -halo_width_x 0 \
  -halo_width_y 0 \
  -row_min_width $::env(TOP_MIN_ROW)

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

hfe_top_place_pins $block

# ----------------------------------------------------------------------------
# Record
# ----------------------------------------------------------------------------

set notes [open $::env(HFE_STAGE_DIR)/floorplan.txt w]
puts $notes [format "%-24s %10.3f x %8.3f um" die $die_width $die_height]
puts $notes [format "%-24s %10.3f" "aspect ratio" [expr {$die_width / $die_height}]]
puts $notes [format "%-24s %10.3f x %8.3f um" bank $bank_width $bank_height]
foreach inst $banks {
  set box [$inst getBBox]
  puts $notes [format "%-24s %10.3f %10.3f %10.3f %10.3f" [$inst getName] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
foreach channel_box $channels name {"vertical channel" "horizontal channel"} {
  puts $notes [format "%-24s %10.3f %10.3f %10.3f %10.3f" $name {*}$channel_box]
}
set array_x2 [expr {$west_strip + $array_width}]
set array_y2 [expr {$south_band + $array_height}]
foreach name {"west strip" "north band" "south band" "east strip"} \
  box [list [list 0.0 0.0 $west_strip $die_height] [list 0.0 $array_y2 $die_width $die_height] \
         [list 0.0 0.0 $die_width $south_band] [list $array_x2 0.0 $die_width $die_height]] {
  puts $notes [format "%-24s %10.3f %10.3f %10.3f %10.3f" $name {*}$box]
}
set island_index 0
foreach island $islands {
  puts $notes [format "%-24s %10.3f %10.3f %10.3f %10.3f" "trunk island $island_index" {*}$island]
  incr island_index
}
foreach inst $reorder_macros {
  set box [$inst getBBox]
  puts $notes [format "%-24s %10.3f %10.3f %10.3f %10.3f" [$inst getName] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
close $notes

write_def $::env(HFE_STAGE_DIR)/floorplan.def
hfe_save_stage floorplan
