# ECO 2 of the slice: timing repair under coupling on release 1.1's routed slice, one round a session
# (flow/eco2/round.tcl); the settings stand in flow/hn_slice_eco2/setup.tcl
set eco_level hn_slice
source flow/eco2/round.tcl
