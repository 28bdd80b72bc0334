===================================
Supply current and electromigration
===================================

Release 1.6 holds the supply wiring of both levels to the DC current limits
of the kit's technology LEF (plan, *Supply current and electromigration*).
The figures come from ``make signoff RECORD=1`` in a clean checkout of commit
397d354, with ``build/`` linked to an empty folder under ``/var/cache``
(``runs/release_1_6.rst``).
The layouts are release 1.5's: both final DEFs and GDS have the same sha256 as
that release's run.
A first release run at commit c240b19 gave the same figures in every file of
``build/supply`` and failed only in the hand-off (``runs/release_1_6.rst``).

Feed
====

Until release 1.5 sign-off fed each supply net over all its pin shapes, so no
current was solved along the partition's TopMetal1 or the top's TopMetal2.
Each level is now fed where the level above joins it:

.. list-table::
   :header-rows: 1
   :widths: 20 45 35

   * - Level
     - Feed points
     - Settings
   * - ``lsm_top``
     - both ends of each of the 19 ``VDD`` and 19 ``VSS`` TopMetal2 straps,
       half a strap width inside the die edge (x = 10.18 and 3,191.42 um)
     - ``signoff/lsm_top.feed.toml``
   * - ``lsm_bank``, placed R0 (``u_bank0``, ``u_bank1``)
     - the top's 160 ``VDD`` and 168 ``VSS`` TopVia2 joins over its
       TopMetal1 straps
     - ``signoff/lsm_bank.feed_r0.toml`` (sign-off)
   * - ``lsm_bank``, placed MX (``u_bank2``, ``u_bank3``)
     - the same joins seen from a mirrored partition
     - ``signoff/lsm_bank.feed_mx.toml`` (power and IR run again)

``flow/feed_points.tcl`` reads the points from the top's final layout, and the
step ``feed-points`` of ``make signoff`` fails when they differ from the
committed settings.
The two instances of each orientation have the same joins, so two settings
cover the four contexts.
The solver ties a point between its grid nodes to the nearest node, and the
currents at the feed points add up to each run's current to within 0.01 mA
(``scripts/feed_currents.py``, which allows 1%).

Windows and bound
=================

The workload run prints the start and end of each steady phase (plan,
*Workload run*).
Sign-off takes the read window (14,937.9 to 23,846.7 ns) at the typical
corner.
The phase runs take each window at the fast corner, with the partitions at
their sign-off power in the top's runs, and the bound of each level takes the
phase that draws the most there, the reads in the partition and the half
writes at the top.
The bound then charges each SRAM one more access a cycle at the largest
clock-edge energy of its fast view (108.3347 pJ for a 512x64 and 30.7463 pJ
for a 512x16, 12.46 and 3.54 mW at 8.70 ns), and at the top each partition
draws 53.1 mW, its own bound of 53.001 mW rounded up.
``scripts/check_bound.py`` holds these settings to the phase runs and the
views.
Zero-delay activity leaves glitches out, so the current density check scales
every current of the bound by 1.25.
Every cell's current is at least partly switching, so this adds at least a
quarter to each logic cell's switching current, and in total 13.3 mW to the
partition's bound, more than six times its combinational power (2.0 mW).
The partition's activity comes from ``u_bank0``.

Power runs of ``lsm_bank`` (mW, except current and drop):

