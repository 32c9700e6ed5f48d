# ============================================================================
# clock_tree.tcl : clock insertion delay and skew at every sink
# ============================================================================

set mode $::env(HFE_CLOCK_MODE)
set failures 0

proc fail {message} {
  incr ::failures
  puts "FAIL  $message"
}

# ----------------------------------------------------------------------------
# Limits
# ----------------------------------------------------------------------------
# The specification's budgets in ps: core-clock sinks, sinks behind the
# divider, block clock pins and core-clock skew. A bank's own tree is held
# from its clock pin, and the top's to each bank's pin. The top's own
# core-clock sinks keep the skew limit alone, and the flat case over every
# sink of both levels.
set limits [dict get {
  bank {sink 300}
  top  {sink 595 divided 714 block 295 skew 100}
  flat {sink 595 divided 714 skew 100}
} $mode]
if {[info exists ::env(HFE_CLOCK_LIMITS)]} {
  set limits [dict merge $limits $::env(HFE_CLOCK_LIMITS)]
}

# ----------------------------------------------------------------------------
# Design and parasitics
# ----------------------------------------------------------------------------
if {$::env(HFE_CLOCK_CASE) ne ""} {
  source $::env(HFE_CLOCK_CASE)
}

# The flat case runs in sta, which keeps the hierarchy that read_spef -path
# needs. OpenROAD flattens it on linking.
if {$mode eq "flat"} {
  foreach library [concat $::env(HFE_SS_LIBS) $::env(HFE_MACRO_LIB)] {
    read_liberty $library
  }
  foreach netlist $::env(HFE_CLOCK_NETLISTS) {
    read_verilog $netlist
  }
  link_design $::env(HFE_CLOCK_TOP)
} else {
  source $::env(HFE_ROOT)/flow/common/setup.tcl
  hfe_read_libs ss
  if {[info exists ::env(HFE_CLOCK_BLOCK_LIB)]} {
    read_liberty $::env(HFE_CLOCK_BLOCK_LIB)
  }
  read_db $::env(HFE_CLOCK_DATABASE)
  hfe_set_rc
}

if {[info procs hfe_fault_database] ne ""} {
  hfe_fault_database
}

# The constraints are read as after the tree, so that port delays follow
# the built tree's mean arrival.
set ::clock_tree_built 1
read_sdc $::env(HFE_CLOCK_SDC)
set_propagated_clock [all_clocks]

set spefs [expr {[info exists ::env(HFE_CLOCK_SPEFS)] ? $::env(HFE_CLOCK_SPEFS) : {}}]
if {[llength $spefs]} {
  foreach {path spef} $spefs {
    if {$path eq "."} {
      read_spef $spef
    } else {
      read_spef -path $path $spef
    }
  }
  set parasitics "extracted"
} elseif {$mode eq "flat"} {
  fail "flat timing needs each level's parasitics"
  set parasitics "none"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# ----------------------------------------------------------------------------
# Sinks
# ----------------------------------------------------------------------------
# Every register clock pin and every clock pin of a macro is a sink. A
# hardened block's clock pin is held to its own budget instead.
set blocks [expr {[info exists ::env(HFE_CLOCK_BLOCKS)] ? $::env(HFE_CLOCK_BLOCKS) : {}}]
set sinks [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
  dict set sinks [get_full_name $pin] $pin
}
set block_masters [concat $::env(HFE_CLOCK_MACROS) $blocks]
foreach master $block_masters {
  foreach cell [get_cells -quiet -hierarchical -filter "ref_name == $master"] {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {[get_property $pin is_clock]} {
        dict set sinks [get_full_name $pin] $pin
      }
    }
  }
}

set macro_pins [dict create]
foreach master $block_masters {
  if {$master ni $blocks} {
    foreach cell [get_cells -quiet -hierarchical -filter "ref_name == $master"] {
      foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        dict set macro_pins [get_full_name $pin] 1
      }
    }
  }
}

