# ============================================================================
# over_power.tcl : planted fault, the bank at 20 times the scaled power
# ============================================================================

set scale [expr {$scale * 20}]
puts "HFE-FAULT power scaled by $scale"
