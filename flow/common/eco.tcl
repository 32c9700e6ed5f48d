# ============================================================================
# eco.tcl : last timing and slew fixes on the routed database
# ============================================================================
# eco_repair.tcl repairs a copy of the routed stage without its wires and
# writes the repaired cells and connections (HFE_ECO_CHANGES). This session
# applies them to the routed stage: new cells are made, changed masters
# swapped, moved cells placed, pins connected again and removed cells
# taken out. Only the nets whose pins changed lose their wires; they get
# global routes in the router's incremental mode and are routed in detail
# beside the wires that stay.

source $::env(HFE_ROOT)/flow/common/stages.tcl

hfe_load_stage $::env(HFE_FROM_STAGE) ss
set block [ord::get_db_block]
set db    [ord::get_db]

set handle [open $::env(HFE_ECO_CHANGES) r]
set lines [split [string trim [read $handle]] \n]
close $handle
if {[llength $lines] == 0} {
  puts "HFE-ECO nothing to apply"
  hfe_save_stage eco
  exit
}

# ----------------------------------------------------------------------------
# Changes read
# ----------------------------------------------------------------------------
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
      error "HFE-ECO unreadable line in $::env(HFE_ECO_CHANGES): $line"
    }
  }
}

remove_fillers
source $::env(HFE_ROOT)/flow/common/route_layers.tcl
hfe_routing_layers
global_route -start_incremental

# ----------------------------------------------------------------------------
# Cells and nets
# ----------------------------------------------------------------------------
set touched [dict create]
set made 0
set swapped 0
set moved 0
set removed 0

proc hfe_eco_touch {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict set ::touched [$net getName] 1
    }
  }
}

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
      dict set touched $now 1
      $iterm disconnect
    }
    if {$wanted ne ""} {
      $iterm connect [$block findNet $wanted]
      dict set touched $wanted 1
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
  if {[dict exists $touched $name]} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr cleared
  }
}
puts "HFE-ECO applied: $made cells made, $swapped masters swapped, $moved cells moved, $removed removed,\
  $connected pins connected again, $cleared nets to route again"

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
global_route -end_incremental
detailed_route \
  -output_drc           [file join $::env(HFE_STAGE_DIR) reports eco_drc.rpt] \
  -verbose 1

filler_placement [hfe_setting FILL_CELLS]
check_placement -verbose
global_connect

if {![design_is_routed]} {
  error "HFE-ECO nets are left unrouted"
}

hfe_save_stage eco
