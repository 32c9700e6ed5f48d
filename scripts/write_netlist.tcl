# ============================================================================
# write_netlist.tcl : stage database to a flat netlist or DEF
# ============================================================================

source $::env(HFE_ROOT)/flow/common/setup.tcl

# A planted fault for a check's own test defines hfe_fault_database.
if {$::env(HFE_NETLIST_CASE) ne ""} {
  source $::env(HFE_NETLIST_CASE)
}

read_db $::env(HFE_NETLIST_DATABASE)

if {[info procs hfe_fault_database] ne ""} {
  hfe_fault_database
}

if {[info exists ::env(HFE_NETLIST_OUTPUT)]} {
  write_verilog $::env(HFE_NETLIST_OUTPUT)
  puts "HFE-NETLIST [llength [[ord::get_db_block] getInsts]] instances in $::env(HFE_NETLIST_OUTPUT)"
}
if {[info exists ::env(HFE_NETLIST_DEF)]} {
  write_def $::env(HFE_NETLIST_DEF)
  puts "HFE-NETLIST DEF in $::env(HFE_NETLIST_DEF)"
}
