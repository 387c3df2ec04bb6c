# called from the ECO stage on the routed top:
#   eco_apply_patch BLOCK CELLS NETS CONNECTIONS REWIRED   the patch that scripts/eco_patch.py wrote; returns the new
#                                                          cells and the nets that lost a load
#   eco_place BLOCK CELLS START   each new cell at the mean of its neighbours, then legalized with the start locked
#   eco_isolate_taps BLOCK CELLS REACH BUFFER   a buffer beside the driver of a start net read far away
#   eco_join_clocks BLOCK PEERS   each new flop on the leaf of its nearest routed flop of the same clock with room
#   eco_join_scan BLOCK FLOPS REPORT   the new flops into the nearest clk chain, in order of place
#   eco_unroute BLOCK NETS        the touched nets lose their wires
#   eco_report_start BLOCK START REPORT   start cells moved, resized or removed

namespace eval eco {}

proc eco::plain {name} {
  string map {\\ ""} $name
}

proc eco::escaped {name} {
  string map {[ \\[ ] \\]} $name
}

proc eco::by_plain_name {objects} {
  set found {}
  foreach object $objects {
    dict set found [plain [$object getName]] $object
  }
  return $found
}

proc eco::centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc eco::distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc eco_apply_patch {block cells nets connections rewired} {
  set db [ord::get_db]
  set insts [eco::by_plain_name [$block getInsts]]
  set net_names [eco::by_plain_name [$block getNets]]
  set added {}
  foreach record $cells {
    lassign $record name master_name kind
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "eco: no master $master_name for $name"
    }
    if {$kind eq "register"} {
      set twin [scan::twin_master $db $master]
      if {$twin eq ""} {
        error "eco: no scan flop for $master_name ($name)"
      }
      set master $twin
    }
    if {[dict exists $insts $name]} {
      error "eco: $name is already in the layout"
    }
    set inst [odb::dbInst_create $block $master [eco::escaped $name]]
    dict set insts $name $inst
    lappend added $inst
  }
  foreach name $nets {
    dict set net_names $name [odb::dbNet_create $block $name]
  }
  foreach record $connections {
    lassign $record inst_name pin net_name
    if {![dict exists $net_names $net_name]} {
      error "eco: no net $net_name for $inst_name/$pin"
    }
    set iterm [[dict get $insts $inst_name] findITerm $pin]
    if {$iterm eq "NULL"} {
      error "eco: no pin $pin on $inst_name"
    }
    $iterm connect [dict get $net_names $net_name]
  }
  set losing {}
  foreach record $rewired {
    lassign $record inst_name pin net_name
    if {$inst_name eq ""} {
      error "eco: the patch rewires the output port $pin, which the ECO keeps"
    }
    set iterm [[dict get $insts $inst_name] findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
      lappend losing $old
    }
    $iterm disconnect
    $iterm connect [dict get $net_names $net_name]
  }
  puts "eco: [llength $added] cells and [llength $nets] nets added, [llength $rewired] pins rewired"
  return [list $added $losing]
}

