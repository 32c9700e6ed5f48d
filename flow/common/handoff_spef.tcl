# ============================================================================
# handoff_spef.tcl : parasitics of a routed stage at one corner
# ============================================================================

source $::env(HFE_ROOT)/flow/common/stages.tcl

# The kit has one set of extraction rules, so every corner's file holds the
# same parasitics. Extraction drops the router's patches from the database in
# memory, so the session saves nothing.
hfe_load_stage $::env(HFE_FROM_STAGE) $::env(HFE_SPEF_CORNER)
hfe_extract $::env(HFE_SPEF)
