source flow/lib/kit.tcl
source flow/lib/stage.tcl
source flow/lib/reports.tcl
source flow/lib/clock.tcl
source flow/lib/timing.tcl
source flow/lib/route.tcl
source flow/erciyes_hn/slices.tcl
load_setup erciyes_hn

set corners {slow fast}
load_stage_corners eco $corners
set ::clock_tree_built 1
read_constraints $sdc
set_propagated_clock [all_clocks]

# the layout as it stands: placement, supplies, and the router's own rule check
file mkdir [stage_dir final]/reports
check_placement
global_connect
check_power_grid -net VDD
check_power_grid -net VSS
detailed_route -check_only -output_drc [stage_dir final]/reports/drc.rpt
set violations [count_route_violations [stage_dir final]/reports/drc.rpt]

# database and DEF before extraction, which drops the router's patches
save_stage final

read_extraction
set figures [dict merge [area_figures] [report_corner_timing final $corners] [slice_clock_report final $corners] \
  [dict create router_violations $violations]]
write_summary final $figures
