# ============================================================================
# flat_timing.tcl : setup and hold across the top and its banks
# ============================================================================

set corner  $::env(HFE_FLAT_CORNER)
set mode    $::env(HFE_FLAT_MODE)
set top     $::env(HFE_FLAT_TOP)
set report  $::env(HFE_FLAT_REPORT)
set failures 0

proc fail {message} {
  incr ::failures
  puts "FAIL  $message"
}

# Output of a report command as a string
proc captured {args} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $args} message]
  set text [sta::redirect_string_end]
  if {$failed} {
    error $message
  }
  return $text
}

if {$::env(HFE_FLAT_CASE) ne ""} {
  source $::env(HFE_FLAT_CASE)
}

# ----------------------------------------------------------------------------
# Libraries and netlists
# ----------------------------------------------------------------------------
# The kit's Liberty files repeat one known warning, as in the flow.
suppress_msg 1212

foreach library [concat $::env(HFE_[string toupper $corner]_LIBS) $::env(HFE_MACRO_LIB)] {
  read_liberty $library
}
foreach netlist $::env(HFE_FLAT_NETLISTS) {
  read_verilog $netlist
}
link_design $top

set blocks [get_cells -filter "ref_name == $::env(HFE_FLAT_BLOCK)"]
if {[llength $blocks] == 0} {
  error "flat_timing: no instance of $::env(HFE_FLAT_BLOCK) in $top"
}
set block_names [lsort [lmap block $blocks {get_full_name $block}]]

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# Each copy of the bank reads the bank's own SPEF under its instance path.
# Every warning of the reader fails the check, except a bank port that the
# top leaves open, whose wire inside the bank is still read.
set spefs $::env(HFE_FLAT_SPEFS)
if {[info procs hfe_fault_spefs] ne ""} {
  set spefs [hfe_fault_spefs $spefs]
}

set open_ports {}
foreach {path spef} $spefs {
  if {$path eq "."} {
    set text [captured read_spef $spef]
  } else {
    set text [captured read_spef -path $path $spef]
  }
  foreach line [split $text \n] {
    if {[string trim $line] eq ""} {
      continue
    }
    if {[regexp {^Warning 1655: .*, (\S+) not connected to net \S+\.$} $line -> port]
        && $path ne "."} {
      set pin [sta::find_pin $path/$port]
      if {$pin ne "NULL" && [$pin net] eq "NULL"} {
        lappend open_ports $path/$port
        continue
      }
    }
    fail "SPEF [file tail $spef] at [expr {$path eq "." ? $top : $path}]: $line"
  }
}

# A driver with no wire behind it (a clock tree's dummy load, an open port)
# has nothing to annotate.
set unannotated {}
set unloaded 0
foreach line [lrange [split [captured report_parasitic_annotation -report_unannotated] \n] 1 end] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set pin [sta::find_pin $name]
  if {$pin ne "NULL" && [$pin net] eq "NULL"} {
    incr unloaded
  } else {
    lappend unannotated $name
  }
}
if {[llength $unannotated]} {
  fail "[llength $unannotated] drivers without parasitics, such as [lrange [lsort $unannotated] 0 2]"
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# The top's SDC is read as after the tree, so that its port delays follow the
# mean clock arrival of every register, banks included.
set sdc $::env(HFE_FLAT_SDC)
if {[info procs hfe_fault_sdc] ne ""} {
  set sdc [hfe_fault_sdc $sdc]
}
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# OpenSTA passes no clock edge through an ICG whose test enable is held at 1.
# In scan shift the enable is released, as in the flow's own shift reports,
# so that the registers behind clock gates are timed.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
}

set unclocked 0
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {[llength [get_property $pin clocks]] == 0} {
    incr unclocked
  }
}
if {$unclocked} {
  fail "$unclocked register clock pins reached by no clock"
}

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
# A path into a bank passes one of its input pins and ends in it, and a path
# out of a bank passes one of its output pins and starts in it. The worst
# path to each endpoint is counted, and the worst of each crossing goes to
# the report file. OpenSTA frees the paths at its next search, so each is
# read at once.
set endpoint_limit 250000

