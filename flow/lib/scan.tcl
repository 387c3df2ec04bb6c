# called from the layout flow:
#   after the floorplan          scan_swap ?-exclude {GLOB ..}?
#   after a global placement     scan_chains -chains {INDEX CLOCK_PORT ..} ?-joins .. -block_flops ..? ?-report FILE?
#   after the clock tree         the same again: the chains are taken apart and stitched in the tree's order
# names are matched as the netlist spells them

namespace eval scan {
  variable twins {DFFHQNx SDFHx DFFLQNx SDFLx}
}

proc scan::port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# the net that the logic reads behind an input port, past a port buffer if the flow has put one there
proc scan::input_net {block name} {
  set net [port_net $block $name]
  set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[scan::is_buffer [$inst getMaster]]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          return [$iterm getNet]
        }
      }
    }
  }
  return $net
}

proc scan::is_buffer {master} {
  regexp {^(BUF|HB)} [$master getName]
}

proc scan::twin_master {db master} {
  variable twins
  set name [$master getName]
  foreach {plain scan} $twins {
    if {[string first $plain $name] == 0} {
      set twin [$db findMaster $scan[string range $name [string length $plain] end]]
      if {$twin eq "NULL"} {
        error "scan: no $scan twin of $name in the loaded LEFs"
      }
      return $twin
    }
  }
  return ""
}

# instance names as the netlist spells them, without the escapes that odb puts before brackets
proc scan::plain_name {inst} {
  string map {\\ ""} [$inst getName]
}

proc scan::excluded {inst patterns} {
  set name [plain_name $inst]
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc scan_swap {args} {
  set exclude {}
  if {[llength $args] == 2 && [lindex $args 0] eq "-exclude"} {
    set exclude [lindex $args 1]
  } elseif {[llength $args]} {
    error "scan_swap: usage scan_swap ?-exclude PATTERNS?"
  }
  set db [ord::get_db]
  set block [ord::get_db_block]
  set scan_enable [scan::input_net $block scan_en]
  set kept 0
  set missing {}
  set swaps {}

  # every flop first, so that a flop without a twin stops the swap before anything changes
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^(DFF|SDF)} [$master getName]]} continue
    if {[scan::excluded $inst $exclude]} {
      incr kept
      continue
    }
    if {[string match SDF* [$master getName]]} continue
    set twin [scan::twin_master $db $master]
    if {$twin eq ""} {
      lappend missing "[scan::plain_name $inst] ([$master getName])"
      continue
    }
    lappend swaps $inst $twin
  }
  if {[llength $missing]} {
    error "scan_swap: [llength $missing] flops have no scan twin: [lrange $missing 0 9]"
  }

  # rebuild each flop on its twin, keeping name, place and nets
  foreach {inst twin} $swaps {
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    set status [$inst getPlacementStatus]
    set origin [$inst getOrigin]
    set orient [$inst getOrient]
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
      [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SE] connect $scan_enable
    if {$status ne "NONE"} {
      $scan_inst setOrient $orient
      $scan_inst setOrigin {*}$origin
      $scan_inst setPlacementStatus $status
    }
  }
  puts "scan_swap: [expr {[llength $swaps] / 2}] flops swapped to scan flops, $kept excluded"
}

# the clock port that reaches a clock pin, through clock gates, buffers and inverters
proc scan::clock_port {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    set next ""
    foreach pin {CLK A} {
      set found [$inst findITerm $pin]
      if {$found ne "NULL" && [regexp {^(BUF|HB|INV|CKINV|ICG)} [$master getName]]} {
        set next $found
        break
      }
    }
    if {$next eq ""} {
      error "scan: clock of [[$iterm getInst] getName] comes from [$inst getName] ([$master getName])"
    }
    set iterm $next
  }
  error "scan: clock of [[$iterm getInst] getName] passes over 64 cells"
}

