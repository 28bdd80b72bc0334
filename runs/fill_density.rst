================
Fill and density
================

Release 1.7 hands the block off filled, and sign-off judges the kit's density
rules at the top, on the merged GDS whose windows cover the partitions and the
spine together (plan, *Fill and density*).
The fill is a stage of our own (``flow/fill.py``, ``make bank-fill
top-fill``), run after each level's final route and GDS.
This record gives the rule values, the density before and after fill, the
timing of the filled layout and what failed on the way.
Its figures come from ``make signoff RECORD=1`` in a clean checkout of
commit 145b41b (``runs/release_1_7.rst``), and the "before" figures from
release 1.6's final GDS, unless a table says otherwise.
The first release run of 1.7, at 5462520, failed the global Activ rule at the
top, and both levels were laid out again with decap cells in their rows (see
*Decap cells in the rows*).

Rules and values
================

The density rules are those of the kit's density deck (SG13G2 Layout Rules,
sections 5.6 to 5.26).
The deck counts each metal layer with its filler (datatype 22) and without
its slits, and Activ with its filler and its mask datatype, over the die
(the ``prBoundary`` that sign-off draws, the same area as the layout's
extent).
Its windows are 800 x 800 um in steps of 400 um from the lower left, with
extra windows flush with the top and right edges.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - Layer
     - Over the extent, % (800 um window, %)
     - Rules
   * - Activ
     - 35 to 55 (25 to 65)
     - AFil.g, AFil.g1 (AFil.g2, AFil.g3)
   * - GatPoly
     - at least 15
     - GFil.g
   * - Metal1 to Metal5
     - 35 to 60 (25 to 75)
     - M1.j, M1.k to M5.j, M5.k (M1Fil.h, M1Fil.k to M5Fil.h, M5Fil.k)
   * - TopMetal1, TopMetal2
     - 25 to 70
     - TM1.c, TM1.d, TM2.c, TM2.d

The fill stage reads its shape rules from the kit's DRC rule values
(``libs.tech/klayout/tech/drc/rule_decks/sg13g2_tech_default.json``) at run
time, except the smallest metal filler width, which only the rule text gives
(SG13G2 Layout Rules, section 5.18, M1Fil.a1 to M5Fil.a1).

.. list-table::
   :header-rows: 1
   :widths: 18 18 18 18 28

   * - Filler
     - Width, um
     - Filler to filler, um
     - To its layer, um
     - Other keep-offs, um
   * - Activ
     - 2.0 to 5.0 (squares of 3.4)
     - 1.0 (AFil_b)
     - 0.42 (AFil_c1)
     - Cont and GatPoly 1.1, NWell and nBuLay 1.0, TRANS 1.0
   * - Metal1 to Metal5
     - 1.0 to 5.0, longest side 5.0 (MFil_a2)
     - 0.6 (MFil_b)
     - 0.42 (MFil_c)
     - TRANS 1.0
   * - TopMetal1, TopMetal2
     - 5.0 to 10.0 (TMnFil_a, TMnFil_a1)
     - 3.0 (TMnFil_b)
     - 3.0 (TMnFil_c)
     - TRANS 4.9

The rule text (revision 0.4) gives 0.42 um between Activ and between metal
filler shapes, where the values file, which the decks read, gives 1.0 and
0.6 um; the fill keeps the larger.
The deck applies the largest width to the longer side of a filler shape
(``with_bbox_max``), so every shape is at most 5 x 5 um on the metals and
10 x 10 um on the top metals.
GatPoly is above its minimum at both levels (25 and 26%) and Activ, with the
decap rows, above its own (37%), so the stage fills neither.

Each level is filled in tiles of 100 um.
Every tile takes shapes from fixed patterns, largest first, until it reaches
its layer's target of 50% (45% on the top metals), or until no shape fits:
Metal1 rectangles between the rails of each cell row, squares of the largest
width on a grid and on the grid shifted by half a pitch, and then strips of
the smallest width along the layer's routing direction, cut where the room
ends and at 5 um.
Shapes keep the filler spacing from each other and the spacing to their own
layer from every drawn shape.
Fill keeps back from each outline by half its filler spacing (0.3 um on the
metals, 1.5 um on the top metals, 0.5 um on Activ) and 2 um round every pin of
its level, run out to the edge.
Activ and Metal1 to Metal4 keep out of every SRAM's layout and its 10 um
halo, the halo of the partition's floorplan; front-end fill keeps out of every
placed cell's layout.
The partition fills Metal1 to Metal5 and TopMetal1 inside its outline, and
Activ and GatPoly where a level's figure is under the rule's minimum, and the
top fills TopMetal2 over the whole die and the other layers outside the
partitions and outside the SRAM halos, which reach 2.3 um past a partition's
outline.

