# ============================================================================
# missing_bank.tcl : planted fault, one bank copy read without parasitics
# ============================================================================

proc hfe_fault_spefs {spefs} {
  set kept {}
  foreach {path spef} $spefs {
    if {$path ne "u_bank3"} {
      lappend kept $path $spef
    }
  }
  puts "HFE-FAULT u_bank3 read without its SPEF"
  return $kept
}
