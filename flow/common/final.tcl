# ============================================================================
# final.tcl : final database, DEF, netlist, parasitics and timing
# ============================================================================

source $::env(HFE_ROOT)/flow/common/stages.tcl

hfe_load_corners $::env(HFE_FROM_STAGE)
set block  [ord::get_db_block]
set design [$block getName]
set folder $::env(HFE_STAGE_DIR)

global_connect

# ----------------------------------------------------------------------------
# Hand-off files
# ----------------------------------------------------------------------------
# Written ahead of extraction, which drops the router's patches.
hfe_save_stage final
write_def [file join $folder final.def]

set physical {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master] && $master ni $physical} {
    lappend physical $master
  }
}
write_verilog -remove_cells $physical [file join $folder final.v]

# ----------------------------------------------------------------------------
# Timing on extracted parasitics
# ----------------------------------------------------------------------------
set spef [file join $folder final.spef]
hfe_extract $spef
hfe_read_routed_timing $::env(HFE_SDC) $spef
hfe_stage_report final
