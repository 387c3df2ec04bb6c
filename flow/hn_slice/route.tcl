source flow/lib/kit.tcl
source flow/lib/stage.tcl
source flow/lib/reports.tcl
source flow/lib/clock.tcl
source flow/lib/timing.tcl
source flow/lib/route.tcl
load_setup hn_slice

set corners {slow fast}
load_stage_corners cts $corners
set ::clock_tree_built 1
read_constraints $sdc
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]

# global route, with the capacity cuts of the setup file (route_adjustments)
foreach {layers adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
file mkdir [stage_dir groute]
set routed [global_route_report groute -congestion_report_file [stage_dir groute]/congestion.rpt]
estimate_parasitics -global_routing
puts "before repair: [report_corner_timing groute $corners]"

# repair on global routes, then the changed nets are routed again
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 5
repair_hold $hold_margin
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
set figures [dict merge [area_figures] $routed [report_corner_timing groute $corners]]
save_stage groute
write_summary groute $figures

# Detailed routing of a layout that misses by more than this at global route would not close afterwards.
set groute_limit -20
if {[dict get $figures setup_ws_slow_ps] < $groute_limit || [dict get $figures hold_ws_fast_ps] < 0} {
  error "global route misses timing: setup [dict get $figures setup_ws_slow_ps] ps, hold [dict get $figures hold_ws_fast_ps] ps"
}

# ASAP7's technology LEF has no antenna rules, so there is nothing for repair_antennas to do.

# Decap, then plain fill, in each threshold's own implant, before detailed routing so that the router sees
# every cell.
set fillers {}
foreach vt $vts {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
global_connect
check_placement

# detailed route
file mkdir [stage_dir route]/reports
detailed_route -bottom_routing_layer $min_layer -top_routing_layer $max_layer \
  -output_drc [stage_dir route]/reports/route_drc.rpt -verbose 1
set violations [count_route_violations [stage_dir route]/reports/route_drc.rpt]

global_connect
save_stage route
read_extraction
set figures [dict merge [area_figures] [report_corner_timing route $corners] [clock_tree_report route $corners] \
  [dict create router_violations $violations]]
write_summary route $figures
