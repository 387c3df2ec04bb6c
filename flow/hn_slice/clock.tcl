source flow/lib/kit.tcl
source flow/lib/stage.tcl
source flow/lib/reports.tcl
source flow/lib/clock.tcl
source flow/lib/timing.tcl
source flow/lib/scan.tcl
load_setup hn_slice

set corners {slow fast}
load_stage_corners place $corners
read_constraints $sdc

# Clock wires are estimated on M5 (19 ohm/um), where the tree's upper levels run, rather than at the platform's
# average of 51 ohm/um.
set clock_wire_layer M5
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# the memories go onto the register tree after it is built, each from a copy of its nearest leaf buffer
set macro_clocks [detach_macro_clocks]

# Skew is bounded to 25 ps (2% of the period), or the builder spends it on data paths and the port registers
# drift from the mean arrival that the port budgets count from.
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L -buf_list BUFx12f_ASAP7_75t_L \
  -sink_clustering_size 24 -sink_clustering_max_diameter 25 -max_skew 25 -apply_ndr half
attach_macro_clocks $macro_clocks
detailed_placement

# the chains again, in the order of the tree: a link then joins two flops of one leaf wherever it can, and else
# two whose clock paths part as low in the tree as the order allows; its report gives the top the chains' lengths
scan_chains -chains $scan_chain_clocks -report [stage_dir cts]/reports/scan_chains.txt

# port budgets follow the tree from here on
set ::clock_tree_built 1
read_constraints $sdc
set_wire_rc -clock -layer $clock_wire_layer
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set figures [clock_tree_report cts $corners]

# Setup at the slow corner and hold at the fast one, in one session, to the margins of the setup file.
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_hold $hold_margin
detailed_placement
optimize_mirroring
check_placement

estimate_parasitics -placement
set figures [dict merge [area_figures] [report_timing_stage cts] [report_corner_timing cts $corners] \
  [clock_tree_report cts $corners]]
save_stage cts
write_summary cts $figures
