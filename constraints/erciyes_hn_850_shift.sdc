# shift clocks; crossings bounded by the 850 MHz grade's core period
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
create_clock -name jtag_tck -period 10000 [get_ports jtag_tck]
set_clock_uncertainty -setup 40 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# shift mode
# scan_en gives every flop its scan input and holds the clock gates open
set_case_analysis 1 [get_ports scan_en]
# test_mode takes the resets past their synchronizers, to the tester
set_case_analysis 1 [get_ports test_mode]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# the die-to-die buffers have a typical view only, so they get twice the margin
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set register_port [at_mean_arrival reg_clk]
set tap [at_mean_arrival jtag_tck]

# tester ports
# the tester keeps a quarter of the shift period on each side of every port, against the clock of its logic
set core_in [get_ports -filter "direction == input" {mreq_* msnp_* mrsp_* dreq_* drsp_* test_mode scan_en scan_in[*]}]
set core_out [get_ports -filter "direction == output" {mreq_* msnp_* mrsp_* dreq_* drsp_* scan_out[*]}]
set core_in [delete_from_list $core_in [get_ports {scan_in[18]}]]
set core_out [delete_from_list $core_out [get_ports {scan_out[18]}]]
set_input_delay {*}$core -max 2500 $core_in
set_input_delay {*}$core -min 0 $core_in
set_output_delay {*}$core -max 2500 $core_out
set_output_delay {*}$core -min 0 $core_out

# register port and chain 18
set reg_in [get_ports {reg_req scan_in[18]}]
set reg_out [get_ports {reg_ack reg_rdata* scan_out[18]}]
set_input_delay {*}$register_port -max 2500 $reg_in
set_input_delay {*}$register_port -min 0 $reg_in
set_output_delay {*}$register_port -max 2500 $reg_out
set_output_delay {*}$register_port -min 0 $reg_out
# write flag, address and data are held by the handshake and captured on clk after the request has crossed
set_max_delay 1176 -ignore_clock_latency -from [get_ports {reg_we reg_addr* reg_wdata*}]
# held register words are captured long after they settle, so they have no hold check
set_false_path -hold -from [get_ports {reg_we reg_addr* reg_wdata*}]

# test access port
set_input_delay {*}$tap -max 2500 [get_ports {jtag_tms jtag_tdi}]
set_input_delay {*}$tap -min 0 [get_ports {jtag_tms jtag_tdi}]
set_output_delay {*}$tap -max 2500 [get_ports jtag_tdo]
set_output_delay {*}$tap -min 0 [get_ports jtag_tdo]

# asynchronous resets
# every reset pin enters through a synchronizer, so it is bounded like a crossing
set_max_delay 1176 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n jtag_trst_n}]
# a reset synchronizer takes the release at any time, so the reset pins have no hold check
set_false_path -hold -from [get_ports {rst_n reg_rst_n jtag_trst_n}]

# crossings
# register request and acknowledge cross by synchronizers, with the words they qualify held until sampled
set_max_delay 1176 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
# register request synchronizer and held words take any hold time
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
# register acknowledge and held read data reach reg_clk within one core period
set_max_delay 1176 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
# register acknowledge synchronizer and held read data take any hold time
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
# memory test start: a request level held until the clk side's seen level returns, two-flop synchronizer each way
set_max_delay 1176 -ignore_clock_latency -from [get_clocks jtag_tck] -to [get_clocks clk]
# memory test start synchronizer takes any hold time
set_false_path -hold -from [get_clocks jtag_tck] -to [get_clocks clk]
# memory test done crosses by a synchronizer, with fail bits stable before it rises
set_max_delay 1176 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks jtag_tck]
# memory test done synchronizer and stable fail bits take any hold time
set_false_path -hold -from [get_clocks clk] -to [get_clocks jtag_tck]
