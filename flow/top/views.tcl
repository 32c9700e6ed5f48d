# ============================================================================
# views.tcl : hfe_top abstract and timing model at one corner
# ============================================================================

# The banks' timing model at the same corner is read ahead of the database.
read_liberty $::env(HFE_TOP_BANK_LIB)
source $::env(HFE_ROOT)/flow/common/views.tcl
