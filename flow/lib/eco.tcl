# called from a level's eco.tcl on its routed database, with every corner loaded and parasitics extracted:
#   eco_misses CORNERS SETUP_MARGIN HOLD_MARGIN   what the layout still misses: figures, and a list of classes
#   eco_repair CLASSES SETUP_MARGIN HOLD_MARGIN ?CASE_PORTS?
#                                                 repairs those classes in place, routes the touched nets again;
#                                                 case analysis on CASE_PORTS is lifted for the electrical repair

proc eco_misses {corners setup_margin hold_margin} {
  set figures {}
  set classes {}
  foreach corner $corners {
    set setup [worst_slack -max -scene $corner]
    set hold [worst_slack -min -scene $corner]
    dict set figures setup_ws_${corner}_ps $setup
    dict set figures hold_ws_${corner}_ps $hold
    if {$setup < $setup_margin} {
      lappend classes setup
    }
    if {$hold < $hold_margin} {
      lappend classes hold
    }
  }
  foreach {check name} {max_slew_violation_count slew max_capacitance_violation_count capacitance \
      max_fanout_violation_count fanout} {
    set count [sta::$check]
    dict set figures ${name}_violations $count
    if {$count > 0} {
      lappend classes electrical
    }
  }
  return [list $figures [lsort -unique $classes]]
}

proc eco::placement {} {
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }
  return $places
}

proc eco_repair {classes setup_margin hold_margin {case_ports {}}} {
  set block [ord::get_db_block]
  remove_fillers
  set before [eco::placement]

  # edits on the routed layout's parasitics; only new and resized cells may move
  if {"electrical" in $classes} {
    if {[llength $case_ports]} {
      unset_case_analysis [get_ports $case_ports]
      repair_design -case_ports
      set_case_analysis 0 [get_ports $case_ports]
    } else {
      repair_design
    }
  }
  if {"setup" in $classes} {
    repair_timing -setup -setup_margin $setup_margin
  }
  if {"hold" in $classes} {
    repair_timing -hold -hold_margin $hold_margin
  }
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 1] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # wires of every net whose pins were added, resized or moved are routed again
  set touched {}
  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
      continue
    }
    incr changed
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: $changed cells added, resized or moved, [dict size $touched] nets routed again"
  return $changed
}
