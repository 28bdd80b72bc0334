===================================
Metal-only ECO trial on release 1.5
===================================

Release 1.5's routed top carries 37 spare islands of 14 cells each and a pair
of tie cells for every bit of ``REVISION[15:0]``, so that a later fix can be
made in metal and vias alone.
We tried the ECO stage's metal mode once on a copy of that top
(``build/lsm_top/final/lsm_top.def`` of the new base, 67,591 cells with fill).
The trial changes two things: ``REVISION`` reads 0x0000_0AC5, a value that no
release carries, and the fan-in cone of ``u_retry_ctrl1.armed`` is built
again from spare cells with its function unchanged, so that equivalence
proves the rebuild.
``make metal-trial`` runs all of it, from the patched copy to flat timing,
with the sign-off configuration ``lsm_top_metal`` and the build folder
``build/lsm_top_metal``.
The figures below come from ``make metal-trial`` at commit f94a7f1 on the
build of release 1.5's release run (a clean checkout of e43bd7f, after ``make
signoff RECORD=1``, the release bars and ``make handoff``), from 20:43 to
20:59; it gave the same nets, figures and slacks as the development runs on
an equal copy of the base.

The patch
=========

``eco/metal_trial.patch`` is applied to a copy of ``rtl/``, ``tb/``,
``model/`` and ``tests/`` under ``build/eco/src``, as release 1.4's patch was.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - File
     - Change
   * - ``rtl/top/lsm_reg_port.sv``
     - ``REVISION`` = 16'h0AC5 (was 16'h0104)
   * - ``model/lsm_ref.py``
     - the reference model returns 0xAC5 at 0x18
   * - ``tb/lsm_tb_pkg.sv``
     - the bench's register model expects 32'h0000_0AC5
   * - ``tb/lsm_tb.sv``
     - cases are read from ``build/eco/src/tests/cases`` unless
       ``+case_dir`` names another folder
   * - ``tests/cases/register_port.expected``
     - cycles 8 and 20 read 00000ac5, as the patched model writes them

``make eco-cases`` found all 22 streams equal and ``make eco-bench`` passed
all ten runs.
To see that the bench reads the value, a copy with the RTL at 0x0AC4 was run
by hand: ``retry``, ``reset`` and ``cases`` failed, ``workload`` passed.

Six bits change from 0x0104 to 0x0AC5.
Bits 0, 6, 7, 9 and 11 move from the pair's tie-low cell to its tie-high
cell, and bit 8 the other way.
In the layout the bit's net moves to the other cell of the pair, and that
cell's open net moves to the cell that gave the bit up.

The rebuilt cone
================

We queried the retry controller and the arbiter for registers with a fan-in
cone of 8 to 15 gates in the trial's reference netlist, synthesized each cone
from the island cell types and looked for spares within 150 um of the
register.

.. list-table::
   :header-rows: 1
   :widths: 30 10 36 24

   * - Register
     - Gates
     - From island cells
     - Spares
   * - ``u_retry_ctrl1.armed`` (taken)
     - 8
     - 2 ``inv_2``, ``nand2_1``, ``o21ai_1``, ``a21oi_1``
     - island 10, 45 to 61 um
   * - ``u_retry_ctrl1.stale``
     - 9
     - ``mux2_1``, ``nor2_1``, ``o21ai_1``
     - island 10, 32 to 40 um
   * - ``u_retry_ctrl0.stale``
     - 8
     - 2 each of ``a21oi_1``, ``inv_2``, ``nand2_1``, ``nor2_1``
     - none: the second ``a21oi_1`` lies 186.4 um away

The reference netlist has 8 gates in the cone of ``u_retry_ctrl1.armed``
(``inv_2``, ``nand2_1``, two ``buf_2``, ``nor2_1``, ``nor3_1``, ``a22oi_1``,
``inv_1``); the base's own netlist has 9, and the routed top 20 cells, most
of them repair buffers and a hold delay cell.
From the island cells it takes 5, and each takes the nearest free spare of
its type to the register:

