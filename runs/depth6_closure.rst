=====================================
Resize to queue depth 6 and closure
=====================================

The partition's queues went from ``DEPTH`` 2 to 6 at commit ea676cc (plan,
*Queue depth*).
Synthesis, floorplan, both layouts, both sign-off runs and flat timing were
redone from that netlist with the unchanged budget file, and the RTL was
frozen again at ea676cc (plan, *RTL freeze*).
Two classes of violation needed work, the SRAM clock advance at the tree and
setup at sign-off, and the equivalence check in CI needed a changed job.
Hold, slew and capacitance, antennas, DRC, LVS and IR drop passed at the first
run of the new layout.

Resize
======

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``DEPTH`` 2 (07522f3)
     - ``DEPTH`` 6 (ceaaa00)
   * - partition cells, synthesis (sign-off's count)
     - 4,782
     - 8,435
   * - partition registers
     - 1,210
     - 3,082
   * - partition placed cells (no fill)
     - 6,825
     - 12,408
   * - partition cell area, um2
     - 131,103
     - 288,938
   * - partition core, um
     - 1,390.08 x 695.52
     - 1,568.16 x 786.24
   * - partition die, um
     - 1,405.44 x 710.64
     - 1,583.52 x 801.36
   * - utilization at the floorplan and at the end
     - 51.9%, 54.0%
     - 51.8%, 55.1%
   * - top die, um
     - 3,031.20 x 2,041.20
     - 3,387.36 x 2,222.64
   * - top cells, synthesis
     - 5,151
     - 5,137
   * - ``all_levels_cells``
     - 22,734
     - 37,550
   * - partition setup, hold (ns)
     - +0.708, +0.108
     - +0.242, +0.114
   * - top setup, hold (ns)
     - +0.985, +0.136
     - +0.382, +0.130
   * - flat timing setup, hold (ns), four contexts
     - +1.004, +0.128
     - +0.252, +0.107
   * - insertion delay, slow corner (ns)
     - 2.95
     - 3.38
   * - IR drop, partition and top
     - 0.04%, 0.08%
     - 0.04%, 0.09%
   * - partition wire length, um
     - 607,709
     - 1,246,341

The figures of the ``DEPTH`` 6 column come from ``make signoff`` in a clean
checkout of ceaaa00, whose layout scripts and constraints equal those of the
recorded run (README).
The sign-off reports of that run failed only their record check, because
``runs/signoff.csv`` still held the ``DEPTH`` 2 figures, and the top's levels
check, which needs the partition's run to pass.

The floorplan scripts derived the new outline by themselves.
The SRAMs stay stacked in two rows around one channel, which the channel's
mouth count (174 nets, 14 rows) still sizes, and the opening east of the SRAM
block grew from 338.80 to 516.88 um (plan, *Partition outline*).

Clock tree: SRAM advance
========================

The partition tree stops with an error when the SRAMs are not clocked
1.0 +/- 0.15 ns ahead of the flops.
With 3,082 flops instead of 1,210 the flop tree itself got deeper, and with
the ``sg13g2_buf_2`` that stood in front of it the advance was too large::

   clock: slow flops at 1.701 to 1.753 ns, mean 1.727 ns, spread 0.052 ns
   clock: slow u_data0.u_macro/A_CLK at 0.291 ns, 1.436 ns ahead of the flops' mean
   Error: cts.tcl, 57 cts: the SRAMs are clocked 1.436 ns ahead at the slow corner, 1.0 ns is planned

Without the delay cell the advance is 0.89 ns at the slow corner and 0.38 ns
at the fast corner, and the SRAM input hold needs no more than that::

   clock: slow flops at 1.250 to 1.298 ns, mean 1.275 ns, spread 0.049 ns
   clock: slow u_check0.u_macro/A_CLK at 0.383 ns, 0.892 ns ahead of the flops' mean

Setup at sign-off
=================

The first routed partition at ``DEPTH`` 6 met setup in the flow's own report
(+0.20 ns) and missed it at sign-off::

   fail setup/func/slow_1p08V_125C: -0.31202 ns (at least 0),
   u_queue_pair1.u_copy2/read_pointer[2]$_SDFF_PP0_/Q to u_check1.u_macro/A_DIN[4];
   16 of 6562 endpoints miss, by 1.335 ns in all

The path runs from the voted read pointer through the six-entry head select,
the SEC-DED encoder and the error injection into a check SRAM's data input.
Three weak cells drive long wires on it (84.8, 80.5 and 142 fF, 0.74, 1.17 and
1.43 ns).
The flow repaired it against the nominal extraction rules, while sign-off
times the slow corner with 12% more capacitance (its note: "max and min RC are
its capacitance times 1.12 and 0.88"), which on this path is worth 0.5 ns.
The flow now reads a copy of every extracted SPEF scaled the same way for each
corner, in the repairs after routing, the final report and the partition's
timing views.
The repair then worked on the path until it met the flow's margin of 0.2 ns
against the scaled wires, and sign-off reads +0.242 ns
(``signoff run --only slack,electrical`` on the new layout, then the whole
run).
The worst setup path of the partition is now the reset input into a queue
entry's clock gate enable.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Partition, slow corner, func
     - nominal wires
     - scaled wires
   * - flow's routed report (ns)
     - +0.20
     - +0.21
   * - sign-off setup (ns)
     - -0.312
     - +0.242
   * - sign-off hold, fast corner (ns)
     - not read
     - +0.114

Equivalence in CI
=================

CI's equivalence check of the placed partition ended undecided at ``DEPTH`` 6
after 388 s (exit 2, "no relation between the registers was found"), and
also with the reset named.
A queue index has two codes that no reachable state holds (6 and 7), and the
voter's read of such an entry is an x of the RTL that synthesis fills in.
The check now lets an x of the reference take any value, and proves the
placed netlist equal in five seconds (``tools/README.rst``).

Floorplan check
===============

The first full run at the new die failed the top's floorplan check on three
row segments that lie exactly on the spine's bottom edge, at 903.42 um::

   MISS rows only in the spine: 3 outside

The edge is computed as 102.06 + 801.36 um, which in floating point lies
above 903.42, so the check now compares edges to a thousandth of a micron.
A row moved one row height below the spine still fails it.

Stricter antenna deck
=====================

``make signoff`` now runs the stricter antenna deck on both final GDS.
In its first run from a clean checkout the deck ran to its end on the
partition and then could not write its report, because KLayout takes a
relative report path from the GDS's folder::

   ERROR: RuntimeError: Unable to open file: /var/cache/clean-build/lsm_bank/final//build/strict_antenna/lsm_bank/strict_antenna.lyrdb

and the marker count, which found no report, failed the step.
The script now makes every path absolute, and in the recorded run (123a725)
it found no marker on either GDS, in 7.7 minutes on the partition and 13.9
on the top::

   read /var/cache/final-build/strict_antenna/lsm_bank/strict_antenna.lyrdb: 31 rule categories, 0 markers
   read /var/cache/final-build/strict_antenna/lsm_top/strict_antenna.lyrdb: 31 rule categories, 0 markers

Recorded run
============

``make signoff RECORD=1`` in a clean checkout of 123a725 took 96 minutes on
four threads and ended ``signoff: 12 passed, 0 failed``: layout of both
levels, ``SIGNOFF PASS`` on ``lsm_bank`` (28 checks) and ``lsm_top`` (30
checks), flat timing, both floorplan checks, queue copies, scan shift,
four-state run and the stricter antenna deck on both GDS.
Its figures equal those of the trial run above, and ``runs/signoff/`` holds
its report excerpts and flat timing table.

Not run or not checked
======================

* The kit's density rules were not checked at either level.
* The stricter antenna deck leaves the limits with a diode to the kit's deck
  (``runs/own_checks.rst``).
* The timing views of the partition and its flat timing rest on the SRAMs'
  own Liberty at each corner, as before.