.. list-table::
   :header-rows: 1
   :widths: 17 9 8 8 8 8 8 8 8 9 9

   * - Run
     - Total
     - Clock
     - Seq.
     - Comb.
     - SRAM
     - Leak.
     - Internal
     - Switch.
     - Current (mA)
     - IR drop
   * - release 1.5, whole run, typical
     - 8.926
     - 1.637
     - 2.322
     - 1.320
     - 3.648
     - 0.005
     - 6.744
     - 2.178
     - 7.44
     - 0.047%
   * - sign-off, read window, typical
     - 16.806
     - 1.794
     - 2.849
     - 1.711
     - 10.451
     - 0.005
     - 14.078
     - 2.724
     - 14.01
     - 0.065%
   * - reads, fast
     - 21.001
     - 2.201
     - 3.447
     - 1.995
     - 13.358
     - 0.011
     - 17.839
     - 3.152
     - 15.91
     -
   * - full writes, fast
     - 7.823
     - 1.808
     - 2.467
     - 1.276
     - 2.272
     - 0.011
     - 5.724
     - 2.089
     - 5.93
     -
   * - half writes, fast
     - 16.509
     - 1.875
     - 4.967
     - 2.812
     - 6.854
     - 0.011
     - 13.016
     - 3.482
     - 12.51
     -
   * - bound
     - 53.001
     - 2.201
     - 3.447
     - 1.995
     - 45.358
     - 0.011
     - 17.839
     - 3.152
     - 40.15
     - 0.065%
   * - bound with margin
     - 66.251
     -
     -
     -
     -
     -
     -
     -
     - 50.19
     - 0.082%

Power runs of ``lsm_top``, each partition included:

.. list-table::
   :header-rows: 1
   :widths: 17 9 8 8 8 8 8 8 8 9 9

   * - Run
     - Total
     - Clock
     - Seq.
     - Comb.
     - Parti- tions
     - Leak.
     - Internal
     - Switch.
     - Current (mA)
     - IR drop
   * - release 1.5, whole run, typical
     - 45.937
     - 3.092
     - 5.007
     - 2.132
     - 35.706
     - 0.002
     - 6.432
     - 3.797
     - 38.28
     - 0.077%
   * - sign-off, read window, typical
     - 78.663
     - 3.333
     - 5.848
     - 2.257
     - 67.224
     - 0.002
     - 7.334
     - 4.102
     - 65.55
     - 0.352%
   * - reads, fast
     - 81.067
     - 4.074
     - 7.098
     - 2.670
     - 67.224
     - 0.005
     - 9.006
     - 4.832
     - 61.41
     -
   * - full writes, fast
     - 79.389
     - 3.612
     - 6.066
     - 2.487
     - 67.224
     - 0.005
     - 7.858
     - 4.302
     - 60.14
     -
   * - half writes, fast
     - 84.333
     - 3.612
     - 7.965
     - 5.532
     - 67.224
     - 0.005
     - 10.076
     - 7.028
     - 63.89
     -
   * - bound
     - 229.509
     - 3.612
     - 7.965
     - 5.532
     - 212.400
     - 0.005
     - 10.076
     - 7.028
     - 173.87
     - 0.460%
   * - bound with margin
     - 286.886
     -
     -
     -
     -
     -
     -
     -
     - 217.34
     - 0.575%

Internal and switching power are the cells' own, the SRAMs' and partitions'
power stands apart.
Against sign-off the bound draws 2.87 times the current in a partition and
2.65 times at the top, and 3.58 and 3.32 times with the margin.
The drop figures are the worse of ``VDD`` and ``VSS`` (and, in the partition,
of the two feeds), as a share of the corner's supply; the margin's drop is the
bound's times 1.25, since the solve is linear.

Feed and window, before and after
=================================

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Run (IR drop, worse net)
     - ``lsm_bank`` (limit 2%)
     - ``lsm_top`` (limit 1%)
   * - release 1.5: all pins, whole run
     - 0.047%
     - 0.077%
   * - release 1.5's layouts: joins, whole run
     - 0.048% (R0), 0.048% (MX)
     - 0.304%
   * - release 1.6 sign-off: joins, read window
     - 0.063% (R0), 0.065% (MX)
     - 0.352%

The top's drop rises fourfold with the feed, because its current now runs up
to 1.6 mm along each TopMetal2 strap from the ends, and the rest comes with
the read window's higher power.
The worst point is in the spine (``_05314_``, at 1,016.4, 948.4 um).
The middle row was measured with ``signoff run --only power,ir`` on release
1.5's build before the bench gained its windows.