.. list-table::
   :header-rows: 1
   :widths: 30 30 20

   * - Spare
     - Gate
     - Distance (um)
   * - ``spare_10_o21ai_1``
     - ``o21ai_1``
     - 44.70
   * - ``spare_10_a21oi_1``
     - ``a21oi_1``, drives D
     - 47.10
   * - ``spare_10_nand2_1_1``
     - ``nand2_1``
     - 53.10
   * - ``spare_10_inv_2_1``
     - ``inv_2``
     - 59.34
   * - ``spare_10_inv_2_0``
     - ``inv_2``
     - 61.26

Each of the six inputs comes from the copy of its net, behind buffers and
inverter pairs, that passes nearest to the spare which reads it.
The core reset has 23 such copies, and the one taken (``net2916``) passes
46 um from its spare.
Layout repair splits that reset with inverter pairs, which is why they are
followed as well as buffers: on a development copy of release 1.4's top with
three islands added, buffers alone left the nearest copy 1,025 um away.
``u_port_master1.ready`` has a single copy and is taken 124 um away.
Cut from the register, one cell of the old cone drives nothing (``_07841_``,
``a221oi_1``); the other 19 still feed other logic, and all stay placed.

Nets changed
============

The edit session moved 28 nets, and 22 of them carry wiring, which is what
sign-off counts.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Nets
     - What
   * - 6
     - ``REVISION`` bit nets moved to the other tie cell (``_02648_``,
       ``_02695_``, ``_02702_``, ``_02709_``, ``_02715_``, ``_02725_``)
   * - 6
     - inputs of the cone, each of which gains a spare's pin
   * - 1
     - the register's old D net (``_04074_``), left with its driver alone
   * - 1
     - the island's tie-low net (``spare_10_low``), which the five spares
       leave
   * - 5
     - new nets ``metal_trial_net0`` to ``net4``, inside the cone and its
       output
   * - 3
     - ``net2823``, ``net2826`` and ``net5786`` (read data and reset nets
       of the read data registers), whose Metal1, Via1 or Metal2 run over
       tie cells that take a bit
   * - 6, not counted
     - the open nets of the tie cells, swapped within their pairs and never
       wired

The last three come from the first run of the routing session on an earlier
build of the base, which stopped with ``DRT-0073``: no access point for
``u_reg_port.g_revision[8].u_revision_bit.u_low/L_LO``.
The base's router never reached the open output of an idle tie cell, and a
held Metal2 wire ran over it.
The edit stage now also routes again every net with Metal1, Via1 or Metal2
over a cell whose output was open at the start, as release 1.4's stage did
over its new cells.
Since 700d714 it takes only the nets that come within the Metal1 spacing of
such an output pin (see *On the release build*).

The splice compared every net with the start DEF::

   rerouted 23
   added 5
   removed 0
   held 10051
   moved_without_change 0
   clock_nets_changed 0

and ``scripts/eco_metal_check.py`` judged the final DEF::

   eco_metal_check: 67591 cells as at the start, fill included; 5 spares taken, the farthest
   61.3 um from its register (reach 150 um)

The final database's DRC and antenna checks found nothing.
``runs/lsm_top_metal_cells.png`` (``make runs/lsm_top_metal_cells.png``, with
``flow/eco_image.tcl``) shows the five spares in red at the top row of the
spine and the rerouted nets in green.

Sign-off
========