# A register whose output makes a generated clock (the divider) is that
# clock's source. It is held to the core-clock insertion limit but left out
# of the core-clock skew, since the divided clock's latency runs through it.
set sources [dict create]
foreach clock [all_clocks] {
  if {[get_property $clock is_generated]} {
    foreach source [get_property $clock sources] {
      foreach pin [get_fanin -to $source -flat -startpoints_only -trace_arcs all] {
        dict set sources [get_full_name $pin] 1
      }
    }
  }
}

set groups {core {} source {} divided {} block {} macro {}}
set figures [dict create]
set unclocked {}
dict for {name pin} $sinks {
  set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
  set master [get_property [get_cells -of_objects $pin] ref_name]
  set arrival [get_property $pin arrival_max_rise]
  if {[llength $clocks] == 0 || ![string is double -strict $arrival] || abs($arrival) > 1e6} {
    lappend unclocked $name
  } elseif {$master in $blocks} {
    dict lappend groups block [list $arrival $name]
  } elseif {"clk" in $clocks && [dict exists $sources $name]} {
    dict lappend groups source [list $arrival $name]
  } elseif {"clk" in $clocks} {
    dict lappend groups core [list $arrival $name]
    if {[dict exists $macro_pins $name]} {
      dict lappend groups macro [list $arrival $name]
    }
  } else {
    dict lappend groups divided [list $arrival $name]
  }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
puts "clock_tree: $::env(HFE_CLOCK_TOP) $mode, slow corner, parasitics $parasitics, [dict size $sinks] sinks"

# The SDC's driving cell at the clock port counts into every figure.
foreach pin [get_pins -quiet -of_objects [get_nets -quiet clk] -filter "direction == input"] {
  set arrival [get_property $pin arrival_max_rise]
  if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
    puts [format "clock port to %s: %.1f ps" [get_full_name $pin] $arrival]
  }
}
puts [format "%-9s %7s %9s %9s %9s  %s" Sinks Count "Min ps" "Max ps" "Skew ps" "Latest"]
set names {core "clk" source "  sources" macro "  macros" divided "cfg_clk" block "blocks"}
dict for {group items} $groups {
  if {[llength $items] == 0} {
    continue
  }
  set sorted [lsort -real -index 0 $items]
  set earliest [lindex $sorted 0 0]
  set latest [lindex $sorted end 0]
  puts [format "%-9s %7d %9.1f %9.1f %9.1f  %s" [dict get $names $group] [llength $items] \
    $earliest $latest [expr {$latest - $earliest}] [lindex $sorted end 1]]
  dict set figures $group [list $earliest $latest]
}

if {[llength $unclocked]} {
  fail "[llength $unclocked] sinks not reached by a clock, such as [lindex [lsort $unclocked] 0]"
}
if {![dict exists $figures core]} {
  fail "no sink of clk found"
}

foreach {key group label} {sink core "core-clock insertion" sink source "insertion to the divided clock's source" divided divided "insertion through the divider" block block "insertion to the block clock pins"} {
  if {![dict exists $limits $key] || ($group eq "source" && [dict size $sources] == 0)} {
    continue
  }
  if {![dict exists $figures $group]} {
    fail "$label: no such sinks found"
    continue
  }
  set latest [lindex [dict get $figures $group] 1]
  set limit [dict get $limits $key]
  if {$latest > $limit} {
    fail [format "%s %.1f ps, above the limit of %g ps" $label $latest $limit]
  } else {
    puts [format "ok    %s %.1f ps, limit %g ps" $label $latest $limit]
  }
}
if {[dict exists $limits skew] && [dict exists $figures core]} {
  lassign [dict get $figures core] earliest latest
  set skew [expr {$latest - $earliest}]
  set limit [dict get $limits skew]
  if {$skew > $limit} {
    fail [format "core-clock skew %.1f ps, above the limit of %g ps" $skew $limit]
  } else {
    puts [format "ok    core-clock skew %.1f ps, limit %g ps" $skew $limit]
  }
}

if {$failures} {
  puts "clock_tree: FAIL, $failures failures"
  exit 1
}
puts "clock_tree: PASS"
