# laypnr's coupling-aware timer for the ECO 2 stages, set as the run record Coupling-aware timing estimate sets it
# (tools/xtalk.tcl): the sign-off aim with its coupling terms at a factor of 2, and its fitted terms and tree following
# set apart, so that timing moves by coupling alone. The aim is kept in the database, so the stages turn it off before
# they save one; the views and the final stage then time without coupling, as sign-off does.
#   coupling_timer on|off

proc coupling_timer {state} {
  if {$state eq "on"} {
    with_output_to_variable log {
      set_signoff_parts -fitted_terms 0 -follow_tree 0 -crosstalk_terms 1
      set_signoff_aim -coupling 2
    }
    puts $log
    if {![regexp {LPN-0121\][^\n]* -coupling 2 } $log]} {
      error "coupling_timer: the aim did not take -coupling 2"
    }
  } elseif {$state eq "off"} {
    with_output_to_variable log {
      set_signoff_aim -off
      set_signoff_parts -reset
      set_signoff_parts -noise_cures 0
    }
    puts $log
  } else {
    error "coupling_timer: on or off, not $state"
  }
}
