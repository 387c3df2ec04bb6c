source flow/lib/kit.tcl
source flow/lib/stage.tcl
source flow/lib/reports.tcl
source flow/lib/clock.tcl
source flow/lib/timing.tcl
source flow/lib/route.tcl
source flow/lib/eco.tcl
source flow/lib/scan.tcl
source flow/erciyes_hn/slices.tcl
source flow/erciyes_hn_eco1/patch.tcl
load_setup erciyes_hn
source flow/erciyes_hn_eco1/setup.tcl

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
file mkdir [stage_dir eco]/reports

# the start's cells and places, for the report and for the check that none of them moves
set start_places [eco::placement]

read_extraction
set before [report_corner_timing start $corners]
puts "eco: start [dict get $before setup_ws_slow_ps] ps setup, [dict get $before hold_ws_fast_ps] ps hold"

# the patch: new cells and nets, the changed endpoints rewired, the new flops on the clock tree and a scan chain
source $eco_patch
global_route -start_incremental
remove_fillers
set start_insts [$block getInsts]
lassign [eco_apply_patch $block $eco_cells $eco_nets $eco_connections $eco_rewired] added losing
eco_place $block $added $start_places
lappend added {*}[eco_isolate_taps $block $added $eco_tap_reach $eco_tap_buffer]
eco_join_clocks $block $eco_clock_peers
set flops [lmap record $eco_cells { expr {[lindex $record 2] eq "register" ? [lindex $record 0] : [continue]} }]
eco_join_scan $block $flops [stage_dir eco]/reports/scan.txt
set rerouted [eco_unroute $block $added $losing]

# repair may buffer the nets that the patch touches, but resizes and removes none of the start's cells
foreach inst $start_insts {
  $inst setDoNotTouch 1
}
global_route -end_incremental

# fill again, so that the router sees every cell, then the nets without wires are routed
set fillers {}
foreach vt $vts {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${cell}_ASAP7_75t_$vt
  }
}
proc eco_route {fillers report} {
  filler_placement $fillers
  global_connect
  check_placement
  detailed_route -bottom_routing_layer $::min_layer -top_routing_layer $::max_layer -output_drc $report -verbose 1
  count_route_violations $report
}
set violations [eco_route $fillers [stage_dir eco]/reports/route_drc_patch.rpt]
read_extraction
set patched [report_corner_timing patched $corners]
puts "eco: patched [dict get $patched setup_ws_slow_ps] ps setup, [dict get $patched hold_ws_fast_ps] ps hold"

# repair of what the patch touched: the start met every bar, so only the patch's paths can miss the margins
lassign [eco_misses $corners $eco_setup_margin $eco_hold_margin] misses classes
puts "eco: misses {$classes}"
set repaired 0
if {[llength $classes]} {
  global_route -start_incremental
  # Case analysis holds scan_en and test_mode, which hides the slew on their nets from repair; sign-off judges it.
  set repaired [eco_repair $classes $eco_setup_margin $eco_hold_margin {scan_en test_mode}]
  eco_restore_start $block $start_places
  global_route -end_incremental
  set violations [eco_route $fillers [stage_dir eco]/reports/route_drc.rpt]
}

lassign [eco_report_start $block $start_places [stage_dir eco]/reports/start_cells.txt] moved resized removed
save_stage eco
read_extraction
set figures [dict merge [area_figures] [report_corner_timing eco $corners] \
  [dict create setup_start_ps [dict get $before setup_ws_slow_ps] hold_start_ps [dict get $before hold_ws_fast_ps] \
  setup_patched_ps [dict get $patched setup_ws_slow_ps] hold_patched_ps [dict get $patched hold_ws_fast_ps] \
  patch_cells [llength $added] nets_routed $rerouted misses_after_patch $classes repaired_cells $repaired \
  start_moved $moved start_resized $resized start_removed $removed router_violations $violations]]
write_summary eco $figures
