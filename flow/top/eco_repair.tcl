# ============================================================================
# eco_repair.tcl : hfe_top ECO repair on the filled route's extraction
# ============================================================================
# Two sessions, each with one corner loaded, since with both corners in one
# session the divided clock takes the slow latency up to its divider at the
# fast corner too, and hold between the core and divided clocks then reads
# up to 120 ps short where sign-off, one corner at a time, finds it met.
#
#   HFE_ECO_PASS = setup  SS alone: slew, capacitance and fanout, then setup.
#                         Writes its changes and the setup guard for the
#                         hold session (the nets on every path with less
#                         setup slack than HOLD_SETUP_GUARD).
#   HFE_ECO_PASS = hold   FF alone, functional SDC: the setup session's
#                         changes are applied first, then hold is repaired
#                         with the scan enable free and the asynchronous
#                         inputs held to the shift mode's requirement, every
#                         clock pair included, the guarded nets left alone.
#   HFE_ECO_PASS = shift  FF alone, shift SDC: the hold session's changes are
#                         applied first, then hold is repaired in scan shift,
#                         where the divided clock's registers are clocked
#                         through the clock mux's shift input, the guarded
#                         nets left alone.
#
# Each session's changes
# (HFE_ECO_CHANGES) hold its own and the earlier sessions' repairs
# (HFE_ECO_PREVIOUS_CHANGES), and flow/common/eco.tcl applies the last
# session's to the routed database.

source $::env(HFE_ROOT)/flow/common/stages.tcl
source $::env(HFE_ROOT)/flow/top/route_common.tcl
source $::env(HFE_ROOT)/flow/common/eco_apply.tcl

set pass    $::env(HFE_ECO_PASS)
set changes $::env(HFE_ECO_CHANGES)
set guard   $::env(HFE_ECO_GUARD)
set reports [file join $::env(HFE_STAGE_DIR) reports]
file mkdir $reports

if {$pass eq "setup"} {
  hfe_load_stage $::env(HFE_FROM_STAGE) ss
  foreach lib $::env(HFE_SS_BLOCK_LIBS) {
    read_liberty $lib
  }
  set_dont_use $::env(HFE_DONT_USE)
} elseif {$pass in {hold shift}} {
  hfe_top_load_fast $::env(HFE_FROM_STAGE)
} else {
  error "HFE-ECO unknown pass $pass"
}
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# Every net keeps the filled route's extraction, which equals sign-off's. A
# net that repair changes, or that an earlier session's changes touched, is
# estimated from placement with the signal wire values of
# ECO_SIGNAL_RES and ECO_SIGNAL_CAP, as in flow/common/eco_round.tcl; repair
# on global-route parasitics re-routed the design after every change and
# had not ended its first iteration after 15 minutes on ring 8. Estimating
# before the SPEF is read stops repair (EST-0104), so the source is only
# named.
remove_fillers
if {$pass ne "setup"} {
  hfe_eco_apply $::env(HFE_ECO_PREVIOUS_CHANGES)
}
set_wire_rc -signal -resistance [hfe_setting ECO_SIGNAL_RES] -capacitance [hfe_setting ECO_SIGNAL_CAP]
hfe_read_routed_timing $::env(HFE_SDC) $::env(HFE_SPEF)
est::set_parasitics_src placement

# OpenSTA passes no clock edge through a clock gate whose test enable is
# held at 1, so hold is read with the scan enable free in both modes, and
# the enable is set back to the mode's value.
proc hfe_eco_scan_free {} {
  hfe_release_ports scan_en
}
proc hfe_eco_scan_held {} {
  set_case_analysis [expr {$::pass eq "shift" ? 1 : 0}] [get_ports scan_en]
}

proc hfe_eco_figures {when} {
  hfe_eco_scan_free
  set hold [expr {1e12 * [sta::worst_slack_cmd min]}]
  set hold_count [sta::endpoint_violation_count min]
  hfe_eco_scan_held
  puts [format "HFE-ECO %s %s: setup %.1f ps (%d endpoints), hold %.1f ps (%d endpoints, scan enable free),\
    %d slew and %d capacitance violations" $::pass $when \
    [expr {1e12 * [sta::worst_slack_cmd max]}] [sta::endpoint_violation_count max] $hold $hold_count \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

if {$pass eq "hold"} {
  hfe_top_shift_port_holds
}
hfe_eco_figures before

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Cells are noted first, so that only new and resized cells move.
set masters [hfe_note_masters]

if {$pass eq "setup"} {
  # The gate copies share their gate's scan enable net, so the mode pins
  # are released while the nets are repaired, as in the tree stage.
  hfe_release_ports {scan_en test_mode}
  repair_design
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
  set start [clock seconds]
  repair_timing -setup -setup_margin [hfe_setting SETUP_MARGIN] -repair_tns 0 \
    -max_iterations [hfe_setting ECO_SETUP_ITERATIONS]
  puts "HFE-ECO setup repair took [expr {[clock seconds] - $start}] s"
} else {
  set guarded [hfe_top_read_setup_guard $guard]
  if {[llength $guarded] > 0} {
    set_dont_touch $guarded
  }
  puts "HFE-ECO [llength $guarded] nets on setup-critical paths left alone"
  hfe_eco_scan_free
  repair_timing -hold -hold_margin [hfe_setting HOLD_MARGIN] \
    -max_buffer_percent [hfe_setting HOLD_MAX_BUFFER_PERCENT]
  hfe_eco_scan_held
  if {[llength $guarded] > 0} {
    unset_dont_touch $guarded
  }
}

hfe_place_changed $masters -max_displacement [hfe_setting MAX_DISPLACEMENT]
check_placement -verbose
hfe_eco_figures "after, changed nets estimated from placement"

if {$pass eq "setup"} {
  hfe_top_write_setup_guard $guard [file join $reports eco_setup_guard_paths.txt] ""
  report_checks -path_delay max -group_path_count 20 -format end > [file join $reports eco_setup_max.txt]
} else {
  hfe_eco_scan_free
  report_checks -path_delay min -group_path_count 20 -format end > [file join $reports eco_${pass}_min.txt]
  hfe_eco_scan_held
}

# ----------------------------------------------------------------------------
# Changes for the routed database
# ----------------------------------------------------------------------------
# One Tcl list a line: every cell with its master and place, every signal
# net and every cell pin with its net.
set handle [open $changes w]
foreach inst [$block getInsts] {
  puts $handle [list inst [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] \
    [$inst getOrient] [$inst getPlacementStatus]]
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  puts $handle [list net [$net getName] [$net getSigType]]
  foreach iterm [$net getITerms] {
    puts $handle [list pin [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$net getName]]
  }
}
close $handle
puts "HFE-ECO changes written to $changes"