proc scan::centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc scan::pin_centre {block name} {
  set bterm [$block findBTerm $name]
  foreach pin [$bterm getBPins] {
    set box [$pin getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set die [$block getDieArea]
  list [expr {([$die xMin] + [$die xMax]) / 2}] [expr {([$die yMin] + [$die yMax]) / 2}]
}

proc scan::iterm_centre {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc scan::distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# serpentine over bands of rows, for a set too large to walk flop by flop
proc scan::serpentine {flops band} {
  set keyed {}
  foreach flop $flops {
    lassign [centre $flop] x y
    set row [expr {$y / $band}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $flop]
  }
  lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }
}

# the chain's last flop must not be a synchronizer's first stage: the last flop that is not one moves to the end
proc scan::safe_end {chain pattern} {
  for {set at [expr {[llength $chain] - 1}]} {$at >= 0} {incr at -1} {
    if {![regexp $pattern [plain_name [lindex $chain $at]]]} {
      set flop [lindex $chain $at]
      return [concat [lreplace $chain $at $at] [list $flop]]
    }
  }
  error "scan: every flop of a chain is a synchronizer first stage"
}

# --- order by the clock tree ---------------------------------------------------------------------------------
# The flops of one clock are listed in the order of a walk down its tree: from each net, its own flops and the
# subtrees below it (through buffers, inverters and clock gates) are taken nearest first, from where the walk
# stands, and each subtree is finished before the next. Flops that follow each other then share a leaf net
# wherever one holds both, and otherwise part as low in the tree as the walk allows, so that little of their
# clock paths differs. Before the tree is built a net holds a clock gate's flops, or those of no gate, and the
# same walk keeps each gate's flops together in order of place.

namespace eval scan {
  variable members
  variable subtree
  variable cursor
  variable walked
  variable band
}

# nets below a clock net, and the member flops on it
proc scan::children {net} {
  variable members
  set flops {}
  set nets {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "CLK" && [dict exists $members [$inst getName]]} {
      lappend flops $inst
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master] && $pin eq "A"} {
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL"} {
        lappend nets $out
      }
    } elseif {[string match ICG* $master] && $pin eq "CLK"} {
      set out [[$inst findITerm GCLK] getNet]
      if {$out ne "NULL"} {
        lappend nets $out
      }
    }
  }
  list $flops $nets
}

# member flops below a net: count and sums of their centres
proc scan::measure {net depth} {
  variable subtree
  if {$depth > 64} {
    error "scan: the clock tree at [$net getName] is over 64 levels deep"
  }
  lassign [children $net] flops nets
  set count 0
  set sx 0
  set sy 0
  foreach flop $flops {
    lassign [centre $flop] x y
    incr count
    incr sx $x
    incr sy $y
  }
  foreach child $nets {
    lassign [measure $child [expr {$depth + 1}]] n x y
    incr count $n
    incr sx $x
    incr sy $y
  }
  dict set subtree [$net getName] [list $count $sx $sy]
  list $count $sx $sy
}

proc scan::walk {net} {
  variable subtree
  variable cursor
  variable walked
  variable band
  lassign [children $net] flops nets
  set items {}
  foreach child $nets {
    lassign [dict get $subtree [$child getName]] count sx sy
    if {$count} {
      lappend items [list net $child [expr {$sx / $count}] [expr {$sy / $count}]]
    }
  }
  if {[llength $flops] > 96} {
    # a wide net before the tree is built: its flops in a serpentine, as one item
    set ordered [serpentine $flops $band]
    set first [centre [lindex $ordered 0]]
    set last [centre [lindex $ordered end]]
    if {[distance $cursor $last] < [distance $cursor $first]} {
      set ordered [lreverse $ordered]
    }
    lappend items [list run $ordered {*}[centre [lindex $ordered 0]]]
  } else {
    foreach flop $flops {
      lappend items [list flop $flop {*}[centre $flop]]
    }
  }
  # nearest first
  while {[llength $items]} {
    set best 0
    set best_distance -1
    set at 0
    foreach item $items {
      set d [distance $cursor [lrange $item 2 3]]
      if {$best_distance < 0 || $d < $best_distance} {
        set best $at
        set best_distance $d
      }
      incr at
    }
    lassign [lindex $items $best] kind object
    set items [lreplace $items $best $best]
    switch -- $kind {
      flop {
        lappend walked $object
        set cursor [centre $object]
      }
      run {
        lappend walked {*}$object
        set cursor [centre [lindex $object end]]
      }
      net {
        walk $object
      }
    }
  }
}