# A new cell starts at the mean of the placed cells and ports on its nets; cells that reach only new cells follow
# them in later rounds.
proc eco_place {block added start} {
  set places {}
  for {set round 0} {$round < 20 && [dict size $places] < [llength $added]} {incr round} {
    foreach inst $added {
      if {[dict exists $places $inst]} continue
      set xs {}
      set ys {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        foreach other [$net getITerms] {
          set neighbour [$other getInst]
          if {$neighbour eq $inst} continue
          if {[dict exists $places $neighbour]} {
            lassign [dict get $places $neighbour] x y
          } elseif {[$neighbour isPlaced] && [lsearch -exact $added $neighbour] < 0} {
            lassign [eco::centre $neighbour] x y
          } else {
            continue
          }
          lappend xs $x
          lappend ys $y
        }
      }
      if {[llength $xs]} {
        dict set places $inst [list [expr {round([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
          [expr {round([tcl::mathop::+ {*}$ys] / [llength $ys])}]]
      }
    }
  }
  if {[dict size $places] < [llength $added]} {
    error "eco: [expr {[llength $added] - [dict size $places]}] new cells reach no placed cell"
  }
  dict for {inst place} $places {
    $inst setLocation {*}$place
    $inst setPlacementStatus PLACED
  }

  # only the new cells may move
  set locked {}
  foreach inst [$block getInsts] {
    if {[lsearch -exact $added $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set dbu [$block getDefUnits]
  set moves {}
  dict for {inst place} $places {
    lappend moves [expr {[eco::distance $place [eco::centre $inst]] / double($dbu)}]
  }
  puts "eco: new cells legalized, [format %.2f [lindex [lsort -real $moves] end]] um the longest move"
}

# A leaf takes new flops only while it drives fewer sinks than the start's largest leaf, so that no leaf's load
# and clock slew grow past what the tree was built for.
proc eco_join_clocks {block peers} {
  set insts [eco::by_plain_name [$block getInsts]]
  set limit 0
  foreach record $peers {
    foreach peer_name [lindex $record 1] {
      set net [[[dict get $insts $peer_name] findITerm CLK] getNet]
      set limit [expr {max($limit, [llength [$net getITerms]] - 1)}]
    }
  }
  foreach record $peers {
    lassign $record name names
    set flop [dict get $insts $name]
    set place [eco::centre $flop]
    set ranked {}
    foreach peer_name $names {
      set peer [dict get $insts $peer_name]
      lappend ranked [list [eco::distance $place [eco::centre $peer]] $peer]
    }
    set best ""
    foreach entry [lsort -integer -index 0 $ranked] {
      set peer [lindex $entry 1]
      if {[llength [[[$peer findITerm CLK] getNet] getITerms]] - 1 < $limit} {
        set best $peer
        break
      }
    }
    if {$best eq ""} {
      error "eco: every leaf of $name's clock drives $limit sinks"
    }
    [$flop findITerm CLK] connect [[$best findITerm CLK] getNet]
    [$flop findITerm SE] connect [[$best findITerm SE] getNet]
  }
  puts "eco: new flops on leaves of fewer than $limit sinks"
}

# the scan input fed by a flop's output, past the hold buffers of the link
proc eco::scan_successor {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return $iterm
    }
    if {[scan::is_buffer [[$iterm getInst] getMaster]]} {
      foreach out [[$iterm getInst] getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          set found [eco::scan_successor [$out getNet]]
          if {$found ne ""} {
            return $found
          }
        }
      }
    }
  }
  return ""
}

# The new flops go after the routed flop of their clock that lies nearest to them and feeds another flop's scan
# input, in a nearest-first walk from it; the link's hold buffers stay ahead of the first new flop.
proc eco_join_scan {block flops report} {
  set insts [eco::by_plain_name [$block getInsts]]
  set new [lmap name $flops { dict get $insts $name }]
  set xs [lmap inst $new { lindex [eco::centre $inst] 0 }]
  set ys [lmap inst $new { lindex [eco::centre $inst] 1 }]
  set centroid [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
  set clock_net [[[lindex $new 0] findITerm CLK] getNet]
  set clock_port [scan::clock_port [[lindex $new 0] findITerm CLK]]

  set candidates {}
  foreach inst [$block getInsts] {
    if {[lsearch -exact $new $inst] >= 0 || ![string match SDFH* [[$inst getMaster] getName]]} continue
    set clock [$inst findITerm CLK]
    if {[scan::clock_port $clock] ne $clock_port} continue
    lappend candidates [list [eco::distance $centroid [eco::centre $inst]] $inst]
  }
  set from ""
  foreach candidate [lsort -integer -index 0 $candidates] {
    set inst [lindex $candidate 1]
    set successor [eco::scan_successor [[$inst findITerm QN] getNet]]
    if {$successor ne ""} {
      set from $inst
      break
    }
  }
  if {$from eq ""} {
    error "eco: no $clock_port flop with a scan successor"
  }

  # nearest first from the flop that the chain leaves
  set order {}
  set here [eco::centre $from]
  set left $new
  while {[llength $left]} {
    set best 0
    for {set index 1} {$index < [llength $left]} {incr index} {
      if {[eco::distance $here [eco::centre [lindex $left $index]]] < \
          [eco::distance $here [eco::centre [lindex $left $best]]]} {
        set best $index
      }
    }
    set inst [lindex $left $best]
    lappend order $inst
    set here [eco::centre $inst]
    set left [lreplace $left $best $best]
  }

  set link [$successor getNet]
  set successor_inst [$successor getInst]
  $successor disconnect
  [[lindex $order 0] findITerm SI] connect $link
  for {set index 1} {$index < [llength $order]} {incr index} {
    [[lindex $order $index] findITerm SI] connect [[[lindex $order [expr {$index - 1}]] findITerm QN] getNet]
  }
  $successor connect [[[lindex $order end] findITerm QN] getNet]

  set out [open $report w]
  puts $out "clock $clock_port"
  puts $out "after [eco::plain [$from getName]]"
  foreach inst $order {
    puts $out "new [eco::plain [$inst getName]]"
  }
  puts $out "before [eco::plain [$successor_inst getName]]"
  close $out
  puts "eco: [llength $order] flops into the chain after [eco::plain [$from getName]]"
}

proc eco_unroute {block added losing} {
  set nets {}
  foreach inst $added {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  foreach net $losing {
    dict set nets [$net getName] $net
  }
  foreach net [dict values $nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: [dict size $nets] nets to route"
  return [dict size $nets]
}

# every start cell but fill in its place, with its master
proc eco_report_start {block start report} {
  set now [eco::placement]
  set moved 0
  set resized 0
  set removed 0
  set out [open $report w]
  dict for {name record} $start {
    lassign $record place master
    if {[regexp {^(FILLER|DECAP)} $master]} continue
    if {![dict exists $now $name]} {
      incr removed
      puts $out "removed $name"
      continue
    }
    lassign [dict get $now $name] now_place now_master
    if {$now_place ne $place} {
      incr moved
      puts $out "moved $name"
    }
    if {$now_master ne $master} {
      incr resized
      puts $out "resized $name $master $now_master"
    }
  }
  puts $out "start cells moved $moved resized $resized removed $removed"
  close $out
  puts "eco: start cells moved $moved, resized $resized, removed $removed"
  return [list $moved $resized $removed]
}

# Timing repair may shift a start cell to make room for a buffer. Each goes back to its start place, and the cells
# that the ECO added are legalized around the start, which stays locked; moved cells' nets lose their wires.
proc eco_restore_start {block start} {
  set before [eco::placement]
  set restored 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start $name]} continue
    set place [lindex [dict get $start $name] 0]
    if {[$inst getLocation] ne $place} {
      $inst setLocation {*}$place
      incr restored
    }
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
  set nets {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [$inst getLocation]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        dict set nets [$net getName] $net
      }
    }
  }
  foreach net [dict values $nets] {
    odb::dbWire_destroy [$net getWire]
  }
  puts "eco: $restored start cells put back, [dict size $nets] more nets to route"
}

# A start net that the patch also reads far from its driver gets a buffer beside the driver for the new loads, so
# that the start's own path keeps its load and slew. Returns the buffers, to be placed with the other new cells.
proc eco_isolate_taps {block added reach buffer_cell} {
  set dbu [$block getDefUnits]
  set master [[ord::get_db] findMaster $buffer_cell]
  set buffers {}
  set nets {}
  foreach inst $added {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || ![$iterm isInputSignal]} continue
      if {[string match eco1_* [$net getName]]} continue
      dict lappend nets [$net getName] $iterm
    }
  }
  dict for {name loads} $nets {
    set net [[lindex $loads 0] getNet]
    if {[llength [$net getBTerms]]} continue
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || [lsearch -exact $added [$driver getInst]] >= 0 || [[$driver getInst] isBlock]} continue
    lassign [eco::centre [$driver getInst]] x y
    set far 0
    foreach load $loads {
      if {[eco::distance [list $x $y] [eco::centre [$load getInst]]] > $reach * $dbu} {
        set far 1
      }
    }
    if {!$far} continue
    set index [expr {[llength $buffers] + 1}]
    set buffer [odb::dbInst_create $block $master eco1_tap$index]
    set tap [odb::dbNet_create $block eco1_tap_net$index]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $tap
    foreach load $loads {
      $load disconnect
      $load connect $tap
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend buffers $buffer
  }

  # only the buffers move into free sites
  set locked {}
  foreach inst [$block getInsts] {
    if {[lsearch -exact $buffers $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  puts "eco: [llength $buffers] start nets read far from their drivers get a buffer for the new loads"
  return $buffers
}
