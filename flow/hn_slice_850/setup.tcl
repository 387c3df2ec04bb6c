# 850 MHz grade of the slice (specification, 850 MHz grade): the slice's own settings, with the grade's build
# folder, netlist and constraints, release 1.3's outline, and the coupling-aware timer at the layout stages
set build_dir build/hn_slice_850
set netlist build/hn_slice_850/synth/hn_slice.v
set sdc constraints/hn_slice_850_func.sdc

# the outline, and with it the pins and their order, stay release 1.3's, so that the die takes either grade
set fixed_outline {107.568 108.0}

# Placement, the tree, routing and the ECO stage time with coupling (make sets FLOW_COUPLING=1 for them), with the
# router's cures of nets that switching neighbours could throw, as the run record Coupling cures trial measured
# on this slice; the floorplan, the final stage and the views time without coupling, as sign-off does.
set grade_noise_cures 1
source tools/grade_coupling.tcl

# Global route: the chain table blocks M2 to M4 over 28 um of the north edge, and the rowless channel above it
# carries the east-west wires of the logic above the owner banks. There the grade's routes ended one track over
# M2's capacity cut on one to eight gcell edges, at cuts of 0.25 (with pins of the pin placer's own), 0.20 and 0.15
# (with the release's pins), each time with free tracks left on every such edge; freeing M2 in the channel alone
# drew more wires in and overflowed 171 edges. M2 keeps a cut of 0.20, global routing may end over the cuts where
# tracks are free, and the routed layout must leave no router violation (the final stage's check).
set route_adjustments {M2 0.20 M3 0.20 M4 0.10 M5-M6 0.0}
set groute_overflow_on_free_tracks 1

# pins: release 1.3's, as its floorplan placed them (the ECOs kept them); the grade's netlist would lead the pin
# placer to other places within the same order
set pins_from_def build/hn_slice/floorplan/hn_slice.def

# constraints of each mode, for the checks that time a mode of their own choice
set mode_sdc(func) constraints/hn_slice_850_func.sdc
set mode_sdc(shift) constraints/hn_slice_shift.sdc

# Hold repair aims at 0 ps over the SDC's 8 ps of uncertainty, not 10, and mends only the ends that miss it
# (tools/grade_coupling.tcl): with the coupling-aware timer on, hold slack already holds what switching neighbours
# take from an early edge, and the ECO stage keeps its own 2 ps. At margins of 10, 5 and 0 ps, padding the ends
# that met hold as well, the grade's global-route stage put 416, 431 and 399 delay cells in, one of them (up to
# 115 ps) on the chain table's read enable, whose setup path then missed by 79, 79 and 44 ps under coupling.
# Release 1.2 read hold at FF 15 ps lower with coupling than without (+8.6 and -7.0 ps), so coupled hold at 0 ps
# leaves sign-off's goal of +5 ps without coupling.
set hold_margin 0

# Repair may resize scan flops (SDFH, SDFL) within their kind: at the grade's global route the worst path under
# coupling started at u_clp.tail[1][1], an SDFHx1 whose output drove five loads in 202 ps. Release 1.3 barred them
# to keep every scan flop as the swap left it, which its ECO 2 had to keep as well.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*}