# flops of a clock port in the order of its tree, the walk starting at a point
proc scan::tree_order {block port flops start} {
  variable members
  variable subtree
  variable cursor
  variable walked
  variable band
  set band [expr {4 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
  set members {}
  foreach flop $flops {
    dict set members [$flop getName] 1
  }
  set subtree {}
  set root [[$block findBTerm $port] getNet]
  lassign [measure $root 0] count
  if {$count != [llength $flops]} {
    error "scan: the walk down $port finds $count of its [llength $flops] scan flops"
  }
  set cursor $start
  set walked {}
  walk $root
  return $walked
}

# --- taking chains apart ---------------------------------------------------------------------------------------
# Every SI is let go, and so is what reads each chain's end at scan_out; buffers left driving nothing go too.

proc scan::scan_out_reader {block name} {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    error "scan: $name has no net"
  }
  set driver [driver $net]
  if {$driver ne "" && [is_buffer [[$driver getInst] getMaster]]} {
    return [[$driver getInst] findITerm A]
  }
  return $bterm
}

proc scan::is_repeater {master} {
  regexp {^(BUF|HB|INV|CKINV)} [$master getName]
}

# a buffer or inverter that repair put in, not a port buffer or a clock buffer
proc scan::is_repair_buffer {inst} {
  set name [plain_name $inst]
  expr {[is_repeater [$inst getMaster]] && ![regexp {^(input|output|clkbuf|clkload|clkmacro)} $name]}
}

proc scan::remove_dead_buffers {block} {
  set removed 0
  set changed 1
  while {$changed} {
    set changed 0
    foreach inst [$block getInsts] {
      if {![is_repair_buffer $inst]} continue
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL" && ([llength [$out getITerms]] > 1 || [llength [$out getBTerms]])} continue
      odb::dbInst_destroy $inst
      if {$out ne "NULL"} {
        odb::dbNet_destroy $out
      }
      incr removed
      set changed 1
    }
  }
  return $removed
}

# nets that nothing drives or reads any more
proc scan::remove_dead_nets {block} {
  set removed 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [llength [$net getBTerms]]} continue
    set count [llength [$net getITerms]]
    if {$count == 0 || ($count == 1 && [[lindex [$net getITerms] 0] isOutputSignal] && [string match *_scan [$net getName]])} {
      if {$count} {
        [lindex [$net getITerms] 0] disconnect
      }
      odb::dbNet_destroy $net
      incr removed
    }
  }
  return $removed
}

# the block pin that a joined chain leaves its block by: scan_in[INDEX] reaches the block's scan_in[J], past
# buffers and inverters, and the chain leaves by the same block's scan_out[J]
proc scan::block_exit {block index} {
  set net [port_net $block "scan_in\[$index\]"]
  for {set depth 0} {$depth < 16} {incr depth} {
    set next ""
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} {
        set pin [[$iterm getMTerm] getName]
        if {![regexp {^scan_in\[(\d+)\]$} $pin -> lane]} {
          error "scan: scan_in\[$index\] reaches [$inst getName] pin $pin"
        }
        set exit [$inst findITerm "scan_out\[$lane\]"]
        if {$exit eq "NULL" || [$exit getNet] eq "NULL"} {
          error "scan: [$inst getName] has no net on scan_out\[$lane\]"
        }
        return $exit
      }
      if {[is_repeater [$inst getMaster]]} {
        set next [[$inst findITerm Y] getNet]
      }
    }
    if {$next eq "" || $next eq "NULL"} break
    set net $next
  }
  error "scan: scan_in\[$index\] reaches no block"
}

