set design hn_slice
set build_dir build/hn_slice
set netlist build/hn_slice/synth/hn_slice.v
set sdc constraints/hn_slice_func.sdc
set vts {R L SL}
set macros {fakeram_256x64 fakeregfile_64x64}
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# floorplan
# The outline is derived in the floorplan: the scan netlist's cells fill 53% of the rows beside the macros and
# their 2 um halos (taps aside). It stays a multiple of 0.432 um across and 2.16 um up (the macro grid).
set utilization 0.53
set macro_halo 2.0
set bank_channel 18.0
set pin_layer M4
set tap_distance 25

# routing
set min_layer M2
set min_clock_layer M4
set max_layer M6
# Global route's capacity cuts. Over the chain table only M5 and M6 are open, and a first route with 0.15 on them
# overflowed there on M6, so they keep their whole capacity. M2 holds the pins' access and the rails' vias and M3
# the vias up from it, so their capacity is cut furthest, but M2 no more than 0.25: the channel above the table
# has no rows, and at 0.35 its west end still overflowed on M2.
set route_adjustments {M2 0.25 M3 0.20 M4 0.10 M5-M6 0.0}

# placement
set place_density 0.62

# repair after the tree: setup 10 ps beyond the SDC's 40 ps uncertainty. Hold 10 ps beyond its 8 ps: the top's
# flat timing reads a block's inner hold 4 to 6 ps worse than the block alone, and routed wires move a placement's
# estimate of a short link by a few ps more. The memories' inputs need about 50 ps of hold, which their Liberty
# gives; the margin adds nothing for them.
set setup_margin 10
set hold_margin 10

# scan: four chains on clk, stitched after placement and again in the order of the clock tree
set scan_chain_clocks {0 clk 1 clk 2 clk 3 clk}

# power grid
set m5_pitch 2.7
set m6_pitch 5.4
set macro_m5_pitch 1.35
set tracker_band 32.4
