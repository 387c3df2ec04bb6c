# release 1.6 of the top (specification, ECO 4): the top's own settings, with its build folder and netlist, and the
# views and scan chains of the release 1.6 slice; the outline follows the slice's, which is release 1.3's
set build_dir build/erciyes_hn_eco4
set netlist build/erciyes_hn_eco4/synth/erciyes_hn.v
set block_views(hn_slice) build/hn_slice_eco4/spares/views
set scan_block_report build/hn_slice_eco4/cts/reports/scan_chains.txt

# Placement, the tree, routing and the ECO stage time with coupling. The router's cures stay off at the top: without
# timing windows they buffer every net into the slices and every wire over them.
set grade_noise_cures 0
source tools/grade_coupling.tcl

# pins: release 1.3's, as its floorplan placed them
set pins_from_def build/erciyes_hn/floorplan/erciyes_hn.def

# constraints of each mode
set mode_sdc(func) constraints/erciyes_hn_func.sdc
set mode_sdc(shift) constraints/erciyes_hn_shift.sdc

# hold repair aims at 5 ps over the SDC's 8 ps of uncertainty under coupling, as at the slice; at 0 ps the first
# layout left 6.2 ps at FF without coupling, 1.2 ps over the goal
set hold_margin 5

# repair may resize scan flops within their kind, as at the slice
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*}

# global routing may end over the capacity cuts where every such edge has free tracks, as in the 850 MHz grade
set groute_overflow_on_free_tracks 1
