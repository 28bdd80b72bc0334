===========
Release 1.5
===========

Release 1.5 is a new base layout of both levels with spare islands and with
``REVISION`` on tie pairs, built from RTL that carries release 1.4's change.
It was built and signed off from a clean checkout of commit e43bd7f.
The checkout was cloned into an empty folder, with ``build/`` linked to an
empty folder under ``/var/cache`` and the lock folder beside the checkout,
and the three steps ran one after the other, each started only when the one
before it had ended.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Step
     - Started (UTC)
     - Ended (UTC)
     - Result
   * - ``make signoff RECORD=1``
     - 19:11
     - 20:04
     - 15 passed, 0 failed
   * - ``signoff run --release`` on ``lsm_bank`` and ``lsm_top``, side by
       side, each with its own ``--out``, on that build
     - 20:05
     - 20:12
     - ``SIGNOFF PASS`` on both (30 and 31 checks passed)
   * - ``make handoff``, with its read-back and the view accuracy
     - 20:13
     - 20:19
     - 30 files and the manifest, read-back 109 passed, 0 failed, view
       accuracy 66 port groups, 0 failed

The layouts of this run equal those of the development build on which the
same commit's scripts were tried, byte for byte in both final DEFs, and so do
the sign-off figures.

Steps of ``make signoff``
=========================

::

   partition-layout         PASS      43 s
   top-layout               PASS      41 s
   signoff-lsm_bank         PASS     689 s
   partition-views          PASS      87 s
   signoff-lsm_top          PASS    1204 s
   flat-timing              PASS     237 s
   bank-floorplan           PASS       2 s
   top-floorplan            PASS       3 s
   spares-bank              PASS       2 s
   spares-top               PASS       3 s
   queue-copies             PASS       0 s
   scan-shift               PASS       3 s
   four-state               PASS       0 s
   strict-antenna-bank      PASS     304 s
   strict-antenna-top       PASS     527 s
   signoff: 15 passed, 0 failed

The lock folder stood beside the release checkout, and the sign-off
command's lock check compared it and passed at both levels.

Spares and tie pairs
====================

From ``make bank-spares`` and ``make top-spares`` on the final DEFs::

   islands 46, complete and wired 46, spare cells 644, area 8346 um2, 2.89% of 289266 um2 of function cells
   farthest function cell from a complete island: 140.0 um (rebuffer8577)
   islands 37, complete and wired 37, spare cells 518, area 6713 um2, 4.23% of 158762 um2 of function cells
   farthest function cell from a complete island: 140.0 um (rebuffer4807)
   ok   16 of 16 tie pairs fixed, 5 um apart at most, within 50 um of their read data register, one cell of each driving its bit

