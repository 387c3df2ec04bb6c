# clocks
create_clock -name clk -period 1250 [get_ports clk]
create_clock -name reg_clk -period 20000 [get_ports reg_clk]
create_clock -name jtag_tck -period 20000 [get_ports jtag_tck]
set_clock_uncertainty -setup 40 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# functional mode
# scan_en is high only on a tester, where it gives every flop its scan input
set_case_analysis 0 [get_ports scan_en]
# test_mode is high only on a tester, where it takes the resets past their synchronizers
set_case_analysis 0 [get_ports test_mode]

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

# mesh channels
set mesh_in [get_ports -filter "direction == input" {mreq_* msnp_* mrsp_*}]
set mesh_out [get_ports -filter "direction == output" {mreq_* msnp_* mrsp_*}]
set_input_delay {*}$core -max 500 $mesh_in
set_input_delay {*}$core -min 0 $mesh_in
set_output_delay {*}$core -max 500 $mesh_out
set_output_delay {*}$core -min 0 $mesh_out

# die-to-die channels
set link_in [get_ports -filter "direction == input" {dreq_* drsp_*}]
set link_out [get_ports -filter "direction == output" {dreq_* drsp_*}]
set_input_delay {*}$core -max 625 $link_in
set_input_delay {*}$core -min 0 $link_in
set_output_delay {*}$core -max 625 $link_out
set_output_delay {*}$core -min 0 $link_out

# register port
set_input_delay {*}$register_port -max 10000 [get_ports reg_req]
set_input_delay {*}$register_port -min 0 [get_ports reg_req]
set_output_delay {*}$register_port -max 10000 [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$register_port -min 0 [get_ports {reg_ack reg_rdata*}]
# write flag, address and data are held by the handshake and captured on clk after the request has crossed
set_max_delay 1250 -ignore_clock_latency -from [get_ports {reg_we reg_addr* reg_wdata*}]
# held register words are captured long after they settle, so they have no hold check
set_false_path -hold -from [get_ports {reg_we reg_addr* reg_wdata*}]

# test access port
# jtag_tdo leaves a falling-edge flop, so it keeps half a period less inside
set_input_delay {*}$tap -max 5000 [get_ports {jtag_tms jtag_tdi}]
set_input_delay {*}$tap -min 0 [get_ports {jtag_tms jtag_tdi}]
set_output_delay {*}$tap -max 5000 [get_ports jtag_tdo]
set_output_delay {*}$tap -min 0 [get_ports jtag_tdo]

# scan pins
# chain 18 runs through the register port logic, the others on clk
set core_scan_in [get_ports -filter "direction == input" {test_mode scan_en scan_in[*]}]
set core_scan_out [get_ports scan_out[*]]
set core_scan_in [delete_from_list $core_scan_in [get_ports {scan_in[18]}]]
set core_scan_out [delete_from_list $core_scan_out [get_ports {scan_out[18]}]]
set_input_delay {*}$core -max 500 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 500 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$register_port -max 500 [get_ports {scan_in[18]}]
set_input_delay {*}$register_port -min 0 [get_ports {scan_in[18]}]
set_output_delay {*}$register_port -max 500 [get_ports {scan_out[18]}]
set_output_delay {*}$register_port -min 0 [get_ports {scan_out[18]}]

# asynchronous resets
# every reset pin enters through a synchronizer, so it is bounded like a crossing
set_max_delay 1250 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n jtag_trst_n}]
# a reset synchronizer takes the release at any time, so the reset pins have no hold check
set_false_path -hold -from [get_ports {rst_n reg_rst_n jtag_trst_n}]

# crossings
# register request and acknowledge cross by synchronizers, with the words they qualify held until sampled
set_max_delay 1250 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
# register request synchronizer and held words take any hold time
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
# register acknowledge and held read data reach reg_clk within one core period
set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
# register acknowledge synchronizer and held read data take any hold time
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
# memory test start: a request level held until the clk side's seen level returns, two-flop synchronizer each way
set_max_delay 1250 -ignore_clock_latency -from [get_clocks jtag_tck] -to [get_clocks clk]
# memory test start synchronizer takes any hold time
set_false_path -hold -from [get_clocks jtag_tck] -to [get_clocks clk]
# memory test done crosses by a synchronizer, with fail bits stable before it rises
set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks jtag_tck]
# memory test done synchronizer and stable fail bits take any hold time
set_false_path -hold -from [get_clocks clk] -to [get_clocks jtag_tck]
