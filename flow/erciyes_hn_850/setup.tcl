# 850 MHz grade of the top (specification, 850 MHz grade): the top's own settings, with the grade's build folder,
# netlist and constraints, and the 850 slice's views and scan chains; the outline follows the slice's, which is
# release 1.3's
set build_dir build/erciyes_hn_850
set netlist build/erciyes_hn_850/synth/erciyes_hn.v
set sdc constraints/erciyes_hn_850_func.sdc
set block_views(hn_slice) build/hn_slice_850/views
set scan_block_report build/hn_slice_850/cts/reports/scan_chains.txt

# Placement, the tree, routing and the ECO stage time with coupling (make sets FLOW_COUPLING=1 for them). The
# router's cures stay off at the top: without timing windows they buffer every net into the slices and every wire
# over them, 4,877 buffers at release 1.0's global route (the router's repair settings).
set grade_noise_cures 0
source tools/grade_coupling.tcl

# pins: release 1.3's, as its floorplan placed them (the ECOs kept them)
set pins_from_def build/erciyes_hn/floorplan/erciyes_hn.def

# constraints of each mode, for the checks that time a mode of their own choice
set mode_sdc(func) constraints/erciyes_hn_850_func.sdc
set mode_sdc(shift) constraints/erciyes_hn_850_shift.sdc

# Hold repair aims at 3 ps over the SDC's 8 ps of uncertainty under coupling. At 0 ps, as at the 850 slice, the grade's
# layout of the release 1.6 netlist left reg_req into its first register at 4.7 ps at FF without coupling (sign-off's
# slack check), under the grade's goal of 5 ps; with the coupling-aware timer on, hold slack already holds what
# switching neighbours take from an early edge.
set hold_margin 3

# Repair may resize scan flops (SDFH, SDFL) within their kind, as at the 850 slice, whose worst path under coupling
# at global route started at an SDFHx1 driving five loads in 202 ps.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*}

# Global routing may end over the capacity cuts where every such edge has free tracks, as at the 850 slice: the
# grade's first route ended one M3 track over the cut on one gcell edge of the spine (126.0, 75.2 um).
set groute_overflow_on_free_tracks 1
