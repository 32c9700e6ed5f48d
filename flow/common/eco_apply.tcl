# ============================================================================
# eco_apply.tcl : a repaired netlist and placement applied to a database
# ============================================================================
# An ECO repair session writes every cell with its master and place, every
# signal net and every cell pin with its net, one Tcl list a line. These
# procedures make new cells, swap changed masters, place moved cells,
# connect pins again and take out removed cells and nets. Each net whose
# pins changed loses its wire, and its name is kept in ::hfe_eco_touched.

proc hfe_eco_touch {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict set ::hfe_eco_touched [$net getName] 1
    }
  }
}

proc hfe_eco_apply {changes} {
  set block [ord::get_db_block]
  set db    [ord::get_db]
  set handle [open $changes r]
  set lines [split [string trim [read $handle]] \n]
  close $handle

  set insts [dict create]
  set nets  [dict create]
  set pins  [dict create]
  foreach line $lines {
    switch -- [lindex $line 0] {
      inst {
        lassign $line - name master x y orient status
        dict set insts $name [list $master $x $y $orient $status]
      }
      net {
        lassign $line - name type
        dict set nets $name $type
      }
      pin {
        lassign $line - inst pin net
        dict set pins $inst/$pin [list $inst $pin $net]
      }
      default {
        error "HFE-ECO unreadable line in $changes: $line"
      }
    }
  }
  set ::hfe_eco_touched [dict create]
  set made 0
  set swapped 0
  set moved 0
  set removed 0

  dict for {name type} $nets {
    if {[$block findNet $name] eq "NULL"} {
      set net [odb::dbNet_create $block $name]
      $net setSigType $type
    }
  }

  dict for {name place} $insts {
    lassign $place master_name x y orient status
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "HFE-ECO no master $master_name for $name"
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      set inst [odb::dbInst_create $block $master $name]
      incr made
    } elseif {[[$inst getMaster] getName] ne $master_name} {
      hfe_eco_touch $inst
      $inst swapMaster $master
      incr swapped
    }
    if {[$inst getLocation] ne [list $x $y] || [$inst getOrient] ne $orient} {
      hfe_eco_touch $inst
      $inst setOrient $orient
      $inst setLocation $x $y
      incr moved
    }
    $inst setPlacementStatus $status
  }

  foreach inst [$block getInsts] {
    if {![dict exists $insts [$inst getName]]} {
      hfe_eco_touch $inst
      odb::dbInst_destroy $inst
      incr removed
    }
  }

  set connected 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      set net [$iterm getNet]
      set now [expr {$net eq "NULL" ? "" : [$net getName]}]
      if {[dict exists $pins $name/$pin]} {
        set wanted [lindex [dict get $pins $name/$pin] 2]
      } elseif {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      } else {
        set wanted ""
      }
      if {$now eq $wanted} {
        continue
      }
      if {$now ne ""} {
        dict set ::hfe_eco_touched $now 1
        $iterm disconnect
      }
      if {$wanted ne ""} {
        $iterm connect [$block findNet $wanted]
        dict set ::hfe_eco_touched $wanted 1
      }
      incr connected
    }
  }

  set cleared 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {![dict exists $nets $name]} {
      odb::dbNet_destroy $net
      continue
    }
    if {[dict exists $::hfe_eco_touched $name]} {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      incr cleared
    }
  }
  puts "HFE-ECO applied: $made cells made, $swapped masters swapped, $moved cells moved, $removed removed,\
    $connected pins connected again, $cleared nets to route again"
}
