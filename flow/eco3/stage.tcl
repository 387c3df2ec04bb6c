# ECO 3 at a level (specification, Spare cells): clusters of spare cells placed into the fill of the routed ECO 2
# layout, no start cell moved, then the new nets routed and the fill put back. Sourced from flow/LEVEL_eco3/eco.tcl
# with the level's ECO 3 setup as FLOW_TRIAL.
source flow/lib/kit.tcl
source flow/lib/stage.tcl
source flow/lib/reports.tcl
source flow/lib/timing.tcl
source flow/lib/route.tcl
source flow/lib/eco.tcl
source flow/eco2/repair.tcl
source flow/eco3/spares.tcl
load_setup $eco_level

set corners {slow fast}
read_db $eco_start
define_corners {*}$corners
foreach corner $corners {
  foreach lib [kit_libs $corner] {
    read_liberty -corner $corner $lib
  }
}
source $::platform/liberty_suppressions.tcl
set ::clock_tree_built 1
read_constraints $sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set reports [stage_dir eco]/reports
file delete -force [stage_dir eco]
file mkdir $reports
set start [eco::placement]

read_extraction
set before [report_corner_timing eco-in $corners]

global_route -start_incremental
eco3::read_rows $block
set cells [eco3::function_cells $block]
set reach [expr {round($spare_reach * $dbu)}]
set clusters {}

# clusters at the densest spot of each control unit
foreach unit $spare_units {
  lassign [eco3::unit_spot $cells $unit [expr {round(10.0 * $dbu)}]] x y count
  set number [expr {[llength $clusters] + 1}]
  set centres [eco3::place_cluster $block $number $x $y]
  eco3::update_reach $cells $centres
  lappend clusters [list $number unit $unit $x $y]
  puts "eco3: cluster $number at the densest spot of $unit ($count of its cells within 10 um)"
}

# A checkerboard lattice of pitch P puts every point of the plane within P/2 of a lattice point, measured as wire
# runs (Manhattan). The pitch leaves the allowance for a cluster's spread and its shift to free sites.
set pitch [expr {round(2.0 * ($spare_reach - $spare_allowance) * $dbu)}]
set core [$block getCoreArea]
set line 0
for {set y [expr {[$core yMin] + $pitch / 4}]} {$y < [$core yMax]} {incr y [expr {$pitch / 2}]} {
  set shift [expr {$line % 2 ? $pitch / 2 : 0}]
  for {set x [expr {[$core xMin] + $pitch / 4 + $shift}]} {$x < [$core xMax]} {incr x $pitch} {
    set served 0
    foreach cell $cells {
      lassign $cell name cx cy
      if {abs($cx - $x) + abs($cy - $y) <= $pitch / 2} {
        set served 1
        break
      }
    }
    set near_unit 0
    foreach cluster $clusters {
      lassign $cluster number kind what ux uy
      if {abs($ux - $x) + abs($uy - $y) < $pitch / 4} {
        set near_unit 1
      }
    }
    if {!$served || $near_unit} continue
    set number [expr {[llength $clusters] + 1}]
    eco3::update_reach $cells [eco3::place_cluster $block $number $x $y]
    lappend clusters [list $number lattice "" $x $y]
  }
  incr line
}
puts "eco3: [llength $clusters] clusters after the lattice of [expr {$pitch / double($dbu)}] um"

# cells still beyond the reach (beside macros, at the core's edge) get a cluster of their own, worst first
while {1} {
  set worst [eco3::cell_reach]
  set far -1
  set index 0
  foreach distance $worst {
    if {$distance > $reach && ($far < 0 || $distance > [lindex $worst $far])} {
      set far $index
    }
    incr index
  }
  if {$far < 0} break
  if {[llength $clusters] >= $spare_max_clusters} {
    error "eco3: [llength $clusters] clusters leave [lindex $cells $far 0] at [lindex $worst $far] database units"
  }
  lassign [lindex $cells $far] name x y
  set number [expr {[llength $clusters] + 1}]
  eco3::update_reach $cells [eco3::place_cluster $block $number $x $y]
  lappend clusters [list $number reach $name $x $y]
  puts "eco3: cluster $number for $name, [expr {[lindex $worst $far] / double($dbu)}] um from a spare"
}
global_route -end_incremental

# fill back, then the router on the new nets
set fillers {}
foreach vt $vts {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${cell}_ASAP7_75t_$vt
  }
}
set violations [eco2_route $fillers $reports/route_drc.rpt]
if {$violations} {
  eco_clear_markers [eco_markers $reports/route_drc.rpt] 3.0
  detailed_route -bottom_routing_layer $min_layer -top_routing_layer $max_layer \
    -output_drc $reports/route_drc_again.rpt -verbose 1
  set violations [count_route_violations $reports/route_drc_again.rpt]
}

lassign [eco2_start_moves $block $start] moved removed
if {[llength $moved] || [llength $removed]} {
  error "eco3: start cells moved ([llength $moved]: [lrange $moved 0 9]) or removed ([llength $removed])"
}
lassign [eco2_changes $block $start $reports/changes.txt] added resized

set out [open [stage_dir eco]/spares.txt w]
puts $out "# cluster origin what x_um y_um"
foreach cluster $clusters {
  lassign $cluster number kind what x y
  puts $out [format "%02d %s %s %.3f %.3f" $number $kind [expr {$what eq "" ? "-" : $what}] \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
close $out

save_stage eco

read_extraction
set figures [dict merge [area_figures] [report_corner_timing eco $corners] [eco3::reach_figures $dbu]]
foreach {key value} $before {
  dict set figures ${key}_in $value
}
dict set figures clusters [llength $clusters]
dict set figures cells_added $added
dict set figures start_resized $resized
dict set figures function_cells [llength $cells]
dict set figures lattice_pitch_um [expr {$pitch / double($dbu)}]
dict set figures router_violations $violations
write_summary eco $figures
