# called from a level's eco.tcl on its routed database, with every corner loaded and parasitics extracted:
#   eco_misses CORNERS SETUP_MARGIN HOLD_MARGIN   what the layout still misses: figures, and a list of classes
#   eco_markers FILE                              the markers of a router report
#   eco_clear_markers BOXES REACH                 unroutes the nets around markers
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
    repair_hold $hold_margin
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

# markers of a router report as boxes in microns
proc eco_markers {file} {
  set boxes {}
  if {![file exists $file]} {
    error "eco_markers: no router report $file"
  }
  set in [open $file]
  foreach {match x0 y0 x1 y1} [regexp -all -inline {bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\)} [read $in]] {
    lappend boxes [list $x0 $y0 $x1 $y1]
  }
  close $in
  return $boxes
}

# Every signal net with a pin within reach of a marker loses its wires, so that the router lays out the whole
# neighbourhood again; rerouting the marked nets alone gave the same markers.
proc eco_clear_markers {boxes reach} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} continue
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      if {!$found} continue
      set x [expr {$x / double($dbu)}]
      set y [expr {$y / double($dbu)}]
      foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 - $reach && $x < $x1 + $reach && $y > $y0 - $reach && $y < $y1 + $reach} {
          dict set nets [$net getName] $net
        }
      }
    }
  }
  foreach net [dict values $nets] {
    odb::dbWire_destroy [$net getWire]
  }
  puts "eco: [llength $boxes] router markers, [dict size $nets] nets around them routed again"
}
