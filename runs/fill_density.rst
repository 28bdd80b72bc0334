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
commit 5462520 (``runs/release_1_7.rst``), and the "before" figures from
release 1.6's final GDS, unless a table says otherwise.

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
GatPoly is above its minimum at both levels (24%), so it is not filled.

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
The partition fills Activ, Metal1 to Metal5 and TopMetal1 inside its outline,
and the top fills TopMetal2 over the whole die and the other layers outside
the partitions and outside the SRAM halos, which reach 2.3 um past a
partition's outline.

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
     - 742
     - 1,594
     - 52,654
     - 108.1 / 260.1
   * - GatPoly
     - 0
     - 0
     - 0
     - - / -
   * - Metal1
     - 24,418
     - 39,880
     - 1,262,034
     - 42.4 / 115.2
   * - Metal2
     - 46,671
     - 41,302
     - 1,490,534
     - 38.2 / 95.6
   * - Metal3
     - 32,324
     - 29,091
     - 1,076,867
     - 13.8 / 33.6
   * - Metal4
     - 37,317
     - 45,527
     - 1,469,933
     - 7.7 / 12.4
   * - Metal5
     - 33,385
     - 25,267
     - 1,663,512
     - 4.2 / 5.6
   * - TopMetal1
     - 5,309
     - 3,907
     - 2,154,610
     - 1.1 / 2.1
   * - TopMetal2
     - -
     - 22,199
     - 2,056,549
     - - / 2.4

The stage took 224 s on the partition and 560 s on the top, on one thread.
Activ takes most of the time, because its keep-offs reach from six other
layers, and the fill fits only in the margins.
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
     - 32.69
     - 32.34 to 32.96
     - 32.26
     - 31.36 to 33.88 (1600, 400)
   * - GatPoly
     - at least 15
     - 23.65
     - 22.18 to 25.08
     - 24.37
     - 22.00 to 28.52 (0, 0)
   * - Metal1
     - 35 to 60 (25 to 75)
     - 44.38
     - 41.69 to 46.85
     - 45.36
     - 41.73 to 49.92 (1600, 1101)
   * - Metal2
     - 35 to 60 (25 to 75)
     - 36.59
     - 34.55 to 36.60
     - 38.15
     - 34.07 to 43.61 (400, 800)
   * - Metal3
     - 35 to 60 (25 to 75)
     - 36.15
     - 33.77 to 36.30
     - 36.12
     - 30.78 to 40.05 (400, 400)
   * - Metal4
     - 35 to 60 (25 to 75)
     - 39.78
     - 37.07 to 42.27
     - 40.81
     - 35.35 to 45.46 (400, 800)
   * - Metal5
     - 35 to 60 (25 to 75)
     - 41.26
     - 38.06 to 41.74
     - 40.25
     - 29.49 to 44.93 (400, 400)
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

Sign-off
========

The top's sign-off runs the kit's density deck on the merged GDS and passes
every rule but one (``runs/signoff/lsm_top_excerpt.txt``)::

   OPEN  drc          3 of 4 items passed, 893 s
           fail rule/AFil.g: 1 of '5.6. AFil.g: Min. global Activ density [%]: 35.00.' at (1600.80, 950.67) in lsm_top [open: ...]

The deck reads the same figures over the die as ``flow/density.py``::

   Activ      Density % = 32.26%  [Min = 35.00%,  Max = 55.00%]
   GatPoly    Density % = 24.37%  [Min = 15.00%]
   Metal1     Density % = 45.36%  [Min = 35.00%,  Max = 60.00%]
   Metal2     Density % = 38.15%  [Min = 35.00%,  Max = 60.00%]
   Metal3     Density % = 36.12%  [Min = 35.00%,  Max = 60.00%]
   Metal4     Density % = 40.81%  [Min = 35.00%,  Max = 60.00%]
   Metal5     Density % = 40.25%  [Min = 35.00%,  Max = 60.00%]
   TopMetal1  Density % = 41.04%  [Min = 25.00%,  Max = 70.00%]
   TopMetal2  Density % = 43.73%  [Min = 25.00%,  Max = 70.00%]
   LBE        Density % =  0.00%  [Max = 20.00%]

The deck took 10.8 minutes of the 15 that the top's DRC took, most of it on
Metal5 (7.5 minutes).
The partition's DRC passed with its fill, the main, extra and filler rules
included (``SIGNOFF PASS``, 466 s), and LVS, the router's checks and the
trace of every wire and fill shape for shorts passed at both levels.
Power, IR drop and the current density check ran again on the filled
layouts (plan, *Supply current and electromigration*).
Sign-off's power does not see the fill, whose extraction it passes over, so
the partition's power stays 16.806 mW and the block's moves from 78.66 to
78.81 mW with the top's new base; the IR drop stays 0.065% and 0.352%, and
the widest use of a DC current limit is 41.8% at the top's bound.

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
Fill adds 14.1% to the partition's signal capacitance (182.5 to 208.1 pF) and
8.9% to the top's (284.9 to 310.3 pF).

Release 1.6's layouts, filled, missed the release's setup goal of 0.10 ns at
the top (0.019 ns) and in flat timing (0.088 ns), on the crossbar path from
``p1m_req_wdata[16]`` to the link register of ``u_bank3``.
The top was laid out again as a new base (plan, *Fill and density*), and the
partition kept its layout.
Worst slack in ns, setup on the filled layout and hold the worse of the two
readings:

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
     - 0.150
     - 0.337
     - 0.320
   * - ``lsm_bank``, fast
     - func
     - 1.570
     - 1.543
     - 0.074
     - 0.067
   * - ``lsm_top``, slow
     - func
     - 0.744
     - 0.578
     - 0.394
     - 0.388
   * - ``lsm_top``, fast
     - func
     - 2.996
     - 2.895
     - 0.111
     - 0.097
   * - flat, slow
     - func
     - 0.606
     - 0.226
     - 0.337
     - 0.326
   * - flat, fast
     - func
     - 3.038
     - 2.930
     - 0.064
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

Shift mode keeps more than 3.9 ns of setup at every level, and its hold
equals func mode's.
Flat timing's worst setup is now inside the partitions (0.226 ns), from a
read pointer of a request queue to a check-bit SRAM, which fill slowed by
0.38 ns from 0.606 ns.
The partition alone reads 0.150 ns on its own constraints, on the path from
``rst_n`` to a clock gate of a request queue.
The worst hold, 0.064 ns unfilled in flat timing and 0.067 ns filled in the
partition, stays above zero, and the four contexts' tables are in
``build/fill_timing/fill_timing.csv``.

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

- The global Activ rule (AFil.g, at least 35%) fails at the top with 32.26%,
  and it stays open in ``signoff/pending``. Cell rows and the SRAMs with their
  halos cover 96% of the die. The fill cells of the rows already carry Activ
  and GatPoly, and front-end fill may go over no cell and into no SRAM
  keep-out, so it fits only in the die margin, the channel between the
  partitions and the partitions' core rings (52,654 um2, 0.87 points). Fill
  cells with more diffusion would raise it (a decap cell of the kit has 50%
  Activ where the 8-site fill cell has 37%), which is a new base of both
  levels.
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
- GatPoly is not filled, since no rule needs it, and the GatPoly:nofill
  area rule (GFil.i) is not exercised.
