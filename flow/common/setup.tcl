# ============================================================================
# setup.tcl : kit loading, corners and stage database helpers
# ============================================================================

set_thread_count $::env(HFE_THREADS)

# ----------------------------------------------------------------------------
# Libraries and corners
# ----------------------------------------------------------------------------
proc hfe_read_lefs {} {
  read_lef $::env(HFE_TECH_LEF)
  foreach lef $::env(HFE_CELL_LEFS) {
    read_lef $lef
  }
  read_lef $::env(HFE_MACRO_LEF)
}

# One corner is read plain, so that reports and views carry no corner name.
# The kit's own suppression hides a known warning of its Liberty files.
proc hfe_read_libs {corners} {
  source $::env(HFE_PLATFORM_DIR)/liberty_suppressions.tcl
  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  foreach corner $corners {
    set libs [concat $::env(HFE_[string toupper $corner]_LIBS) $::env(HFE_MACRO_LIB)]
    foreach lib $libs {
      if {[llength $corners] > 1} {
        read_liberty -corner $corner $lib
      } else {
        read_liberty $lib
      }
    }
  }
}

proc hfe_set_rc {} {
  source $::env(HFE_PLATFORM_DIR)/setRC.tcl
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# Every object query of an SDC must match something. The queries are wrapped
# while the file is read, and each empty answer is kept for the checks.
set ::hfe_sdc_unmatched {}
set ::hfe_sdc_queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}

proc hfe_guard_queries {} {
  foreach query $::hfe_sdc_queries {
    rename ::sta::$query ::sta::hfe_unguarded_$query
    proc ::sta::$query {args} [string map [list QUERY $query] {
      set found [uplevel 1 [list ::sta::hfe_unguarded_QUERY {*}$args]]
      hfe_note_unmatched QUERY $args
      return $found
    }]
    catch {rename ::$query ""}
    interp alias {} ::$query {} ::sta::$query
  }
}

# Each pattern of a query is tried alone, so that one name that matches
# nothing is seen even when its neighbours match.
proc hfe_note_unmatched {query arguments} {
  if {"-quiet" in $arguments} {
    return
  }
  set flags {}
  set patterns {}
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    set word [lindex $arguments $index]
    if {$word in {-of_objects -filter -hsc}} {
      lappend flags $word [lindex $arguments [incr index]]
    } elseif {[string match -* $word]} {
      lappend flags $word
    } else {
      lappend patterns {*}$word
    }
  }
  if {[llength $patterns] == 0} {
    set patterns [list {}]
  }
  foreach pattern $patterns {
    set words [concat $flags -quiet]
    if {$pattern ne {}} {
      lappend words $pattern
    }
    if {[llength [uplevel 2 [list ::sta::hfe_unguarded_$query {*}$words]]] == 0} {
      lappend ::hfe_sdc_unmatched [join [concat $query $flags [list $pattern]]]
    }
  }
}

proc hfe_release_queries {} {
  foreach query $::hfe_sdc_queries {
    catch {rename ::$query ""}
    rename ::sta::$query ""
    rename ::sta::hfe_unguarded_$query ::sta::$query
    namespace eval ::sta [list namespace export $query]
    namespace eval :: [list namespace import -force ::sta::$query]
  }
}

proc hfe_read_sdc {file} {
  hfe_guard_queries
  set failed [catch {read_sdc $file} message]
  hfe_release_queries
  if {$failed} {
    error $message
  }
  foreach query $::hfe_sdc_unmatched {
    puts "HFE-SDC unmatched: $query ($file)"
  }
}

# OpenSTA passes no clock edge through an ICG whose test enable is held at 1,
# which leaves every register behind a clock gate untimed in scan shift.
# The flow's own shift checks and reports therefore release the scan enable
# after reading the SDC, which times both the scan and the functional inputs
# of every scan flop.
proc hfe_release_ports {ports} {
  foreach port $ports {
    unset_case_analysis [get_ports $port]
    puts "HFE-SDC case analysis released on $port"
  }
}

# ----------------------------------------------------------------------------
# Stage databases
# ----------------------------------------------------------------------------
proc hfe_stage_path {stage} {
  return [file join $::env(HFE_STAGE_DIR) $stage.odb]
}

proc hfe_load_stage {stage corners} {
  hfe_read_libs $corners
  read_db [hfe_stage_path $stage]
  hfe_set_rc
}

proc hfe_save_stage {stage} {
  write_db [hfe_stage_path $stage]
  puts "HFE-STAGE $stage written"
}
