# ============================================================================
# taps.tcl : well taps and endcaps
# ============================================================================

source $::env(HFE_ROOT)/flow/common/setup.tcl

hfe_load_stage macros ss

# The rows beside the macros are already cut, so every segment gets an
# endcap at each end and taps within the kit's distance.
tapcell \
  -distance       $::env(BANK_TAP_DISTANCE) \
  -tapcell_master $::env(HFE_TAP_CELL) \
  -endcap_master  $::env(HFE_TAP_CELL) \
  -halo_width_x   $::env(BANK_MACRO_HALO_X) \
  -halo_width_y   $::env(BANK_MACRO_HALO_Y)

hfe_save_stage taps
