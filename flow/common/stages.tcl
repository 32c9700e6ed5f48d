# ============================================================================
# stages.tcl : corners, settings and reports after placement
# ============================================================================

source $::env(HFE_ROOT)/flow/common/setup.tcl

# ----------------------------------------------------------------------------
# Level settings
# ----------------------------------------------------------------------------
# Each level keeps its values in its own settings file under its own prefix
# (BANK_, TOP_), and HFE_LEVEL names the prefix.
proc hfe_setting {name} {
  return $::env($::env(HFE_LEVEL)_$name)
}

# ----------------------------------------------------------------------------
# Both corners
# ----------------------------------------------------------------------------
# Setup is repaired at SS and hold at FF in one session. Views of hardened
# blocks inside the level come in through HFE_SS_BLOCK_LIBS and
# HFE_FF_BLOCK_LIBS, ahead of the database.
proc hfe_load_corners {stage} {
  hfe_read_libs {ss ff}
  foreach corner {ss ff} {
    set variable HFE_[string toupper $corner]_BLOCK_LIBS
    if {[info exists ::env($variable)]} {
      foreach lib $::env($variable) {
        read_liberty -corner $corner $lib
      }
    }
  }
  read_db [hfe_stage_path $stage]
  hfe_set_rc
  set_dont_use $::env(HFE_DONT_USE)
}

