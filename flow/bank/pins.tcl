# ============================================================================
# pins.tcl : signal pins on the north edge
# ============================================================================

source $::env(HFE_ROOT)/flow/common/setup.tcl

hfe_load_stage taps ss

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set width  [expr {double([$die xMax]) / $dbu}]
set height [expr {double([$die yMax]) / $dbu}]

# ----------------------------------------------------------------------------
# Free tracks
# ----------------------------------------------------------------------------
# Pins stand on every other M5 track along the north edge, clear of the M5
# power straps, which run to the die edge.
set layer_name $::env(BANK_PIN_LAYER)
set grid   [$block findTrackGrid [$tech findLayer $layer_name]]
set grid_x [$grid getGridX]
set origin [expr {double([lindex $grid_x 0]) / $dbu}]
set pitch  [expr {double([lindex $grid_x 1] - [lindex $grid_x 0]) / $dbu}]
set pin_width [expr {double([[$tech findLayer $layer_name] getWidth]) / $dbu}]

set strap_offset [expr {$::env(BANK_M5_STRAP_OFFSET) - $pitch}]
set strap_span   [expr {2 * $::env(BANK_M5_STRAP_WIDTH) + $::env(BANK_M5_STRAP_SPACING) + 2 * $pitch}]

set tracks {}
for {set x $origin} {$x < $width - $pitch} {set x [expr {$x + $pitch}]} {
  set into_strap [expr {fmod($x - $strap_offset, $::env(BANK_M5_STRAP_PITCH))}]
  if {$into_strap >= 0 && $into_strap <= $strap_span} {
    continue
  }
  lappend tracks $x
}
set taken [lrepeat [llength $tracks] 0]

proc track_near {x} {
  global tracks taken
  set best -1
  for {set index 0} {$index < [llength $tracks]} {incr index} {
    if {[lindex $taken $index]} {
      continue
    }
    if {$best < 0 || abs([lindex $tracks $index] - $x) < abs([lindex $tracks $best] - $x)} {
      set best $index
    }
  }
  return $best
}

proc take_track {index} {
  global taken
  foreach neighbour [list [expr {$index - 1}] $index [expr {$index + 1}]] {
    if {$neighbour >= 0 && $neighbour < [llength $taken]} {
      lset taken $neighbour 1
    }
  }
}

proc put_pin {name index} {
  global tracks height layer_name pin_width
  place_pin -pin_name $name -layer $layer_name -force_to_die_boundary \
    -location [list [lindex $tracks $index] [expr {$height - $::env(BANK_PIN_LENGTH) / 2.0}]] \
    -pin_size [list $pin_width $::env(BANK_PIN_LENGTH)]
  take_track $index
}

# Spreads the pins evenly over the free tracks of a span of the edge.
proc put_group {names left right} {
  global tracks taken
  set free {}
  for {set index 0} {$index < [llength $tracks]} {incr index} {
    set x [lindex $tracks $index]
    if {$x >= $left && $x <= $right && ![lindex $taken $index]} {
      lappend free $index
    }
  }
  set count [llength $names]
  if {[llength $free] < 2 * $count} {
    error "HFE-PINS $count pins do not fit between $left and $right"
  }
  for {set number 0} {$number < $count} {incr number} {
    set pick [lindex $free [expr {int(($number + 0.5) * [llength $free] / $count)}]]
    put_pin [lindex $names $number] $pick
  }
}

proc bus {name first last} {
  set names {}
  for {set bit $first} {$bit <= $last} {incr bit} {
    lappend names "$name\[$bit\]"
  }
  return $names
}

# ----------------------------------------------------------------------------
# Fixed pins
# ----------------------------------------------------------------------------
# The clock enters at the middle of the edge. Scan chain k runs down and back
# up strip k of the bank, so its two pins stand over that strip.
put_pin clk [track_near [expr {$width / 2}]]

set chains $::env(BANK_SCAN_CHAINS)
for {set chain 0} {$chain < $chains} {incr chain} {
  put_pin "scan_in\[$chain\]"  [track_near [expr {($chain + 0.25) * $width / $chains}]]
  put_pin "scan_out\[$chain\]" [track_near [expr {($chain + 0.75) * $width / $chains}]]
}

# ----------------------------------------------------------------------------
# Interfaces
# ----------------------------------------------------------------------------
# Requests come from the dispatcher in the top's north band and take the west
# 60% of the edge, slot by slot. Results go to the lane merge in the top's
# east strip and take the east end. The register port, resets and BIST lie
# between them.
set request [concat [bus req_ticks 0 3] [bus req_tag 0 6] [bus req_time 0 23]]
for {set slot 0} {$slot < 4} {incr slot} {
  lappend request "req_valid\[$slot\]"
  lappend request {*}[bus req_hash    [expr {64 * $slot}] [expr {64 * $slot + 63}]]
  lappend request {*}[bus req_feature [expr {4 * $slot}]  [expr {4 * $slot + 3}]]
}

set control [concat rst_n cfg_rst_n [bus epoch_shift 0 4] bist_run bist_done [bus bist_fail 0 4] scan_en \
  reg_valid reg_write [bus reg_addr 0 7] [bus reg_wdata 0 31] reg_rvalid [bus reg_rdata 0 31]]

set result [concat req_dequeue res_ready res_valid [bus res_lane 0 1] [bus res_tag 0 6] [bus res_data 0 63]]

put_group $request 0                         [expr {0.60 * $width}]
put_group $control [expr {0.60 * $width}]    [expr {0.78 * $width}]
put_group $result  [expr {0.78 * $width}]    $width

# ----------------------------------------------------------------------------
# Every signal pin placed
# ----------------------------------------------------------------------------
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "HFE-PINS [$bterm getName] has no place"
  }
}

hfe_save_stage pins
