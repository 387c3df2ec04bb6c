# procs of the ECO 3 stage (flow/eco3/stage.tcl)

namespace eval eco3 {}

# one cluster: kind, master, input pins tied low. The kit has no multiplexer cell, so the mux is an AO22 whose
# A2 takes the select through its own inverter (mux_select): A1 and B1 are the data, B2 the select.
set ::spare_cluster {
  flop       SDFHx1_ASAP7_75t_R  {CLK D SE SI}
  mux        AO22x1_ASAP7_75t_L  {A1 B1 B2}
  mux_select INVx1_ASAP7_75t_L   {A}
  aoi21      AOI21x1_ASAP7_75t_L {A1 A2 B}
  oai21      OAI21x1_ASAP7_75t_L {A1 A2 B}
  nand2      NAND2x1_ASAP7_75t_L {A B}
  nor2       NOR2x1_ASAP7_75t_L  {A B}
  inv        INVx2_ASAP7_75t_L   {A}
  buf        BUFx2_ASAP7_75t_L   {A}
  delay      HB2xp67_ASAP7_75t_R {A}
  tie_high   TIEHIx1_ASAP7_75t_R {}
  tie_low    TIELOx1_ASAP7_75t_R {}
}

# kinds whose reach is measured; the select inverter and the ties serve their cluster
set ::spare_kinds {flop mux aoi21 oai21 nand2 nor2 inv buf delay}

proc eco3::is_function {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && [$master getType] ni {CORE_SPACER CORE_WELLTAP ENDCAP}
    && ![string match spare_* [$inst getName]]}]
}

# rows by index: origin, extent, orientation, and the cells that stand in them (fill aside) as sorted {x0 x1}
proc eco3::read_rows {block} {
  variable row_y
  variable row_x0
  variable row_x1
  variable row_orient
  variable row_cells
  variable row_fill
  variable rows_at
  array unset row_y
  array unset row_cells
  array unset row_fill
  array unset rows_at
  set index 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_y($index) [$box yMin]
    set row_x0($index) [$box xMin]
    set row_x1($index) [$box xMax]
    set row_orient($index) [$row getOrient]
    set row_cells($index) {}
    set row_fill($index) {}
    lappend rows_at([$box yMin]) $index
    incr index
  }
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock] || ![info exists rows_at([$box yMin])]} continue
    foreach index $rows_at([$box yMin]) {
      if {[$box xMax] <= $row_x0($index) || [$box xMin] >= $row_x1($index)} continue
      if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        lappend row_fill($index) [list [$box xMin] [$box xMax] $inst]
      } else {
        lappend row_cells($index) [list [$box xMin] [$box xMax]]
      }
    }
  }
  foreach index [array names row_cells] {
    set row_cells($index) [lsort -integer -index 0 $row_cells($index)]
  }
  return $index
}

# the free place for a cell of WIDTH nearest the point (database units): sites that only fill covers, on any row;
# returns {row x cost}
proc eco3::free_spot {px py width height site} {
  variable row_y
  variable row_x0
  variable row_x1
  variable row_cells
  set order {}
  foreach index [array names row_y] {
    lappend order [list [expr {abs($row_y($index) + $height / 2 - $py)}] $index]
  }
  set best {}
  set best_cost 1e12
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $order]] {
    lassign $entry dy index
    if {$dy >= $best_cost} break
    set start $row_x0($index)
    foreach cell [concat $row_cells($index) [list [list $row_x1($index) $row_x1($index)]]] {
      lassign $cell x0 x1
      set gap_end [expr {min($x0, $row_x1($index))}]
      if {$gap_end - $start >= $width} {
        set want [expr {$px - $width / 2}]
        set x [expr {max($start, min($want, $gap_end - $width))}]
        set x [expr {$row_x0($index) + (($x - $row_x0($index) + $site / 2) / $site) * $site}]
        if {$x < $start} {
          incr x $site
        }
        if {$x + $width > $gap_end} {
          incr x -$site
        }
        if {$x >= $start && $x + $width <= $gap_end} {
          set cost [expr {abs($x + $width / 2 - $px) + $dy}]
          if {$cost < $best_cost} {
            set best_cost $cost
            set best [list $index $x $cost]
          }
        }
      }
      set start [expr {max($start, $x1)}]
    }
  }
  return $best
}

# fill under a new cell goes, and the cell joins its row
proc eco3::take_spot {index x width} {
  variable row_cells
  variable row_fill
  set kept {}
  foreach fill $row_fill($index) {
    lassign $fill x0 x1 inst
    if {$x1 > $x && $x0 < $x + $width} {
      odb::dbInst_destroy $inst
    } else {
      lappend kept $fill
    }
  }
  set row_fill($index) $kept
  lappend row_cells($index) [list $x [expr {$x + $width}]]
  set row_cells($index) [lsort -integer -index 0 $row_cells($index)]
}

