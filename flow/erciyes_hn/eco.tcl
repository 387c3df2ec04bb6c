source flow/lib/kit.tcl
source flow/lib/stage.tcl
source flow/lib/reports.tcl
source flow/lib/clock.tcl
source flow/lib/timing.tcl
source flow/lib/route.tcl
source flow/lib/eco.tcl
source flow/erciyes_hn/slices.tcl
load_setup erciyes_hn

set corners {slow fast}
load_stage_corners route $corners
set ::clock_tree_built 1
read_constraints $sdc
set_propagated_clock [all_clocks]
read_extraction

# The SDC's uncertainty is the sign-off margin, so the ECO repairs only what misses it. Hold keeps 2 ps in hand
# for the difference between the router's extraction and sign-off's; a higher margin at the top buffered
# 1,900 scan inputs for 3 ps.
set setup_margin 5
set hold_margin 2
lassign [eco_misses $corners $setup_margin $hold_margin] before classes
puts "eco: before [dict get $before setup_ws_slow_ps] ps setup, [dict get $before hold_ws_fast_ps] ps hold, misses {$classes}"
file mkdir [stage_dir eco]/reports
if {[llength $classes]} {
  global_route -start_incremental
  # Case analysis holds scan_en and test_mode, which hides the slew on their nets from repair; sign-off judges it.
  eco_repair $classes $setup_margin $hold_margin {scan_en test_mode}
  global_route -end_incremental
  detailed_route -bottom_routing_layer $min_layer -top_routing_layer $max_layer \
    -output_drc [stage_dir eco]/reports/route_drc.rpt -verbose 1
  set fillers {}
  foreach vt $vts {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
      lappend fillers ${cell}_ASAP7_75t_$vt
    }
  }
  filler_placement $fillers
  global_connect
  read_extraction
}

set figures [dict merge [area_figures] [report_corner_timing eco $corners] [dict create misses_before $classes]]
save_stage eco
write_summary eco $figures
