# ============================================================================
# image.tcl : outline boxes of the placed top, drawn by KLayout
# ============================================================================

source $::env(HFE_ROOT)/flow/common/setup.tcl

read_db [hfe_stage_path place]
set block [ord::get_db_block]

# die, banks, macros, channels and cells, one box a line in DBU
set box_file $::env(HFE_STAGE_DIR)/place_boxes.txt
set boxes [open $box_file w]
set die [$block getDieArea]
puts $boxes "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  puts $boxes "channel [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    set kind [expr {[string match hfe_bank* $name] ? "bank" : "macro"}]
  } elseif {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    continue
  } elseif {[string match SDFH* $name]} {
    set kind flop
  } else {
    set kind cell
  }
  set box [$inst getBBox]
  puts $boxes "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $boxes

exec klayout -zz -r $::env(HFE_ROOT)/flow/top/image.py \
  -rd box_file=$box_file \
  -rd png_file=$::env(HFE_STAGE_DIR)/hfe_top_placed.png \
  -rd width=900
puts "HFE-IMAGE $::env(HFE_STAGE_DIR)/hfe_top_placed.png"
