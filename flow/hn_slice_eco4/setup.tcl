# release 1.6 of the slice (specification, ECO 4): the slice's own settings, with its build folder, the netlist of
# the RTL with ECO 1's and ECO 4's patches, and release 1.3's outline, laid out afresh as the 850 MHz grade is
set build_dir build/hn_slice_eco4
set netlist build/hn_slice_eco4/synth/hn_slice.v

# the outline, and with it the pins and their order, stay release 1.3's, so that the die takes every release
set fixed_outline {107.568 108.0}

# placement, the tree, routing and the ECO stage time with coupling (make sets FLOW_COUPLING=1 for them), with the
# router's cures, as in the 850 MHz grade; the floorplan, the final stage and the views time without it
set grade_noise_cures 1
source tools/grade_coupling.tcl

# global route: the 850 MHz grade's cuts; M2 over the chain table's channel may end over its cut where tracks are
# free, and the routed layout must leave no router violation (the final stage's check)
set route_adjustments {M2 0.20 M3 0.20 M4 0.10 M5-M6 0.0}
set groute_overflow_on_free_tracks 1

# pins: release 1.3's, as its floorplan placed them
set pins_from_def build/hn_slice/floorplan/hn_slice.def

# constraints of each mode
set mode_sdc(func) constraints/hn_slice_func.sdc
set mode_sdc(shift) constraints/hn_slice_shift.sdc

# Hold repair aims at 5 ps over the SDC's 8 ps of uncertainty under coupling and mends only the ends that miss it. At
# 0 ps, as in the 850 MHz grade, the first layout of this netlist left hold at FF 3.9 ps without coupling, under the
# goal of 5 ps; at 1.25 ns setup keeps about 100 ps for the delay cells that the margin adds.
set hold_margin 5

# repair may resize scan flops within their kind, as in the 850 MHz grade
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*}
