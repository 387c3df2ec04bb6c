source flow/lib/kit.tcl
source flow/lib/stage.tcl
source flow/lib/reports.tcl
source flow/lib/clock.tcl
source flow/lib/timing.tcl
source flow/lib/scan.tcl
source flow/erciyes_hn/slices.tcl
load_setup erciyes_hn

set corners {slow fast}
load_stage_corners place $corners
read_constraints $sdc
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# The die-to-die buffers leave the clock while the tree is built and are hung on the register tree after it. The
# slices stay on it as sinks whose Liberty gives their own tree's insertion delay, which the builder balances.
set buffer_clocks {}
foreach record [detach_macro_clocks] {
  lassign $record name pin net
  if {[[[[ord::get_db_block] findInst $name] getMaster] getName] eq "hn_slice"} {
    [[[ord::get_db_block] findInst $name] findITerm $pin] connect [[ord::get_db_block] findNet $net]
  } else {
    lappend buffer_clocks $record
  }
}
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffer -max_skew $clock_max_skew
attach_macro_clocks $buffer_clocks
detailed_placement

# the chains again, in the order of the tree: a link then joins two flops of one leaf wherever it can, and else
# two whose clock paths part as low in the tree as the order allows
scan_chains -chains $scan_chain_clocks -joins $scan_joins -block_flops [scan::block_flops $scan_block_report] \
  -report [stage_dir cts]/reports/scan_chains.txt

# port budgets follow the tree from here on
set ::clock_tree_built 1
read_constraints $sdc
set_wire_rc -clock -layer $clock_wire_layer
set_propagated_clock [all_clocks]
estimate_parasitics -placement
slice_clock_report cts $corners

repair_design -case_ports
repair_timing -setup -setup_margin $setup_margin
repair_hold $hold_margin
detailed_placement
optimize_mirroring
check_placement

estimate_parasitics -placement
set figures [dict merge [area_figures] [report_timing_stage cts] [report_corner_timing cts $corners] \
  [slice_clock_report cts $corners]]
save_stage cts
write_summary cts $figures
