# Trial settings (FLOW_TRIAL) for the slice's flow with laypnr's coupling cures on, in a build folder of its own.
# The release keeps them off (tools/pnr_repair.tcl); this turns them back on wherever the flow reads its
# constraints, and so at every stage from global placement on. Without the aim only the cures of resets, block
# inputs and wires over hardened blocks act; with TRIAL_AIM=1 the coupling-aware timer of the ECO 2 stages
# (tools/coupling.tcl) is on as well, which the cures by timing windows need, and repair then times with coupling;
# the aim's layout parts (shared ties, port buffers, register grouping) stay off, as the release's flow has them.
set trial_aim [expr {[info exists ::env(TRIAL_AIM)] && $::env(TRIAL_AIM) eq "1"}]
set build_dir build/trial-cures/[expr {$trial_aim ? "aim" : "alone"}]/hn_slice
rename read_constraints read_constraints_release
proc read_constraints {sdc} {
  read_constraints_release $sdc
  set_signoff_parts -noise_cures 1
  if {$::trial_aim} {
    set_signoff_parts -fitted_terms 0 -follow_tree 0 -crosstalk_terms 1 -layout 0
    set_signoff_aim -coupling 2
  }
}
