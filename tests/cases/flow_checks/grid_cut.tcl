# ============================================================================
# grid_cut.tcl : planted fault, VDD's M5 straps removed
# ============================================================================

proc hfe_fault_database {} {
  set net [[ord::get_db_block] findNet VDD]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M5"} {
        odb::dbSBox_destroy $box
      }
    }
  }
}
