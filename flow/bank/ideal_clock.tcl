# ============================================================================
# ideal_clock.tcl : clock assumptions before the tree is built
# ============================================================================

# Port budgets count from the mean clock arrival at the registers, which an
# ideal clock represents exactly with no latency at all, so only the slew of
# a built tree is assumed. A latency here would shift every register against
# the ports and flatter the input paths.
set_clock_transition $::env(BANK_CLOCK_SLEW) [all_clocks]
