# ============================================================================
# sink_off_tree.tcl : planted fault, one flop left off the clock tree
# ============================================================================
# The first scan flop by name takes its clock from a net that nothing drives.

proc hfe_fault_database {} {
  set block [ord::get_db_block]
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops [list [$inst getName] $inst]
    }
  }
  lassign [lindex [lsort -index 0 $flops] 0] name inst
  set clock_pin [$inst findITerm CLK]
  $clock_pin disconnect
  $clock_pin connect [odb::dbNet_create $block hfe_fault_floating_clock]
  puts "HFE-FAULT $name taken off the clock tree"
}