# --- the chains --------------------------------------------------------------------------------------------------
# scan_chains -chains {INDEX CLOCK_PORT ..} ?-joins {INDEX ..} -block_flops {J FLOPS ..}? ?-first_stage REGEXP?
#             ?-report FILE?
#
# Chain INDEX runs from scan_in[INDEX] to scan_out[INDEX] through the scan flops that CLOCK_PORT clocks. A joined
# chain runs through a block first (scan_in[INDEX] reaches the block's scan_in[J], whose chain holds FLOPS flops up
# to its scan_out[J]) and then through a segment of this level's flops on CLOCK_PORT to scan_out[INDEX]. The flops of
# each clock are ordered by its tree (scan::tree_order) and cut into pieces that give every chain of the clock,
# joined ones counted with their block's part, the same length to within one flop. Whole pieces go to chains,
# and a block's segments lie next to each other in the order, both placed where they lie nearest the pins that
# they run between. It runs after a global placement and again once the tree is built, and takes apart what
# an earlier call stitched.
proc scan_chains {args} {
  set chains {}
  set join_list {}
  set block_flops {}
  set report ""
  set first_stage {(^|\.)meta(\[[0-9]+\])?\$}
  foreach {option value} $args {
    switch -- $option {
      -chains { set chains $value }
      -joins { set join_list $value }
      -block_flops { set block_flops $value }
      -first_stage { set first_stage $value }
      -report { set report $value }
      default { error "scan_chains: usage scan_chains -chains {INDEX CLOCK_PORT ..} ?-joins {INDEX ..} -block_flops {J FLOPS ..}? ?-first_stage REGEXP? ?-report FILE?" }
    }
  }
  set block [ord::get_db_block]
  set clock_of {}
  foreach {index port} $chains {
    dict set clock_of $index $port
  }
  foreach index $join_list {
    if {![dict exists $clock_of $index]} {
      error "scan_chains: joined chain $index has no clock in -chains"
    }
  }

  # scan flops by clock port
  set domains {}
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set port [scan::clock_port [$inst findITerm CLK]]
    if {$port eq ""} {
      error "scan_chains: no clock port reaches [$inst getName]"
    }
    dict lappend domains $port $inst
  }
  dict for {port flops} $domains {
    if {$port ni [dict values $clock_of]} {
      error "scan_chains: [llength $flops] scan flops on $port belong to no chain"
    }
  }

  # ends of each chain: where it starts on this level, and what reads its end
  set exits {}
  set joins {}
  foreach index $join_list {
    set exit [scan::block_exit $block $index]
    dict set exits $index $exit
    regexp {\[(\d+)\]$} [[$exit getMTerm] getName] -> lane
    if {![dict exists $block_flops $lane]} {
      error "scan_chains: -block_flops gives no length for the block's chain $lane"
    }
    dict set joins $index [dict get $block_flops $lane]
  }
  foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
      set si [$inst findITerm SI]
      if {[$si getNet] ne "NULL"} {
        $si disconnect
      }
    }
  }
  set readers {}
  foreach {index port} $chains {
    set name "scan_out\[$index\]"
    set target [scan::port_net $block $name]
    set driver [scan::driver $target]
    if {$driver ne "" && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
      # the first stitch: the tie cell that held scan_out low goes
      set reader [scan::scan_out_reader_tied $block $name]
    } else {
      # a port that leaves its net behind gives that net another name, so that the port's own net can take it
      set reader [scan::scan_out_reader $block $name]
      set old [$reader getNet]
      $reader disconnect
      if {$old ne "NULL" && [$old getName] eq $name} {
        $old rename "scan_exit_$index"
      }
    }
    dict set readers $index $reader
  }

  foreach {port flops} $domains {
    set indexes [lmap {index clock} $chains { expr {$clock eq $port ? $index : [continue]} }]
    set own [lmap index $indexes { expr {[dict exists $joins $index] ? [continue] : $index} }]
    set joined [lmap index $indexes { expr {[dict exists $joins $index] ? $index : [continue]} }]

    # lengths: every chain of the clock as near one length as whole flops allow
    set total [llength $flops]
    set inside 0
    foreach index $joined {
      incr inside [dict get $joins $index]
    }
    set target [expr {int(ceil(double($total + $inside) / [llength $indexes]))}]
    set sizes {}
    set segments 0
    foreach index $joined {
      set size [expr {max(0, $target - [dict get $joins $index])}]
      dict set sizes $index $size
      incr segments $size
    }
    if {![llength $own]} {
      error "scan_chains: $port has joined chains alone"
    }
    set rest [expr {$total - $segments}]
    if {$rest < [llength $own]} {
      error "scan_chains: $port leaves $rest flops for [llength $own] chains of its own"
    }
    set k 0
    foreach index $own {
      dict set sizes $index [expr {($k + 1) * $rest / [llength $own] - $k * $rest / [llength $own]}]
      incr k
    }

    # units that take one piece of the order each: a chain of this level, or all segments of one block
    set units {}
    foreach index $own {
      lappend units [list chain $index [dict get $sizes $index]]
    }
    set by_block {}
    foreach index $joined {
      dict lappend by_block [[[dict get $exits $index] getInst] getName] $index
    }
    dict for {name members} $by_block {
      set size 0
      foreach index $members {
        incr size [dict get $sizes $index]
      }
      lappend units [list block $name $size $members]
    }

    set start [scan::pin_centre $block "scan_in\[[lindex $indexes 0]\]"]
    set order [scan::tree_order $block $port $flops $start]
    set pieces [scan::place_units $block $units $order $exits]

    foreach {unit piece} $pieces {
      lassign $unit kind name size members
      if {$kind eq "chain"} {
        scan::stitch $block $name [scan::piece_for_chain $block $name $piece $first_stage] "" \
          [dict get $readers $name] $port 0
      } else {
        # a block's segments, cut in the order and each given to the chain whose pins lie nearest its ends
        set cut {}
        set at 0
        foreach index $members {
          set size [dict get $sizes $index]
          lappend cut [lrange $piece $at [expr {$at + $size - 1}]]
          incr at $size
        }
        foreach {index segment} [scan::match_segments $block $members $cut $exits] {
          set exit [dict get $exits $index]
          if {[llength $segment]} {
            set segment [scan::orient $segment [scan::iterm_centre $exit] [scan::pin_centre $block "scan_out\[$index\]"]]
            set segment [scan::safe_end $segment $first_stage]
            foreach flop $segment {
              if {[string match SDFL* [[$flop getMaster] getName]]} {
                error "scan_chains: falling-edge flop [scan::plain_name $flop] would shift after the block's flops on chain $index"
              }
            }
          }
          scan::stitch $block $index $segment [$exit getNet] [dict get $readers $index] $port [dict get $joins $index]
        }
      }
    }
  }
  set buffers [scan::remove_dead_buffers $block]
  set nets [scan::remove_dead_nets $block]
  puts "scan_chains: $buffers buffers and $nets nets of earlier chains removed"
  if {$report ne ""} {
    file mkdir [file dirname $report]
    set out [open $report w]
    puts $out "# chain clock flops_here flops_in_blocks total"
    foreach line $scan::lines {
      puts $out $line
    }
    close $out
  }
  set scan::lines {}
}

