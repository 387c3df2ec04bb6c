# ECO 3 on the ECO 2 top (release 1.3): the top's own settings, with the ECO's build folder and start, and the
# slice's views from its ECO 3 layout
set build_dir build/erciyes_hn_eco3
set eco_start build/erciyes_hn_eco2/final/erciyes_hn.odb
set block_views(hn_slice) build/hn_slice_eco3/views

# spare cells (specification, Spare cells)
set spare_reach 20.0
set spare_allowance 4.0
set spare_units {u_csr u_router u_merge}
set spare_max_clusters 45