Current density
===============

``scripts/check_em.py`` reads each run's current files, the supply geometry
that ``flow/supply_shapes.tcl`` writes from the final database, and the limits
from the kit's technology LEF at run time.
A wire segment's current is divided by the drawn width of the shape it runs
in, a via's by the cuts of its array, counted from the via's definition.
In the tables each figure is the worst use of its layer's limit, in percent,
and the place is in the level's own coordinates (um).
The current in each run is given to every segment of the solved grid, cell
pins and the SRAMs' Metal4 pins included.

.. list-table:: lsm_bank, use of the limit in %, worse of the two feeds
   :header-rows: 1
   :widths: 8 12 40 40

   * - Net
     - Layer
     - Sign-off
     - Bound
   * - ``VDD``
     - Metal1
     - 8.09 at (674.0, 540.3) (MX)
     - 11.20 at (1190.0, 442.3) (R0)
   * - ``VDD``
     - Via1
     - 1.81 at (518.0, 570.8) (R0)
     - 2.50 at (518.0, 570.8) (R0)
   * - ``VDD``
     - Via2
     - 1.81 at (518.0, 570.8) (R0)
     - 2.50 at (518.0, 570.8) (R0)
   * - ``VDD``
     - Via3
     - 1.81 at (518.0, 570.8) (R0)
     - 2.50 at (518.0, 570.8) (R0)
   * - ``VDD``
     - Metal4
     - 0.91 at (387.0, 706.0) (R0)
     - 4.49 at (387.0, 706.0) (R0)
   * - ``VDD``
     - Via4
     - 1.81 at (518.0, 570.8) (R0)
     - 2.50 at (518.0, 570.8) (R0)
   * - ``VDD``
     - Metal5
     - 1.39 at (364.3, 507.6) (MX)
     - 6.88 at (364.3, 507.6) (MX)
   * - ``VDD``
     - TopVia1
     - 2.43 at (593.6, 507.6) (MX)
     - 12.00 at (593.6, 507.6) (MX)
   * - ``VDD``
     - TopMetal1
     - 0.37 at (366.8, 633.1) (MX)
     - 1.83 at (366.8, 633.1) (MX)
   * - ``VSS``
     - Metal1
     - 13.81 at (340.1, 574.8) (R0)
     - 18.53 at (340.1, 574.8) (R0)
   * - ``VSS``
     - Via1
     - 1.67 at (404.6, 574.6) (R0)
     - 2.28 at (404.6, 574.6) (R0)
   * - ``VSS``
     - Via2
     - 1.67 at (404.6, 574.6) (R0)
     - 2.28 at (404.6, 574.6) (R0)
   * - ``VSS``
     - Via3
     - 1.67 at (404.6, 574.6) (R0)
     - 2.28 at (404.6, 574.6) (R0)
   * - ``VSS``
     - Metal4
     - 0.83 at (780.9, 433.0) (R0)
     - 4.11 at (780.9, 433.0) (R0)
   * - ``VSS``
     - Via4
     - 1.67 at (404.6, 574.6) (R0)
     - 2.28 at (404.6, 574.6) (R0)
   * - ``VSS``
     - Metal5
     - 0.69 at (28.4, 437.6) (R0)
     - 3.40 at (28.4, 437.6) (R0)
   * - ``VSS``
     - TopVia1
     - 1.60 at (858.2, 437.6) (R0)
     - 7.79 at (858.2, 437.6) (R0)
   * - ``VSS``
     - TopMetal1
     - 0.33 at (858.2, 683.1) (MX)
     - 1.62 at (858.2, 683.1) (MX)