Before fill
===========

Release 1.6's final GDS, with the SRAMs' and cells' own layers counted
(``flow/density.py``; the top's GDS merges the partitions).
Windows are given from the lowest to the highest, with the lower left corner
of the lowest in um.
No layer of either level comes near a maximum before fill, and every metal
layer and both top metals are below their minimum over the extent.

.. list-table::
   :header-rows: 1
   :widths: 14 18 13 20 13 22

   * - Layer
     - Rule, % (window)
     - ``lsm_bank``, %
     - its windows, %
     - ``lsm_top``, %
     - its windows, % (lowest at)
   * - Activ
     - 35 to 55 (25 to 65)
     - 32.01
     - 31.86 to 32.18
     - 31.34
     - 30.21 to 33.00 (1600, 400)
   * - GatPoly
     - at least 15
     - 23.65
     - 22.18 to 25.08
     - 24.42
     - 22.00 to 28.58 (0, 0)
   * - Metal1
     - 35 to 60 (25 to 75)
     - 26.34
     - 24.08 to 28.54
     - 24.55
     - 19.09 to 28.43 (1200, 400)
   * - Metal2
     - 35 to 60 (25 to 75)
     - 15.79
     - 10.87 to 20.78
     - 13.64
     - 5.11 to 20.64 (1200, 400)
   * - Metal3
     - 35 to 60 (25 to 75)
     - 19.40
     - 13.42 to 25.43
     - 18.41
     - 8.63 to 25.34 (2402, 400)
   * - Metal4
     - 35 to 60 (25 to 75)
     - 19.24
     - 13.41 to 25.05
     - 16.64
     - 5.73 to 24.94 (1200, 400)
   * - Metal5
     - 35 to 60 (25 to 75)
     - 12.57
     - 9.56 to 16.26
     - 12.93
     - 8.05 to 19.05 (2402, 400)
   * - TopMetal1
     - 25 to 70
     - 5.59
     - 5.43 to 5.95
     - 5.65
     - 5.41 to 5.99 (2400, 0)
   * - TopMetal2
     - 25 to 70
     - 0.00
     - 0.00 to 0.00
     - 9.95
     - 9.90 to 10.00 (0, 0)

The partition has only six windows, all of which overlap, since it is
1,583.52 x 801.36 um.
The new base of the top (see *Timing*) changes the top's own layers by less
than 0.1 point before fill (Activ 31.39%, Metal1 24.63%).

Decap cells in the rows
=======================

The first release run of 1.7, from a clean checkout of 5462520, laid the
rows with fill cells, filled both levels as above and passed every density
rule at the top but the global Activ rule::

   OPEN  drc          3 of 4 items passed, 893 s
           fail rule/AFil.g: 1 of '5.6. AFil.g: Min. global Activ density [%]: 35.00.' at (1600.80, 950.67) in lsm_top [open: ...]

Activ read 32.26% over the die against at least 35%.
Cell rows and the SRAMs with their halos cover 96% of the die, and front-end
fill may go over no cell and into no SRAM keep-out, so the Activ fill fitted
only in the die margin, the channel and the core rings (52,654 um2, 0.87
points).
The rows' fill cells drew 36% of their area in Activ, and decap cells draw
about 50%.

Both levels were therefore laid out again with decap cells in the rows
(``flow/lsm_X/route.tcl``, plan, *Fill and density*).
After the last repair every free run of sites takes ``sg13g2_decap_8``
(7 sites), then ``sg13g2_decap_4``, and only gaps of one to three sites take
``sg13g2_fill_2`` and ``sg13g2_fill_1``.
The last detailed route comes after them and starts from the wires of the
route before the last repair.
It found 77 violations to mend in the partition, as without the decaps, and
743 at the top (876 in the first release run, without decaps), all on
Metal2 to Metal4 where the repair had changed nets and none beside the
decaps' Metal1, and it ended with none at both levels.
Floorplan, pins, spares, tie pairs, constraints and budget file are
unchanged, and the partition's netlist and placement of its function cells
are those of release 1.5.

.. list-table::
   :header-rows: 1
   :widths: 32 17 17 17 17

   * - Row cells
     - ``lsm_bank``, 5462520
     - ``lsm_bank``, 145b41b
     - ``lsm_top``, 5462520
     - ``lsm_top``, 145b41b
   * - ``sg13g2_fill_8`` / ``sg13g2_fill_4``
     - 30,700 / 3,724
     - 0 / 0
     - 46,571 / 3,010
     - 0 / 0
   * - ``sg13g2_decap_8`` / ``sg13g2_decap_4``
     - 0 / 0
     - 35,552 / 3,180
     - 0 / 0
     - 53,562 / 2,480
   * - ``sg13g2_fill_2`` / ``sg13g2_fill_1``
     - 3,702 / 4,095
     - 3,355 / 3,701
     - 3,140 / 3,607
     - 2,740 / 2,996
   * - their area, um2
     - 493,508
     - 493,508
     - 715,772
     - 713,658
   * - their Activ, um2
     - 178,652
     - 242,576
     - 260,676
     - 353,705
   * - Activ over the level's extent, unfilled / filled
     - 32.01% / 32.69%
     - 37.05% / 37.05%
     - 31.39% / 32.26%
     - 37.15% / 37.15%

The row cells' Activ is their count times each cell's Activ in the kit's
cell layouts (fill_8 5.33 um2, fill_4 2.49, fill_2 1.07, fill_1 0.43,
decap_8 6.36, decap_4 3.54), measured with KLayout outside the flow and
not by a committed script.
Over the die the rows now draw 21.8% in Activ where they drew 16.0%, so
neither level needs Activ fill and the merged top reads 37.15%, with its
800 um windows from 35.25 to 39.75%.
The decaps' own Metal1 takes the place of the Metal1 fill between the rails,
so Metal1 fell from 44.38 to 40.20% in the partition and from 45.36 to
40.96% at the top, and GatPoly rose by about 1.6 points at both levels.

After fill
==========

.. list-table::
   :header-rows: 1
   :widths: 22 16 16 16 30

   * - Layer
     - ``lsm_bank`` shapes
     - ``lsm_top`` shapes
     - Fill, um2 (whole die)
     - Fill stage time, partition / top, s
   * - Activ
     - 0
     - 0
     - 0
     - - / -
   * - GatPoly
     - 0
     - 0
     - 0
     - - / -
   * - Metal1
     - 2,711
     - 8,698
     - 111,562
     - 58 / 158
   * - Metal2
     - 46,671
     - 42,034
     - 1,493,668
     - 39 / 106
   * - Metal3
     - 32,324
     - 29,126
     - 1,060,271
     - 14 / 38
   * - Metal4
     - 37,317
     - 45,521
     - 1,476,341
     - 7 / 15
   * - Metal5
     - 33,385
     - 25,075
     - 1,646,157
     - 4 / 6
   * - TopMetal1
     - 5,309
     - 3,907
     - 2,154,610
     - 1 / 2
   * - TopMetal2
     - -
     - 22,199
     - 2,056,549
     - - / 3

The stage took 141 s on the partition and 416 s on the top, on one thread
(224 s and 560 s in the first release run, whose Activ fill took 108 s and
260 s, since its keep-offs reach from six other layers).
Metal1 takes most of the time now, and most of the rest goes to reading the
layout and its cells.
The shape counts of the top are its own; the four partitions bring four times
the partition's.

Over the extent and in the 800 um windows, with the fill (``make bank-fill
top-fill``, ``build/lsm_X/fill/density.log``):

.. list-table::
   :header-rows: 1
   :widths: 14 18 13 20 13 22

   * - Layer
     - Rule, % (window)
     - ``lsm_bank``, %
     - its windows, %
     - ``lsm_top``, %
     - its windows, % (lowest at)
   * - Activ
     - 35 to 55 (25 to 65)
     - 37.05
     - 35.53 to 38.49
     - 37.15
     - 35.25 to 39.75 (0, 0)
   * - GatPoly
     - at least 15
     - 25.18
     - 23.30 to 27.01
     - 26.11
     - 23.10 to 31.12 (0, 0)
   * - Metal1
     - 35 to 60 (25 to 75)
     - 40.20
     - 38.63 to 41.56
     - 40.96
     - 38.70 to 44.16 (1600, 1101)
   * - Metal2
     - 35 to 60 (25 to 75)
     - 36.59
     - 34.55 to 36.60
     - 38.19
     - 34.36 to 43.80 (400, 800)
   * - Metal3
     - 35 to 60 (25 to 75)
     - 36.15
     - 33.77 to 36.30
     - 35.87
     - 30.76 to 39.47 (400, 400)
   * - Metal4
     - 35 to 60 (25 to 75)
     - 39.78
     - 37.07 to 42.27
     - 40.86
     - 35.92 to 45.48 (400, 800)
   * - Metal5
     - 35 to 60 (25 to 75)
     - 41.26
     - 38.06 to 41.74
     - 39.96
     - 29.09 to 44.93 (400, 400)
   * - TopMetal1
     - 25 to 70
     - 41.60
     - 41.13 to 42.05
     - 41.04
     - 40.23 to 42.12 (0, 400)
   * - TopMetal2
     - 25 to 70
     - 0.00
     - 0.00 to 0.00
     - 43.73
     - 43.00 to 44.24 (400, 0)

Metal3 at the top is the closest to a minimum, 0.87 points above 35%.

Sign-off
========

The top's sign-off runs the kit's density deck on the merged GDS and passes
every rule (``runs/signoff/lsm_top_excerpt.txt``)::

   PASS  drc          3 of 3 items passed, 1192 s

The deck reads the same figures over the die as ``flow/density.py``::

   Activ      Density % = 37.15%  [Min = 35.00%,  Max = 55.00%]
   GatPoly    Density % = 26.11%  [Min = 15.00%]
   Metal1     Density % = 40.96%  [Min = 35.00%,  Max = 60.00%]
   Metal2     Density % = 38.19%  [Min = 35.00%,  Max = 60.00%]
   Metal3     Density % = 35.87%  [Min = 35.00%,  Max = 60.00%]
   Metal4     Density % = 40.86%  [Min = 35.00%,  Max = 60.00%]
   Metal5     Density % = 39.96%  [Min = 35.00%,  Max = 60.00%]
   TopMetal1  Density % = 41.04%  [Min = 25.00%,  Max = 70.00%]
   TopMetal2  Density % = 43.73%  [Min = 25.00%,  Max = 70.00%]
   LBE        Density % =  0.00%  [Max = 20.00%]

The deck took 15.5 minutes of the 19.9 that the top's DRC took (10.8 of 15
minutes in the first release run).
The partition's DRC passed with its fill and its decaps, the main, extra and
filler rules included (509 s), and LVS, the router's checks and the trace of
every wire and fill shape for shorts passed at both levels, so the decaps
are clean beside the routed Metal1 and each is extracted as its devices
between ``VDD`` and ``VSS``.
Power, IR drop and the current density check ran again on the filled
layouts (plan, *Supply current and electromigration*).
Sign-off's power does not see the fill, whose extraction it passes over.
The decaps add their leakage: the partition draws 16.835 mW (16.806 mW with
fill cells) and the block 79.286 mW (78.812 mW).
The IR drop is 0.057% in the partition (0.056% placed MX) and 0.361% at the
top.
The widest use of a DC current limit is 71.3% at the top's bound and 35.9%
at sign-off (41.8% and 24.4% in the first release run), on the ``VSS`` rail
at (2280.3, 1013.0) um in the spine.
The solver's mesh runs the rail's current there diagonally through a decap's
``VSS`` tab, and our check divides a segment that is not axis-aligned by the
narrowest shape at its ends, here the tab's 0.28 um, where the 0.44 um rail
under it would give 45.4%.

