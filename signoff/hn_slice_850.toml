include = "signoff/hn_slice_850.limits.toml"
design = "designs/hn_slice_850.json"

# 850 MHz grade of the slice (specification, 850 MHz grade): the RTL and bench with ECO 1's and ECO 4's patches
# (eco/, applied under build/), synthesized at the grade's clock, and the grade's own layout with release 1.3's
# outline and pins
[files]
synth = "build/hn_slice_850/synth/hn_slice.v"
def = "build/hn_slice_850/final/hn_slice.def"
gds = "build/hn_slice_850/final/hn_slice.gds"

# targets of the grade at the slice (specification, 850 MHz grade)
[[goal]]
figure = "setup_slack_ns"
min = 0.025

[[goal]]
figure = "hold_slack_ns"
min = 0.005

[[goal]]
figure = "power_mw"
max = 35.0

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/hn_slice_850_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hn_slice_shift.sdc"]

# port budgets of the partition at 1.176 ns (specification, 850 MHz grade): the top's flop, router or merge logic and
# up to 250 um of spine wire take 700 ps outside; the slice registers its inputs and drives its outputs from flops
# inside the rest
# fwd_ready leaves a merge flop: only the clock-to-output and the spine wire lie outside
[[timing.port]]
name = "fwd_ready*"
modes = ["func"]
input_ns = [0.0, 0.33]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.70]
output_ns = [0.0, 0.70]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# scan shift: the top passes its scan pins straight through, so the slice keeps the top's quarter period
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# scan is stitched in the layout; the functional comparison holds scan_en low and leaves the scan ports out
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan, stitched after global placement and stitched again in the clock tree's order"

# the router's request and acknowledge buses are the 96-bit request layout; the slice reads only the fields that the
# interface gives a meaning to: an ACQ's opcode and tag are ignored, and an ACK's forward ID is all that it carries
[[allow]]
what = "unread_input"
names = ["ack_data", "req_data[95]", "req_data[94]", "req_data[93]", "req_data[92]", "req_data[38]", "req_data[37]", "req_data[36]", "req_data[35]", "req_data[34]", "req_data[33]", "req_data[32]", "req_data[31]"]
reason = "fields that the interface defines as ignored on these ports"