.. list-table:: lsm_top, use of the limit in %
   :header-rows: 1
   :widths: 8 12 40 40

   * - Net
     - Layer
     - Sign-off
     - Bound
   * - ``VDD``
     - Metal1
     - 23.89 at (522.6, 979.2)
     - 34.77 at (522.6, 979.2)
   * - ``VDD``
     - Via1
     - 1.73 at (366.8, 827.8)
     - 5.26 at (64.4, 911.0)
   * - ``VDD``
     - Via2
     - 1.73 at (366.8, 827.8)
     - 5.26 at (64.4, 911.0)
   * - ``VDD``
     - Via3
     - 1.73 at (366.8, 827.8)
     - 5.26 at (64.4, 911.0)
   * - ``VDD``
     - Via4
     - 1.73 at (366.8, 827.8)
     - 5.26 at (64.4, 911.0)
   * - ``VDD``
     - Metal5
     - no segment
     - no segment
   * - ``VDD``
     - TopVia1
     - 1.23 at (366.8, 827.8)
     - 3.76 at (64.4, 911.0)
   * - ``VDD``
     - TopMetal1
     - 5.49 at (74.5, 1485.9)
     - 19.43 at (74.5, 1485.9)
   * - ``VDD``
     - TopVia2
     - 4.97 at (74.5, 1475.0)
     - 17.57 at (74.5, 1475.0)
   * - ``VDD``
     - TopMetal2
     - 3.84 at (16.4, 1475.0)
     - 13.56 at (16.4, 1475.0)
   * - ``VSS``
     - Metal1
     - 24.75 at (426.2, 982.6)
     - 40.87 at (426.2, 982.6)
   * - ``VSS``
     - Via1
     - 1.82 at (707.0, 846.7)
     - 4.56 at (26.6, 914.8)
   * - ``VSS``
     - Via2
     - 1.82 at (707.0, 846.7)
     - 4.56 at (26.6, 914.8)
   * - ``VSS``
     - Via3
     - 1.82 at (707.0, 846.7)
     - 4.56 at (26.6, 914.8)
   * - ``VSS``
     - Via4
     - 1.82 at (707.0, 846.7)
     - 4.56 at (26.6, 914.8)
   * - ``VSS``
     - Metal5
     - no segment
     - no segment
   * - ``VSS``
     - TopVia1
     - 1.30 at (707.0, 846.7)
     - 3.26 at (26.6, 914.8)
   * - ``VSS``
     - TopMetal1
     - 5.81 at (36.7, 414.8)
     - 20.55 at (36.7, 414.8)
   * - ``VSS``
     - TopVia2
     - 5.52 at (36.7, 425.0)
     - 19.52 at (36.7, 425.0)
   * - ``VSS``
     - TopMetal2
     - 4.18 at (16.4, 425.0)
     - 14.80 at (16.4, 425.0)


Every run passes, with the widest use at 40.9% of the limit in a 0.235 um
Metal1 pin of a cell in the top's spine (0.096 mA at the bound with margin)
and 18.5% in a partition.
The supply straps themselves stay below 21% of their limits at the bound.
The partition's Metal5 over the SRAMs (6.9%), its TopVia1 (12.0%) and the
Via4 arrays at the SRAMs' Metal4 pins (2.5% at most) carry the SRAM current,
which spreads over the Metal5 straps every 10 um.
The top's Metal5 holds only the landing pads of stacked vias, which the solver
joins at one node, so it has no wire segment of its own; the check counts a
layer as present when any segment has a node on it.
A wire segment that runs across a cell's pin tab on its rail, or joins the
tabs of two rows through the rail, takes the narrower of its shapes (79,138
of 186,838 wire segments in the partition, 45,600 of 150,220 at the top).

The plan's estimates and the measured currents:

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Figure
     - Plan
     - Measured
   * - partition at the bound
     - about 33 mA
     - 40.2 mA, 50.2 mA with the margin
   * - top at the bound
     - about 140 mA
     - 173.9 mA, 217.3 mA with the margin
   * - a 512x64 at the bound
     - about 9.4 mA
     - 13.4 mA (17.63 mW), 16.7 mA with the margin
   * - partition, top at sign-off
     - 7.4 mA, 38 mA
     - 14.0 mA, 65.6 mA (read window)
   * - a top strap end at the bound
     - about 4 mA
     - 1.49 to 11.84 mA with the margin

