# One round of ECO 2 at a level (specification, ECO 2), run by make as ECO2_ROUND=N with the level's ECO 2 setup
# as FLOW_TRIAL, from flow/LEVEL_eco2/eco.tcl. Round 1 reads the level's start, each later round the round before.
# A round that finds no miss under coupling leaves a file 'converged' and changes nothing; otherwise it repairs in
# place, routes the touched nets and saves the round's database. Rerouting can move wires of nets that no repair
# touched (the incremental global route takes some off to make room), so the next round judges the routed result.
source flow/lib/kit.tcl
source flow/lib/stage.tcl
source flow/lib/reports.tcl
source flow/lib/timing.tcl
source flow/lib/route.tcl
source flow/lib/eco.tcl
source flow/eco2/repair.tcl
source tools/coupling.tcl
load_setup $eco_level

set round $::env(ECO2_ROUND)
set stage round$round
set input [expr {$round == 1 ? $eco_start : "[stage_dir round[expr {$round - 1}]]/$design.odb"}]
set corners {slow fast}
read_db $input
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
set reports [stage_dir $stage]/reports
file delete -force [stage_dir $stage]
file mkdir $reports

# the start's cells, places and sizes, kept from round 1: none may move or go, and the report lists what changed
set places_file $build_dir/start_places.txt
if {$round == 1} {
  set start [eco::placement]
  set out [open $places_file w]
  puts $out $start
  close $out
} else {
  set in [open $places_file]
  set start [read $in]
  close $in
}

set input_places [eco::placement]
read_extraction
set plain_in [eco2_timing $corners]
coupling_timer on
set coupled_in [eco2_timing $corners]
set misses {}
foreach {key value} $coupled_in {
  if {[string match *_ws_* $key] && $value < 0} {
    lappend misses $key
  }
}
puts "eco2: round $round reads $input: [dict get $plain_in setup_ws_slow_ps] ps setup without coupling,\
  [dict get $coupled_in setup_ws_slow_ps] with; misses {$misses}"
report_corner_timing $stage-in $corners
if {![llength $misses]} {
  set out [open [stage_dir $stage]/converged w]
  puts $out "round $round: no miss under coupling in $input"
  close $out
  puts "eco2: round $round finds no miss under coupling"
  exit 0
}

# repair in place under coupling; fill comes out, and goes back before the detailed router
global_route -start_incremental
remove_fillers
set kept [eco2_repair $block $start $eco_setup_margin $eco_hold_margin]
set rerouted [eco2_unroute $block $input_places]
global_route -end_incremental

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
  error "eco2: start cells moved ([llength $moved]: [lrange $moved 0 9]) or removed ([llength $removed])"
}
lassign [eco2_changes $block $start $reports/changes.txt] added resized

# the aim is kept in the database: off before it is saved, so that later stages and views time without coupling
coupling_timer off
save_stage $stage

read_extraction
set plain [report_corner_timing $stage $corners]
coupling_timer on
set coupled [eco2_timing $corners]
report_corner_timing $stage-coupled $corners
coupling_timer off

set figures [dict merge [area_figures] $plain]
foreach {key value} $plain_in {
  dict set figures ${key}_in $value
}
foreach {key value} $coupled_in {
  dict set figures ${key}_in_coupled $value
}
foreach {key value} $coupled {
  dict set figures ${key}_coupled $value
}
dict set figures cells_added $added
dict set figures start_resized $resized
dict set figures resized_kept_at_start_size $kept
dict set figures nets_routed $rerouted
dict set figures router_violations $violations
write_summary $stage $figures
foreach corner $corners {
  puts "eco2: round $round, $corner setup [dict get $plain setup_ws_${corner}_ps] / [dict get $coupled setup_ws_${corner}_ps]\
    with coupling, hold [dict get $plain hold_ws_${corner}_ps] / [dict get $coupled hold_ws_${corner}_ps] with coupling"
}
