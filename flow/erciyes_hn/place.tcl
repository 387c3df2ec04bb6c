source flow/lib/kit.tcl
source flow/lib/stage.tcl
source flow/lib/reports.tcl
source flow/lib/scan.tcl
load_setup erciyes_hn

load_stage floorplan slow
read_constraints $sdc

global_placement -timing_driven -routability_driven -density $place_density

# the top's chains and the segments behind the slices' chains, in the order of the clock gates and of place;
# stitched again once the tree is built
scan_chains -chains $scan_chain_clocks -joins $scan_joins -block_flops [scan::block_flops $scan_block_report]

# port buffers, electrical repair, then setup at ideal clocks
# scan_en is held by case analysis, and its nets are repaired all the same, since sign-off judges their slew.
buffer_ports

# Timing repair rebuilt the logic behind two top inputs and wired the ports to gates, past their buffers, so the
# nets between ports and port buffers are kept as they are. Clock ports stay free for the tree, and supply
# nets for the cells that later stages connect.
set clock_sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_sources [get_full_name $source]
  }
}
foreach port [[ord::get_db_block] getBTerms] {
  set net [$port getNet]
  if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$port getName] ni $clock_sources} {
    $net setDoNotTouch 1
  }
}
estimate_parasitics -placement
repair_design -case_ports
repair_timing -setup -setup_margin 0
detailed_placement
optimize_mirroring
check_placement

estimate_parasitics -placement
set figures [dict merge [area_figures] [report_timing_stage place]]
save_stage place
set figures [dict merge $figures [report_congestion place]]
write_summary place $figures
