set eco_level hn_slice
source flow/eco3/stage.tcl
