include = "signoff/erciyes_hn_850.limits.toml"
design = "designs/erciyes_hn_850.json"
patience = 2

# The drop is signed off with the worse of the even storm and the one-slice storm; make signoff runs the other
# with -D workload=test=onestorm (doc/grid.rst).
[vars]
workload = "test=storm"

# 850 MHz grade of the top (specification, 850 MHz grade): the RTL and bench with ECO 1's and ECO 4's patches
# (eco/, applied under build/), synthesized at the grade's clock, and the grade's own layout with release 1.3's
# outline and pins
[files]
synth = "build/erciyes_hn_850/synth/erciyes_hn.v"
def = "build/erciyes_hn_850/final/erciyes_hn.def"
gds = "build/erciyes_hn_850/final/erciyes_hn.gds"

# targets of the grade at the top, the four slices in (specification, 850 MHz grade)
[[goal]]
figure = "setup_slack_ns"
min = 0.025

[[goal]]
figure = "hold_slack_ns"
min = 0.005

[[goal]]
figure = "power_mw"
max = 172.0

[power]
workload = "$workload"
# Bumps of the package's 50 um array, six columns from x = 10.648 um and five rows from y = 13.4 um, VDD where
# column and row add up to an even number. Each 16 um pad lands on two M9 straps of its rail, given as points
# 2 um apart along them (doc/grid.rst). The list is written by flow/erciyes_hn/ir.tcl from the layout
# (build/erciyes_hn/final/ir/sources.toml); the 850 MHz grade keeps the grid and bumps of release 1.3.
sources.VDD = [
  # bump at (10.648, 13.400)
  ["M9", 15.335, 6.400],
  ["M9", 15.335, 8.400],
  ["M9", 15.335, 10.400],
  ["M9", 15.335, 12.400],
  ["M9", 15.335, 14.400],
  ["M9", 15.335, 16.400],
  ["M9", 15.335, 18.400],
  ["M9", 15.335, 20.400],
  ["M9", 9.085, 6.400],
  ["M9", 9.085, 8.400],
  ["M9", 9.085, 10.400],
  ["M9", 9.085, 12.400],
  ["M9", 9.085, 14.400],
  ["M9", 9.085, 16.400],
  ["M9", 9.085, 18.400],
  ["M9", 9.085, 20.400],
  # bump at (10.648, 113.400)
  ["M9", 15.335, 106.400],
  ["M9", 15.335, 108.400],
  ["M9", 15.335, 110.400],
  ["M9", 15.335, 112.400],
  ["M9", 15.335, 114.400],
  ["M9", 15.335, 116.400],
  ["M9", 15.335, 118.400],
  ["M9", 15.335, 120.400],
  ["M9", 9.085, 106.400],
  ["M9", 9.085, 108.400],
  ["M9", 9.085, 110.400],
  ["M9", 9.085, 112.400],
  ["M9", 9.085, 114.400],
  ["M9", 9.085, 116.400],
  ["M9", 9.085, 118.400],
  ["M9", 9.085, 120.400],
  # bump at (10.648, 213.400)
  ["M9", 15.335, 206.400],
  ["M9", 15.335, 208.400],
  ["M9", 15.335, 210.400],
  ["M9", 15.335, 212.400],
  ["M9", 15.335, 214.400],
  ["M9", 15.335, 216.400],
  ["M9", 15.335, 218.400],
  ["M9", 15.335, 220.400],
  ["M9", 9.085, 206.400],
  ["M9", 9.085, 208.400],
  ["M9", 9.085, 210.400],
  ["M9", 9.085, 212.400],
  ["M9", 9.085, 214.400],
  ["M9", 9.085, 216.400],
  ["M9", 9.085, 218.400],
  ["M9", 9.085, 220.400],
  # bump at (60.648, 63.400)
  ["M9", 65.335, 56.400],
  ["M9", 65.335, 58.400],
  ["M9", 65.335, 60.400],
  ["M9", 65.335, 62.400],
  ["M9", 65.335, 64.400],
  ["M9", 65.335, 66.400],
  ["M9", 65.335, 68.400],
  ["M9", 65.335, 70.400],
  ["M9", 59.085, 56.400],
  ["M9", 59.085, 58.400],
  ["M9", 59.085, 60.400],
  ["M9", 59.085, 62.400],
  ["M9", 59.085, 64.400],
  ["M9", 59.085, 66.400],
  ["M9", 59.085, 68.400],
  ["M9", 59.085, 70.400],
  # bump at (60.648, 163.400)
  ["M9", 65.335, 156.400],
  ["M9", 65.335, 158.400],
  ["M9", 65.335, 160.400],
  ["M9", 65.335, 162.400],
  ["M9", 65.335, 164.400],
  ["M9", 65.335, 166.400],
  ["M9", 65.335, 168.400],
  ["M9", 65.335, 170.400],
  ["M9", 59.085, 156.400],
  ["M9", 59.085, 158.400],
  ["M9", 59.085, 160.400],
  ["M9", 59.085, 162.400],
  ["M9", 59.085, 164.400],
  ["M9", 59.085, 166.400],
  ["M9", 59.085, 168.400],
  ["M9", 59.085, 170.400],
  # bump at (110.648, 13.400)
  ["M9", 115.335, 6.400],
  ["M9", 115.335, 8.400],
  ["M9", 115.335, 10.400],
  ["M9", 115.335, 12.400],
  ["M9", 115.335, 14.400],
  ["M9", 115.335, 16.400],
  ["M9", 115.335, 18.400],
  ["M9", 115.335, 20.400],
  ["M9", 109.085, 6.400],
  ["M9", 109.085, 8.400],
  ["M9", 109.085, 10.400],
  ["M9", 109.085, 12.400],
  ["M9", 109.085, 14.400],
  ["M9", 109.085, 16.400],
  ["M9", 109.085, 18.400],
  ["M9", 109.085, 20.400],
  # bump at (110.648, 113.400)
  ["M9", 115.335, 106.400],
  ["M9", 115.335, 108.400],
  ["M9", 115.335, 110.400],
  ["M9", 115.335, 112.400],
  ["M9", 115.335, 114.400],
  ["M9", 115.335, 116.400],
  ["M9", 115.335, 118.400],
  ["M9", 115.335, 120.400],
  ["M9", 109.085, 106.400],
  ["M9", 109.085, 108.400],
  ["M9", 109.085, 110.400],
  ["M9", 109.085, 112.400],
  ["M9", 109.085, 114.400],
  ["M9", 109.085, 116.400],
  ["M9", 109.085, 118.400],
  ["M9", 109.085, 120.400],
  # bump at (110.648, 213.400)
  ["M9", 115.335, 206.400],
  ["M9", 115.335, 208.400],
  ["M9", 115.335, 210.400],
  ["M9", 115.335, 212.400],
  ["M9", 115.335, 214.400],
  ["M9", 115.335, 216.400],
  ["M9", 115.335, 218.400],
  ["M9", 115.335, 220.400],
  ["M9", 109.085, 206.400],
  ["M9", 109.085, 208.400],
  ["M9", 109.085, 210.400],
  ["M9", 109.085, 212.400],
  ["M9", 109.085, 214.400],
  ["M9", 109.085, 216.400],
  ["M9", 109.085, 218.400],
  ["M9", 109.085, 220.400],
  # bump at (160.648, 63.400)
  ["M9", 165.335, 56.400],
  ["M9", 165.335, 58.400],
  ["M9", 165.335, 60.400],
  ["M9", 165.335, 62.400],
  ["M9", 165.335, 64.400],
  ["M9", 165.335, 66.400],
  ["M9", 165.335, 68.400],
  ["M9", 165.335, 70.400],
  ["M9", 159.085, 56.400],
  ["M9", 159.085, 58.400],
  ["M9", 159.085, 60.400],
  ["M9", 159.085, 62.400],
  ["M9", 159.085, 64.400],
  ["M9", 159.085, 66.400],
  ["M9", 159.085, 68.400],
  ["M9", 159.085, 70.400],
  # bump at (160.648, 163.400)
  ["M9", 165.335, 156.400],
  ["M9", 165.335, 158.400],
  ["M9", 165.335, 160.400],
  ["M9", 165.335, 162.400],
  ["M9", 165.335, 164.400],
  ["M9", 165.335, 166.400],
  ["M9", 165.335, 168.400],
  ["M9", 165.335, 170.400],
  ["M9", 159.085, 156.400],
  ["M9", 159.085, 158.400],
  ["M9", 159.085, 160.400],
  ["M9", 159.085, 162.400],
  ["M9", 159.085, 164.400],
  ["M9", 159.085, 166.400],
  ["M9", 159.085, 168.400],
  ["M9", 159.085, 170.400],
  # bump at (210.648, 13.400)
  ["M9", 215.335, 6.400],
  ["M9", 215.335, 8.400],
  ["M9", 215.335, 10.400],
  ["M9", 215.335, 12.400],
  ["M9", 215.335, 14.400],
  ["M9", 215.335, 16.400],
  ["M9", 215.335, 18.400],
  ["M9", 215.335, 20.400],
  ["M9", 209.085, 6.400],
  ["M9", 209.085, 8.400],
  ["M9", 209.085, 10.400],
  ["M9", 209.085, 12.400],
  ["M9", 209.085, 14.400],
  ["M9", 209.085, 16.400],
  ["M9", 209.085, 18.400],
  ["M9", 209.085, 20.400],
  # bump at (210.648, 113.400)
  ["M9", 215.335, 106.400],
  ["M9", 215.335, 108.400],
  ["M9", 215.335, 110.400],
  ["M9", 215.335, 112.400],
  ["M9", 215.335, 114.400],
  ["M9", 215.335, 116.400],
  ["M9", 215.335, 118.400],
  ["M9", 215.335, 120.400],
  ["M9", 209.085, 106.400],
  ["M9", 209.085, 108.400],
  ["M9", 209.085, 110.400],
  ["M9", 209.085, 112.400],
  ["M9", 209.085, 114.400],
  ["M9", 209.085, 116.400],
  ["M9", 209.085, 118.400],
  ["M9", 209.085, 120.400],
  # bump at (210.648, 213.400)
  ["M9", 215.335, 206.400],
  ["M9", 215.335, 208.400],
  ["M9", 215.335, 210.400],
  ["M9", 215.335, 212.400],
  ["M9", 215.335, 214.400],
  ["M9", 215.335, 216.400],
  ["M9", 215.335, 218.400],
  ["M9", 215.335, 220.400],
  ["M9", 209.085, 206.400],
  ["M9", 209.085, 208.400],
  ["M9", 209.085, 210.400],
  ["M9", 209.085, 212.400],
  ["M9", 209.085, 214.400],
  ["M9", 209.085, 216.400],
  ["M9", 209.085, 218.400],
  ["M9", 209.085, 220.400],
  # bump at (260.648, 63.400)
  ["M9", 265.335, 56.400],
  ["M9", 265.335, 58.400],
  ["M9", 265.335, 60.400],
  ["M9", 265.335, 62.400],
  ["M9", 265.335, 64.400],
  ["M9", 265.335, 66.400],
  ["M9", 265.335, 68.400],
  ["M9", 265.335, 70.400],
  ["M9", 259.085, 56.400],
  ["M9", 259.085, 58.400],
  ["M9", 259.085, 60.400],
  ["M9", 259.085, 62.400],
  ["M9", 259.085, 64.400],
  ["M9", 259.085, 66.400],
  ["M9", 259.085, 68.400],
  ["M9", 259.085, 70.400],
  # bump at (260.648, 163.400)
  ["M9", 265.335, 156.400],
  ["M9", 265.335, 158.400],
  ["M9", 265.335, 160.400],
  ["M9", 265.335, 162.400],
  ["M9", 265.335, 164.400],
  ["M9", 265.335, 166.400],
  ["M9", 265.335, 168.400],
  ["M9", 265.335, 170.400],
  ["M9", 259.085, 156.400],
  ["M9", 259.085, 158.400],
  ["M9", 259.085, 160.400],
  ["M9", 259.085, 162.400],
  ["M9", 259.085, 164.400],
  ["M9", 259.085, 166.400],
  ["M9", 259.085, 168.400],
  ["M9", 259.085, 170.400],
]
sources.VSS = [
  # bump at (10.648, 63.400)
  ["M9", 12.210, 56.400],
  ["M9", 12.210, 58.400],
  ["M9", 12.210, 60.400],
  ["M9", 12.210, 62.400],
  ["M9", 12.210, 64.400],
  ["M9", 12.210, 66.400],
  ["M9", 12.210, 68.400],
  ["M9", 12.210, 70.400],
  ["M9", 5.960, 56.400],
  ["M9", 5.960, 58.400],
  ["M9", 5.960, 60.400],
  ["M9", 5.960, 62.400],
  ["M9", 5.960, 64.400],
  ["M9", 5.960, 66.400],
  ["M9", 5.960, 68.400],
  ["M9", 5.960, 70.400],
  # bump at (10.648, 163.400)
  ["M9", 12.210, 156.400],
  ["M9", 12.210, 158.400],
  ["M9", 12.210, 160.400],
  ["M9", 12.210, 162.400],
  ["M9", 12.210, 164.400],
  ["M9", 12.210, 166.400],
  ["M9", 12.210, 168.400],
  ["M9", 12.210, 170.400],
  ["M9", 5.960, 156.400],
  ["M9", 5.960, 158.400],
  ["M9", 5.960, 160.400],
  ["M9", 5.960, 162.400],
  ["M9", 5.960, 164.400],
  ["M9", 5.960, 166.400],
  ["M9", 5.960, 168.400],
  ["M9", 5.960, 170.400],
  # bump at (60.648, 13.400)
  ["M9", 62.210, 6.400],
  ["M9", 62.210, 8.400],
  ["M9", 62.210, 10.400],
  ["M9", 62.210, 12.400],
  ["M9", 62.210, 14.400],
  ["M9", 62.210, 16.400],
  ["M9", 62.210, 18.400],
  ["M9", 62.210, 20.400],
  ["M9", 55.960, 6.400],
  ["M9", 55.960, 8.400],
  ["M9", 55.960, 10.400],
  ["M9", 55.960, 12.400],
  ["M9", 55.960, 14.400],
  ["M9", 55.960, 16.400],
  ["M9", 55.960, 18.400],
  ["M9", 55.960, 20.400],
  # bump at (60.648, 113.400)
  ["M9", 62.210, 106.400],
  ["M9", 62.210, 108.400],
  ["M9", 62.210, 110.400],
  ["M9", 62.210, 112.400],
  ["M9", 62.210, 114.400],
  ["M9", 62.210, 116.400],
  ["M9", 62.210, 118.400],
  ["M9", 62.210, 120.400],
  ["M9", 55.960, 106.400],
  ["M9", 55.960, 108.400],
  ["M9", 55.960, 110.400],
  ["M9", 55.960, 112.400],
  ["M9", 55.960, 114.400],
  ["M9", 55.960, 116.400],
  ["M9", 55.960, 118.400],
  ["M9", 55.960, 120.400],
  # bump at (60.648, 213.400)
  ["M9", 62.210, 206.400],
  ["M9", 62.210, 208.400],
  ["M9", 62.210, 210.400],
  ["M9", 62.210, 212.400],
  ["M9", 62.210, 214.400],
  ["M9", 62.210, 216.400],
  ["M9", 62.210, 218.400],
  ["M9", 62.210, 220.400],
  ["M9", 55.960, 206.400],
  ["M9", 55.960, 208.400],
  ["M9", 55.960, 210.400],
  ["M9", 55.960, 212.400],
  ["M9", 55.960, 214.400],
  ["M9", 55.960, 216.400],
  ["M9", 55.960, 218.400],
  ["M9", 55.960, 220.400],
  # bump at (110.648, 63.400)
  ["M9", 112.210, 56.400],
  ["M9", 112.210, 58.400],
  ["M9", 112.210, 60.400],
  ["M9", 112.210, 62.400],
  ["M9", 112.210, 64.400],
  ["M9", 112.210, 66.400],
  ["M9", 112.210, 68.400],
  ["M9", 112.210, 70.400],
  ["M9", 105.960, 56.400],
  ["M9", 105.960, 58.400],
  ["M9", 105.960, 60.400],
  ["M9", 105.960, 62.400],
  ["M9", 105.960, 64.400],
  ["M9", 105.960, 66.400],
  ["M9", 105.960, 68.400],
  ["M9", 105.960, 70.400],
  # bump at (110.648, 163.400)
  ["M9", 112.210, 156.400],
  ["M9", 112.210, 158.400],
  ["M9", 112.210, 160.400],
  ["M9", 112.210, 162.400],
  ["M9", 112.210, 164.400],
  ["M9", 112.210, 166.400],
  ["M9", 112.210, 168.400],
  ["M9", 112.210, 170.400],
  ["M9", 105.960, 156.400],
  ["M9", 105.960, 158.400],
  ["M9", 105.960, 160.400],
  ["M9", 105.960, 162.400],
  ["M9", 105.960, 164.400],
  ["M9", 105.960, 166.400],
  ["M9", 105.960, 168.400],
  ["M9", 105.960, 170.400],
  # bump at (160.648, 13.400)
  ["M9", 162.210, 6.400],
  ["M9", 162.210, 8.400],
  ["M9", 162.210, 10.400],
  ["M9", 162.210, 12.400],
  ["M9", 162.210, 14.400],
  ["M9", 162.210, 16.400],
  ["M9", 162.210, 18.400],
  ["M9", 162.210, 20.400],
  ["M9", 155.960, 6.400],
  ["M9", 155.960, 8.400],
  ["M9", 155.960, 10.400],
  ["M9", 155.960, 12.400],
  ["M9", 155.960, 14.400],
  ["M9", 155.960, 16.400],
  ["M9", 155.960, 18.400],
  ["M9", 155.960, 20.400],
  # bump at (160.648, 113.400)
  ["M9", 162.210, 106.400],
  ["M9", 162.210, 108.400],
  ["M9", 162.210, 110.400],
  ["M9", 162.210, 112.400],
  ["M9", 162.210, 114.400],
  ["M9", 162.210, 116.400],
  ["M9", 162.210, 118.400],
  ["M9", 162.210, 120.400],
  ["M9", 155.960, 106.400],
  ["M9", 155.960, 108.400],
  ["M9", 155.960, 110.400],
  ["M9", 155.960, 112.400],
  ["M9", 155.960, 114.400],
  ["M9", 155.960, 116.400],
  ["M9", 155.960, 118.400],
  ["M9", 155.960, 120.400],
  # bump at (160.648, 213.400)
  ["M9", 162.210, 206.400],
  ["M9", 162.210, 208.400],
  ["M9", 162.210, 210.400],
  ["M9", 162.210, 212.400],
  ["M9", 162.210, 214.400],
  ["M9", 162.210, 216.400],
  ["M9", 162.210, 218.400],
  ["M9", 162.210, 220.400],
  ["M9", 155.960, 206.400],
  ["M9", 155.960, 208.400],
  ["M9", 155.960, 210.400],
  ["M9", 155.960, 212.400],
  ["M9", 155.960, 214.400],
  ["M9", 155.960, 216.400],
  ["M9", 155.960, 218.400],
  ["M9", 155.960, 220.400],
  # bump at (210.648, 63.400)
  ["M9", 212.210, 56.400],
  ["M9", 212.210, 58.400],
  ["M9", 212.210, 60.400],
  ["M9", 212.210, 62.400],
  ["M9", 212.210, 64.400],
  ["M9", 212.210, 66.400],
  ["M9", 212.210, 68.400],
  ["M9", 212.210, 70.400],
  ["M9", 205.960, 56.400],
  ["M9", 205.960, 58.400],
  ["M9", 205.960, 60.400],
  ["M9", 205.960, 62.400],
  ["M9", 205.960, 64.400],
  ["M9", 205.960, 66.400],
  ["M9", 205.960, 68.400],
  ["M9", 205.960, 70.400],
  # bump at (210.648, 163.400)
  ["M9", 212.210, 156.400],
  ["M9", 212.210, 158.400],
  ["M9", 212.210, 160.400],
  ["M9", 212.210, 162.400],
  ["M9", 212.210, 164.400],
  ["M9", 212.210, 166.400],
  ["M9", 212.210, 168.400],
  ["M9", 212.210, 170.400],
  ["M9", 205.960, 156.400],
  ["M9", 205.960, 158.400],
  ["M9", 205.960, 160.400],
  ["M9", 205.960, 162.400],
  ["M9", 205.960, 164.400],
  ["M9", 205.960, 166.400],
  ["M9", 205.960, 168.400],
  ["M9", 205.960, 170.400],
  # bump at (260.648, 13.400)
  ["M9", 262.210, 6.400],
  ["M9", 262.210, 8.400],
  ["M9", 262.210, 10.400],
  ["M9", 262.210, 12.400],
  ["M9", 262.210, 14.400],
  ["M9", 262.210, 16.400],
  ["M9", 262.210, 18.400],
  ["M9", 262.210, 20.400],
  ["M9", 255.960, 6.400],
  ["M9", 255.960, 8.400],
  ["M9", 255.960, 10.400],
  ["M9", 255.960, 12.400],
  ["M9", 255.960, 14.400],
  ["M9", 255.960, 16.400],
  ["M9", 255.960, 18.400],
  ["M9", 255.960, 20.400],
  # bump at (260.648, 113.400)
  ["M9", 262.210, 106.400],
  ["M9", 262.210, 108.400],
  ["M9", 262.210, 110.400],
  ["M9", 262.210, 112.400],
  ["M9", 262.210, 114.400],
  ["M9", 262.210, 116.400],
  ["M9", 262.210, 118.400],
  ["M9", 262.210, 120.400],
  ["M9", 255.960, 106.400],
  ["M9", 255.960, 108.400],
  ["M9", 255.960, 110.400],
  ["M9", 255.960, 112.400],
  ["M9", 255.960, 114.400],
  ["M9", 255.960, 116.400],
  ["M9", 255.960, 118.400],
  ["M9", 255.960, 120.400],
  # bump at (260.648, 213.400)
  ["M9", 262.210, 206.400],
  ["M9", 262.210, 208.400],
  ["M9", 262.210, 210.400],
  ["M9", 262.210, 212.400],
  ["M9", 262.210, 214.400],
  ["M9", 262.210, 216.400],
  ["M9", 262.210, 218.400],
  ["M9", 262.210, 220.400],
  ["M9", 255.960, 206.400],
  ["M9", 255.960, 208.400],
  ["M9", 255.960, 210.400],
  ["M9", 255.960, 212.400],
  ["M9", 255.960, 214.400],
  ["M9", 255.960, 216.400],
  ["M9", 255.960, 218.400],
  ["M9", 255.960, 220.400],
]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

