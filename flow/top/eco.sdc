# ============================================================================
# eco.sdc : functional constraints for the top's ECO repair session
# ============================================================================

source $::env(HFE_ROOT)/constraints/hfe_top.func.sdc

# The ECO session loads both corners, and the divided clock then takes the
# slow latency up to its divider at the fast corner too. Hold between the
# core and divided clocks reads up to 120 ps short where sign-off, one
# corner at a time, finds it met, so it is left to the tree's hold stage.
# Sign-off reads the functional SDC alone.
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]
