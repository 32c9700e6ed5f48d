# ============================================================================
# enable_cut.tcl : planted fault, one scan flop without scan enable
# ============================================================================
# The first scan flop by name whose scan input comes from another scan flop
# loses its SE connection. Every link stays whole, so the trace passes and
# only the shift can find it.

proc hfe_fault_database {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops [list [$inst getName] $inst]
    }
  }
  foreach flop [lsort -index 0 $flops] {
    set net [[[lindex $flop 1] findITerm SI] getNet]
    set scan_enable [[lindex $flop 1] findITerm SE]
    if {$net eq "NULL" || [$scan_enable getNet] eq "NULL"} {
      continue
    }
    foreach driver [$net getITerms] {
      if {[$driver getMTerm] ne "NULL" && [[$driver getMTerm] getName] eq "QN"
          && [string match SDFH* [[[$driver getInst] getMaster] getName]]} {
        $scan_enable disconnect
        puts "HFE-FAULT scan enable of [lindex $flop 0] cut"
        return
      }
    }
  }
  error "HFE-FAULT no scan flop found behind another"
}
