# Erciyes-HN slice partition, 850 MHz grade (hn_slice_850): limits of the specification.
# They are the slice's limits with the core clock at 850 MHz; nothing else changes.
kind = "block"
kit = "asap7"
cells = 50000                      # ceiling: twice the planned 25,000 cells of one slice

[limits]
ir_drop_pct = 0.6                  # slice share: pins to cells; with the top's 1.8% it makes 2.4% at peak power (3% at 1.25 x peak)

[routing]
top_layer = "M6"                   # slices route on M1 to M6; M7 belongs to the top
top_supply_layer = "M6"            # the top joins the slice grid from M7

[power]
macro_mw.fakeram_256x64 = 2.5      # owner-table bank, peak
macro_mw.fakeregfile_64x64 = 1.5   # forward-chain table, peak

[[timing.clock]]
name = "clk"                       # core clock, 850 MHz grade
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.040]    # hold, setup

[[timing.clock]]
name = "*"                         # scan shift, 100 MHz
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.040]

[[goal]]
figure = "bench_req_per_kcycle"    # accepted requests per 1,000 cycles in the storm run: one a cycle
min = 980

[[goal]]
figure = "bench_fwd_per_kcycle"    # issued forwards per 1,000 cycles in the storm run: one a cycle
min = 980

[[goal]]
figure = "bench_fwd_latency_cycles"  # input register to output register, uncontended
max = 7

[[goal]]
figure = "die_area_um2"            # outline: 53% of the rows for the netlist with its scan flops, about 108 x 108 um
min = 11450
max = 11950
