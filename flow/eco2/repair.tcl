# ECO 2 of both levels: timing repair under coupling on a routed database (specification, ECO 2). Called from
# flow/LEVEL_eco2/eco.tcl with both corners loaded, the constraints read and the routed wires extracted:
#   eco2_timing CORNERS                       worst and total slack of setup and hold at each corner
#   eco2_misfits BLOCK START                  resized start cells that no longer fit where they stand
#   eco2_repair BLOCK START SETUP HOLD        one round of repair in place under the coupling-aware timer
#   eco2_unroute BLOCK BEFORE                 unroutes the nets of every cell new, resized or moved since BEFORE
#   eco2_route FILLERS REPORT                 fill, then the detailed router on the nets without wires
#   eco2_changes BLOCK START REPORT           cells added and resized, by kind, into REPORT
#   eco2_start_moves BLOCK START              start cells moved or removed: {moved removed}
# START is eco::placement of the start database: each cell's place and master.

namespace eval eco2 {}

proc eco2_timing {corners} {
  set figures {}
  foreach corner $corners {
    foreach {side name} {max setup min hold} {
      dict set figures ${name}_ws_${corner}_ps [worst_slack -$side -scene $corner]
      dict set figures ${name}_tns_${corner}_ps [total_negative_slack -$side -scene $corner]
    }
  }
  return $figures
}

# Each row's cells as {x0 x1} in database units, keyed by the row's index; fill is removed before repair, so
# only logic, taps, tie cells and the memories stand in the rows.
proc eco2::rows {block} {
  set height [expr {round($::row_height * [$block getDefUnits])}]
  set rows {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set first [expr {[$box yMin] / $height}]
    set last [expr {([$box yMax] - 1) / $height}]
    for {set row $first} {$row <= $last} {incr row} {
      dict lappend rows $row [list [$box xMin] [$box xMax] [$inst getName]]
    }
  }
  return $rows
}

# A start cell that repair moved goes back; a resized one fits if its new footprint overlaps no other cell and stays
# inside the core. Returns {inst master-at-start ...} for those that move or don't fit.
proc eco2_misfits {block start} {
  set rows [eco2::rows $block]
  set height [expr {round($::row_height * [$block getDefUnits])}]
  set core [$block getCoreArea]
  set misfits {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start $name]} continue
    lassign [dict get $start $name] place master
    if {[$inst getLocation] ne $place} {
      lappend misfits $inst $master
      continue
    }
    if {[[$inst getMaster] getName] eq $master} continue
    set box [$inst getBBox]
    set fits [expr {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax]}]
    set row [expr {[$box yMin] / $height}]
    if {$fits && [dict exists $rows $row]} {
      foreach cell [dict get $rows $row] {
        lassign $cell x0 x1 other
        if {$other ne $name && $x0 < [$box xMax] && $x1 > [$box xMin]} {
          set fits 0
          break
        }
      }
    }
    if {!$fits} {
      lappend misfits $inst $master
    }
  }
  return $misfits
}

# start size and place back, and no more sizing
proc eco2::restore {start misfits} {
  foreach {inst master} $misfits {
    $inst setDoNotTouch 0
    if {[[$inst getMaster] getName] ne $master} {
      $inst swapMaster [[ord::get_db] findMaster $master]
    }
    $inst setLocation {*}[lindex [dict get $start [$inst getName]] 0]
    $inst setDoNotTouch 1
  }
  return [expr {[llength $misfits] / 2}]
}

# Setup repair may size, buffer, clone and swap like pins. It moves no cell, rebuilds no logic, takes out no
# buffer of the start, and leaves the clock tree alone (its finishing steps may change the tree).
set eco2_setup_moves {-skip_cell_moves -skip_remap -skip_buffer_removal -skip_last_gasp -skip_placing_again}

