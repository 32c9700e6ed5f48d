# ============================================================================
# pdn.tcl : bank power grid, M1 rails to M6 pins
# ============================================================================

source $::env(HFE_ROOT)/flow/common/setup.tcl

hfe_load_stage pins ss

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
# M1 and M2 rails on every row, M5 and M6 straps in VDD and VSS pairs. The
# M6 straps are the bank's power pins, which the top's M7 straps reach from
# above. With M1 rails alone and M5 straps every 5.4 um the bank's own IR
# check read 3.3% at 1.25 times power against its 0.75%; the M2 rails and
# M5 straps every 2.7 um read 0.55% on the same database.
define_pdn_grid -name bank -voltage_domains CORE -pins $::env(BANK_POWER_PIN_LAYER)

add_pdn_stripe -grid bank -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid bank -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid bank -layer M5 \
  -width   $::env(BANK_M5_STRAP_WIDTH) \
  -spacing $::env(BANK_M5_STRAP_SPACING) \
  -pitch   $::env(BANK_M5_STRAP_PITCH) \
  -offset  $::env(BANK_M5_STRAP_OFFSET) \
  -extend_to_boundary
add_pdn_stripe -grid bank -layer M6 \
  -width   $::env(BANK_M6_STRAP_WIDTH) \
  -spacing $::env(BANK_M6_STRAP_SPACING) \
  -pitch   $::env(BANK_M6_STRAP_PITCH) \
  -offset  $::env(BANK_M6_STRAP_OFFSET) \
  -extend_to_boundary

add_pdn_connect -grid bank -layers {M1 M2}
add_pdn_connect -grid bank -layers {M2 M5}
add_pdn_connect -grid bank -layers {M5 M6}

# ----------------------------------------------------------------------------
# Macro grid
# ----------------------------------------------------------------------------
# The register files bring VDD and VSS out as M4 bars across their width,
# which the M5 straps above them pick up.
define_pdn_grid -name bank_macros -voltage_domains CORE -macro -default \
  -orient {R0 MY} \
  -halo [list $::env(BANK_MACRO_HALO_X) $::env(BANK_MACRO_HALO_Y) $::env(BANK_MACRO_HALO_X) $::env(BANK_MACRO_HALO_Y)]
add_pdn_connect -grid bank_macros -layers {M4 M5}

pdngen

# ----------------------------------------------------------------------------
# Supply pins
# ----------------------------------------------------------------------------
# pdngen also makes pins of the M1 rail ends on the west and east die edges.
# Only the M6 straps are the bank's power pins, so the others are removed.
foreach net {VDD VSS} {
  foreach bterm [[[ord::get_db_block] findNet $net] getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne $::env(BANK_POWER_PIN_LAYER)} {
          odb::dbBox_destroy $box
        }
      }
      if {[llength [$bpin getBoxes]] == 0} {
        odb::dbBPin_destroy $bpin
      }
    }
  }
}

hfe_save_stage pdn
