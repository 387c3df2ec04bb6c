# Erciyes-HN top level, 850 MHz grade (erciyes_hn_850): limits of the specification.
# They are the top level's limits with the core clock at 850 MHz; nothing else changes.
kind = "block"
kit = "asap7"
cells = 34000                      # ceiling: twice the planned 17,000 cells of the top level's own logic

[limits]
ir_drop_pct = 1.8                  # top share: bumps to slice pins and top cells; with the slice's 0.6% it makes 2.4% at peak power (3% at 1.25 x peak)

[routing]
top_layer = "M7"                   # the top routes to M7
top_supply_layer = "M9"            # M8 and M9 carry power only

[timing]
max_delay_ns = 1.176               # every crossing and asynchronous input is bounded by one core period

[power]
macro_mw.fakeregfile_128x64 = 1.5  # die-to-die buffer macro, peak

[[timing.clock]]
name = "clk"                       # core clock, 850 MHz grade
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.040]    # hold, setup

[[timing.clock]]
name = "reg_clk"                   # register port, 50 MHz, asynchronous to the core
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name = "jtag_tck"                  # test access port, 50 MHz, asynchronous to both
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name = "*"                         # scan shift, 100 MHz, every clock
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.040]

[[timing.port]]
name = ["mreq_*", "msnp_*", "mrsp_*"]   # mesh request in, snoop out, response out
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["dreq_*", "drsp_*"]        # die-to-die request in, response out
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]

[[timing.port]]
name = "reg_*"                     # register port, against reg_clk
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "jtag_*"                    # TAP pins: a quarter of the TCK period outside
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "*"                         # every other port in func; drivers and loads of all
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*"                         # scan shift: the tester takes a quarter of the period on each side
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[goal]]
figure = "bench_mreq_per_kcycle"   # mesh request port: one accepted a cycle in the storm run
min = 980

[[goal]]
figure = "bench_dreq_per_kcycle"   # die-to-die request port: one accepted a cycle in the storm run
min = 980

[[goal]]
figure = "die_area_um2"            # outline: four slices at 53% utilization, the spine and a 10.8 um channel, about 272 x 227 um
min = 60300
max = 63400