Timing
======

Sign-off's extraction passes over fill objects: a partition with 140,000
Metal4 fill squares gave a SPEF equal to the unfilled one line for line.
So sign-off's slack is that of the unfilled layout, and the filled figures
come from our own extraction of each level's filled DEF with every fill shape
on one grounded net (``make fill-timing``, a step of ``make signoff``;
``runs/fill_timing.rst``).
Our extraction of the unfilled layouts gives sign-off's SPEF and slack to
within 1 ps, so the changes below are the fill's alone.
Fill adds 13.1% to the partition's signal capacitance (182.5 to 206.3 pF) and
9.1% to the top's (275.9 to 301.0 pF).

Release 1.6's layouts, filled, missed the release's setup goal of 0.10 ns at
the top (0.019 ns) and in flat timing (0.088 ns), on the crossbar path from
``p1m_req_wdata[16]`` to the link register of ``u_bank3``.
The top was laid out again as a new base (plan, *Fill and density*), and
then both levels once more with decap cells in their rows (see *Decap cells
in the rows*).
Worst slack in ns, setup on the filled layout and hold the worse of the two
readings, in the release run of 145b41b:

.. list-table::
   :header-rows: 1
   :widths: 22 14 16 16 16 16

   * - Level, corner
     - Mode
     - Setup unfilled
     - Setup filled
     - Hold unfilled
     - Hold filled
   * - ``lsm_bank``, slow
     - func
     - 0.352
     - 0.171
     - 0.337
     - 0.325
   * - ``lsm_bank``, fast
     - func
     - 1.570
     - 1.544
     - 0.074
     - 0.067
   * - ``lsm_top``, slow
     - func
     - 0.696
     - 0.597
     - 0.388
     - 0.367
   * - ``lsm_top``, fast
     - func
     - 3.083
     - 3.095
     - 0.114
     - 0.107
   * - flat, slow
     - func
     - 0.605
     - 0.237
     - 0.337
     - 0.325
   * - flat, fast
     - func
     - 3.106
     - 3.011
     - 0.074
     - 0.067
   * - release 1.6's top, slow
     - func
     - 0.149
     - 0.019
     - 0.401
     - 0.396
   * - release 1.6's layouts flat, slow
     - func
     - 0.252
     - 0.088
     - 0.337
     - 0.325

