# ============================================================================
# extract.tcl : parasitics of a routed stage
# ============================================================================

source $::env(HFE_ROOT)/flow/common/stages.tcl

# Extraction drops the router's patches from the database in memory, so it
# runs in a session of its own that saves nothing.
hfe_load_stage $::env(HFE_FROM_STAGE) ss
hfe_extract $::env(HFE_SPEF)
