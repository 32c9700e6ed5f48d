# ============================================================================
# strap_cut.tcl : planted fault, VDD's M5 straps cut over the middle
# ============================================================================
# Every VDD strap on M5 whose centre lies in the middle third of the die is
# removed, so the rails there reach the straps only along M1.

proc hfe_fault_database {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set left  [expr {[$die xMin] + [$die dx] / 3}]
  set right [expr {[$die xMax] - [$die dx] / 3}]
  set count 0
  foreach swire [[$block findNet VDD] getSWires] {
    foreach box [$swire getWires] {
      set centre [expr {([$box xMin] + [$box xMax]) / 2}]
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M5" && $left < $centre && $centre < $right} {
        odb::dbSBox_destroy $box
        incr count
      }
    }
  }
  puts "HFE-FAULT $count VDD straps removed on M5"
}