namespace eval scan {
  variable lines {}
}

# the tie cell that held scan_out low goes; its reader is given back, let go
proc scan::scan_out_reader_tied {block name} {
  set bterm [$block findBTerm $name]
  set target [port_net $block $name]
  set reader $bterm
  set driver [driver $target]
  if {$driver ne "" && [is_buffer [[$driver getInst] getMaster]]} {
    set reader [[$driver getInst] findITerm A]
    set target [$reader getNet]
    set driver [driver $target]
  }
  if {$driver eq "" || ![string match TIE* [[[$driver getInst] getMaster] getName]]} {
    error "scan: $name is not held by a tie cell"
  }
  if {[llength [$target getITerms]] + [llength [$target getBTerms]] != 2} {
    error "scan: the tie cell of $name drives other pins too"
  }
  odb::dbInst_destroy [$driver getInst]
  $reader disconnect
  odb::dbNet_destroy $target
  return $reader
}

# a chain of this level: falling-edge flops first, then the rest, ends turned to the pins
proc scan::piece_for_chain {block index piece first_stage} {
  set piece [orient $piece [pin_centre $block "scan_in\[$index\]"] [pin_centre $block "scan_out\[$index\]"]]
  set piece [safe_end $piece $first_stage]
  # falling-edge flops shift first, so that no rising-edge flop hands them its new value in the same cycle
  set falling [lmap flop $piece { expr {[string match SDFL* [[$flop getMaster] getName]] ? $flop : [continue]} }]
  set rising [lmap flop $piece { expr {[string match SDFL* [[$flop getMaster] getName]] ? [continue] : $flop} }]
  concat $falling $rising
}

# a piece reversed where that brings its ends nearer the points it runs between
proc scan::orient {piece from to} {
  if {![llength $piece]} {
    return $piece
  }
  set forward [expr {[distance $from [centre [lindex $piece 0]]] + [distance [centre [lindex $piece end]] $to]}]
  set backward [expr {[distance $from [centre [lindex $piece end]]] + [distance [centre [lindex $piece 0]] $to]}]
  expr {$backward < $forward ? [lreverse $piece] : $piece}
}