# One round: setup under coupling, with resized start cells that don't fit put back to their start size and kept
# from further sizing, then hold under coupling at the ends that miss it, with the delay cells freed. New cells are legalized with every start cell locked.
proc eco2_repair {block start setup_margin hold_margin} {
  set kept 0
  for {set pass 1} {$pass <= 3} {incr pass} {
    repair_timing -setup -setup_margin $setup_margin {*}$::eco2_setup_moves
    set misfits [eco2_misfits $block $start]
    if {![llength $misfits]} break
    incr kept [eco2::restore $start $misfits]
    puts "eco2: setup pass $pass, [expr {[llength $misfits] / 2}] start cells moved or don't fit, and keep their start size and place"
  }
  set cells [get_lib_cells [lmap name $::hold_cells { string cat */ $name }]]
  unset_dont_use $cells
  repair_timing -hold -hold_margin $hold_margin -hold_missed_only
  set_dont_use $cells
  set misfits [eco2_misfits $block $start]
  incr kept [eco2::restore $start $misfits]
  if {[llength $misfits]} {
    puts "eco2: after hold repair, [expr {[llength $misfits] / 2}] start cells moved or don't fit, and keep their start size and place"
  }

  set locked {}
  foreach inst [$block getInsts] {
    if {[dict exists $start [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  return $kept
}

proc eco2_unroute {block before} {
  set nets {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  set routed 0
  foreach net [dict values $nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr routed
    }
  }
  puts "eco2: [dict size $nets] nets touched, $routed of them lose their wires"
  return [dict size $nets]
}

proc eco2_route {fillers report} {
  filler_placement $fillers
  global_connect
  check_placement
  detailed_route -bottom_routing_layer $::min_layer -top_routing_layer $::max_layer -output_drc $report -verbose 1
  return [count_route_violations $report]
}

# cells added by master, and resized start cells by kind: a threshold swap keeps the footprint, an upsize grows
# the drive, a downsize lowers it
proc eco2_changes {block start report} {
  set added {}
  set resized {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[regexp {^(FILLER|DECAP)} $master]} continue
    if {![dict exists $start $name]} {
      dict incr added $master
      continue
    }
    set was [lindex [dict get $start $name] 1]
    if {$was eq $master} continue
    regexp {^(.*)x([0-9p]+)(f?)_ASAP7_75t_(R|L|SL)$} $was -> function drive flavour vt
    regexp {^(.*)x([0-9p]+)(f?)_ASAP7_75t_(R|L|SL)$} $master -> now_function now_drive now_flavour now_vt
    set size [string map {p .} $drive]
    set now_size [string map {p .} $now_drive]
    if {$now_size > $size} {
      set kind upsize
    } elseif {$now_size < $size} {
      set kind downsize
    } else {
      set kind "threshold $vt to $now_vt"
    }
    dict lappend resized $kind "$name $was $master"
  }
  set out [open $report w]
  set total 0
  dict for {master count} $added {
    incr total $count
  }
  puts $out "cells added $total"
  foreach master [lsort [dict keys $added]] {
    puts $out [format "  %-28s %4d" $master [dict get $added $master]]
  }
  set count 0
  dict for {kind cells} $resized {
    incr count [llength $cells]
  }
  puts $out "start cells resized $count"
  foreach kind [lsort [dict keys $resized]] {
    puts $out [format "  %-28s %4d" $kind [llength [dict get $resized $kind]]]
  }
  foreach kind [lsort [dict keys $resized]] {
    foreach cell [dict get $resized $kind] {
      puts $out "resized $kind: $cell"
    }
  }
  close $out
  puts "eco2: $total cells added, $count start cells resized"
  return [list $total $count]
}

proc eco2_start_moves {block start} {
  set moved {}
  set removed {}
  dict for {name record} $start {
    lassign $record place master
    if {[regexp {^(FILLER|DECAP)} $master]} continue
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      lappend removed $name
    } elseif {[$inst getLocation] ne $place} {
      lappend moved $name
    }
  }
  return [list $moved $removed]
}
