set eco_level erciyes_hn
source flow/eco3/stage.tcl
