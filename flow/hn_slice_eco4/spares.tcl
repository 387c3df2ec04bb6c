# spare cells in the release 1.6 slice (specification, Spare cells): its layout settings, with the spare stage's
# folder and start
source flow/hn_slice_eco4/setup.tcl
set build_dir build/hn_slice_eco4/spares
set eco_start build/hn_slice_eco4/final/hn_slice.odb

set spare_reach 20.0
set spare_allowance 4.0
set spare_units {u_trk u_clp u_egr}
set spare_max_clusters 45