The estimates started from the whole run's average, and the read window draws
more.
They also spread the top's current evenly over its straps, while the strap
ends differ eightfold: the west ends of the straps over the partitions carry
the most (11.84 mA at y = 425 um) and the east ends of those over the spine
the least (1.49 mA at y = 825 um).

Cut layers
==========

The LEF gives cut layers' limits as bare numbers (0.4 on Via1 to Via4, 1.4 on
TopVia1, 10 on TopVia2), and the check reads them as mA per cut.
Read so, a Via2 cut carries what a 0.2 um Metal2 wire carries, and each cut
layer comes to 8 to 12 mA per um2 of cut; read per um2, a Via1 cut would carry
14 uA, less than a tenth of a minimum Metal1 wire.
``tests/test_check_em.py`` fixes the reading: two cuts of a 0.4 mA layer
carrying 0.6 mA use 75% of the limit.
The kit's layout rules (SG13G2 Layout Rules, Rev. 0.4) give no current limit
for wires or vias: their contents list no such section, and a search of the
text taken from the kit's copy found "current" only in the names of the
current probe layers, in the antenna rules' failure criterion (section 7.1)
and in the latch-up guidelines (section 7.2).
So the reading rests on the argument above.

Release 1.8's top
=================

On release 1.8's new top (release run of b5a82b2) the check fails at the
bound with 133.3% of the Metal1 limit on one ``VSS`` resistor of the IR
solver's mesh at (1992.72, 1035.71) um, drawn diagonally from the 0.26 um
pin tab of ``rebuffer6014`` across the rail to a decap's tab, with 0.277 mA
before the margin (60.8% at sign-off's currents).
The solver's current file has no resistor along the rail between x = 1992.525
and 1993.29 um, and the resistor's upper node has one other resistor, with
0.9 uA, and no instance reported at it, so its current breaks Kirchhoff's law
there.
``scripts/em_readings.py`` lists every other ``VSS`` Metal1 reading at 75.5%
or less, the highest of them again diagonals through pin tabs, and every
rail reading at 66.4% or less; the same current on the 0.44 um rail would use
78.8%.
The check is unchanged, and the item is pending as a fault of the solver's
output (``runs/release_1_8.rst``).
The partition's figures are release 1.7's.

Release 1.9's top
=================

On release 1.9's new top (release run of ed6050a) the check passes at the
bound and at sign-off's currents.
Its highest reading, 98.4% of the Metal1 limit at the bound (45.5% at
sign-off's), is again a ``VSS`` resistor of the IR solver's mesh drawn
diagonally through a cell's 0.26 um pin tab, at (2353.68, 884.53) um, with
0.256 mA after the margin.
The highest reading along a rail is 84.4%, 0.3715 mA on a 0.44 um rail
(``scripts/em_readings.py``, ``runs/release_1_9.rst``).
The pending item of release 1.8 is removed.
The partition's figures are release 1.7's.

Not checked
===========

- Signal and clock nets: they carry current both ways, and the LEF gives no
  AC or RMS limit.
- AC limits of the supply nets: the check is of average DC current.
- Temperature: the LEF does not say at which temperature its limits hold,
  and no derating for it was applied.
- The insides of the SRAMs and of the standard cells, beyond the pin shapes
  that the solver includes.
- The chip's own grid, and the join of its straps to the top's strap ends.
- The margin scales every current alike. Where loads on two sides drive
  opposite currents through one segment (between two feed points), unequal
  glitch currents of those loads could raise that segment's current by more
  than the factor. Such segments carry little because of the cancellation,
  and the highest use anywhere is 40.9%, but no run bounds them exactly.