``make metal-trial`` ran everything in one go and exited 0, and
``signoff run signoff/lsm_top_metal.toml`` ended ``SIGNOFF PASS`` with 32
checks passed, ``rebuilt`` and ``faults`` having nothing to judge::

   PASS  frozen       8 of 8 items passed, 87 s
   PASS  goals        9 of 9 items passed, 0 s
   SIGNOFF PASS lsm_top_metal: 32 passed; not applicable: rebuilt, faults

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item or figure
     - Result
     - Bound
   * - ports, pins, pin order, outline, clock tree, base layers
     - 0 changes each
     - kept
   * - TopMetal1, TopMetal2
     - 0 changes
     - kept
   * - ``cells_added``, ``cells_removed``, ``cells_resized``, ``cells_moved``
     - 0, 0, 0, 0
     - at most 0
   * - ``nets_rerouted``
     - 22
     - at most 22
   * - ``setup_slack_ns``
     - 0.149, ``p1m_req_wdata[16]`` to
       ``u_request_xbar.g_link[3].wdata[16]`` (slow)
     - at least 0.10
   * - ``hold_slack_ns``
     - 0.115, ``u_port_checker1.held_wdata[6]`` to
       ``u_port_checker1.ready`` (fast)
     - at least 0
   * - die area
     - 6,087,330 um2
     - at most 6,300,000 um2
   * - ``equiv``, ``rtl``
     - 1379 of 1379 registers, 307 of 307 outputs, 416 of 416 macro inputs
     - all proved

Flat timing with the trial's top (``build/flat_metal``) has no miss in any
mode, corner or context: setup 0.250 ns at worst (``p1m_req_wdata[16]`` into
the same crossbar register) and hold 0.071 ns (``p0m_req_valid`` into
``u_port_master0.ready`` at the fast corner), with an insertion delay of
3.33 ns.
With the base's top the release run read 0.252 ns and 0.070 ns on the same
paths, so flat hold did not fall.
Neither path passes a changed net.

Slack at the rebuilt register, on the layout's own extraction
(``make eco-timing``):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - ``u_retry_ctrl1.armed``
     - Base (ns)
     - Trial (ns)
   * - setup, slow
     - 2.297
     - 2.623
   * - hold, slow
     - 0.698
     - 0.781
   * - setup, fast
     - 3.913
     - 4.076
   * - hold, fast
     - 0.253
     - 0.280

The latest path comes from ``p1m_req_valid`` in both.
In the base it runs through ``nand2_2``, a hold delay cell
(``hold7495``, ``dlygate4sd3_1``), ``inv_1`` and ``a221oi_1``.
The spares take the copy of ``p1m_req_valid`` behind three buffers, the last
a hold buffer (``hold7498``), and the path then has three gates, so setup
gains 0.33 ns at the slow corner and hold gains too.

Development runs
================

The first trial ran on an earlier build of the new base, in which five spare
flops (``spare_25`` to ``spare_29_sdfrbpq_1``) had ``RESET_B`` on the
checker ports' reset (``rst_n`` or the scan enable).
Sign-off then failed ``crossings`` (raw ``rst_n`` reaching flops that feed no
second stage), on the base's own configuration as well.
The frozen check and the goals passed there with 20 rerouted nets, since only
one net crossed a tie cell.
The release base passes over every reset net that ``rst_n`` reaches through
logic alone, so those flops share their neighbours' tie-high reset, and
``crossings`` passes.

The development runs read a partition sign-off of a development build whose
sources changed while it ran, which failed ``gatesim``, so ``levels`` there
read a later run on the same files; the recorded run reads the release run's
partition sign-off, which passed.

Reach
=====

Every one of the top's 1,402 registers has an island within 150 um, but
1,120 have only one, 263 have two and 19 have three or four.
One island gives two each of ``inv_2``, ``nand2_1`` and ``nor2_1`` and one
each of the other five types, so a cone that needs a third ``nand2_1`` or a
second ``a21oi_1`` fails for most registers, as ``u_retry_ctrl0.stale`` did.
The cone synthesis minimizes cells, not the use of scarce types.

Own checks of the netlist
=========================

