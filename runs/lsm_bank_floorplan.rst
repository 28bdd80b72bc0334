=============================
lsm_bank floorplan, two tries
=============================

The first placement of the partition put the two 512x64 SRAMs side by side
along the far edge, as the first plan had them.
The first netlist holds about 4,800 cells (111,477 um2 with scan flops), a
third of the first estimate, and at 52% the outline could not be about 2:1.
The floorplan script kept 52% and widened the core to the SRAM row, so the
floorplan check failed on the aspect ratio::

     miss core aspect 2.61, wanted 2.0 +/- 0.25

We then stacked the SRAM pairs in two rows around one channel (plan,
*Floorplan*), which gives 2:1 at 52% for the same netlist.
A placement region that held the decoders in the channel was tried once and
dropped: global routing overflowed at the channel (302% at the worst gcell,
18% of the area over capacity) and the worst slack fell to -1.18 ns.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - side by side
     - stacked, region
     - stacked, no region
   * - core (um)
     - 1,589.28 x 608.58
     - 1,390.08 x 695.52
     - 1,390.08 x 695.52
   * - aspect ratio
     - 2.61
     - 2.00
     - 2.00
   * - utilization
     - 51.9%
     - 52.0%
     - 52.0%
   * - WNS after placement (ns)
     - +0.79
     - -1.18
     - +0.86
   * - WNS after global route (ns)
     - +0.81
     - not run
     - +0.64
   * - global route overflow at the end
     - 0
     - 18% of the area
     - 0
   * - tightest gcell
     - 80%
     - 302%
     - 90%

Slacks are at the slow corner with 5% derate and 0.26 ns of setup uncertainty
and ideal clocks, from the placement stage's own report.
The global routes were probes with 30% of Metal2 to Metal5 held back; their
overflow in the first rounds (4,567 tracks for the stacked rows) was all
vertical, on wires from the channel down to the decoders, and cleared in eight
rounds.
The channel mouth was never congested.
Not checked at this stage: clock tree, detailed routing and hold.

Channel sized for its wires
===========================

The first full rebuild from a clean checkout placed eleven capture flops in
the band below the south row, about 200 um from the SRAM pins they capture,
and the floorplan check failed::

     MISS 78 capture flops in the channel: 11 are not, first capture_check\[0\]$_SDFF_PP0_

A placement region that held the capture flops in the channel made global
routing fail instead::

     [WARNING GRT-1285] 858 nets must cross the edge of the area from (0.0, 424.8)
     to (1036.8, 511.2) um, but at these settings the router counts 405 tracks
     across it, so the route can't finish.

The channel had been sized from its cells alone (10 rows, 61.92 um), while
every SRAM input net and every capture flop output passes its east mouth on
the two horizontal layers.
The floorplan script now counts those nets (174) and sizes the channel for
them too, which gives 14 rows (77.04 um), and the place script moves a capture
flop that global placement leaves outside the channel back into it before
legalization (one flop).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - 10 rows
     - 10 rows, region
     - 14 rows
   * - capture flops outside the channel
     - 11
     - 0
     - 0 (one moved back)
   * - global route
     - no overflow
     - fails (GRT-0116)
     - no overflow
   * - WNS after placement (ns)
     - +0.75
     - -0.06
     - +0.85

These runs were made at four threads from the synthesized netlist of the
clean rebuild, with the same slow-corner settings as above.