In the partition the grid gives 42 islands and four more go to rows still
out of reach, among them the ends of the channel between the SRAM rows; at
the top all 37 come from the grid.
Each spare flop is in a chain: a partition's four chains grew from 770 or
771 flops to 782 (3,082 flops and 46 spares), and the top's eight from 1,712
to 1,715 to 1,741 (37 spares at the top and 184 more flops in the
partitions' chains), and the scan shift passed through all of them.
Every spare flop's reset pin shares the net of its nearest function flop.
Every flop of a partition resets synchronously and has that pin tied high,
so all 46 spare flops there are tied high too, and so are 30 of the 37 at the
top; the other 7 share the top's buffered reset.
After this run the spare check also fails a spare flop whose reset is tied
low (commit 381a61b), and it passes on this run's final DEFs.
At the top, the first layout gave five spare flops beside the reset
synchronizer the reset of its stages; sign-off's crossing check took them for
synchronizer first stages, and the island stage now passes over any reset
net that ``rst_n`` reaches through logic alone.

Sign-off
========

.. list-table:: Worst slack (ns), setup / hold
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - Configuration and mode
     - slow
     - typical
     - fast
     - Checks passed
     - Release bars
     - Goals
   * - ``lsm_bank`` func
     - 0.3522 / 0.3370
     - 1.3431 / 0.1740
     - 1.5703 / 0.0743
     - 29
     - 30
     - met
   * - ``lsm_bank`` shift
     - 8.4058 / 0.3371
     - 8.9000 / 0.1740
     - 9.1716 / 0.0743
     -
     -
     -
   * - ``lsm_top`` func
     - 0.1487 / 0.4006
     - 2.1624 / 0.2202
     - 2.9257 / 0.1148
     - 30
     - 31
     - met
   * - ``lsm_top`` shift
     - 3.9874 / 0.4007
     - 4.1353 / 0.2201
     - 4.2198 / 0.1148
     -
     -
     -

Every release bar passed at both levels, the record check among them (each
figure within 2% of ``runs/signoff.csv``).
The release runs left out the kit's extra DRC rules, as the sign-off command
does in a release of over 10,000 cells; the recorded run ran them and found
nothing.
Placed cells: 13,110 in each partition (644 spares) and 10,808 at the top
(518 spares), without fill; IR drop 0.05% in the partition and 0.08% at the
top.
Sign-off's comparison of the partition's RTL with its netlist rests 8 of its
10,067 compare points on random cycles (20 in release 1.4).

The partition lost 0.106 ns of setup against release 1.4 (0.458 ns) and
the top 0.555 ns (0.704 ns), both above the 0.10 ns goal.
The top's worst path runs from ``p1m_req_wdata[16]`` (3.5 ns of input delay)
through a port buffer, a ``buf_1`` and four minimum-size gates of the request
crossbar (``a22oi_1``, ``nor2_1``, ``a221oi_1``, ``o21ai_1``) to
``u_request_xbar.g_link[3].wdata[16]``, the link register of ``u_bank3``::

   port_buffer8259   x =   27 um
   rebuffer1600      x =  295 um
   _04925_           x =  533 um   a22oi_1,  63 fF, 0.85 ns
   _04927_           x =  701 um   a221oi_1, 68 fF, 0.98 ns
   _04928_           x =  921 um   o21ai_1,  54 fF, 1.01 ns
   register          x = 1119 um

The gates spread over 1.1 mm of the spine because the register sits between
the west end and the east partition that it drives.
The layout's own timing put the path at 0.23 ns, inside its 0.2 ns repair
margin, so repair left it, and sign-off, with extracted parasitics and 5%
derate, reads 0.149 ns.
An earlier layout of the same commit's scripts, which differed only in the
reset nets of five spare flops, read 0.528 ns on the top, so this figure is
sensitive to small moves of the spine's placement.
After placement, with ideal clocks, the timing-driven placer's worst slack was
0.96 ns in the partition and 1.42 ns at the top, with the fixed islands in
place, and every global placement of both levels ended at its target
overflow of 0.10.
The global route of the top left 193 congestion markers (195 in release 1.4),
most of them horizontal on the spine between x = 500 and 800 um where the
crossbar's links run east, and the partition's 6 (67), near the east end of
the SRAM block; detailed routing ended without a violation at both levels.

Flat timing
===========

.. list-table:: Worst flat slack (ns), all four contexts, setup / hold
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Release
     - func slow
     - func fast
     - shift slow
     - shift fast
   * - 1.4
     - 0.455 / 0.335
     - 3.024 / 0.019
     - 4.048 / 0.335
     - 4.240 / 0.019
   * - 1.5
     - 0.252 / 0.337
     - 2.977 / 0.070
     - 3.987 / 0.337
     - 4.220 / 0.070

Both meet the 0.10 ns setup target and 0 ns of hold in every context, with
no miss, on the unchanged budget file; the insertion delay is 3.33 ns at the
slow corner.
The worst setup is the top's path above, and the worst hold runs from
``p0m_req_valid`` into ``u_port_master0.ready`` at the fast corner
(``runs/signoff/flat_timing.csv``).
The smallest boundary group is the partitions' reset group in functional mode
at the slow corner, 1.116 ns.

Hand-off
========

``make handoff`` built every view of both levels from the new base and read
them back (``runs/handoff.rst``, *Release 1.5*)::

   handoff: 30 files and manifest.tsv in build/handoff, commit e43bd7f+changes
   handoff read-back: 109 passed, 0 failed
   view accuracy: 66 groups, 0 failed, limit 5 ps of optimism, in the specification's context

The read-back held both pin-order files and all 940 pin shapes to release
1.2's pin map, and the chip trial reached 38 of 38 supply straps.
The ``+changes`` mark is the renewed ``runs/signoff.csv`` and the three
pictures that the recorded run renews, which the commit of this record
carries.
The partition GDS of this run has sha256 ``99315d3a...`` and the top's
``19483166...``; the manifest lists every file's hash.

Not checked
===========

- The kit's density rules, at any level.
- Release 1.5's views in contexts other than the specification's.
- The mutants of the ``REVISION`` logic beyond the three tried by hand, since
  sign-off's draw did not reach it.