# ----------------------------------------------------------------------------
# Legalizing what a repair changed
# ----------------------------------------------------------------------------
# Each cell's master is noted before a repair. Detailed placement then runs
# with every cell locked whose master did not change, so that only new and
# resized cells move and the others keep their routes.
proc hfe_note_masters {} {
  set masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

proc hfe_place_changed {masters args} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement {*}$args
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# ----------------------------------------------------------------------------
# Extracted parasitics
# ----------------------------------------------------------------------------
# The kit has one set of extraction rules, which every corner reads.
proc hfe_extract {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(HFE_PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef
}

proc hfe_read_spef {spef} {
  set corners [sta::scenes]
  if {[llength $corners] > 1} {
    foreach corner $corners {
      read_spef -corner $corner $spef
    }
  } else {
    read_spef $spef
  }
}

# The SDC counts its port budgets from the registers' mean clock arrival, so
# it is read once the parasitics are in. The SPEF is then read again, because
# the SDC's port loads are timed wrongly until it is.
proc hfe_read_routed_timing {sdc spef} {
  hfe_read_spef $spef
  set ::clock_tree_built 1
  hfe_read_sdc $sdc
  hfe_read_spef $spef
}

# ----------------------------------------------------------------------------
# Cloned clock gates
# ----------------------------------------------------------------------------
# The copies of a cloned clock gate share a feed net (NAME_feed) at the end
# of a chain of tree buffers. Buffers are added at the head of the chain
# until the copies' registers are within 15 ps of the registers' mean clock
# arrival at SS, with parasitics estimated from placement or global routes.
# A level may set GATE_COPY_LATE (ps) to aim that many ps after the mean,
# where the gates' enables come from input ports.
proc hfe_clock_arrival {pin} {
  set worst 0.0
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set worst [expr {max($worst, [[$paths next] arrival])}]
  }
  $paths finish
  return [sta::time_sta_ui $worst]
}

proc hfe_balance_gate_copies {parasitics} {
  set block  [ord::get_db_block]
  set late   0.0
  if {[info exists ::env($::env(HFE_LEVEL)_GATE_COPY_LATE)]} {
    set late [hfe_setting GATE_COPY_LATE]
  }
  set target [expr {[mean_clock_arrival clk ss] + $late}]
  foreach feed [$block getNets] {
    if {![string match *_feed [$feed getName]]} {
      continue
    }
    set name [string range [$feed getName] 0 end-5]
    set clock_pins {}
    foreach copy [$feed getITerms] {
      if {[$copy isOutputSignal]} {
        continue
      }
      foreach iterm [[[[$copy getInst] findITerm GCLK] getNet] getITerms] {
        if {![$iterm isOutputSignal]} {
          lappend clock_pins [sta::find_pin [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
        }
      }
    }
    set head [[$feed getFirstOutput] getInst]
    for {set count 0} {$count < 8} {incr count} {
      sta::worst_slack_cmd max
      set total 0.0
      foreach pin $clock_pins {
        set total [expr {$total + [hfe_clock_arrival $pin]}]
      }
      set early [expr {$target - $total / [llength $clock_pins]}]
      if {$early < 15.0} {
        break
      }
      set number 1
      while {[$block findInst ${name}_delay$number] ne "NULL"} {
        incr number
      }
      set buffer [odb::dbInst_create $block [$head getMaster] ${name}_delay$number]
      set net    [odb::dbNet_create $block ${name}_delay${number}_clk]
      $net setSigType CLOCK
      [$buffer findITerm A] connect [[$head findITerm A] getNet]
      [$buffer findITerm Y] connect $net
      [$head findITerm A] disconnect
      [$head findITerm A] connect $net
      $buffer setLocation {*}[$head getLocation]
      $buffer setPlacementStatus PLACED
      set head $buffer
      estimate_parasitics -$parasitics
    }
    puts [format "HFE-CLOCK %s copies %d buffers added, registers %.1f ps from the mean" $name $count [expr {$late - $early}]]
  }
}

# ----------------------------------------------------------------------------
# Stage report
# ----------------------------------------------------------------------------
# Slack at each corner, the clock latency, electrical misses, cells by Vt and
# the utilization, in reports/STAGE.txt. Slack is in ps.
proc hfe_stage_report {stage} {
  set reports [file join $::env(HFE_STAGE_DIR) reports]
  file mkdir $reports
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set file  [file join $reports $stage.txt]
  set handle [open $file w]
  puts $handle "$::env(HFE_LEVEL) $stage"

  foreach corner [sta::scenes] {
    set scene [sta::find_scene $corner]
    foreach {check side} {setup max hold min} {
      set worst [expr {1e12 * [sta::worst_slack_scene $scene $side]}]
      set total [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene $side]}]
      puts $handle [format "%-4s %-6s WNS %10.1f ps   TNS %12.1f ps" $corner $check $worst $total]
    }
  }
  puts $handle [format "max slew violations        %d" [sta::max_slew_violation_count]]
  puts $handle [format "max capacitance violations %d" [sta::max_capacitance_violation_count]]

  set cells  [dict create]
  set area   0.0
  set placed 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    if {![regexp {^(FILLER|DECAP)} $name]} {
      set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    }
    if {[$master isBlock]} {
      dict incr cells macro
    } elseif {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
      dict incr cells physical
    } elseif {[regexp {_ASAP7_75t_(SL|L|R)$} $name -> flavour]} {
      dict incr cells [dict get {L LVT R RVT SL SLVT} $flavour]
      incr placed
    } else {
      dict incr cells other
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
  foreach group {LVT RVT SLVT} {
    set count [expr {[dict exists $cells $group] ? [dict get $cells $group] : 0}]
    puts $handle [format "%-5s cells %8d  %5.1f%%" $group $count [expr {100.0 * $count / max($placed, 1)}]]
  }
  foreach group {macro physical other} {
    set count [expr {[dict exists $cells $group] ? [dict get $cells $group] : 0}]
    puts $handle [format "%-8s  %8d" $group $count]
  }
  puts $handle [format "utilization %.1f%% of %.1f um2 (cells, taps and macros)" [expr {100.0 * $area / $core_area}] $core_area]
  close $handle

  foreach corner [sta::scenes] {
    report_clock_latency -include_internal_latency -scenes $corner >> $file
  }
  report_clock_skew -setup -scenes ss >> $file
  report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > [file join $reports ${stage}_setup.txt]
  report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 > [file join $reports ${stage}_hold.txt]
  report_check_types -violators -max_slew -max_capacitance -max_count 50 > [file join $reports ${stage}_electrical.txt]

  set summary [open $file r]
  puts [read $summary]
  close $summary
}
