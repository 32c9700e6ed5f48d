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

# North band height is the design choice. The east strip then follows from
# the 1.5:1 outline.
set band_height  $::env(TOP_BAND_HEIGHT)
set die_height   [hfe_top_snap_up [expr {$array_height + $band_height}] $row_height]
set die_width    [hfe_top_snap_up [expr {$::env(TOP_ASPECT) * $die_height}] $site_width]
set strip_width  [expr {$die_width - $array_width}]
if {$strip_width < 30.0} {
  error "floorplan: east strip of $strip_width um cannot hold the reorder macros"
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

# u_bank0 NW, u_bank1 NE, u_bank2 SW, u_bank3 SE, all R0
set bank_origins [list \
  [list 0.0      $upper_y] \
  [list $right_x $upper_y] \
  [list 0.0      0.0] \
  [list $right_x 0.0]]

foreach inst $banks origin $bank_origins {
  lassign $origin x y
  $inst setOrient R0
  $inst setOrigin [hfe_top_dbu $x] [hfe_top_dbu $y]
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
# Channels
# ----------------------------------------------------------------------------

set channels [hfe_top_channel_boxes $block]

foreach channel_box $channels {
  lassign $channel_box x1 y1 x2 y2
  odb::dbBlockage_create $block \
    [hfe_top_dbu $x1] [hfe_top_dbu $y1] [hfe_top_dbu $x2] [hfe_top_dbu $y2]
}

# Rows are cut at the macros first, then removed from the channels, so that
# no tap or filler lands where only routes go. Pieces narrower than the
# minimum row are dropped, because their rails reach no strap.
cut_rows -halo_width_x $::env(TOP_MACRO_HALO) -halo_width_y $::env(TOP_MACRO_HALO) \
  -row_min_width $::env(TOP_MIN_ROW)
foreach channel_box $channels {
  hfe_top_clear_rows $block $channel_box
}

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

tapcell \
  -distance $::env(TOP_TAP_DISTANCE) \
  -tapcell_master $::env(HFE_TAP_CELL) \
  -endcap_master $::env(HFE_TAP_CELL) \
  -halo_width_x $::env(TOP_MACRO_HALO) \
  -halo_width_y $::env(TOP_MACRO_HALO) \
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
puts $notes [format "%-24s %10.3f %10.3f %10.3f %10.3f" "north band" \
  0.0 $array_height $die_width $die_height]
puts $notes [format "%-24s %10.3f %10.3f %10.3f %10.3f" "east strip" \
  $array_width 0.0 $die_width $die_height]
foreach inst $reorder_macros {
  set box [$inst getBBox]
  puts $notes [format "%-24s %10.3f %10.3f %10.3f %10.3f" [$inst getName] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
close $notes

hfe_save_stage floorplan
