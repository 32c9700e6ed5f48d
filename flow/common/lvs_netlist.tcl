# ============================================================================
# lvs_netlist.tcl : netlist of a stage with physical cells and supplies
# ============================================================================

source $::env(HFE_ROOT)/flow/common/setup.tcl

# Taps, fillers and decaps stay in, with every supply connection, so that the
# netlist matches the layout's devices.
hfe_load_stage $::env(HFE_FROM_STAGE) ss
write_verilog -include_pwr_gnd $::env(HFE_LVS_NETLIST)

set physical 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^(TAPCELL|FILLER|DECAP)} [[$inst getMaster] getName]]} {
    incr physical
  }
}
puts "HFE-NETLIST [llength [[ord::get_db_block] getInsts]] instances, $physical physical, in $::env(HFE_LVS_NETLIST)"
