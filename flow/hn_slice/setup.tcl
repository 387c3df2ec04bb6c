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

# placement
set place_density 0.62

# power grid
set m5_pitch 2.7
set m6_pitch 5.4
set macro_m5_pitch 1.35
set tracker_band 32.4