On the trial's layout, ``make eco-check`` found all 1,440 chain elements in
the start's order, ``make eco-scan-shift`` shifted 600 bits through each of
the eight chains of 1,741 elements (``SCAN PASS``), and ``make
eco-xcheck-netlist`` passed the four-state run (``XCHECK PASS``).
The stricter antenna deck (``scripts/strict_antenna.sh``) found no marker on
the trial's GDS in any of its 31 rule categories.

Release 1.7: the trial on the filled base
=========================================

Release 1.7 fills both levels, so we ran the trial again from the filled top
(``build/lsm_top/fill/lsm_top.def``) with the filled partition merged.
A change in metal leaves the front-end fill as it is, and the router does
not go above Metal5, so the fill of TopMetal1 and TopMetal2 stays valid too.
The Metal1 to Metal5 fill, on the other hand, would block the router and
could end up touching a new wire, so it is taken out before the edit and
made again once the ECO's final DEF exists.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Target
     - Step
   * - ``eco-start``
     - the filled base's DEF with its FILLS set aside (``scripts/eco_fill.py
       split``): Metal1 to Metal5 dropped, TopMetal1 and TopMetal2 kept in a
       file of their own; the DEF left must equal the routed database's DEF,
       which the edit reads
   * - ``eco-finish``
     - edit, route, splice and finish as before, on a start without fill
   * - ``eco-fill``
     - ``flow/fill.py`` on the ECO's final DEF and GDS, Metal1 to Metal5 only,
       with the top's settings (``TOP_FILL_ARGS``); the kept TopMetal1 and
       TopMetal2 fill added back (``eco_fill.py join``); the GDS merged with
       the filled partition and the base's front-end fill; the kept fill
       compared with the base's by hash (``scripts/compare_fill.py``)

The figures below come from ``make metal-trial`` with the flow of commit
41a7e94, on a build whose filled layouts were made by the fill stage of
commit 49efef3, from 02:01 to 02:25, and from a second sign-off run at
commit 83e974c.
The base files read were:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - File
     - sha256, first 16 digits
   * - ``build/lsm_top/fill/lsm_top.def``
     - faf1774c84ca8add
   * - ``build/lsm_top/fill/lsm_top.gds``
     - 3a2a2ce24346a950
   * - ``build/lsm_top/fill/lsm_top.frontend.gds``
     - 497f3959cdf20713
   * - ``build/lsm_bank/fill/lsm_bank.gds``
     - 443c78dc14f3f648
   * - ``build/lsm_top/final/lsm_top.def``
     - d1fb271a303db188

The start split gave back the routed DEF byte for byte::

   eco_fill: Metal1      40942 rectangles dropped
   eco_fill: Metal2      40452 rectangles dropped
   eco_fill: Metal3      29080 rectangles dropped
   eco_fill: Metal4      44584 rectangles dropped
   eco_fill: Metal5      25201 rectangles dropped
   eco_fill: TopMetal1    3907 rectangles kept
   eco_fill: TopMetal2   22199 rectangles kept

The ECO itself came out as in release 1.6: six tie pair swaps, five spares
of island 10, 28 nets to route, and the same splice and cell check::

   eco_splice: 23 nets rerouted, 5 added, 0 removed, 10051 held as they were; clock nets unchanged
   eco_metal_check: 67591 cells as at the start, fill included; 5 spares taken, the farthest
   61.3 um from its register (reach 150 um)

The finished database's DRC and antenna checks found nothing.
The routing session's own report lists 15,045 markers, every one between a
held wire and the temporary obstructions beside the clock wires, and none on
a routed net.

Fill made again
---------------

The new fill differs from the base's only around the new wires, since the
stage repeats exactly and each layer is filled on its own:

