set design erciyes_hn
set build_dir build/erciyes_hn
set netlist build/erciyes_hn/synth/erciyes_hn.v
set sdc constraints/erciyes_hn_func.sdc
set vts {R L SL}
set macros {hn_slice fakeregfile_128x64}
set block_views(hn_slice) build/hn_slice/views
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# floorplan
# the die follows the slice's outline: two slices and the spine across, two slices and the channel up
set spine_width 56.16
set channel 10.8
set macro_halo 2.0
set buffer_offset 10.8
set buffer_pin_shift 0.216
set buffer_pair_space 2.16
set south_pin_list build/erciyes_hn/floorplan/south_pins.txt
set tap_distance 25

# power grid
# Bump pads of 16 um on the package's 50 um array, centred on the block, VDD where column and row add up to an
# even number (see bumps.tcl). M8 and M9 straps repeat eight times in a bump pitch, at one phase to the array,
# so each pad centre lies between a VDD and a VSS strap. The spine's M5 is twice as dense as the slices' (see
# the grid plan).
set bump_pitch 50.0
set bump_pad 16.0
set bump_margin 2.0
set spine_m5_pitch 1.35
set buffer_m5_pitch 1.35
set buffer_m5_offset 2.0
set m7_width 0.544
set m7_pitch 2.7
set m7_offset 2.0
set top_strap_width 2.0
set top_strap_pitch 6.25
set strap_phase 1.562
# loads of the drop estimate at peak: each slice at its storm, each die-to-die buffer at its figure
set ir_slice_mw 45.0
set ir_buffer_mw 1.5

# routing
set min_layer M2
set min_clock_layer M4
set max_layer M7
set route_adjustments {M2 0.25 M3 0.20 M4 0.10 M5-M7 0.0}

# placement
set place_density 0.55

# clock tree and repair
# Clock wires are estimated as on M5, which the tree mostly takes, and not at the platform's 51 ohm/um.
set clock_wire_layer M5
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_buffer BUFx12f_ASAP7_75t_L
set clock_max_skew 25
set setup_margin 20
set hold_margin 10

# scan
# Chains 0 to 15 run through the slices' chains and then through a segment of the top's clk flops; 16, 17 and 19
# hold the rest of clk, and 18 the reg_clk flops. The segments make all nineteen clk chains one length, to within
# a flop, from the slice's chain lengths as its clock stage wrote them. The TAP is not scanned.
set scan_exclude {u_tap.*}
set scan_chain_clocks {0 clk 1 clk 2 clk 3 clk 4 clk 5 clk 6 clk 7 clk 8 clk 9 clk 10 clk 11 clk 12 clk 13 clk
  14 clk 15 clk 16 clk 17 clk 18 reg_clk 19 clk}
set scan_joins {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15}
set scan_block_report build/hn_slice/cts/reports/scan_chains.txt
