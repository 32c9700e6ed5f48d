# ============================================================================
# floorplan.tcl : bank outline, rows and tracks
# ============================================================================

source $::env(HFE_ROOT)/flow/common/setup.tcl

hfe_read_lefs
hfe_read_libs ss
read_verilog $::env(HFE_STAGE_DIR)/synth.v
link_design hfe_bank
hfe_read_sdc $::env(HFE_ROOT)/constraints/hfe_bank.func.sdc

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# The die has its origin at the lower-left corner, and the core spans its
# width, clear of the south and north edges by a margin. The outline is
# fixed in the settings, and the utilization that it gives is reported.
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}

set margin $::env(BANK_CORE_MARGIN_Y)
set width  $::env(BANK_DIE_WIDTH)
set height [expr {$::env(BANK_DIE_HEIGHT) - 2 * $margin}]

initialize_floorplan \
  -die_area  [list 0 0       $width [expr {$height + 2 * $margin}]] \
  -core_area [list 0 $margin $width [expr {$height + $margin}]] \
  -site      asap7sc7p5t

source $::env(HFE_PLATFORM_DIR)/openRoad/make_tracks.tcl

puts [format "HFE-FLOORPLAN cells and macros %.1f um2, die %.3f x %.3f um, core %.3f x %.3f um, utilization %.1f%%, aspect %.2f" \
  $cell_area $width [expr {$height + 2 * $margin}] $width $height \
  [expr {100.0 * $cell_area / ($width * $height)}] [expr {$width / $height}]]

hfe_save_stage floorplan
write_def $::env(HFE_STAGE_DIR)/floorplan.def