.. list-table::
   :header-rows: 1
   :widths: 16 16 16 18 18 16

   * - Layer
     - Base shapes
     - Trial shapes
     - Base only
     - Trial only
     - Density, base and trial (%)
   * - Metal1
     - 40,942
     - 40,942
     - 0
     - 0
     - 30.48, 30.48
   * - Metal2
     - 40,452
     - 40,421
     - 136
     - 105
     - 20.93, 20.93
   * - Metal3
     - 29,080
     - 29,163
     - 56
     - 139
     - 22.21, 22.21
   * - Metal4
     - 44,584
     - 44,623
     - 196
     - 235
     - 23.82, 23.82
   * - Metal5
     - 25,201
     - 25,196
     - 45
     - 40
     - 16.31, 16.32
   * - TopMetal1, TopMetal2
     - 3,907 and 22,199
     - the same
     - 0
     - 0
     - kept

Densities are over the top's extent, as the fill stage reports them.

Kept fill
---------

``scripts/compare_fill.py`` hashes every shape on the filler datatype of a
layer, in the top cell and below it (so the four partitions' fill counts too),
in sorted order, and fails when a layer's hash differs.
On the trial::

   layer      base shapes trial shapes  base sha256       trial sha256
   Activ             4564         4564  eee7e67068f77bce  eee7e67068f77bce  equal
   GatPoly              0            0  e3b0c44298fc1c14  e3b0c44298fc1c14  equal
   TopMetal1        25143        25143  5c8867a3d1046430  5c8867a3d1046430  equal
   TopMetal2        22199        22199  041ea2dc7159ba7b  041ea2dc7159ba7b  equal
   all                                  082eeef017b811d6  082eeef017b811d6
   compare_fill: PASS, 51906 fill shapes on Activ GatPoly TopMetal1 TopMetal2 equal

The base has no GatPoly fill, which its rule does not need.
To see the check fail, the trial's filled DEF was merged by hand without the
base's front-end fill, as a merge that forgot it would be::

   Activ             4564         2968  eee7e67068f77bce  2e784f074227adb1  DIFFERENT
   compare_fill: FAIL, fill differs on Activ

and the Metal1 to Metal5 DEF before the join, whose TopMetal2 is empty and
whose TopMetal1 holds only the partitions' fill::

   TopMetal1        25143        21236  5c8867a3d1046430  2cac96f4bdbbefa9  DIFFERENT
   TopMetal2        22199            0  041ea2dc7159ba7b  e3b0c44298fc1c14  DIFFERENT
   compare_fill: FAIL, fill differs on TopMetal1 TopMetal2

Both exited 1.
``tests/test_compare_fill.py`` and ``tests/test_eco_fill.py`` hold the same
cases on small layouts.

Frozen check and rerouted nets
------------------------------

Sign-off's frozen check counts fill on the layers it freezes.
With the old start, the unfilled DEF, TopMetal1 and TopMetal2 fail::

   fail layer/TopMetal1: 1 changes: fill (fill new at 6.5 812.5)
   fail layer/TopMetal2: 1 changes: fill (fill new at 1.5 32)

so the start is now the filled base, and both layers pass with 0 changes.
The first run counted 23 rerouted nets against the goal of 22.
A check run with the trial's wiring and the base's fill gave 22, so sign-off
counts the database's fill as one net, which changes when Metal1 to Metal5 are
filled again.
The goal is 23 for that reason, and no other goal moved.

Sign-off
--------

The sign-off run inside ``make metal-trial`` ended::

   FAIL  drc          3 of 4 items passed, 946 s
           fail rule/AFil.g: 1 of '5.6. AFil.g: Min. global Activ density [%]: 35.00.' at (1600.80, 950.67) in lsm_top
   FAIL  goals        8 of 9 items passed, 0 s
           fail nets_rerouted: 23 (at most 22)
   FAIL  record       14 of 16 items passed, 0 s
           fail listed: 6 figures are not in runs/signoff.csv (--record writes them): bench_full_write_end_ns, bench_full_write_start_ns, bench_half_write_end_ns, bench_half_write_start_ns, bench_read_end_ns and 1 more
           fail power_mw: 81.151, recorded as 45.936 (within 0.919)
   SIGNOFF FAIL lsm_top_metal (not signed off): 29 passed; failed: drc, goals, record; not applicable: rebuilt, faults

The global Activ density is the base's own limit: front-end fill cannot go
over a cell, and the rows and SRAMs cover almost the whole die, so the top
reads about 32%.
The trial keeps the base's front-end fill, so it inherits that limit
unchanged, and it stands as a pending row for ``lsm_top_metal``.
The record rows of the trial were release 1.5's: the bench's phase figures
came with release 1.6, and the power now counts each partition at the
16.81 mW of its own run in the read phase.
After the goal was raised by one and the density row added to the pending
list, a second whole run at commit 83e974c with ``--record`` renewed the
trial's rows of ``runs/signoff.csv`` (the six phase figures added, power
45.936 to 81.151 mW) and ended open on the pending row alone::

   OPEN  drc          3 of 4 items passed, 909 s
           fail rule/AFil.g: 1 of '5.6. AFil.g: Min. global Activ density [%]: 35.00.' at (1600.80, 950.67) in lsm_top [open: ...]
   PASS  goals        9 of 9 items passed, 0 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN lsm_top_metal (not signed off): 30 passed; open: drc; not applicable: rebuilt, faults, record