# where a unit lies nearest its pins: each order of the units along the walk is tried (7 units: 5,040 orders)
proc scan::place_units {block units order exits} {
  set best ""
  set best_cost -1
  foreach permutation [permutations $units] {
    set at 0
    set cost 0
    foreach unit $permutation {
      lassign $unit kind name size members
      if {!$size} continue
      set first [centre [lindex $order $at]]
      set last [centre [lindex $order [expr {$at + $size - 1}]]]
      incr at $size
      if {$kind eq "chain"} {
        set from [pin_centre $block "scan_in\[$name\]"]
        set to [pin_centre $block "scan_out\[$name\]"]
        incr cost [expr {min([distance $from $first] + [distance $last $to], [distance $from $last] + [distance $first $to])}]
      } else {
        foreach index $members {
          set from [iterm_centre [dict get $exits $index]]
          set to [pin_centre $block "scan_out\[$index\]"]
          incr cost [expr {(min([distance $from $first], [distance $from $last]) + min([distance $last $to], [distance $first $to])) / [llength $members]}]
        }
      }
    }
    if {$best_cost < 0 || $cost < $best_cost} {
      set best $permutation
      set best_cost $cost
    }
  }
  set pieces {}
  set at 0
  foreach unit $best {
    set size [lindex $unit 2]
    lappend pieces $unit [lrange $order $at [expr {$at + $size - 1}]]
    incr at $size
  }
  return $pieces
}

# lengths of a block's chains from the report that scan_chains wrote at its level: chain -> flops in all
proc scan::block_flops {file} {
  set in [open $file]
  set flops {}
  foreach line [split [read $in] \n] {
    if {[string match #* $line] || [string trim $line] eq ""} continue
    lassign $line index clock here inside total
    dict set flops $index $total
  }
  close $in
  if {![dict size $flops]} {
    error "scan: no chains in $file"
  }
  return $flops
}

proc scan::permutations {items} {
  if {[llength $items] <= 1} {
    return [list $items]
  }
  set result {}
  for {set k 0} {$k < [llength $items]} {incr k} {
    foreach rest [permutations [lreplace $items $k $k]] {
      lappend result [concat [list [lindex $items $k]] $rest]
    }
  }
  return $result
}

# a block's segments to its chains: each assignment is tried (four chains: 24) for the shortest wires
proc scan::match_segments {block indexes segments exits} {
  set best ""
  set best_cost -1
  foreach permutation [permutations $indexes] {
    set cost 0
    foreach index $permutation segment $segments {
      if {![llength $segment]} continue
      set from [iterm_centre [dict get $exits $index]]
      set to [pin_centre $block "scan_out\[$index\]"]
      set first [centre [lindex $segment 0]]
      set last [centre [lindex $segment end]]
      incr cost [expr {min([distance $from $first] + [distance $last $to], [distance $from $last] + [distance $first $to])}]
    }
    if {$best_cost < 0 || $cost < $best_cost} {
      set best_cost $cost
      set best {}
      foreach index $permutation segment $segments {
        lappend best $index $segment
      }
    }
  }
  return $best
}

# SI of each flop from the net before it; the last QN to what reads scan_out[INDEX]
proc scan::stitch {block index chain previous reader port inside} {
  set start $previous
  if {$previous eq ""} {
    set previous [input_net $block "scan_in\[$index\]"]
    set start [pin_centre $block "scan_in\[$index\]"]
  } else {
    set start [iterm_centre [lindex [lmap iterm [$previous getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]]
  }
  foreach flop $chain {
    [$flop findITerm SI] connect $previous
    set output [$flop findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$flop getName]_scan"]
      $output connect $previous
    }
  }
  $reader connect $previous
  set end [pin_centre $block "scan_out\[$index\]"]
  set falling 0
  set length 0
  set here $start
  foreach flop $chain {
    set next [centre $flop]
    incr length [distance $here $next]
    set here $next
    if {[string match SDFL* [[$flop getMaster] getName]]} {
      incr falling
    }
  }
  incr length [distance $here $end]
  set microns [expr {double($length) / [$block getDbUnitsPerMicron]}]
  set flops [llength $chain]
  puts [format "scan_chains: chain %d on %s, %d flops here and %d in a block, %d in all (%d on the falling edge), %.0f um" \
    $index $port $flops $inside [expr {$flops + $inside}] $falling $microns]
  lappend scan::lines "$index $port $flops $inside [expr {$flops + $inside}]"
}

proc scan::driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}
