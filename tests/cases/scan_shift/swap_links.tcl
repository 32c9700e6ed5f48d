# ============================================================================
# swap_links.tcl : planted fault, two scan chain links swapped
# ============================================================================
# The scan inputs of the westmost and the eastmost scan flop trade nets,
# which joins the first chain's head to the last chain's tail.

proc hfe_fault_database {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops [list [[$inst getBBox] xMin] [$inst getName] $inst]
    }
  }
  set flops [lsort -integer -index 0 [lsort -index 1 $flops]]
  set west [[lindex $flops 0 2] findITerm SI]
  set east [[lindex $flops end 2] findITerm SI]
  set west_net [$west getNet]
  set east_net [$east getNet]
  if {$west_net eq "NULL" || $east_net eq "NULL" || $west_net eq $east_net} {
    error "HFE-FAULT no two scan links to swap"
  }
  $west disconnect
  $east disconnect
  $west connect $east_net
  $east connect $west_net
  puts "HFE-FAULT scan inputs of [lindex $flops 0 1] and [lindex $flops end 1] swapped"
}
