# ============================================================================
# tight_period.tcl : planted fault, core clock period cut to 400 ps
# ============================================================================
# A copy of the mode's SDC is read, with the core clock at 400 ps and the
# rest as committed.

proc hfe_fault_sdc {sdc} {
  set stream [open $sdc]
  set text [read $stream]
  close $stream
  if {[regsub {(create_clock -name clk -period )888\.9} $text {\1400} text] != 1} {
    error "HFE-FAULT no core clock of 888.9 ps in $sdc"
  }
  set copy [file join [pwd] tight_period.sdc]
  set stream [open $copy w]
  puts -nonewline $stream $text
  close $stream
  puts "HFE-FAULT core clock period 400 ps in $copy"
  return $copy
}