Shift mode keeps more than 4.0 ns of setup at every level, and its hold
equals func mode's.
Flat timing's worst setup is inside the partitions (0.237 ns), from a
read pointer of a request queue to a data SRAM, which fill slowed by
0.37 ns from 0.605 ns.
The partition alone reads 0.171 ns on its own constraints, on the path from
``rst_n`` to a clock gate of a request queue, and the top 0.597 ns, from
``p1c_req_wdata[52]`` to a clock gate of the register port's fault counters.
The worst hold, 0.067 ns filled in the partition and in flat timing, stays
above zero, and the four contexts' tables are in
``build/fill_timing/fill_timing.csv``.
In the first release run of 1.7, with fill cells in the rows, the same
readings were 0.150, 0.578 and 0.226 ns of setup and 0.064 ns of hold
(``runs/fill_timing.rst``).

What failed on the way
======================

The first fill ran strips of the smallest width along the routing direction
for as long as the room lasted, up to 55 um.
The partition's DRC failed the largest-width rules on 33,614 shapes
(``rule/M2Fil.a2: 13357 ... Max. Metal2:filler width is 5.0 um``), since the
deck holds the longer side to the largest width.
The strips are now cut at 5 um (10 um on the top metals) with the filler
spacing between them, which cost about a point of density on Metal2 and
Metal3 (37.8% to 36.6% and 37.0% to 36.2% in the partition).