# the ECO's copy of the buffer model, which can also corrupt marked words for the parity run
[[macro]]
name = "fakeregfile_128x64"
model = ["build/eco4/src/models/fakeregfile_128x64.v"]

# the 850 slice's views from its own layout; its abstract is release 1.3's (specification, 850 MHz grade)
[[macro]]
name = "hn_slice"
lef = "build/hn_slice_850/views/hn_slice.lef"
gds = "build/hn_slice_850/final/hn_slice.gds"
lib = { slow = "build/hn_slice_850/views/hn_slice_slow.lib", fast = "build/hn_slice_850/views/hn_slice_fast.lib", typical = "build/hn_slice_850/views/hn_slice_typical.lib" }

[[mode]]
name = "func"
sdc = ["constraints/erciyes_hn_850_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/erciyes_hn_850_shift.sdc"]

# scan is stitched in the layout; the functional comparison holds scan_en low and leaves the scan ports out
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan, stitched after global placement and stitched again in the clock tree's order"

# no register is wider than eight writable bits; a write to a counter clears it whatever the data
[[allow]]
what = "unread_input"
names = ["reg_wdata[31]", "reg_wdata[30]", "reg_wdata[29]", "reg_wdata[28]", "reg_wdata[27]", "reg_wdata[26]", "reg_wdata[25]", "reg_wdata[24]", "reg_wdata[23]", "reg_wdata[22]", "reg_wdata[21]", "reg_wdata[20]", "reg_wdata[19]", "reg_wdata[18]", "reg_wdata[17]", "reg_wdata[16]", "reg_wdata[15]", "reg_wdata[14]", "reg_wdata[13]", "reg_wdata[12]", "reg_wdata[11]", "reg_wdata[10]", "reg_wdata[9]", "reg_wdata[8]"]
reason = "write data bits above every register's width are ignored, as the interface states"

