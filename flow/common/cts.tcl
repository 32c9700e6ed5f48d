# ============================================================================
# cts.tcl : clock tree, macro clock pins and repair after the tree
# ============================================================================

source $::env(HFE_ROOT)/flow/common/stages.tcl

hfe_load_corners $::env(HFE_FROM_STAGE)
hfe_read_sdc $::env(HFE_SDC)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Macro clock pins off the tree
# ----------------------------------------------------------------------------
# The tree builder puts macros on a tree of their own, balanced apart from
# the registers. Their clock pins are cut here and hung on the register tree
# once it is built.
set macro_clocks [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in [hfe_setting MACRO_CLOCK_PINS]} {
      dict lappend macro_clocks $inst $iterm
      $iterm disconnect
    }
  }
}

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------
repair_clock_inverters
set_wire_rc -clock -layer [hfe_setting CTS_WIRE_LAYER]

clock_tree_synthesis \
  -buf_list [hfe_setting CTS_BUFFERS] \
  -root_buf [hfe_setting CTS_ROOT_BUFFER] \
  -sink_clustering_enable \
  -repair_clock_nets

# ----------------------------------------------------------------------------
# Clock gates cloned at the leaves
# ----------------------------------------------------------------------------
# A clock gate stands as many buffers ahead of its registers as its subtree
# is deep, and its enable check loses that time. Where the enable comes
# from a port in the same cycle (the request queue's entries) each leaf
# buffer of the gate's subtree is replaced by a copy of the gate, with the
# same enables, so that the gate stands one cell ahead of its registers.
# The copies are fed through a chain of tree buffers from the gate's old
# clock net, as long as the registers' place in the tree needs.
set cloned_gates {}
foreach pattern [hfe_setting CTS_CLONED_GATES] {
  foreach cell [get_cells -quiet $pattern] {
    if {[string match ICG* [get_property $cell ref_name]]} {
      lappend cloned_gates [sta::sta_to_db_inst $cell]
    }
  }
}

set gate_master [[ord::get_db] findMaster [hfe_setting CTS_GATE_CELL]]
foreach gate $cloned_gates {
  set name  [string map {/ _ \\ {} [ _ ] _ . _} [$gate getName]]
  set feed  [odb::dbNet_create $block ${name}_feed]
  $feed setSigType CLOCK
  set nets  [list [[$gate findITerm GCLK] getNet]]
  set buffers {}
  set copies {}
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      set leaf 0
      if {$output ne "NULL"} {
        foreach load [$output getITerms] {
          if {![$load isOutputSignal] && ![string match BUF* [[[$load getInst] getMaster] getName]]} {
            set leaf 1
          }
        }
      }
      if {$leaf} {
        set copy [odb::dbInst_create $block $gate_master ${name}_copy[llength $copies]]
        foreach pin {ENA SE} {
          [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        [$copy findITerm CLK] connect $feed
        [$inst findITerm Y] disconnect
        [$copy findITerm GCLK] connect $output
        $copy setLocation {*}[$inst getLocation]
        $copy setPlacementStatus PLACED
        lappend copies $copy
      } elseif {$output ne "NULL"} {
        lappend nets $output
      }
      lappend buffers $inst
    }
  }
  foreach buffer $buffers {
    odb::dbInst_destroy $buffer
  }
  foreach net $nets {
    odb::dbNet_destroy $net
  }
  set driver [odb::dbInst_create $block [[ord::get_db] findMaster [lindex [hfe_setting CTS_BUFFERS] 0]] ${name}_delay0]
  [$driver findITerm A] connect [[$gate findITerm CLK] getNet]
  [$driver findITerm Y] connect $feed
  $driver setLocation {*}[[lindex $copies 0] getLocation]
  $driver setPlacementStatus PLACED
  odb::dbInst_destroy $gate
  puts "HFE-CTS $name cloned at [llength $copies] leaves, [llength $buffers] tree buffers replaced"
}

# ----------------------------------------------------------------------------
# Macro clock pins on the register tree
# ----------------------------------------------------------------------------
# Leaf buffers are found from each clock port through buffers alone, never
# through a clock gate, so that no macro lands on a gated branch.
set leaves {}
set nets {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend nets [[$block findBTerm [get_full_name $source]] getNet]
  }
}
for {set index 0} {$index < [llength $nets]} {incr index} {
  set net [lindex $nets $index]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} {
      continue
    }
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL" && $output ni $nets} {
        lappend nets $output
      }
    } elseif {[[$iterm getMTerm] getSigType] eq "CLOCK" && ![string match ICG* $master]} {
      set driver [$net getFirstOutput]
      if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        lappend leaves [$driver getInst]
      }
    }
  }
}
set leaves [lsort -unique $leaves]
puts "HFE-CTS [llength $leaves] leaf buffers"

# Each macro gets a tree buffer of its own beside its clock pins, fed from
# the net one level above its nearest leaf buffer. The macro is then clocked
# about one buffer ahead of the registers around it. That helps its inputs
# meet their 50 ps hold time and costs the flop-to-macro setup paths the
# same amount. Hung on a leaf's own input net, the macros' 50 fF slowed that
# net's other leaves by up to 30 ps.
set offset [expr {round(2.0 * $dbu)}]
dict for {macro iterms} $macro_clocks {
  set pin_box [[lindex $iterms 0] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

  set nearest {}
  set best 0
  foreach leaf $leaves {
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $pin_x) + abs($leaf_y - $pin_y)}]
    if {$nearest eq {} || $distance < $best} {
      set nearest $leaf
      set best $distance
    }
  }

  set feed   [[$nearest findITerm A] getNet]
  set driver [$feed getFirstOutput]
  if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set feed [[[$driver getInst] findITerm A] getNet]
  }

  set macro_box [$macro getBBox]
  if {$pin_x - [$macro_box xMin] < [$macro_box xMax] - $pin_x} {
    set buffer_x [expr {[$macro_box xMin] - $offset}]
  } else {
    set buffer_x [expr {[$macro_box xMax] + $offset}]
  }

  set name   [string map {/ _} [$macro getName]]
  set buffer [odb::dbInst_create $block [$nearest getMaster] ${name}_clkbuf]
  set net    [odb::dbNet_create $block ${name}_clk]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  foreach iterm $iterms {
    $iterm connect $net
  }
  $buffer setLocation $buffer_x $pin_y
  $buffer setPlacementStatus PLACED
  puts [format "HFE-CTS %-24s on %s from %s, above %s (%.1f um away)" [$macro getName] [$buffer getName] \
    [$feed getName] [$nearest getName] [expr {double($best) / $dbu}]]
}

# ----------------------------------------------------------------------------
# Constraints after the tree
# ----------------------------------------------------------------------------
# Read again with the tree built, the SDC propagates the clocks and counts
# the port budgets from the registers' mean clock arrival.
set ::clock_tree_built 1
hfe_read_sdc $::env(HFE_SDC)
estimate_parasitics -placement
report_clock_latency -include_internal_latency -scenes ss

# ----------------------------------------------------------------------------
# Cloned clock gates back in place
# ----------------------------------------------------------------------------
hfe_balance_gate_copies placement

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
# Hold is repaired with the scan enable released, so that the scan inputs
# of every flop are covered as well as their data inputs. Setup is not: the
# enable's own net would be timed at the functional period.
repair_timing -setup -setup_margin [hfe_setting SETUP_MARGIN] -repair_tns 100

hfe_release_ports scan_en
repair_timing -hold -hold_margin [hfe_setting HOLD_MARGIN]
set_case_analysis 0 [get_ports scan_en]

detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
hfe_stage_report cts
hfe_save_stage cts