# a cluster of spares named spare_NN_KIND, the largest cell nearest the point and the others nearest it; inputs on
# the cluster's tie-low net (spare_NN_low), outputs open, don't-touch. Returns {kind {x y} ...} of the cells'
# centres in database units.
proc eco3::place_cluster {block number px py} {
  variable row_y
  variable row_orient
  set dbu [$block getDefUnits]
  set site [expr {round($::site_width * $dbu)}]
  set height [expr {round($::row_height * $dbu)}]
  set prefix [format spare_%02d $number]
  set cells {}
  foreach {kind master pins} $::spare_cluster {
    lappend cells [list $kind $master $pins [[[ord::get_db] findMaster $master] getWidth]]
  }
  set centres {}
  set insts {}
  foreach cell [lsort -integer -decreasing -index 3 $cells] {
    lassign $cell kind master pins width
    set spot [free_spot $px $py $width $height $site]
    if {![llength $spot]} {
      error "eco3: no free place for $prefix\_$kind"
    }
    lassign $spot index x
    take_spot $index $x $width
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${prefix}_$kind]
    $inst setOrient $row_orient($index)
    $inst setLocation $x $row_y($index)
    $inst setPlacementStatus PLACED
    dict set insts $kind $inst
    dict set centres $kind [list [expr {$x + $width / 2}] [expr {$row_y($index) + $height / 2}]]

    # The rest of the cluster gathers round its first cell, so that a point over a macro does not split it.
    lassign [dict get $centres $kind] px py
  }

  set low [odb::dbNet_create $block ${prefix}_low]
  [[dict get $insts tie_low] findITerm L] connect $low
  foreach {kind master pins} $::spare_cluster {
    foreach pin $pins {
      [[dict get $insts $kind] findITerm $pin] connect $low
    }
  }
  set select [odb::dbNet_create $block ${prefix}_select_n]
  [[dict get $insts mux_select] findITerm Y] connect $select
  [[dict get $insts mux] findITerm A2] connect $select
  foreach inst [dict values $insts] {
    $inst setDoNotTouch 1
  }
  return $centres
}

# function cells as {x y} centres, and each unit's densest spot: the 10 um bin with most of its named cells,
# at their centroid
proc eco3::function_cells {block} {
  set cells {}
  foreach inst [$block getInsts] {
    if {![is_function $inst]} continue
    set box [$inst getBBox]
    lappend cells [list [$inst getName] [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return $cells
}

proc eco3::unit_spot {cells unit bin} {
  set counts {}
  foreach cell $cells {
    lassign $cell name x y
    if {![string match $unit.* $name]} continue
    dict lappend counts "[expr {$x / $bin}] [expr {$y / $bin}]" [list $x $y]
  }
  if {![dict size $counts]} {
    error "eco3: no cell of $unit"
  }
  set peak {}
  set most 0
  foreach key [lsort -dictionary [dict keys $counts]] {
    if {[llength [dict get $counts $key]] > $most} {
      set most [llength [dict get $counts $key]]
      set peak $key
    }
  }
  set sum_x 0
  set sum_y 0
  foreach point [dict get $counts $peak] {
    lassign $point x y
    incr sum_x $x
    incr sum_y $y
  }
  return [list [expr {$sum_x / $most}] [expr {$sum_y / $most}] $most]
}

# each function cell's distance (Manhattan, database units) to the nearest spare of each kind, kept per kind in
# the array reach(KIND) as a list in the order of the cells; a new cluster lowers them
proc eco3::update_reach {cells centres} {
  variable reach
  foreach kind $::spare_kinds {
    lassign [dict get $centres $kind] sx sy
    if {![info exists reach($kind)]} {
      set reach($kind) [lrepeat [llength $cells] 1e12]
    }
    set updated {}
    foreach cell $cells distance $reach($kind) {
      lassign $cell name x y
      lappend updated [expr {min($distance, abs($x - $sx) + abs($y - $sy))}]
    }
    set reach($kind) $updated
  }
}

# the worst reach of each cell over the kinds
proc eco3::cell_reach {} {
  variable reach
  set worst {}
  foreach kind $::spare_kinds {
    if {![llength $worst]} {
      set worst $reach($kind)
      continue
    }
    set worst [lmap a $worst b $reach($kind) { expr {max($a, $b)} }]
  }
  return $worst
}

# worst and 95th percentile of each kind's reach, in um
proc eco3::reach_figures {dbu} {
  variable reach
  set figures {}
  foreach kind $::spare_kinds {
    set sorted [lsort -real $reach($kind)]
    set count [llength $sorted]
    dict set figures reach_${kind}_worst_um [expr {[lindex $sorted end] / double($dbu)}]
    dict set figures reach_${kind}_p95_um [expr {[lindex $sorted [expr {int(ceil(0.95 * $count)) - 1}]] / double($dbu)}]
  }
  return $figures
}