``frozen`` passed all 8 items with 0 changes (ports, pins, pin order,
outline, clock tree, base layers, TopMetal1, TopMetal2), and ``levels`` read
the partition's whole run on the filled GDS (``SIGNOFF PASS``, 30 checks,
run again on this build).
Every other rule of the kit's deck, the density rules included, found
nothing.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Goal
     - Result
     - Bound
   * - ``cells_added``, ``cells_removed``, ``cells_resized``, ``cells_moved``
     - 0, 0, 0, 0
     - at most 0
   * - ``nets_rerouted``
     - 23 (22 and the fill)
     - at most 23
   * - ``setup_slack_ns``
     - 0.149, ``p1m_req_wdata[16]`` to
       ``u_request_xbar.g_link[3].wdata[16]`` (slow)
     - at least 0.10
   * - ``hold_slack_ns``
     - 0.115, ``u_port_checker1.held_wdata[6]`` to
       ``u_port_checker1.ready`` (fast)
     - at least 0
   * - die area
     - 6,087,330 um2
     - at most 6,300,000 um2

On the same build ``make eco-check`` found all 1,440 chain elements in the
start's order, ``make eco-scan-shift`` shifted 600 bits through each of the
eight chains of 1,741 elements (``SCAN PASS``) and ``make
eco-xcheck-netlist`` passed (``XCHECK PASS``).
The stricter antenna deck (``scripts/strict_antenna.sh``) found no marker on
the trial's filled GDS in any of its 31 rule categories.

Timing
------

Timing is that of release 1.6's trial, since sign-off's extraction does not
read fill objects.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.6
     - Release 1.7
   * - ``setup_slack_ns``
     - 0.149
     - 0.149
   * - ``hold_slack_ns``
     - 0.115
     - 0.115
   * - flat setup and hold, worst context
     - 0.250, 0.071
     - 0.250, 0.071
   * - insertion delay, slow corner
     - 3.33 ns
     - 3.33 ns
   * - ``u_retry_ctrl1.armed``, setup and hold, slow
     - 2.623, 0.781
     - 2.623, 0.781
   * - ``u_retry_ctrl1.armed``, setup and hold, fast
     - 4.076, 0.280
     - 4.076, 0.280

Not checked
===========

``make eco-fill-check`` fails on the trial as the same check fails on the
base's filled top, with the same 19,307 fill shapes in an SRAM keep-out (199
Activ, 2,105 Metal1, 7,295 Metal2, 1,773 Metal3, 7,935 Metal4): the top's
fill stage does not see the SRAMs inside the partitions, whose halos reach
past the partition outlines.
The trial only repeats the base's settings, so that is left to the fill
stage.
Timing with the fill as a grounded wire was not run on the trial.
The configuration still feeds the top over all its pins and takes the whole
run's power for the top's own cells.
A first try of this run was stopped, because the base's fill was being made
again by the fill stage of 49efef3 while it ran; the partition's sign-off
and the trial were both run again on the new fill.

