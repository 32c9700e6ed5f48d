# ============================================================================
# run_cut.tcl : planted fault, bank bist_run port cut from its loads
# ============================================================================

proc hfe_fault_database {} {
  set net [[[ord::get_db_block] findBTerm bist_run] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {$loads eq ""} {
    error "HFE-FAULT no load on bist_run"
  }

  set names {}
  foreach iterm $loads {
    lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    $iterm disconnect
  }
  puts "HFE-FAULT [join $names {, }] taken off bist_run"
}
