# ============================================================================
# reset_cut.tcl : planted fault, one core reset connection removed
# ============================================================================
# The first gate by name on the rst_n buffer tree whose fan-out reaches the
# flop behind res_valid loses its reset input.

proc hfe_fault_output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc hfe_fault_database {} {
  set block [ord::get_db_block]

  # flop behind the port
  set net [[$block findBTerm res_valid] getNet]
  set target NULL
  for {set depth 0} {$depth < 8 && $target eq "NULL"} {incr depth} {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[$inst findITerm CLK] ne "NULL"} {
        set target $inst
      } else {
        foreach input [$inst getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            set net [$input getNet]
          }
        }
      }
    }
  }
  if {$target eq "NULL"} {
    error "HFE-FAULT no flop found behind res_valid"
  }

  # reset loads past the port's buffers
  set nets [list [[$block findBTerm rst_n] getNet]]
  set loads {}
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend nets [hfe_fault_output_net $inst]
      } else {
        lappend loads [list [$inst getName] $iterm]
      }
    }
  }

  # first load whose cone reaches the flop
  foreach load [lsort -index 0 $loads] {
    set iterm [lindex $load 1]
    set seen [dict create]
    set queue [list [$iterm getInst]]
    for {set index 0} {$index < [llength $queue] && $index < 50000} {incr index} {
      set inst [lindex $queue $index]
      if {$inst eq $target} {
        $iterm disconnect
        puts "HFE-FAULT [lindex $load 0]/[[$iterm getMTerm] getName] taken off rst_n, which reached [$target getName]"
        return
      }
      if {[dict exists $seen $inst] || ([$inst findITerm CLK] ne "NULL" && $inst ne [$iterm getInst])} {
        continue
      }
      dict set seen $inst 1
      set net [hfe_fault_output_net $inst]
      if {$net ne "NULL"} {
        foreach next [$net getITerms] {
          if {[$next isInputSignal]} {
            lappend queue [$next getInst]
          }
        }
      }
    }
  }
  error "HFE-FAULT no rst_n load reaches [$target getName]"
}
