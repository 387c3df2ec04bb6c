source flow/lib/kit.tcl
source flow/lib/stage.tcl
source flow/lib/reports.tcl
source flow/lib/clock.tcl
source flow/lib/timing.tcl
source flow/lib/route.tcl
source flow/lib/eco.tcl
load_setup hn_slice

set corners {slow fast}
load_stage_corners route $corners
set ::clock_tree_built 1
read_constraints $sdc
set_propagated_clock [all_clocks]

# the routed layout as it stands is the stage's result unless something is repaired; saved before extraction,
# which drops the router's patches
save_stage eco
read_extraction

# The SDC's uncertainty is the sign-off margin, so the ECO repairs only what misses it. Hold keeps 2 ps in hand
# for the difference between the router's extraction and sign-off's; a higher margin at the top buffered
# 1,900 scan inputs for 3 ps.
set setup_margin 5
set hold_margin 2
lassign [eco_misses $corners $setup_margin $hold_margin] before classes
set markers [eco_markers [stage_dir route]/reports/route_drc.rpt]
puts "eco: before [dict get $before setup_ws_slow_ps] ps setup, [dict get $before hold_ws_fast_ps] ps hold, \
  [llength $markers] router markers, misses {$classes}"
file mkdir [stage_dir eco]/reports
set violations [llength $markers]
if {[llength $classes]} {
  global_route -start_incremental
  eco_repair $classes $setup_margin $hold_margin
  global_route -end_incremental
}
if {[llength $markers]} {
  eco_clear_markers $markers 3.0
}
if {[llength $classes] || [llength $markers]} {
  detailed_route -bottom_routing_layer $min_layer -top_routing_layer $max_layer \
    -output_drc [stage_dir eco]/reports/route_drc.rpt -verbose 1
  set violations [count_route_violations [stage_dir eco]/reports/route_drc.rpt]
  if {[llength $classes]} {
    set fillers {}
    foreach vt $vts {
      foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fillers ${cell}_ASAP7_75t_$vt
      }
    }
    filler_placement $fillers
  }
  global_connect
  save_stage eco
  read_extraction
}

set figures [dict merge [area_figures] [report_corner_timing eco $corners] \
  [dict create misses_before $classes markers_before [llength $markers] router_violations $violations]]
write_summary eco $figures
