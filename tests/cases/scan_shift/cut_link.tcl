# ============================================================================
# cut_link.tcl : planted fault, one scan chain link cut
# ============================================================================
# The first scan flop by name whose scan input comes from another scan flop
# loses that input.

proc hfe_fault_database {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops [list [$inst getName] $inst]
    }
  }
  foreach flop [lsort -index 0 $flops] {
    set scan_in [[lindex $flop 1] findITerm SI]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach driver [$net getITerms] {
      if {[$driver getMTerm] ne "NULL" && [[$driver getMTerm] getName] eq "QN"
          && [string match SDFH* [[[$driver getInst] getMaster] getName]]} {
        $scan_in disconnect
        puts "HFE-FAULT scan input of [lindex $flop 0] cut from [[$driver getInst] getName]"
        return
      }
    }
  }
  error "HFE-FAULT no scan link found to cut"
}
