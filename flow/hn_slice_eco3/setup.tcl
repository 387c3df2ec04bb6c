# ECO 3 on the ECO 2 slice (release 1.3): the slice's own settings, with the ECO's build folder and start
set build_dir build/hn_slice_eco3
set eco_start build/hn_slice_eco2/final/hn_slice.odb

# spare cells (specification, Spare cells)
set spare_reach 20.0
set spare_allowance 4.0
set spare_units {u_trk u_clp u_egr}
set spare_max_clusters 45
