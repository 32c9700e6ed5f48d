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

# Taps, fillers and decaps carry no logic; left in, a routed top's netlist
# held 1.2 million of them and its scan shift ran past its time-out.
if {[info exists ::env(HFE_NETLIST_OUTPUT)]} {
  set physical {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master] && $master ni $physical} {
      lappend physical $master
    }
  }
  write_verilog -remove_cells $physical $::env(HFE_NETLIST_OUTPUT)
  puts "HFE-NETLIST [llength [[ord::get_db_block] getInsts]] instances in $::env(HFE_NETLIST_OUTPUT)"
}
if {[info exists ::env(HFE_NETLIST_DEF)]} {
  write_def $::env(HFE_NETLIST_DEF)
  puts "HFE-NETLIST DEF in $::env(HFE_NETLIST_DEF)"
}
