Power grid plan
===============

Supply enters the top level of Erciyes-HN from the package's 50 um bump array, VDD and VSS alternating. M9 and M8
carry the two rails only, M7 carries straps and the top's signals, and the slices are joined from M7 to the M6
straps that are their supply pins. Inside a slice, M5 and M6 straps feed the M1 and M2 rails. The scripts are
``flow/erciyes_hn/floorplan.tcl`` and ``flow/hn_slice/floorplan.tcl`` with the values of each level's
``setup.tcl``, and the bump array and the strap offsets are computed from the die by ``flow/erciyes_hn/bumps.tcl``.
The drop is signed off by each level's ir check, with the bumps below as ``[power] sources`` at the top, and
estimated by ``flow/erciyes_hn/ir.tcl``.

Budget
------

The specification allows 3% static drop at 1.25 times peak power, which is 2.4% at peak. The two levels' drops
add, so the top is held to 1.8% (12.6 mV of the 0.7 V typical supply, from the bumps to the slices' pins and the
top's cells) and the slice to 0.6% (from its pins to its cells). ``scripts/ir_budget.py`` (``make ir-budget``)
adds the top's drop at each slice's pins to the slice's own drop from the two sign-off runs and holds the sum to
2.4% at peak and 3% at 1.25 times peak. Static drop scales with the load, so 1.25 times peak multiplies every
figure by 1.25.

Peak load is a conflict-free request storm. Two workloads give it:

* the even storm (top testbench run ``storm``): both request ports accept a message every cycle, spread over the four
  slices by the hash, so each slice takes about a quarter of its peak request rate;
* the one-slice storm (top run ``onestorm``): every request hashes to one slice, which then runs at its own peak
  while the other three idle.

A slice's own drop is judged with the slice storm (slice run ``storm``: one ``ACQ`` and one ``ACK`` every cycle),
which is its peak. At the top, sign-off counts each slice at the power of its own sign-off run (31.7 mW), whatever
the top's workload, so both top workloads load every slice at its peak; the top's workload sets only the top's own
cells and the die-to-die buffers. The top is signed off with the worse of the two, and ``make signoff`` runs the
other as well. The vectorless estimate below loads one slice at a time at its peak and the others at their clock
and leakage power, which shows where a single busy slice sits worst on the grid.

.. list-table:: Peak load of the estimate
   :header-rows: 1

   * - load
     - count
     - each
     - total
   * - slice at its storm (cells and its five memories)
     - 4
     - 45 mW
     - 180 mW
   * - slice idle (clock tree and leakage, one-slice storm only)
     -
     - 3 mW
     -
   * - ``fakeregfile_128x64``, Liberty power and the specification's 1.5 mW
     - 4
     - 5.95 mW
     - 23.8 mW
   * - top cells, vectorless at an input activity of 0.2
     -
     -
     - 17.1 mW
   * - total, even storm
     -
     -
     - 221 mW, 316 mA a rail

The slice's 45 mW lies above its sign-off power (31.7 mW, of which 25.1 mW are its memories at their Liberty power
and the specification's figures), so the estimate is the harder of the two. The top cells' 17.1 mW is the
vectorless figure of the release 1.1 layout (18.1 mW on release 1.0's, whose top had 12,000 cells more). The
memories have typical views only, so every figure in this plan rests on estimates.

Bumps
-----

The block holds every pad of the array that lies 2 um or more inside its die, centred: six columns and five rows
of 16 um pads on the 271.296 x 226.8 um outline. Column ``i`` stands at x = 10.648 + 50 i um and row ``j`` at
y = 13.4 + 50 j um from the block origin. A pad carries VDD where i + j is even, which gives 15 pads to each rail.

.. list-table::
   :header-rows: 1

   * - row (y, um)
     - x = 10.648
     - 60.648
     - 110.648
     - 160.648
     - 210.648
     - 260.648
   * - 213.4
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
   * - 163.4
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
   * - 113.4
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
   * - 63.4
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
   * - 13.4
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS

The die-to-die buffers stand at the south end of the spine, around x = 136 um, between the pads of both rails at
x = 110.6 and 160.6 um. A centred array of five columns would put a VDD pad over them and the nearest VSS pads 50 um
away, which read 2.55% of VSS drop on the first outline (run record Top power grid from the bumps).

Sign-off feeds a rail only at its pads. M9 is thin (0.4 ohm a square), so a pad is not one point: each pad lands
on the two M9 straps of its rail that lie wholly under it, and ``[power] sources`` gives points 2 um apart along
each, 16 a pad and 240 a rail. ``ir.tcl`` writes the list from the layout (``build/erciyes_hn/final/ir/
sources.toml``), and the top's sign-off configuration holds a copy of it.

Straps
------

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - width (um)
     - pitch of a rail (um)
     - share of the area, each rail
     - sheet resistance, each rail
     - where
   * - M9
     - vertical
     - 2.0
     - 6.25
     - 32%
     - 1.25 ohm
     - whole block
   * - M8
     - horizontal
     - 2.0
     - 6.25
     - 32%
     - 1.25 ohm
     - whole block
   * - M7
     - vertical
     - 0.544
     - 2.7
     - 20%
     - 2.0 ohm
     - whole block
   * - M6
     - horizontal
     - 0.288
     - 5.4
     - 5.3%
     - 7.2 ohm
     - spine, and in each slice (its supply pins)
   * - M5
     - vertical
     - 0.12
     - 1.35 (spine, over the die-to-die buffers, and in the slice's bank channel and tracker band); 2.7 elsewhere
       in the slice
     - 8.9%, 4.4%
     - 5.2 ohm, 10.4 ohm
     - spine and slices
   * - M5 over a memory
     - vertical
     - 0.12
     - 1.35
     - 8.9%
     -
     - owner banks, chain tables and die-to-die buffers, across their M4 rails
   * - M1, M2
     - horizontal
     - 0.018
     - 0.54
     - rails
     -
     - every row

M8 and M9 straps are 2 um wide, the widest M8 allows, with 1.125 um between the rails. Their pitch divides the bump
pitch eight times, and their offsets keep one phase to the array (the first bump's centre plus 1.562 um, modulo
the 6.25 um pitch: 2.464 um on M8 and 5.96 um on M9 for this outline), so every pad covers the same straps, two of
each rail. M7 straps are the widest of its width table and stand a pair every 2.7 um, which leaves about half of the
M7 tracks to the top's signals over the slices. The spine repeats the slices' M6 pattern, so that M7 crossings land
on both alike, and has M5 twice as dense as most of the slice, because single strong cells in the spine had drops of
several mV at 2.7 um. In the slice, the bank channel and the tracker band switch hardest, so M5 there has the
denser pitch too.

Cuts follow the kit's spacing rules rather than pdngen's default arrays: V6 and V7 at a cut pitch of 0.078 um (a
0.288 x 0.544 um crossing holds 4 x 7 cuts, 0.29 ohm; a 2 x 0.544 um one 26 x 7 cuts, 0.045 ohm) and V8 at
0.114 um (17 x 18 cuts on a 2 x 2 um crossing, 0.021 ohm).

Derivation
----------

Each rail's 15 pads feed about 4,100 um2 each, so a pad carries about 21 mA at the estimate's peak. In a sheet of
resistance R fed at a disc of radius r0, a uniform load over a disc of radius R draws a drop of about
I R / (2 pi) (ln(R / r0) - 1/2). M8 alone spreads current across and M9 with M7 along the columns; with 1.25
ohm a square across, 0.77 along, R = 36 um and r0 = 9 um (a 16 um pad), the drop is about 2.9 mV, 0.41% of the
supply. The path below M8 adds little on average: a slice draws 64 mA over about 750 M6-to-M7 crossings (0.03 mV
each) and a spine row's rail is fed every 1.35 um. The drop therefore gathers where current is concentrated
and far from a pad of its rail. The four die-to-die buffers draw 24 mW in a 17 x 70 um stack, about five times
the slices' density, and they set the worst drop of the top.

Results
-------

Two analyses give the drop. Sign-off's ir check, on the final layout with the power of a simulated workload, is the
figure that is signed off. The vectorless estimate (``make ir-erciyes_hn`` and ``make ir-onestorm-erciyes_hn``)
loads the top with the peak figures above and shows where a busy slice sits worst. It is harder than sign-off, since
it takes 45 mW a slice against their 31.7 mW and every top input at an activity of 0.2. Each figure is the worst
instance drop as a share of 0.7 V, and slice figures at the top are the drop at that slice's pins. The sign-off
figures are those of release 1.3, the layouts after ECO 2, from the whole sign-off runs of the release build and the
one-slice storm run of its ``make signoff`` (run record Release 1.3). ECO 2 changes no part of the grid, and its
cells move the drops by no more than 0.001 of a point against release 1.1's. The estimate ran on release 1.1's
layout, on a build whose final DEF files are byte-identical to release 1.1's release build. All of them rest on the
memories' typical views and the specification's macro power, so they are estimates.

The slice's own drop under the slice storm is 0.365% on VDD and 0.361% on VSS against its 0.6% (sign-off, slice),
and each rail's figure is the slice's share in the sums of that rail below. The top's figures come from its whole
sign-off (even storm) and from ``make signoff``'s second power and drop run (one-slice storm), and the sums are
those of ``scripts/ir_budget.py`` on each. The two runs differ by no more than 0.001 of a point. Sign-off counts
every slice at its own run's power under both, and the worst drop lies at the die-to-die buffers, whose load is
their Liberty power and the specification's figure. The top's own cells differ by under 0.1 mV.

.. list-table:: Sign-off, drop of each level and their sum at peak and at 1.25 times peak
   :header-rows: 1

   * - place
     - workload
     - top's share, VDD / VSS
     - slice's own, VDD / VSS
     - sum at peak (limit 2.4%)
     - sum at 1.25 x peak (limit 3%)
   * - top cells and die-to-die buffers
     - even storm (``storm``)
     - 1.035% / 0.999%
     - -
     - 1.035%
     - 1.293%
   * - ``u_slice0`` pins
     - even storm (``storm``)
     - 0.574% / 0.354%
     - 0.365% / 0.361%
     - 0.939%
     - 1.174%
   * - ``u_slice1`` pins
     - even storm (``storm``)
     - 0.430% / 0.413%
     - 0.365% / 0.361%
     - 0.795%
     - 0.993%
   * - ``u_slice2`` pins
     - even storm (``storm``)
     - 0.522% / 0.339%
     - 0.365% / 0.361%
     - 0.887%
     - 1.108%
   * - ``u_slice3`` pins
     - even storm (``storm``)
     - 0.390% / 0.357%
     - 0.365% / 0.361%
     - 0.754%
     - 0.943%
   * - top cells and die-to-die buffers
     - one-slice storm (``onestorm``)
     - 1.035% / 0.999%
     - -
     - 1.035%
     - 1.294%
   * - ``u_slice0`` pins
     - one-slice storm (``onestorm``)
     - 0.574% / 0.354%
     - 0.365% / 0.361%
     - 0.939%
     - 1.174%
   * - ``u_slice1`` pins
     - one-slice storm (``onestorm``)
     - 0.430% / 0.413%
     - 0.365% / 0.361%
     - 0.794%
     - 0.993%
   * - ``u_slice2`` pins
     - one-slice storm (``onestorm``)
     - 0.522% / 0.339%
     - 0.365% / 0.361%
     - 0.886%
     - 1.108%
   * - ``u_slice3`` pins
     - one-slice storm (``onestorm``)
     - 0.390% / 0.357%
     - 0.365% / 0.361%
     - 0.754%
     - 0.943%

.. list-table:: Estimate, worst drop of each rail (VDD / VSS)
   :header-rows: 1

   * - load
     - top cells and die-to-die buffers
     - ``u_slice0`` pins
     - ``u_slice1`` pins
     - ``u_slice2`` pins
     - ``u_slice3`` pins
   * - every slice at 45 mW (even storm)
     - 1.91% / 1.82%
     - 0.86% / 0.55%
     - 0.64% / 0.64%
     - 0.78% / 0.53%
     - 0.59% / 0.56%
   * - ``u_slice0`` at 45 mW, the others at 3 mW
     - 1.83% / 1.70%
     - 0.81% / 0.51%
     -
     -
     -
   * - ``u_slice1`` at 45 mW
     - 1.76% / 1.73%
     -
     - 0.62% / 0.60%
     -
     -
   * - ``u_slice2`` at 45 mW
     - 1.73% / 1.61%
     -
     -
     - 0.74% / 0.50%
     -
   * - ``u_slice3`` at 45 mW
     - 1.72% / 1.60%
     -
     -
     -
     - 0.56% / 0.52%

``u_slice0`` sits worst on the grid, with 0.81% on VDD at its pins when it alone runs at its peak. A single slice at
its peak drops its own pins by almost as much as the even storm does (0.81% against 0.86%), so the drop at a slice's
pins comes mostly from that slice's own current, and the one-slice storm is no harder on the grid than the even one.
The worst drop of the top lies at the die-to-die buffers in every case: in the estimate at ``u_d2d_out.u_rf_hi`` on
VDD and ``u_d2d_out.u_rf_lo`` on VSS under the even storm, and at sign-off at ``u_d2d_out.u_rf_hi`` on VDD and
``u_d2d_in.u_rf_hi`` on VSS. There the estimate reads 1.91%, over the top's 1.8% (release 1.0's layout read 1.93%),
while sign-off of the release 1.1 layout, with the buffers' simulated activity, reads 1.035% on VDD and 0.999% on
VSS. The estimate's margin is therefore not met, and the signed-off figure is.
