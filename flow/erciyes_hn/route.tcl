source flow/lib/kit.tcl
source flow/lib/stage.tcl
source flow/lib/reports.tcl
source flow/lib/clock.tcl
source flow/lib/timing.tcl
source flow/lib/route.tcl
source flow/erciyes_hn/slices.tcl
load_setup erciyes_hn

set corners {slow fast}
load_stage_corners cts $corners
set ::clock_tree_built 1
read_constraints $sdc
set_wire_rc -clock -layer $clock_wire_layer
set_propagated_clock [all_clocks]

# global route
# Signals use M2 to M7; the slices' abstracts block M1 to M6, so only M7 crosses them.
foreach {layers adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
file mkdir [stage_dir groute]
set routed [global_route_report groute -congestion_report_file [stage_dir groute]/congestion.rpt]
estimate_parasitics -global_routing
puts "before repair: [report_corner_timing groute $corners]"

# repair on global routes, then the changed nets are routed again
global_route -start_incremental
# Case analysis holds scan_en and test_mode, which hides the slew on their nets from repair; sign-off judges it.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -case_ports
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -setup_margin $setup_margin
repair_hold $hold_margin
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
set figures [dict merge [area_figures] $routed [report_corner_timing groute $corners] \
  [slice_clock_report groute $corners]]
save_stage groute
write_summary groute $figures

# decap, then plain fill, before detailed routing so that the router sees every cell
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

# The router can leave a few markers at the buffers' dense pin edge. The nets named in them lose their wires
# and are routed again around the rest.
if {$violations} {
  set in [open [stage_dir route]/reports/route_drc.rpt]
  set nets [lsort -unique [regexp -all -inline {net:[^ \n]+} [read $in]]]
  close $in
  foreach name $nets {
    set net [[ord::get_db_block] findNet [string range $name 4 end]]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      puts "rerouting [$net getName]"
      odb::dbWire_destroy [$net getWire]
    }
  }
  detailed_route -bottom_routing_layer $min_layer -top_routing_layer $max_layer \
    -output_drc [stage_dir route]/reports/route_drc.rpt -verbose 1
  set violations [count_route_violations [stage_dir route]/reports/route_drc.rpt]
}

global_connect
save_stage route
read_extraction
set figures [dict merge [area_figures] [report_corner_timing route $corners] [slice_clock_report route $corners] \
  [dict create router_violations $violations]]
write_summary route $figures
