# ECO 2 of the top: timing repair under coupling on ECO 1's routed top, one round a session (flow/eco2/round.tcl);
# the settings stand in flow/erciyes_hn_eco2/setup.tcl
set eco_level erciyes_hn
source flow/eco2/round.tcl
