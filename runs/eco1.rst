ECO 1
=====

ECO 1 adds the ``PARITY_COUNT`` register at 0x0040 and reads version 2 in ``ID`` (specification, section ECO 1;
interface, Register port). It is made on release 1.1's routed top, which ``make`` rebuilds from the frozen scripts,
and judged by its own sign-off configuration (``signoff/erciyes_hn_eco1.toml``). The slice does not change.

Method
------

The register block's patch (``eco/rtl/hn_csr.sv.patch``) is applied to a copy of release 1.1's RTL, and synthesis
of that copy, with the top's script and constraints, gives 21,879 cells against release 1.1's 21,689. Its
registers keep their names. ``scripts/eco_patch.py`` compares every endpoint of the patched netlist (register,
clock gate, macro and block inputs, output ports but the scan outputs) with release 1.1's routed netlist. A net is
described by its function over the registers, ports and macro pins that bound it, built structurally with buffers
seen through and inverter pairs cancelled:

::

   endpoints that differ by structure 1724
   structural differences 1724, by simulation 32 differ, 1692 to prove
   proved equal 1692, changed 32
   routed nets equal by simulation 7, proved 7
   endpoints patched ahead of the release's cone: 30 found by simulation, 30 proved

Synthesis restructured 1,724 cones that the RTL did not change. Random simulation over 1,024 patterns set 32 apart,
the read data register's bits, and the SMT solver proved the other 1,692 equal to the release's. For 30 of the 32
bits the new function is the release's under the new decode flop, ``sel_parity_count``, and those bits get one
``AO22`` that takes the count under the decode and the release's cone otherwise, proved by the solver too. Bits 0
and 1, whose ``ID`` constant changes inside the release's priority order, take their cones from synthesis, and 18
of the release's gates lose their last load. No cell of the release may be removed, so they stay in place,
unconnected at the output. The 35 new flops take the cones of the counter and the decode, reusing seven routed nets
that the solver proved equal, among them the ingress check's parity result.

The ECO stage (``flow/erciyes_hn_eco1/eco.tcl``) opens release 1.1's routed top, removes the fill, and adds the
patch by query. Each new cell starts at the mean of the pins that it connects to and is legalized with every cell
of the release locked. The eight release nets that the patch reads more than 20 um from their drivers feed the new
loads through a ``BUFx2`` beside the driver. Each new flop joins the leaf of the nearest ungated ``clk`` flop whose
buffer drives fewer than 45 sinks, the release's largest leaf, and takes that flop's scan enable. The 35 flops enter
the ``clk`` chain after the flop nearest to them that feeds another scan input, in a nearest-first walk, so chain
12 grows from 1,678 to 1,713 flops. The new and touched nets lose their wires, global routing runs incrementally,
the fill is put back, and the router lays out the nets without wires. The stage then extracts, repairs what misses
a setup margin of 110 ps or the electrical limits, with every release cell kept from resizing, and routes again.
The top's own final stage writes the final database, DEF and netlist, and the GDS is streamed as for the release.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - after the patch, before repair
     - ECO 1
   * - setup at SS, router's extraction (flow, top)
     - +148.2 ps
     - +113.2 ps
     - +113.1 ps
   * - hold at FF, router's extraction
     - +8.4 ps
     - +8.4 ps
     - +8.4 ps
   * - setup at SS, ``func`` (sign-off, slack)
     - +145.3 ps
     -
     - +146.7 ps
   * - hold at FF (sign-off, slack)
     - +7.5 ps
     -
     - +7.5 ps
   * - cells of the top (flow, top)
     - 26,480
     -
     - 26,766
   * - router violations
     - 0
     -
     - 0

Repair found only an electrical miss and added one buffer. Sign-off's ``frozen`` check compared the final layout with
release 1.1's routed top:

::

   PASS  frozen       5 of 5 items passed
           pass ports: 0 changes
           pass pins: 0 changes
           pass pin_order: 0 changes
           pass outline: 0 changes
           pass placement: 0 changes
   figures: cells_added=286 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=536

The same run passed ``equiv`` (the final netlist against the resynthesized patched RTL), ``rtl`` (against the
patched RTL) and ``structure``.

.. list-table:: Cells added, by kind
   :header-rows: 1

   * - kind
     - cells
   * - scan flops (``SDFHx1``), the counter, its lookahead and the decode
     - 35
   * - ``AO22`` ahead of the read data bits
     - 30
   * - inverters (the count's polarity into the ``AO22``\ s, the decode's, and the counter's logic)
     - 81
   * - other gates of the counter's and bits 0 and 1's cones (``AO32``, ``AND2``, ``OA211``, ``OR``, ``AO332`` and
       others)
     - 131
   * - tap buffers (``BUFx2``)
     - 8
   * - repair buffer
     - 1
   * - total
     - 286

283 of them are RVT and 3 LVT. The ECO stage took 27 s of wall time at 8 threads (``PNR_THREADS=8``), from the
routed database to the routed ECO, and the final stage and GDS a few minutes more. The stage's output is the same on a
fresh clone.

.. image:: eco1_region.png
   :alt: the ECO's region of the spine, new cells highlighted

The picture (``scripts/eco_picture.py`` through ``make eco1-pictures``, from the two DEF files) shows the ECO's
region of the spine, x 122.3 to 146.1 um and y 112.4 to 227.3 um, with release 1.1's cells in grey, fill darker, the
ECO's cells in red and its tap buffers in yellow. The counter and the read data patch gather in the register block
near the north end, and the tap buffers stand beside their drivers, the one on the parity result at the ingress
buffer's check stage at the south end of the picture.

Tests
-----

The testbench and the reference model are patched for ``ID`` version 2 and ``PARITY_COUNT`` (``eco/tb``). No port
can send a request that fails its parity check, since the ingress buffer computes the parity of what it stores, so
the ECO's copy of the buffer model (``eco/models``) inverts bit 0 of a word whose top byte holds a marker, which
only the bench's marked requests carry. The ``cfg`` run, given that fault, follows its register checks with a core
reset and the counter's sequence: six marked requests among random traffic on both ports and one marked ``ACK``
read back as exactly 7, writes elsewhere that leave the count, writes of 0 and of all ones that clear it, a clear
one cycle before, in and after the cycle of a marked request's event (0, 0 and 1), each domain's reset alone in
mid-count, an access in the first cycle after each reset, and ``ID`` at 0x484E0002. The bench keeps its twelve
runs, since sign-off's design check allows no more.

On a scratch copy of the patched RTL, four wrong variants of the register block each failed the sequence: a write
that does not clear, a register port reset that also clears, an increment that wins over the clear, and a decode
that ignores the upper address bits. The unpatched parity run had failed before the model's fault was added, with
``PARITY_COUNT reads 0 after traffic, expected 7``. Saturation rests on the proof in run record Counter saturation
proof, since no run reaches 2^32 events; the counter's upper half is not reached in simulation either.

Not done
--------

The 18 gates left without a load stay in the layout. The coupling-aware estimate (run record Coupling-aware timing
estimate) finds six new counter ends under setup with coupling, at -30.6 ps, because three of the patch's x1 cells
drive 18 to 31 loads; sign-off does not time coupling.
