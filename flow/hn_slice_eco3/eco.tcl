# ECO 3 of the slice: spare cells in the ECO 2 layout (flow/eco3/stage.tcl)
set eco_level hn_slice
source flow/eco3/stage.tcl
