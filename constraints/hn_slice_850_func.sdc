# core clock, 850 MHz grade
create_clock -name clk -period 1176 [get_ports clk]
set_clock_uncertainty -setup 40 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# functional mode
# scan_en is high only on a tester, where it gives every flop its scan input
set_case_analysis 0 [get_ports scan_en]
# test_mode is high only on a tester, where it takes the reset past its input register
set_case_analysis 0 [get_ports test_mode]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# the owner banks and the chain table have a typical view only, so they get twice the margin
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64}]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# spine ports
# a path through a slice pin is one clk period between a register of the top and one of the slice, split at the pin
# (specification, 850 MHz grade): 700 ps outside for the top's clock-to-output, its router or merge logic and up to
# 250 um of spine wire, and 476 ps inside, where the slice registers its inputs and drives its outputs from flops
set_input_delay {*}$core -max 700 [all_inputs -no_clocks]
set_input_delay {*}$core -min 0 [all_inputs -no_clocks]
set_output_delay {*}$core -max 700 [all_outputs]
set_output_delay {*}$core -min 0 [all_outputs]

# the merge drives fwd_ready straight from a flop, so outside it takes only the clock-to-output and up to 250 um of
# spine wire, which took 233 ps at release 1.3's top; the egress choice uses it in the same cycle and gets the rest
# of the period, 846 ps
set_input_delay {*}$core -max 330 [get_ports {fwd_ready[*]}]