No mutant of the new ``REVISION`` value was drawn by sign-off; the one above
was run by hand.
``flow/lsm_top/eco_metal.tcl`` has no test of its own; it is exercised by
this trial alone.

On the release build
--------------------

The figures above come from the development build, whose top was release
1.6's.
Release 1.7's top is a new base with decap cells in its rows, and ``make
metal-trial RECORD=1`` ran on the release build of 145b41b after ``make
handoff`` (``runs/release_1_7.rst``).
The ECO came out as before: six tie pair swaps and five spares of one island,
the farthest 61.4 um from its register.
Its sign-off failed one goal::

   eco: 4 nets cross the cells whose outputs were open, 29 nets to route
   eco_splice: 24 nets rerouted, 5 added, 0 removed, 11297 held as they were; clock nets unchanged
   FAIL  goals        8 of 9 items passed, 0 s
           fail nets_rerouted: 24 (at most 23)
   SIGNOFF FAIL lsm_top_metal (not signed off): 30 passed; failed: goals; not applicable: rebuilt, faults, record

The edit routed again every held net with a wire on Metal1, Via1 or Metal2
anywhere over a cell whose output it connects, and on this base four nets
passed over such cells where release 1.5's top had three.
Two of them were well clear of the pin: ``net4046`` runs on Metal2 0.22 um
beside the output of ``spare_8_nand2_1_0``, and ``net8983`` ends 0.73 um
below the output of the tie cell of bit 7.
Only ``net2894``, whose Metal2 runs over the output of ``spare_8_inv_2_1``,
and one other net can shut a pin in.
The edit now takes a held net only where its Metal1, Via1 or Metal2 comes
within the Metal1 spacing of an output pin that the ECO connects (commit
700d714), and the goal of 23 stays as it was.
The trial ran again on the same release build with that commit, from 18:12
to 18:41, the base files untouched::

   eco: 2 nets run next to the output pins that were open, 27 nets to route
   eco_splice: 22 nets rerouted, 5 added, 0 removed, 11299 held as they were; clock nets unchanged
   eco_metal_check: 73800 cells as at the start, fill included; 5 spares taken, the farthest 61.4 um from its register (reach 150 um)
   compare_fill: PASS, 47342 fill shapes on Activ GatPoly TopMetal1 TopMetal2 equal
   PASS  frozen       8 of 8 items passed, 117 s
   PASS  drc          3 of 3 items passed, 1204 s
   PASS  goals        9 of 9 items passed, 0 s
   SIGNOFF PASS lsm_top_metal: 31 passed; not applicable: rebuilt, faults, record

The router held both nets' wiring and reached both pins, and the DRC with the
kit's density deck, LVS and the router's own checks pass.
No cell is added, removed, resized or moved, and 22 nets are rerouted
against the goal of 23.
Setup and hold are 0.685 and 0.114 ns (the base 0.696 and 0.114 ns), and
flat timing with the trial's top reads 0.605 and 0.074 ns, as with the base.
At ``u_retry_ctrl1.armed`` the slow corner reads 3.329 ns of setup and
0.560 ns of hold after the ECO (3.051 and 0.540 ns at the start).
The second run renewed the trial's rows of ``runs/signoff.csv``.
The new pin test was not run on release 1.5's top.
On release 1.8's build
----------------------

Release 1.8's top is a new layout of the changed arbiter, whose ``REVISION``
reads 0x0000_0108, so the trial's patch now sets 0x0000_0AC9, which flips the
same six bits (0, 6, 7, 8, 9 and 11) as the step from 0x0104 to 0x0AC5 did.
``make metal-trial RECORD=1`` ran on the release build of b5a82b2 after ``make
handoff`` and stopped in the spare assignment::

   eco_spares: tie cell _07958_ must drive a net, and its pair has no cell that gives one up

