# laypnr's coupling-aware timer at the layout stages of release 1.6 and the 850 MHz grade, sourced from their setup
# files (flow/LEVEL_eco4/setup.tcl, flow/LEVEL_850/setup.tcl) once the flow library is loaded. With FLOW_COUPLING=1, which make gives placement, the
# clock tree, routing and the ECO stage, every read_constraints turns on the timer as tools/coupling.tcl sets it
# (the sign-off aim with its coupling terms at a factor of 2, fitted terms and tree following apart), with the
# aim's layout parts (shared ties, port buffers, register grouping) off, as the run record Coupling cures trial
# had it; grade_noise_cures 1 turns on the router's cures as well. The aim is kept in a database, so it is off
# while a stage is saved, and the final stage and the views time without coupling, as sign-off does.

proc grade_coupling_on {} {
  with_output_to_variable log {
    set_signoff_parts -noise_cures $::grade_noise_cures
    set_signoff_parts -fitted_terms 0 -follow_tree 0 -crosstalk_terms 1 -layout 0
    set_signoff_aim -coupling 2
  }
  puts $log
  if {![regexp {LPN-0121\][^\n]* -coupling 2 } $log]} {
    error "grade_coupling_on: the aim did not take -coupling 2"
  }
}

proc grade_coupling_off {} {
  with_output_to_variable log {
    set_signoff_aim -off
    set_signoff_parts -reset
    set_signoff_parts -noise_cures 0
  }
  puts $log
}

if {[info exists ::env(FLOW_COUPLING)] && $::env(FLOW_COUPLING) eq "1" && [info commands read_constraints_plain] eq ""} {
  puts "grade: the coupling-aware timer is on at this stage (noise cures $::grade_noise_cures)"
  rename read_constraints read_constraints_plain
  proc read_constraints {sdc} {
    read_constraints_plain $sdc
    grade_coupling_on
  }
  # Hold repair mends the ends that miss the hold margin and nothing more (-hold_missed_only): by default it also
  # pads ends that meet it, and at the grade's global route that put 399 delay cells on such ends, one of them on
  # the chain table's read enable, whose setup path then missed by 44 ps under coupling.
  proc repair_hold {margin} {
    set cells [get_lib_cells [lmap name $::hold_cells { string cat */ $name }]]
    unset_dont_use $cells
    repair_timing -hold -hold_margin $margin -hold_missed_only
    set_dont_use $cells
  }
  rename save_stage save_stage_plain
  proc save_stage {stage} {
    grade_coupling_off
    save_stage_plain $stage
    grade_coupling_on
  }
}
