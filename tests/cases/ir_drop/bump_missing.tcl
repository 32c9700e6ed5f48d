# ============================================================================
# bump_missing.tcl : planted fault, the first bump left out of the feeds
# ============================================================================
# Every row of bumps.csv for the first bump it lists is dropped, as if that
# bump's pad fed no strap.

proc hfe_fault_bumps {rows} {
  lassign [lindex $rows 0] x y
  puts "HFE-FAULT bump at ($x, $y) left out"
  return [lsearch -all -inline -not -glob $rows [list $x $y *]]
}