Synthesis of the patched RTL had named a tie cell for a constant of its own
``_07958_``, and the base layout holds an ``sg13g2_o21ai_1`` of that name, so
the assignment took it for a tie pair that had to drive a net.
It now compares a tie cell of the reference only with a layout cell of the same
name and master (31e3cb9, with a test that fails on the old rule).
The trial ran again on the same build with that commit, from 02:47 to 03:25,
the base files untouched::

   eco: 5 spares taken, 1 registers fed from them, 6 tie nets moved
   eco: 0 nets run next to the output pins that were open, 25 nets to route
   eco_splice: 20 nets rerouted, 5 added, 0 removed, 11154 held as they were; clock nets unchanged
   eco_metal_check: 73818 cells as at the start, fill included; 5 spares taken, the farthest 73.5 um from its register (reach 150 um)
   compare_fill: PASS, 47342 fill shapes on Activ GatPoly TopMetal1 TopMetal2 equal
   PASS  frozen       8 of 8 items passed, 103 s
   PASS  drc          3 of 3 items passed, 1748 s
   PASS  goals        9 of 9 items passed, 0 s
   SIGNOFF PASS lsm_top_metal: 31 passed; not applicable: rebuilt, faults, record

The cone of ``u_retry_ctrl1.armed`` came from five spares of island 10, 57 to
74 um from the register.
No cell is added, removed, resized or moved, and 20 nets are rerouted against
the goal of 23.
Setup and hold are 0.503 and 0.129 ns (the base 0.582 and 0.129 ns), and flat
timing with the trial's top reads 0.606 and 0.074 ns, as with the base.
The worst setup path of the trial runs from ``p1m_req_valid`` to the clock
gate of ``u_request_xbar.g_inject[2]``; the cone takes that input from a copy
172.6 um from its spare, whose wire adds load to the port's net.
At ``u_retry_ctrl1.armed`` the slow corner reads 2.837 ns of setup and
0.804 ns of hold after the ECO (2.811 and 0.713 ns at the start).
The run renewed the trial's rows of ``runs/signoff.csv``.

On release 1.9's build
----------------------

Release 1.9's top is a new layout of the changed arbiter, whose ``REVISION``
reads 0x0000_0109, so the trial's patch now sets 0x0000_0AC8, which flips the
same six bits (0, 6, 7, 8, 9 and 11).
``make metal-trial RECORD=1`` ran on the release build of ed6050a after ``make
handoff``, from 06:18 to 06:55, the base files untouched::

   eco: 5 spares taken, 1 registers fed from them, 6 tie nets moved
   eco: 0 nets run next to the output pins that were open, 25 nets to route
   eco_splice: 20 nets rerouted, 5 added, 0 removed, 11324 held as they were; clock nets unchanged
   eco_metal_check: 73932 cells as at the start, fill included; 5 spares taken, the farthest 120.7 um from its register (reach 150 um)
   compare_fill: PASS, 47342 fill shapes on Activ GatPoly TopMetal1 TopMetal2 equal
   PASS  frozen       8 of 8 items passed, 135 s
   PASS  drc          3 of 3 items passed, 1617 s
   PASS  goals        9 of 9 items passed, 0 s
   SIGNOFF PASS lsm_top_metal: 31 passed; not applicable: rebuilt, faults, record

The cone of ``u_retry_ctrl1.armed`` came again from five spares of island 10,
now 110 to 121 um from the register, since the new layout placed the register
farther from that island.
No cell is added, removed, resized or moved, and 20 nets are rerouted against
the goal of 23.
Setup and hold are 0.829 and 0.121 ns (the base 0.817 and 0.121 ns), and flat
timing with the trial's top reads 0.606 and 0.031 ns, as with the base.
The run renewed the trial's rows of ``runs/signoff.csv``.