The keep-out check then failed the partition's fill with 2,667 shapes that
touched or entered an SRAM halo.
The fill had taken each SRAM's box from its LEF size, while its layout
reaches 0.225 um below its origin, so Activ and Metal1 fill entered the halo
by up to 5 nm, and many shapes ended exactly on the halo's edge.
The fill now takes every instance's box from its layout, and the check
counts overlaps rather than shared edges.
On the merged top the check failed 14,247 more shapes: the top's fill did
not see the SRAMs inside the partitions, whose halos reach up to 2.3 um past
a partition's outline into the die margin and the channel.
The top's fill now takes those SRAMs from the partition's layout, and the
check passes at both levels.

The first fill's figures of the filled timing (release 1.6's top at
0.019 ns) are in ``runs/fill_timing.rst``; that fill was denser by about a
point on Metal2 and Metal3 and took a little more capacitance than the fill
released.

Not checked
===========

- Sign-off's extraction passes over fill objects, so sign-off's timing, power
  and the views are those of the unfilled layout. The timing of the filled
  layout is our own extraction with the fill grounded (``make fill-timing``),
  which treats floating fill as grounded, extracts each level alone, so the
  top's TopMetal2 fill over the partitions is in neither extraction, and does
  not time the typical corner.
- The partition's views for the top come from the unfilled partition, so the
  partition's fill reaches the top's timing through flat timing alone.
- The fill stage keeps 2 um round every pin of its level, which is our own
  choice and no rule of the kit.
- GatPoly and Activ are not filled, since no rule needs them, and the
  GatPoly:nofill area rule (GFil.i) is not exercised.
- The decaps' capacitance between the supplies is not modelled, since the IR
  drop is static and no dynamic drop is analysed.
