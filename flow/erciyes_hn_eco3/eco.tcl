# ECO 3 of the top: spare cells in the ECO 2 layout (flow/eco3/stage.tcl)
set eco_level erciyes_hn
source flow/eco3/stage.tcl
