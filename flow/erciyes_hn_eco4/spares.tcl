# spare cells in the release 1.6 top (specification, Spare cells): its layout settings, with the spare stage's folder
# and start, and the views of the slice with its spares
source flow/erciyes_hn_eco4/setup.tcl
set build_dir build/erciyes_hn_eco4/spares
set eco_start build/erciyes_hn_eco4/final/erciyes_hn.odb

set spare_reach 20.0
set spare_allowance 4.0
set spare_units {u_csr u_router u_merge}
set spare_max_clusters 45