proc owner {pin} {
  set name [get_full_name $pin]
  foreach block $::block_names {
    if {[string first $block/ $name] == 0} {
      return $block
    }
  }
  return ""
}

proc crossings {direction delay pins} {
  set check [expr {$delay eq "max" ? "setup" : "hold"}]
  set paths [find_timing_paths -path_delay $delay -through $pins \
    -group_path_count $::endpoint_limit -endpoint_path_count 1 -sort_by_slack]
  foreach path $paths {
    set start [get_property $path startpoint]
    set end   [get_property $path endpoint]
    set block [owner [expr {$direction eq "in" ? $end : $start}]]
    if {$block eq ""} {
      set label "through a bank"
    } elseif {$direction eq "in"} {
      set label "top to $block"
    } else {
      set label "$block to top"
    }
    set slack [get_property $path slack]
    if {![dict exists $::crossing $label $check]} {
      dict set ::crossing $label $check [list $slack 0.0 0 \
        "[get_full_name $start] -> [get_full_name $end]"]
      sta::redirect_file_append_begin $::report
      puts "\nworst $check path, $label"
      sta::report_path_ends [list $path]
      sta::redirect_file_end
    }
    if {$slack < 0} {
      lassign [dict get $::crossing $label $check] worst total failing text
      dict set ::crossing $label $check [list $worst [expr {$total + $slack}] [incr failing] $text]
    }
  }
  if {[llength $paths] >= $::endpoint_limit} {
    fail "more than $::endpoint_limit endpoints cross the bank pins, so some were not counted"
  }
}

set paths_file [open $report w]
puts $paths_file "flat timing of $top, mode $mode, corner $corner"
close $paths_file

set crossing [dict create]
foreach block $block_names {
  dict set crossing "top to $block" {}
  dict set crossing "$block to top" {}
}
set inputs  [get_pins -of_objects $blocks -filter "direction == input"]
set outputs [get_pins -of_objects $blocks -filter "direction == output"]
foreach delay {max min} {
  crossings in  $delay $inputs
  crossings out $delay $outputs
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set setup_worst [worst_slack -max]
set hold_worst  [worst_slack -min]
set setup_total [total_negative_slack -max]
set hold_total  [total_negative_slack -min]

puts "flat_timing: $top $mode, corner $corner, [llength $block_names] copies of $::env(HFE_FLAT_BLOCK)"
puts "parasitics: [expr {[llength $spefs] / 2}] SPEF files, $unloaded drivers with no wire,\
  [llength $open_ports] bank ports open at the top"
puts ""
puts [format "%-18s %10s %11s %6s %10s %11s %6s" Paths "Setup ps" "Setup TNS" Fail "Hold ps" "Hold TNS" Fail]
puts [format "%-18s %10.1f %11.1f %6s %10.1f %11.1f %6s" all $setup_worst $setup_total - \
  $hold_worst $hold_total -]
dict for {label checks} $crossing {
  set line [format "%-18s" $label]
  foreach check {setup hold} {
    if {[dict exists $checks $check]} {
      lassign [dict get $checks $check] worst total failing
      append line [format " %10.1f %11.1f %6d" $worst $total $failing]
    } else {
      append line [format " %10s %11s %6s" - - -]
    }
  }
  puts $line
}
puts ""
dict for {label checks} $crossing {
  foreach check {setup hold} {
    if {[dict exists $checks $check]} {
      lassign [dict get $checks $check] worst - - text
      puts [format "worst %-5s %-18s %8.1f ps  %s" $check $label $worst $text]
    }
  }
}

sta::redirect_file_append_begin $report
foreach delay {max min} {
  report_checks -path_delay $delay -group_path_count 5 -endpoint_path_count 1 \
    -fields {slew cap input_pins fanout} -digits 1
}
sta::redirect_file_end
puts "paths: $report"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
foreach {label worst} [list setup $setup_worst hold $hold_worst] {
  if {$worst < 0} {
    fail [format "%s slack %.1f ps, below zero" $label $worst]
  } else {
    puts [format "ok    %s slack %.1f ps" $label $worst]
  }
}

if {$failures} {
  puts "flat_timing: FAIL, $failures failures"
  exit 1
}
puts "flat_timing: PASS"