# crossings of the register port, the memory test and the resets (doc/spec.rst, Crossings)
[[crossing]]
scheme = "synchroniser"
from = ["u_csr.req_q", "u_csr.ack_c", "u_reg_rst_sync.q", "u_mbist.done", "u_mbist.request_seen", "u_tap.mbist_request"]
reason = "the register request and acknowledge levels, the register port's reset for the core side of the bridge, and the memory test's start, seen and done levels, each through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_rst_sync.meta"]
reason = "the core reset pin enters its two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["jtag_trst_n"]
reason = "the TAP reset asserts the TAP's reset synchronizer at once and is released on jtag_tck"

[[crossing]]
scheme = "other"
from = ["reg_rst_n"]
reason = "the register port reset enters its reg_clk synchronizer and the bridge's clk synchronizer; it also reaches the bridge's reg_clk flops as a synchronous reset through the test-mode multiplexer beside its synchronizer, which selects the synchronizer whenever test_mode is low"

# these pins carry no input delay, since a reg_clk budget of 10 ns could never meet the one-period bound into clk,
# so the checker sees them as asynchronous and can't tie them to the reg_clk request's synchronizer
[[crossing]]
scheme = "other"
from = ["reg_we", "reg_addr", "reg_wdata"]
reason = "held by the four-phase protocol until reg_ack rises; captured through a clock gate that the synchronized request enables"

[[crossing]]
scheme = "qualified"
from = ["u_csr.rdata_c"]
reason = "held in clk while the acknowledge is high; reg_rdata loads on the rising edge of the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_mbist.fail"]
reason = "the fail bits are final before done rises, and the TAP samples them on the rising edge of the synchronized done"
