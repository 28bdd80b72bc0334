=================
Integration notes
=================

Celadonite-LSM is delivered as one hardened block, ``lsm_top``, that already
contains its four bank partitions (``u_bank0`` to ``u_bank3``, each an instance
of ``lsm_bank``).
Chip integration places ``lsm_top`` as a macro, connects its ports to the two
core pairs and the maintenance controller, and feeds its supply pins from the
chip's grid.
What the ports do is specified in the interface description
(*Celadonite-LSM interfaces*), and how the block is built in the plan
(*Celadonite-LSM plan*).

This is release 1.9, which changes the bank arbitration so that a read is
answered within 8 cycles whenever the other pair does not contend its bank,
the other pair idle included (see *Release 1.9*).
Release 1.8 traced and shifted the scan chains on the netlists handed over
(see *Scan*).
Release 1.7 handed the block over filled on every layer up to TopMetal2 (see
*Release 1.7* and *Fill*), and release 1.6 measured the supply current of both levels and held it to the
technology LEF's DC limits (see *Release 1.6* and *Power*).
The partition is release 1.7's layout, and the top a new layout of release
1.9's RTL, both from release 1.5's floorplan, pins, spares and constraints,
which carry spare cells so that a fix found on first silicon changes only
metal and via masks (see *Spare cells and metal fixes*).
Their rows hold decap cells wherever no function cell stands, which gives
the diffusion that the kit's global Activ density rule needs, and the top
has drivers sized for the spine's long wires, so that its setup goal holds
with the fill.
``REVISION`` at 0x18 reads 0x0000_0109, the logic revision 1.9 (interface
description, register port); release 1.8 reads 0x0000_0108, releases 1.4
to 1.7 0x0000_0104 and releases 1.0 to 1.3 zero.
The register's low 16 bits are on tie cells.
The queue depth ``DEPTH`` is 6.
The figures below come from ``make signoff RECORD=1`` in a clean checkout of
commit ed6050a (its record in ``runs/signoff.csv``), from the release runs of
the sign-off command on ``lsm_bank`` and ``lsm_top`` and from the ``make
handoff`` that followed them on the same build (``runs/release_1_9.rst``),
unless a figure names an earlier release.
Both levels end ``SIGNOFF PASS``, the top with the kit's density rules, and
every one of the project's own checks passes.
Both levels are laid out and signed off on the kit's own cell timing views,
revision 0.1.4 of the IHP SG13G2 standard-cell Liberty, with the kit's SRAM
Liberty (see *Timing views assumed*), as from release 1.3; releases 1.0 to
1.2 read the flow platform's revision 0.1.3.
The floorplan, the partition's outline, the top's die, the pin order, every
pin shape and the budget file are those of release 1.2.
The hand-off views bound the routed netlists at every port (see *View
accuracy*), and the abstracts are open around every pin, so a chip grid can
reach the supply straps (see *Power*).
The pins of both ends moved once, from release 1.0 to 1.1 (see *Pin map
change from release 1.0*).
The partition occupies 1,583.52 x 801.36 um and the block's die
3,201.60 x 1,901.34 um, within the area goals of the specification's limits
(at most 1,269,000 um2 and 7,529,000 um2) and the release's own target for the
block (at most 6,300,000 um2).
Figures from any other run say where they come from.
For a newer build the same figures are in its sign-off reports
(``build/signoff/NAME/report.json``), its flat timing and the read-back's
output.

Release 1.9
===========

The arbiter applies the pair parity only to a bank that the other pair
contends, and the other pair contends a bank only while it has a candidate:
that candidate is for the bank, or the other pair was granted the bank in
one of the three cycles before (interface description, *Bank arbitration*).
A read is granted at most two cycles after acceptance, so its response comes
6 to 8 cycles after it, when the other pair has no candidate during its wait
and when the other pair neither asks for its bank nor was granted it just
before.
Release 1.8 counted the other pair's recent grants even while that pair was
idle, so a read made just after the other pair's access to the same bank
could be answered after 9 cycles.
Where the pairs do meet, the parity orders them as before, each pair of
sequential reads still completes one access a cycle, and a contended request
still waits at most five cycles.
The change moves response cycles, so ``REVISION`` reads 0x0000_0109.

The partition's RTL and layout are unchanged, and every partition figure of
sign-off equals release 1.7's.
The top is a new layout of the changed RTL with release 1.7's floorplan,
pins, spares, constraints and budget file; it has 1,424 flops and 11,940
placed cells.
The pin-order files, every pin shape and the abstracts' pin map are release
1.2's, as the read-back checks.
The manifest's header names release 1.9 and logic revision 1.9.

Release 1.8
===========

Release 1.8 first applied the pair parity only to contended banks, added a
third cycle of grant history to the arbiter (8 flops) and traced and shifted
the scan chains on the final netlists; its ``REVISION`` reads 0x0000_0108.

Release 1.7
===========

Both hand-off GDS are now filled.
Each partition is filled on Metal1 to Metal5 and TopMetal1 inside its
outline, and the top on TopMetal2 over the whole die and on the other layers
outside the partitions and outside the SRAMs' halos.
The rows carry decap cells between ``VDD`` and ``VSS`` in every free run of
four sites or more, and fill cells only in narrower gaps, so the block draws
37.1% Activ over its die and needs no Activ fill.
A chip places the block as before, and its own fill must keep a stated
distance from the die edge, 0.3 to 1.5 um by layer (see *Fill*).

Both levels are new bases.
Fill slowed release 1.6's top to 0.019 ns of setup, under the 0.10 ns goal,
so the top was laid out again with every net repaired to 0.5 ns of slew after
routing, which gave the spine's crossbar nets drivers for their wire.
The decaps then went into the rows of both levels before the last detailed
route.
The partition's netlist is release 1.5's, with the same wire length, and
only its row cells changed; the top was laid out again as a whole and holds
1,210 more cells than release 1.6's.
The floorplan, pin order and every pin shape, the spares, constraints and
budget file are those of release 1.6, and the hand-off netlists leave the
decap and fill cells out.

The abstracts obstruct every metal layer that the block fills, the top's up
to TopMetal2, except at the pins and at the supply strap ends, and the fill
keeps out of those openings.
``make handoff`` now checks this for both levels before the read-back.
Every fill shape of each hand-off GDS lies under an obstruction of its layer
in that level's LEF, and no obstruction reaches into a pin's access.
The timing views and parasitics are made as in release 1.6, from sign-off's
extraction, which leaves the fill out (see *Hand-off views*).
The manifest's header names release 1.7 and logic revision 1.4.

A first release run of 1.7 laid the rows with fill cells, and the top's
sign-off failed the kit's global Activ density rule (AFil.g) with 32.26%
against 35%, because cell rows and SRAMs cover nearly all of the die and
front-end fill may go over no cell.
This hand-off replaces that run's.

Release 1.6
===========

The layouts and every view made from them are release 1.5's: both final DEFs
and GDS have the same hashes, and so has every hand-off file but the date line
of the six SPEF files and the manifest.
What changed is how the supplies are judged.
Sign-off now feeds the top at both ends of each TopMetal2 strap, where the
chip joins it, and each partition at the top's TopVia2 joins on its
TopMetal1 straps, where before it fed each level over all its pins.
It also takes power over the bench workload's steady read phase instead of
the whole run, which began with the fill and ended with a drain.
So the block's sign-off power rises from 45.9 to 78.7 mW and the top's IR
drop from 0.08% to 0.35%, within its 1% share.
A bound of the current (fast corner, busiest phase, every SRAM accessed in
every cycle, a quarter more for glitches) gives 217.3 mA for the block, and
no supply wire or via of either level uses more than 40.9% of its DC limit
there (see *Power*, *Supply current*).
The manifest's header names release 1.6 and logic revision 1.4.

Release 1.5
===========

Every hand-off file of both levels is new, from layouts made again with the
spare islands and the tie pairs, while the pin-order files, every pin shape,
the outline, the die and the budget file stay release 1.2's.
The partition is no longer release 1.3's, so the check of release 1.4 that
compared its files with release 1.3's is gone.
The manifest's header names the release and the logic revision
(``# release 1.5, logic revision 1.4 ...``), and ``REVISION`` reads
0x0000_0104 as in release 1.4, because the logic did not change.
A read of 0x18 is acknowledged like any other read, two cycles after its
request, and a write there is acknowledged and changes nothing.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - Release 1.4
     - Release 1.5
   * - partition setup and hold slack (sign-off)
     - 0.458 ns, 0.095 ns
     - 0.352 ns, 0.074 ns
   * - top setup and hold slack (sign-off)
     - 0.704 ns, 0.125 ns
     - 0.149 ns, 0.115 ns
   * - flat setup and hold slack, four contexts
     - 0.455 ns, 0.019 ns
     - 0.252 ns, 0.070 ns
   * - insertion delay, slow corner
     - 3.30 ns
     - 3.33 ns
   * - placed cells of a partition, of the top (without fill)
     - 12,436; 10,165
     - 13,110; 10,808
   * - scan chain length, partition and top
     - 770 to 771 and 1,712 to 1,715 flops
     - 782 and 1,741 flops, spare flops included

Spare cells and metal fixes
===========================

Both levels carry islands of spare cells, placed and fixed in the base layers
and free for a later fix.
An island is 14 cells in one row (about 48 x 3.78 um): two ``sg13g2_inv_2``,
one ``sg13g2_buf_2``, two ``sg13g2_nand2_1``, two ``sg13g2_nor2_1``, one each
of ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``, ``sg13g2_mux2_1`` and
``sg13g2_xor2_1``, one scan flop ``sg13g2_sdfrbpq_1``, and one ``sg13g2_tiehi``
and ``sg13g2_tielo``.
The instances are named ``spare_N_TYPE`` (``spare_12_nand2_1_0``, for example),
with ``N`` the island.
The gates' inputs are on the island's tie-low net (``spare_N_low``) and their
outputs are open.
Each spare flop is clocked by the tree, in a scan chain, and its D pin is
tied low; its asynchronous reset pin shares the net of its nearest function
flop, tied high in the partitions and at most places of the top, where the
logic resets synchronously.
The scan chains in the hand-off netlist and the chain lengths above include
the spare flops.

.. list-table::
   :header-rows: 1
   :widths: 22 18 20 40

   * - Level
     - Islands
     - Spare cells and area
     - Farthest function cell from a complete island
   * - ``lsm_bank`` (each instance)
     - 46
     - 644 cells, 8,346 um2 (2.89% of its function cells)
     - 140.0 um (Manhattan); at most 150 um by the floorplan check
   * - ``lsm_top`` (spine)
     - 37
     - 518 cells, 6,713 um2 (3.78%)
     - 140.0 um

The islands stand on a staggered grid of 140 um over every row that holds
logic: in each partition the band along the interface edge, the open core
east of the SRAMs and the channel between the SRAM rows, and at the top the
whole spine.
The islands' places are in the hand-off DEF of each level, and the
integration team does not need them, since the block's abstract and views do
not change when a fix uses them.

The 16 low bits of ``REVISION`` come from tie pairs under
``u_reg_port.g_revision[i].u_revision_bit`` (``u_high``, a ``sg13g2_tiehi``,
and ``u_low``, a ``sg13g2_tielo``), fixed side by side beside the bit's read
data register at the spine's east end.
One cell of each pair drives its bit and the other's output is open, so a new
value moves a bit's net to the other cell of its pair.

A metal fix is requested from the block's owners with the failing case (test,
register or port behaviour), the release and logic revision from the
manifest, and the masks that may still change.
It is built by the ECO stage's metal-only mode, which adds, removes, moves and
resizes no cell, maps the changed logic onto the nearest free spares, routes
only the changed nets, and is signed off on its own with a frozen check of the
base layers (plan, *Spare cells and metal-only ECOs*).
A fix through spares on the partition's latest paths costs up to about
0.45 ns at the slow corner, so such a fix may need a nearer spare or a new
base layout.
The fix raises ``REVISION`` so that software and chip tests can tell the die
apart.
The mode was tried once on a copy of the release 1.5 top
(``runs/metal_eco_trial.rst``).

Hand-off views
==============

``make handoff`` builds every view from the checkout and collects them in
``build/handoff/``.
It rebuilds whatever is stale, from synthesis through both layouts and the
sign-off runs to flat timing, so on a fresh checkout it takes as long
as ``make signoff``.
The top's views come from its routed database (``build/lsm_top``) and its
sign-off run.
After ``make signoff`` it writes the top's views, the stand-alone SDCs, the
moved views of the top and the cut abstracts, and the manifest, and reads
everything back, which took 5 min 38 s in release 1.5.

.. list-table::
   :header-rows: 1
   :widths: 32 40 28

   * - File
     - Contents
     - Made by
   * - ``lsm_top.gds``
     - the block as placed in the chip, filled, with the filled partition GDS
       merged in
     - fill stage, then GDS merge of the top's filled layout
   * - ``lsm_top.lef``
     - abstract of the block: pins, supply pins, and obstructions by layer
       from Metal1 to TopMetal2 over all its fill, open around every pin
     - top views, slow corner, then ``scripts/cut_abstract.py``
   * - ``lsm_top_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - timing views of the block, one a corner, each arc bounding the routed
       netlist
     - top views, one session a corner, then ``scripts/view_accuracy.py``
   * - ``lsm_top.v``
     - final netlist of the top, partitions as instances of ``lsm_bank``
     - sign-off run of ``lsm_top``
   * - ``lsm_top_slow.spef``, ``_typ.spef``, ``_fast.spef``
     - parasitics of the top alone, one file a corner
     - sign-off run of ``lsm_top``
   * - ``lsm_top.func.sdc``, ``lsm_top.shift.sdc``
     - the top's constraints in functional and scan shift mode
     - stand-alone SDC writer
   * - ``lsm_bank.gds``, ``lsm_bank.lef``
     - the filled partition layout and its abstract, open around every pin
     - fill stage and GDS merge; partition views, then
       ``scripts/cut_abstract.py``
   * - ``lsm_bank_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - timing views of the partition, which time the top, each arc bounding
       the routed partition
     - partition views, one session a corner, then
       ``scripts/view_accuracy.py``
   * - ``lsm_bank.v``, ``lsm_bank_*.spef``
     - final netlist and parasitics of the partition
     - sign-off run of ``lsm_bank``
   * - ``lsm_bank.func.sdc``, ``lsm_bank.shift.sdc``
     - the partition's constraints, the same for all four instances
     - stand-alone SDC writer
   * - ``lsm_bank.budget.tcl``
     - the partition's port budgets, first and rebudgeted set
     - repository
   * - ``lsm_bank.pins``
     - the partition pin order, west to east along its interface edge
     - repository
   * - ``lsm_top.pins``
     - the block's pin order on the west and east ends, south to north
     - repository
   * - ``flat_timing.csv``
     - flat timing of both levels by mode, corner, context and port group
     - flat timing
   * - ``flat_MODE_CORNER_paths.rpt``
     - the worst setup and hold path of every row of that table
     - flat timing
   * - ``manifest.tsv``
     - every file above with its size, sha256, the commit and its run
     - ``scripts/handoff_manifest.py``

The netlists and parasitics are the ones the sign-off runs exported and timed,
and the GDS and the partition views are the very files they read, which the
read-back checks by their hashes.
The layout flow and sign-off read each abstract as the layout tool wrote it,
with every used layer obstructed over the whole outline, and the hand-off
LEFs are those files cut open around the pins, which the read-back cuts again
from the files sign-off read and compares.

Views are written one corner a session, because with several corners loaded
every view takes the slow corner's clock-to-output times.
The top's views are written from its routed database with the partition
timed by its own view of the same corner, from the functional SDC without its
``set_driving_cell`` lines, because the timing model would count the driving
cells into every arc.
The top's views use sign-off's parasitics of their corner.
The partition's views use the layout flow's own extraction, scaled for their
corner by the factors that sign-off applies (12% more capacitance at the slow
corner and 12% less at the fast one).
Neither sees the fill.
Sign-off's extraction passes over fill objects, so its parasitics of the
filled layouts are those of the unfilled ones, and the partition's views are
written from its routed database, which holds no fill.
The parasitics and views of release 1.7 are therefore made exactly as in
release 1.6, from the same extraction as sign-off's.
What the fill costs in timing is measured beside sign-off, with the fill
extracted as grounded metal (record *Timing on the filled layout*), and the
views do not include it (see *Open items*).

View accuracy
-------------

The layout tool writes each view with its own timer, and the partition's on
its own extraction, so at some ports the views disagree with the sign-off
timer on the extracted netlist.
We measure that with ``scripts/view_accuracy.py``.
It times each level's view alone in a one-instance context with the level's
hand-off SDC, whose budgets count from the reference register's early or late
clock arrival in the netlist, as the timer takes them there.
It then times the same ports on the netlist with its SPEF, and compares every
port's worst setup and hold slack at all three corners in both modes.
It also compares the earliest and latest clock arrival at any flop, SRAM or
partition register, which the view gives by its clock tree path.
A view may be pessimistic, and it may be optimistic by at most 5 ps.

Release 1.1's views failed it at 60 of its 66 port groups.
The partition's view was up to 96 ps optimistic (clock to ``scan_out[0]``,
fast corner), the top's up to 10 ps at its ports and 2.9 ns at ``rst_n``,
whose bound ignores the clock latency that the view's arc holds, and the
top's clock tree path ended 0.15 ns before the latest flop.
The hand-off views are therefore the written views with each arc moved by
what its port lacked against the netlist, in the worse of the two modes,
plus 2 ps: setup, hold and late clock-to-output arcs later, early
clock-to-output arcs earlier, and the clock tree path wider.
The shape of each table over slew and load stays the writer's.
The top is signed off on the moved partition views; in release 1.2 its
figures on them equalled those on the written ones, and releases 1.3 to 1.5
were signed off on the moved views only.
The table is release 1.5's, from the read-back of its hand-off.

.. list-table::
   :header-rows: 1
   :widths: 16 16 12 28 28

   * - Level
     - Port group
     - Ports timed
     - Least pessimism (ps), any corner and mode
     - Most pessimism (ps), any corner and mode
   * - ``lsm_bank``
     - request
     - 83
     - 2.0 (req_wdata[62] hold, func slow)
     - 61.2 (req_wdata[49] setup, func slow)
   * - ``lsm_bank``
     - injection
     - 14
     - 2.0 (inject_pos1[2] hold, func slow)
     - 60.6 (inject_pos1[2] setup, func typ)
   * - ``lsm_bank``
     - response
     - 69
     - 2.0 (rsp_pair setup, func slow)
     - 99.6 (rsp_rdata[7] hold, func typ)
   * - ``lsm_bank``
     - reset
     - 1
     - 2.0 (rst_n setup, func typ)
     - 5.2 (rst_n setup, func slow)
   * - ``lsm_bank``
     - scan
     - 8
     - 2.0 (scan_in[3] hold, func slow)
     - 69.4 (scan_out[0] hold, func typ)
   * - ``lsm_bank``
     - clock
     - 1
     - 1.7 (clk setup, func slow)
     - 2.6 (clk hold, func slow)
   * - ``lsm_top``
     - core
     - 590
     - 2.0 (p0m_req_addr[2] setup, func slow)
     - 13.6 (p1m_rsp_rdata[56] setup, func slow)
   * - ``lsm_top``
     - register
     - 60
     - 2.0 (reg_req setup, func slow)
     - 9.8 (reg_rdata[5] setup, func slow)
   * - ``lsm_top``
     - scan
     - 16
     - 2.0 (scan_out[3] setup, func slow)
     - 5.8 (scan_in[2] hold, func slow)
   * - ``lsm_top``
     - reset
     - 1
     - 2.0 (rst_n setup, func slow)
     - 766.3 (rst_n setup, shift slow)
   * - ``lsm_top``
     - clock
     - 1
     - 1.7 (clk setup, func slow)
     - 7.2 (clk hold, func slow)

Pessimism is the netlist's slack less the view's, and the clock's is how far
the view's earliest and latest arrival lie outside the netlist's.
No check of either view is optimistic.

The views hold each corner's delays without the 5% on-chip variation.
A chip tool applies the specification's early and late derate to the block's
instance as to its own cells, as the hand-off SDCs do and as the block's own
sign-off does to the partitions, and the accuracy above is measured that way.
Without the derate the views are optimistic, by up to 0.28 ns at the top's
core ports and 0.14 ns at the partition's scan output at the slow corner
(30 of 66 port groups fail then; ``runs/release_1_3.rst``).

The clock tree path of each view gives the earliest and the latest clock
arrival at any register or SRAM inside the block, from its ``clk`` pin,
partitions included.
A chip tool uses it for latency and skew, and never adds it to a port's arc,
which already holds the arrival at that port's own registers.
The port budgets count from the mean arrival at the port registers, which is
not in the view (see *Clock*).

The views leave out crosstalk, noise and power.
They are written in functional mode, with ``scan_en`` held, so ``scan_en``
has no arc and the switch between modes is timed by the chip.
The scan ports' arcs were checked against the netlist in shift mode as well.
They are moved and judged at the specification's drivers and loads
(``sg13g2_buf_2``, 10 and 50 fF, ``sg13g2_buf_8`` at ``clk``).
Judged once more with ``sg13g2_buf_8`` and five times the loads, and with
``sg13g2_buf_1`` and a fifth of them, no check was more than 3.7 ps
optimistic (``reg_rdata[23]`` setup, shift, fast, at the strong driver and
heavy loads; ``runs/release_1_3.rst``), and at other slews and loads the
writer's tables are trusted.
The typical views are checked like the others; the specification's sign-off
judges the slow and fast corners, and sign-off reports the typical one
besides.
``rst_n`` keeps an arc against the clock, moved by the clock latency, so a
chip bound that ignores clock latency (as in ``lsm_top.func.sdc``) holds, and
a chip that times it against the clock sees it pessimistic by the latency.

Stand-alone SDCs
----------------

The project's SDCs source sign-off's SDC script, which finds the mean clock
arrival, and the partition's also source the budget file.
The hand-off SDCs are written out from those constraints as loaded on the
routed layout, so they read no other file.
Every port delay keeps its ``-reference_pin``, the clock pin of a register
nearest the mean clock arrival.
The partition's is picked with all three corners loaded, as in release 1.3.
The top's is picked with the slow corner alone, as sign-off picks it,
because with three corners loaded sign-off's script took a register 23 to
36 ps ahead of the mean at every corner of release 1.4's top.
In release 1.5 the top's register is the one that sign-off picks at the slow
corner, and the partition's lies within 1 ps of the mean at every corner.

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - SDC
     - Reference register
     - Early to late arrival (slow, typ, fast)
   * - ``lsm_top.*.sdc``
     - ``spare_21_sdfrbpq_1/CLK``, a spare flop of the spine
     - sign-off's own pick at the slow corner
   * - ``lsm_bank.*.sdc``
     - ``u_queue_pair0.u_copy1/g_entry[5].entry[13]$_SDFF_PP0_/CLK``
     - 1.141 to 1.357, 0.724 to 0.872, 0.486 to 0.598 ns

The partition's mean arrival in sign-off is 1.250, 0.799 and 0.541 ns.
Sign-off picks the register nearest the mean at each corner on its own.
Two registers at the same mean can differ in the spread of their early and
late arrival, which is what a port delay counts from, so the hand-off SDCs
time a port a few picoseconds apart from sign-off.
On release 1.9's top the hand-off SDC reads the worst setup slack in
functional mode 15.0 ps above sign-off at the slow corner (0.8315 against
0.8165 ns) and 16.8 ps below it at the fast corner, and on the partition up
to 4.2 ps above it at the slow corner.
Release 1.8's top read 1.9 ps above sign-off at the slow corner, and the
first release run of 1.7 19.4 ps at the fast corner.
The driving cells are written without a library, so that each corner's
session finds ``sg13g2_buf_2`` in its own library.
The writer reads its SDC back in a second session and removes it again unless
every port keeps the setup and hold slack it had under the project's SDC, to
1 ps, at the corners it was read at (the top's at the slow corner, 683 ports,
the partition's at all three).

Read-back
---------

The last step of ``make handoff`` (alone: ``make handoff-check``) reads the
hand-off back in fresh sessions of the open tools, as an integrator would,
and fails on any view that does not load, link or agree.
All 109 of its checks passed on release 1.6's build, and the view accuracy
after them (*View accuracy*).
Before it, ``scripts/check_abstract_fill.py`` holds each level's filled GDS
against its hand-off LEF (see *Fill*).

- The manifest matches every file.
  The sign-off runs of ``lsm_bank`` and ``lsm_top`` ended ``SIGNOFF
  PASS``, on the checkout's sources and on the hand-off's GDS and partition
  views, and each hand-off LEF is the cut of the LEF that sign-off read.
- The LEF's macro size equals the GDS top cell's box, every LEF pin has its
  GDS label on its own shape, and the netlist and each Liberty view have the
  same signal pins with the same directions.
- Every end pin of ``lsm_top.lef`` is on its edge in the order of
  ``lsm_top.pins``, 0.42 um from the next, alternating between Metal3 and
  Metal5, and the east pins are centred on the west span.
- Both pin-order files and every pin shape of both hand-off abstracts (940
  shapes) are those of release 1.2's pin map (``flow/pins_release_1_2.tsv``).
- A chip netlist that instantiates ``lsm_top`` links in OpenROAD against the
  kit's own LEF and Liberty, ``lsm_top.lef`` and each ``lsm_top_*.lib``,
  without a warning and with every signal pin connected.
- Each hand-off SDC loads on its level's netlist at every corner without a
  warning.
  The netlist, SPEF and SDC of each level, with the partition timed by its
  hand-off Liberty, give sign-off's setup and hold slack to within 10 ps in
  both modes at all three corners, once the SDC counts from the register that
  sign-off picked at that corner (a copy of it does so where they differ,
  and the written SDC's own slack is reported beside it).
- The flat timing table has every row non-negative and a path for each.
- Every pin of both abstracts is clear of same-layer obstruction by the
  layer's spacing, every other part of the outline is obstructed on every
  layer that the block uses, and the GDS, fill included, has nothing but the
  pins and their own wires where the abstract is open.
- The chip trial joins a chip grid to every supply strap of ``lsm_top.lef``
  without crossing an obstruction, and the router's grid check passes.

Timing views assumed
--------------------

Every view of the hand-off and both sign-off runs assume the kit's cell
Liberty of revision 0.1.4 and the kit's SRAM Liberty, at three corners:

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Corner
     - Cells
     - SRAMs
   * - slow
     - ``sg13g2_stdcell_slow_1p08V_125C.lib``
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib``,
       ``RM_IHPSG13_1P_512x16_c2_bm_bist_slow_1p08V_125C.lib``
   * - typical
     - ``sg13g2_stdcell_typ_1p20V_25C.lib``
     - the two ``*_typ_1p20V_25C.lib``
   * - fast
     - ``sg13g2_stdcell_fast_1p32V_m40C.lib``
     - the two ``*_fast_1p32V_m55C.lib``

The fast corner pairs the cells at 1.32 V and -40 C with the SRAM views that
the kit gives at 1.32 V and -55 C, since the kit has no SRAM view at -40 C.
A chip that times the block at a fast corner of its own should pair the
files the same way, or know that the SRAMs' arcs inside the block's views are
those of -55 C.
The manifest's header names the revision and the nine files.
The flow names the revision once, in the Makefile, and stops if a cell view
of the installed kit carries another.

An integrator's own first check can be a timing run of the top's netlist.
For the top at the slow corner in OpenSTA::

   define_corners slow
   read_liberty $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
   read_liberty lsm_bank_slow.lib
   read_verilog lsm_top.v
   link_design lsm_top
   read_spef lsm_top_slow.spef
   read_sdc lsm_top.func.sdc
   set sta_recovery_removal_checks_enabled 1
   set sta_gated_clock_checks_enabled 1
   report_worst_slack -max -digits 4

The read-back makes the same timing at every corner in both modes.
At the slow corner in functional mode it reports 0.1487 ns on the hand-off
SDC, as sign-off does, since both count from the same register there (see
*Stand-alone SDCs*).

Clock
=====

``clk`` is the only clock, 8.70 ns (115 MHz) in functional mode and 40 ns
(25 MHz) in scan shift, with 0.26 ns setup and 0.05 ns hold uncertainty.
It enters at the middle of the west edge.
Inside the block a trunk along the spine feeds the top's tree and the branches
to the partitions, balanced so that the partitions' flops and the top's are
clocked together.
The SRAMs are clocked ahead of the flops, by 0.91 ns at the slow corner and
0.39 ns at the fast one (the partition's clock tree log).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Arrival after ``clk`` at the block's pin (ns)
     - slow
     - typ
     - fast
   * - mean over the top's registers (sign-off)
     - 3.025
     - 1.917
     - 1.306
   * - mean over a partition's registers, from its own ``clk`` pin
       (sign-off)
     - 1.250
     - 0.799
     - 0.541

The insertion delay to every flop and SRAM of both levels is 1.78 to 3.33 ns
at the slow corner (flat timing), within the 5.1 ns limit of the
specification.
``lsm_top_slow.lib`` carries a clock tree path of 1.719 ns (min) to
3.278 ns (max) at a sharp clock edge, the earliest and latest arrival
at any register or SRAM of the block.
With the specification's derate it covers the arrivals that flat timing finds
(1.78 to 3.33 ns at the slow corner).
In release 1.1 its maximum was 3.15 ns, the mean arrival at the top's
registers, so a chip tool that read only the view saw the latest flops up to
0.21 ns early.

Every port delay counts from the mean clock arrival at the block's registers,
not from the ``clk`` pin.
The chip's registers that face the block must therefore be clocked at that
mean arrival, so the chip's tree delivers ``clk`` to the block's pin earlier by
3.054 ns at the slow corner (1.910 ns typical, 1.278 ns fast).
Balance the chip's tree to these figures, not to the clock tree path of the
views, which gives the earliest and the latest arrival.

Port budgets
------------

The numbers are the delays outside the block against that mean arrival.

.. list-table::
   :header-rows: 1
   :widths: 36 16 16 32

   * - Ports
     - Max (ns)
     - Min (ns)
     - Driver or load
   * - core request inputs (``p0m_*``, ``p0c_*``, ``p1m_*``, ``p1c_*``)
     - 3.50
     - 0.0
     - ``sg13g2_buf_2``
   * - core response outputs, ``req_ready``, ``pair_fault``
     - 3.50
     - 0.0
     - 10 fF
   * - register port inputs (``reg_req``, ``reg_we``, ``reg_addr``,
       ``reg_wdata``)
     - 4.35
     - 0.0
     - ``sg13g2_buf_2``
   * - register port outputs (``reg_ack``, ``reg_rdata``)
     - 4.35
     - 0.0
     - 50 fF
   * - ``scan_in``, ``scan_out``, both modes
     - 4.35
     - 0.0
     - ``sg13g2_buf_2``, 50 fF
   * - ``rst_n``
     - 4.35 to the synchronizer, from the pin
     - no hold check
     - ``sg13g2_buf_2``
   * - ``clk``
     -
     -
     - ``sg13g2_buf_8``

``scan_en`` has no port delay.
It is held at 0 in functional mode and at 1 in shift mode, so neither mode
times it, and the chip times its switch between the modes itself.

Reset
=====

``rst_n`` may be asserted at any time and must stay low for at least three
cycles.
It is released through the two-flop synchronizer ``u_reset_sync`` at the top,
so its path is bounded to half a period from the pin instead of being checked
against the clock.
From a release at least 1 ns before an edge, both master ports raise
``req_ready`` four cycles later (interface description, *Reset*).
A reset of the block alone drops every request in flight, so the core pairs
must be reset with it or discard their outstanding requests.
While ``scan_en`` is high the internal reset is held released.

Scan
====

Every flop of both levels is a scan flop, spare flops included: 1,424 in the
top and 3,128 in each partition, 13,936 in all.
``scan_en`` high shifts eight chains from ``scan_in[k]`` to ``scan_out[k]``,
timed at 25 MHz.
Top chain k runs through its strip of the top's flops, then a lockup latch
``scan_lockup_k`` (``sg13g2_dllrq_1``, open while ``clk`` is low), then
partition chains 2(k mod 2) and 2(k mod 2) + 1 of partition k/2.
The lockup latch adds no bit.

.. list-table::
   :header-rows: 1
   :widths: 14 22 36 28

   * - Chain
     - Top flops
     - Partition chains (flops)
     - Length
   * - 0
     - 178
     - ``u_bank0`` 0, 1 (782, 782)
     - 1,742
   * - 1
     - 178
     - ``u_bank0`` 2, 3 (782, 782)
     - 1,742
   * - 2
     - 178
     - ``u_bank1`` 0, 1 (782, 782)
     - 1,742
   * - 3
     - 178
     - ``u_bank1`` 2, 3 (782, 782)
     - 1,742
   * - 4
     - 178
     - ``u_bank2`` 0, 1 (782, 782)
     - 1,742
   * - 5
     - 178
     - ``u_bank2`` 2, 3 (782, 782)
     - 1,742
   * - 6
     - 178
     - ``u_bank3`` 0, 1 (782, 782)
     - 1,742
   * - 7
     - 178
     - ``u_bank3`` 2, 3 (782, 782)
     - 1,742

The lengths are release 1.9's, traced on the final DEFs of both levels and
shifted through the final netlists, the top linked to the final partition
netlist (``make signoff``, steps ``bank-chains``, ``top-chains`` and
``scan-shift``).
These are the netlists that are handed over, with the buffers that the clock
tree, repair and ECO stages put on ``scan_in``, ``scan_out`` and the chains.
The timing views are written in functional mode, in which ``scan_en`` is
held, so they give ``scan_en`` no arc.
Their ``scan_in`` and ``scan_out`` arcs bound the netlist in shift mode too
(*View accuracy*), but the switch of ``scan_en`` is timed only on the
netlists, with ``lsm_top.shift.sdc``, in which the block's own worst shift
slack is 4.230 ns setup (slow) and 0.121 ns hold (fast) (sign-off).

Power
=====

The block's supply pins are its TopMetal2 straps, 5 um wide, running east to
west from x = 7.68 to 3,193.92 um.

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Net
     - Straps
     - Centre lines of the straps
   * - ``VDD``
     - 19
     - y = 75 + 100 k um, k = 0 to 18
   * - ``VSS``
     - 19
     - y = 25 + 100 k um, k = 0 to 18

The chip joins each strap at both ends with a TopMetal2 strap of the same
width, exactly in line with it, that overlaps the pin by at least 10 um and
leaves the block over its west or east edge to the chip's ring or straps.
The abstract is open for this on TopMetal2 within 2 um of each strap, the
layer's spacing, and along a corridor 9 um wide from each strap end to the
edge, where the layout has no TopMetal2.
All other chip metal stays off the outline on every layer up to TopMetal2.
The read-back does exactly this in a small chip (``flow/chip_trial.tcl``): the
block's abstract in a die 40 um larger on each side, a TopMetal2 and
TopMetal1 ring, straps in line with the block's, and the joins.
The router's grid check passes on ``VDD`` and ``VSS``, and all 38 supply
straps are reached with no chip metal over an obstruction.

The static IR drop limit of 3% a rail is the specification's, and it is shared
out by level.
A partition may drop 2% from the top's TopVia2 joins on its TopMetal1 supply
pins and the top 1% from the ends of its TopMetal2 straps, so together the
block stays within 3% of what the chip delivers to the strap ends.
The chip's own drop to those ends comes on top and stays within the chip's
budget.
From release 1.6 sign-off feeds each level at exactly these points (a
partition once as placed R0 and once as placed MX) and takes the power of the
bench workload's steady read phase.

.. list-table::
   :header-rows: 1
   :widths: 30 20 25 25

   * - Level
     - Share
     - VDD drop
     - VSS drop
   * - ``lsm_bank``, worse of R0 and MX
     - 2%
     - 0.055% (0.66 mV)
     - 0.057% (0.69 mV)
   * - ``lsm_top``
     - 1%
     - 0.312% (3.75 mV)
     - 0.300% (3.60 mV)

Release 1.5 fed each level over all its pins and took the whole run's average,
and read 0.05% and 0.08%.
Most of the top's rise comes from the feed, because the current now runs up
to 1.6 mm along each strap from its ends.

Supply current
--------------

The figures and tables of this section are release 1.6's (commit 397d354).
Releases 1.7 to 1.9 move them by less than 1%, mostly by the decaps'
leakage: in release 1.9's run the block takes 79.0 mW and 65.8 mA at sign-off
and 230.5 mW before the margin and 218.2 mA with it at the bound, and a
partition 16.84 mW at sign-off and 53.11 mW at the bound
(``runs/release_1_9.rst``).
The current density check of release 1.9's top reads at most 98.4% of the DC
limit at the bound, on one ``VSS`` resistor of the IR solver's mesh drawn
diagonally through a cell's 0.26 um supply tab, and at most 84.4% along a
rail; at sign-off's currents it reads 45.5%.

In the read phase at the typical corner the block takes 78.7 mW, 65.6 mA,
and each partition 16.8 mW, 14.0 mA.
To size its grid the chip should take the bound, which is the fast corner
(1.32 V), the workload phase that draws the most, one more access of every
SRAM in every cycle and a quarter more on every current for glitches
(``runs/electromigration.rst``): 286.9 mW and 217.3 mA for the block, of which
each partition takes 66.3 mW and 50.2 mA.
Power by component, from sign-off's power check (mW):

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - Run
     - Clock
     - Sequential
     - Combinational
     - SRAMs or partitions
     - Leakage
     - Total
   * - ``lsm_bank``, sign-off (read, typical)
     - 1.794
     - 2.849
     - 1.711
     - 10.451
     - 0.005
     - 16.806
   * - ``lsm_bank``, bound before the margin
     - 2.201
     - 3.447
     - 1.995
     - 45.358
     - 0.011
     - 53.001
   * - ``lsm_top``, sign-off (read, typical)
     - 3.333
     - 5.848
     - 2.257
     - 67.224
     - 0.002
     - 78.663
   * - ``lsm_top``, bound before the margin
     - 3.612
     - 7.965
     - 5.532
     - 212.400
     - 0.005
     - 229.509

Inside a partition the current enters at the top's 160 ``VDD`` and 168
``VSS`` TopVia2 joins: at sign-off 0.26 to 1.00 mA a ``VDD`` strap (0.19 to
0.92 mA a ``VSS`` strap) and at most 0.21 mA a join; at the bound with the
margin 0.36 to 3.96 mA a strap and at most 1.00 mA a join.
The block's current at each end of each TopMetal2 strap:

.. list-table::
   :header-rows: 1
   :widths: 12 16 18 18 18 18

   * - Net
     - Strap centre y (um)
     - Sign-off, west end (mA)
     - Sign-off, east end (mA)
     - Bound, west end (mA)
     - Bound, east end (mA)
   * - ``VDD``
     - 1,875
     - 1.13
     - 1.13
     - 3.98
     - 3.99
   * - ``VDD``
     - 1,775
     - 1.28
     - 1.27
     - 4.53
     - 4.50
   * - ``VDD``
     - 1,675
     - 1.65
     - 1.61
     - 5.83
     - 5.71
   * - ``VDD``
     - 1,575
     - 2.39
     - 2.28
     - 8.45
     - 8.08
   * - ``VDD``
     - 1,475
     - 3.07
     - 2.89
     - 10.85
     - 10.22
   * - ``VDD``
     - 1,375
     - 2.03
     - 1.96
     - 7.16
     - 6.92
   * - ``VDD``
     - 1,275
     - 1.51
     - 1.50
     - 5.35
     - 5.28
   * - ``VDD``
     - 1,175
     - 1.30
     - 1.30
     - 4.60
     - 4.59
   * - ``VDD``
     - 1,075
     - 2.09
     - 0.78
     - 3.98
     - 1.56
   * - ``VDD``
     - 975
     - 2.19
     - 0.81
     - 4.19
     - 1.61
   * - ``VDD``
     - 875
     - 2.21
     - 0.81
     - 4.25
     - 1.61
   * - ``VDD``
     - 775
     - 1.16
     - 1.16
     - 4.08
     - 4.08
   * - ``VDD``
     - 675
     - 1.32
     - 1.31
     - 4.65
     - 4.61
   * - ``VDD``
     - 575
     - 1.71
     - 1.67
     - 6.01
     - 5.87
   * - ``VDD``
     - 475
     - 2.48
     - 2.37
     - 8.76
     - 8.36
   * - ``VDD``
     - 375
     - 2.97
     - 2.81
     - 10.50
     - 9.91
   * - ``VDD``
     - 275
     - 1.98
     - 1.91
     - 6.98
     - 6.76
   * - ``VDD``
     - 175
     - 1.49
     - 1.47
     - 5.25
     - 5.18
   * - ``VDD``
     - 75
     - 1.28
     - 1.28
     - 4.54
     - 4.53
   * - ``VSS``
     - 1,825
     - 1.21
     - 1.22
     - 4.27
     - 4.30
   * - ``VSS``
     - 1,725
     - 1.43
     - 1.43
     - 5.07
     - 5.04
   * - ``VSS``
     - 1,625
     - 2.00
     - 1.93
     - 7.08
     - 6.82
   * - ``VSS``
     - 1,525
     - 3.22
     - 2.97
     - 11.38
     - 10.51
   * - ``VSS``
     - 1,425
     - 2.59
     - 2.43
     - 9.14
     - 8.58
   * - ``VSS``
     - 1,325
     - 1.68
     - 1.64
     - 5.92
     - 5.77
   * - ``VSS``
     - 1,225
     - 1.25
     - 1.25
     - 4.39
     - 4.39
   * - ``VSS``
     - 1,125
     - 1.07
     - 1.09
     - 3.77
     - 3.83
   * - ``VSS``
     - 1,025
     - 2.21
     - 0.79
     - 4.21
     - 1.54
   * - ``VSS``
     - 925
     - 2.17
     - 0.79
     - 4.13
     - 1.53
   * - ``VSS``
     - 825
     - 2.07
     - 0.76
     - 3.93
     - 1.49
   * - ``VSS``
     - 725
     - 1.23
     - 1.24
     - 4.33
     - 4.37
   * - ``VSS``
     - 625
     - 1.47
     - 1.45
     - 5.18
     - 5.13
   * - ``VSS``
     - 525
     - 2.07
     - 1.98
     - 7.30
     - 7.00
   * - ``VSS``
     - 425
     - 3.35
     - 3.07
     - 11.84
     - 10.87
   * - ``VSS``
     - 325
     - 2.48
     - 2.33
     - 8.76
     - 8.25
   * - ``VSS``
     - 225
     - 1.61
     - 1.58
     - 5.71
     - 5.58
   * - ``VSS``
     - 125
     - 1.20
     - 1.21
     - 4.25
     - 4.27
   * - ``VSS``
     - 25
     - 1.04
     - 1.05
     - 3.67
     - 3.73

Each supply wire and via of both levels stays within the technology LEF's DC
current limit at the bound, with the margin, the highest use being 40.9% in a
cell's Metal1 pin and 20.6% in a TopMetal1 strap at the top
(``runs/electromigration.rst``).

Placement
=========

The block is 3,201.60 um wide and 1,901.34 um high.
Its signal pins alternate between Metal3 and Metal5, two tracks apart on each
layer (0.42 um a pin).

.. list-table::
   :header-rows: 1
   :widths: 12 48 12 28

   * - Edge
     - Pins
     - Count
     - y range of the pin centres
   * - west
     - core ports, ``pair_fault``, ``clk`` (Metal5, y = 950.88 um)
     - 591
     - 826.98 to 1,074.78 um
   * - east
     - register port, ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``
     - 93
     - 931.56 to 970.20 um

The pin order of both ends, south to north, is the file ``lsm_top.pins`` of
the hand-off, and the read-back checks the abstract against it.
The core pairs should sit against the west edge, since their ports take 3.5
ns of the cycle outside the block.
The abstract obstructs every layer from Metal1 to TopMetal2 over the whole
outline except around its pins, so the chip routes nothing over the block and
reaches the pins at the edges.
Each pin is clear of obstruction by its layer's spacing (0.21 um on Metal3
and Metal5, 2 um on TopMetal2), and the read-back proves from the GDS that
nothing but the pins and their own wires lies in what is open.
All fill of the block lies under the obstructions (see *Fill*).
In release 1.1 the obstructions covered every pin, supply straps included.
The abstract gives no halo.
The pins lie on the outline, so the chip keeps the space in front of both
pin groups free for the wires that reach them.

Pin map change from release 1.0
-------------------------------

Release 1.1 keeps every pin's name, order, edge and layer, and moves them.
The die shrank from 3,387.36 x 2,222.64 um, the spine's middle moved down by 160.65 um,
and the pins are 0.42 um apart instead of 0.63 um on average.
A chip that was placed against the release 1.0 abstract must move its core
pairs' pins, or its wires to them, to the new positions.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Item
     - Release 1.0
     - Release 1.1
   * - die (um)
     - 3,387.36 x 2,222.64
     - 3,201.60 x 1,901.34
   * - west pins, first (``p0m_req_addr[0]``, Metal3)
     - y = 925.68 um
     - y = 826.98 um
   * - west pins, last (``pair_fault[1]``, Metal3)
     - y = 1,297.38 um
     - y = 1,074.78 um
   * - ``clk`` (Metal5)
     - y = 1,111.32 um
     - y = 950.88 um
   * - west pitch
     - 0.63 um on average, steps of 0.42 and 0.84 um on the 0.42 um tracks
     - 0.42 um between every two pins
   * - east pins, first (``reg_ack``) and last (``scan_out[7]``)
     - y = 1,082.34 and 1,140.30 um, at x = 3,387.36 um
     - y = 931.56 and 970.20 um, at x = 3,201.60 um
   * - layers
     - Metal3 and Metal5, alternating, Metal3 first
     - the same

Partitions
----------

Inside the block the four partitions, 1,583.52 x 801.36 um each, sit in two
rows with a 14.40 um channel between them.
Between the rows runs the spine (y = 805.14 to 1,096.20 um), which holds the
top's own cells and ends in the two pin groups.
Each partition faces the spine with its interface edge, so the southern row is
flipped.

.. list-table::
   :header-rows: 1
   :widths: 25 45 30

   * - Partition
     - Origin (x, y)
     - Orientation
   * - ``u_bank0``
     - 10.08, 1,096.20 um
     - N
   * - ``u_bank1``
     - 1,608.00, 1,096.20 um
     - N
   * - ``u_bank2``
     - 10.08, 3.78 um
     - FS
   * - ``u_bank3``
     - 1,608.00, 3.78 um
     - FS

Fill
====

Both levels come filled, and each level's fill lies in its own top cell on
the filler datatype 22 (Activ 1/22, Metal1 8/22 to TopMetal2 134/22).
Each partition fills Metal1 to Metal5 and TopMetal1 inside its outline.
The top fills TopMetal2 over the whole die, the partitions included, 3 um from
its straps, and every other metal layer outside the partition outlines.
Activ and GatPoly are not filled, since the decap cells in the rows bring
both levels above the kit's minimum densities without fill (Activ 37.1% in
the partition and 37.2% over the die, against 35%; GatPoly 25.2% and
26.1%, against 15%).
Fill keeps back from every outline by half its layer's filler space, 2 um
from each signal pin and from the pin's run out to the edge, and the
filler-to-metal space from all other metal, the supply straps included.

.. list-table::
   :header-rows: 1
   :widths: 20 26 27 27

   * - Layer
     - Fill shapes, each partition
     - Fill shapes, top's own
     - Fill shapes under ``lsm_top.lef``
   * - Metal1
     - 2,711
     - 8,698
     - 19,542
   * - Metal2
     - 46,671
     - 42,034
     - 228,718
   * - Metal3
     - 32,324
     - 29,126
     - 158,422
   * - Metal4
     - 37,317
     - 45,521
     - 194,789
   * - Metal5
     - 33,385
     - 25,075
     - 158,615
   * - TopMetal1
     - 5,309
     - 3,907
     - 25,143
   * - TopMetal2
     -
     - 22,199
     - 22,199

``make handoff`` runs ``scripts/check_abstract_fill.py`` on both levels before
the read-back.
For every metal layer it checks that each fill shape of the hand-off GDS,
inside the partitions too, lies wholly under an obstruction of the same layer
in the level's hand-off LEF, and that no obstruction reaches into a pin's
access, which is the pin grown by its layer's spacing and, from an end within
10 um of the outline, run out to the edge.
It fails on a filled layer without an obstruction, on an unfilled or
unreadable layout and on a GDS whose top cell is not the LEF's macro.
Activ fill has no layer in the abstract and would only be counted; this
release has none.
All 18 of its layer checks pass on release 1.7 (6 filled layers and 2 pin
layers in the partition, 7 and 3 in the top).
With the TopMetal2 obstruction taken out of ``lsm_top.lef`` it fails
(``lsm_top TopMetal2: 22199 fill shapes and no TopMetal2 obstruction in the
abstract``), and so it does on the uncut LEF, whose obstructions close the
access of all 343 Metal3 and 341 Metal5 pins and of both supply nets.

Chip fill at the block's edge
-----------------------------

The chip's fill outside the block must keep the filler space from the block's
fill and the filler-to-metal space from its metal.
Our fill may come to half the filler space from the die edge, so the chip's
fill keeps at least the other half.
The table takes that half even where this layout's fill stops further in or
where it has none, as on Activ, so that a later fill of the block needs no
new figure.
On Metal3 and Metal5 the signal pins reach the edge, so there it keeps the
filler-to-metal space (MFil.c, 0.42 um).
On Metal2 and Metal4 the nearest shape is 0.38 um inside, which the half
filler space already covers.
The TopMetal2 straps end 7.68 um inside the edge, and the chip's straps that
join them cross it, so the chip's fill keeps 3 um (TM2Fil.c) from those as it
does from its other TopMetal2.
The rule values are those of the kit's rule values file, which its DRC decks
read (SG13G2 Layout Rules, sections 5.6 Activ:filler, 5.18
Metal(n=1-5):filler, 5.23 TopMetal1:filler and 5.26 TopMetal2:filler).
Revision 0.4 of the rule text lowers AFil.b and MFil.b to 0.42 um, below the
file's 1.0 and 0.6 um, so the distances hold under either.

.. Table written by scripts/edge_density.py from lsm_top.gds (lsm_top)

.. list-table::
   :header-rows: 1
   :widths: 12 14 14 16 16 10 18

   * - Layer
     - Our fill from the edge (um)
     - Our other shapes from the edge (um)
     - Filler space (um)
     - Filler to layer (um)
     - Section
     - Chip's fill keeps from the edge (um)
   * - Activ
     - none within 50
     - 7.68
     - 1 (AFil.b)
     - 0.42 (AFil.c1)
     - 5.6
     - 0.50
   * - Metal1
     - 0.30
     - 7.68
     - 0.6 (MFil.b)
     - 0.42 (MFil.c)
     - 5.18
     - 0.30
   * - Metal2
     - 0.30
     - 0.38
     - 0.6 (MFil.b)
     - 0.42 (MFil.c)
     - 5.18
     - 0.30
   * - Metal3
     - 0.30
     - 0.00
     - 0.6 (MFil.b)
     - 0.42 (MFil.c)
     - 5.18
     - 0.42
   * - Metal4
     - 0.30
     - 0.38
     - 0.6 (MFil.b)
     - 0.42 (MFil.c)
     - 5.18
     - 0.30
   * - Metal5
     - 0.30
     - 0.00
     - 0.6 (MFil.b)
     - 0.42 (MFil.c)
     - 5.18
     - 0.42
   * - TopMetal1
     - 1.50
     - 10.71
     - 3 (TM1Fil.b)
     - 3 (TM1Fil.c)
     - 5.23
     - 1.50
   * - TopMetal2
     - 1.50
     - 7.68
     - 3 (TM2Fil.b)
     - 3 (TM2Fil.c)
     - 5.26
     - 1.50

Density at the block's edge
---------------------------

A chip's density windows that straddle the edge see the block's density on
one side.
We measure it on the top's filled GDS (``build/lsm_top/fill/lsm_top.gds``),
with drawn shapes and fill together and the slits taken out, as the kit's
density rules combine them, in a band 50 um wide inside each edge and in the
24 windows of 800 um that lie against an edge (in steps of 400 um from a
corner, the last flush with the far corner).
``scripts/edge_density.py`` writes the tables below and the one above (``make
edge-density``).
South and north read alike on every layer but TopMetal2, since the southern
partitions are the northern ones mirrored.

.. Tables written by scripts/edge_density.py from lsm_top.gds (lsm_top), 50 um bands and 24 windows of 800 um

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Layer
     - West band (%)
     - East band (%)
     - South band (%)
     - North band (%)
   * - Activ
     - 24.7
     - 27.5
     - 25.8
     - 25.8
   * - GatPoly
     - 18.6
     - 23.3
     - 18.1
     - 18.1
   * - Metal1
     - 39.4
     - 45.6
     - 35.0
     - 35.0
   * - Metal2
     - 43.3
     - 55.4
     - 39.1
     - 39.1
   * - Metal3
     - 44.1
     - 58.9
     - 38.8
     - 38.8
   * - Metal4
     - 40.8
     - 58.8
     - 45.6
     - 45.6
   * - Metal5
     - 48.8
     - 59.0
     - 51.3
     - 51.3
   * - TopMetal1
     - 23.1
     - 36.8
     - 36.9
     - 36.9
   * - TopMetal2
     - 40.6
     - 41.2
     - 40.7
     - 45.1

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Layer
     - Lowest 800 um edge window (%), lower left corner (um)
     - Highest (%), lower left corner (um)
   * - Activ
     - 35.2 (west, at 0, 0)
     - 39.5 (east, at 2,402, 400)
   * - GatPoly
     - 23.1 (west, at 0, 0)
     - 31.1 (east, at 2,402, 400)
   * - Metal1
     - 38.7 (north, at 1,600, 1,101)
     - 44.2 (east, at 2,402, 400)
   * - Metal2
     - 34.5 (south, at 2,000, 0)
     - 42.2 (east, at 2,402, 400)
   * - Metal3
     - 33.0 (west, at 0, 800)
     - 39.5 (east, at 2,402, 400)
   * - Metal4
     - 37.4 (north, at 800, 1,101)
     - 43.4 (east, at 2,402, 400)
   * - Metal5
     - 32.8 (west, at 0, 400)
     - 44.9 (north, at 1,200, 1,101)
   * - TopMetal1
     - 40.2 (west, at 0, 400)
     - 42.1 (south, at 800, 0)
   * - TopMetal2
     - 43.0 (south, at 400, 0)
     - 44.2 (north, at 1,200, 1,101)

Timing
======

Both levels meet timing in both modes at all three corners at sign-off, and
the assembled design meets flat in all four contexts, on the kit's timing
views of revision 0.1.4.
The release's own setup target of 0.10 ns holds at each level in every mode
and corner and in flat timing.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Worst slack
     - Setup (ns)
     - Hold (ns)
   * - ``lsm_bank`` alone, sign-off
     - 0.352 (func, slow)
     - 0.074 (func, fast)
   * - ``lsm_top`` with the moved partition views, sign-off
     - 0.817 (func, slow)
     - 0.121 (func, fast)
   * - flat, four contexts
     - 0.606 (func, slow)
     - 0.031 (fast)

The worst flat setup lies inside the partitions, from a read pointer of a
request queue to a data SRAM at the slow corner.
The worst flat hold is at a top input port at the fast corner
(``p1c_req_wdata[2]`` to ``u_port_checker1.held_wdata[2]``), whose input delay
flat timing counts from its reference register inside ``u_bank0``; inside the
partitions the worst hold is 0.074 ns, between two copies of a request queue.
These are the unfilled figures that the views give; with the fill the top
reads 0.645 ns, the partition 0.171 ns and flat timing 0.238 ns of setup
(see *Open items*).
Flat timing counts a top input's minimum delay from a reference register that
may lie inside a partition, while the top's own sign-off counts it from the
mean over the top's registers.
A chip that drives the core ports from registers clocked at the mean arrival
of the block's registers, as *Clock* asks, has the top's figures.

Partition budgets
-----------------

A boundary path between a top register and a partition register was first
split 5.0 ns to the top and 3.0 ns to the partition, each less uncertainty,
with 0.70 ns kept for derate on two clock paths.
The partition's constraints therefore had 5.70 ns outside it on every port.
Flat timing of the routed design (``make signoff`` on the layout scripts of
09f1fd1, ``runs/flat_timing_first.rst``) then set the budgets once more, from
the time the outside part of each path really took plus 0.5 ns kept for the
top.
The budget file keeps both sets.
Both of those flat runs and the partition slack below are of the design at
``DEPTH`` 2.
The rebudgeted set was kept unchanged for ``DEPTH`` 6, for the smaller
die of releases 1.1 and 1.2, for the kit's views of release 1.3, for the
ECO of release 1.4 and for the new base of release 1.5, and the last column
gives the flat slacks of this build on it (release 1.4's in brackets).

.. list-table::
   :header-rows: 1
   :widths: 12 12 16 12 12 18 18

   * - Group
     - First (ns)
     - Flat slack before (context)
     - Partition slack
     - Rebudget (ns)
     - Flat slack after (context)
     - release 1.5 (1.4), flat slack (context)
   * - request
     - 5.70
     - 4.181 (``u_bank1``)
     - 1.164
     - 3.20
     - 4.471 (``u_bank1``)
     - 3.823 (3.407) (``u_bank3``)
   * - injection
     - 5.70
     - 6.395 (``u_bank0``)
     - 1.451
     - 1.30
     - 5.976 (``u_bank0``)
     - 5.493 (6.069) (``u_bank1``)
   * - reset
     - 5.70
     - 1.499 (``u_bank2``)
     - 0.612
     - 5.35
     - 1.707 (``u_bank2``)
     - 1.116 (1.699) (``u_bank0``)
   * - response
     - 5.70
     - 1.490 (``u_bank1``)
     - 1.744
     - 6.50
     - 2.016 (``u_bank0``)
     - 1.178 (1.618) (``u_bank2``)
   * - scan
     - 5.70, 30.0 in shift
     - 1.594 (``u_bank1``)
     -
     - unchanged
     - 1.439 (``u_bank0``)
     - 1.540 (1.492) (``u_bank1``)

All slacks are setup at the slow corner in functional mode.
The "after" column is from ``make signoff`` on 07522f3
(``runs/flat_timing_after.rst``), with the rebudgeted constraints signed off.
The response path runs longer outside the partition than first budgeted,
mostly on the way to the east partitions, so its budget grew.
The request and injection paths start at the west end of the spine and used
far less than theirs.
In release 1.5 every group keeps at least 1.11 ns, and the worst flat path
of the design, 0.252 ns, lies in the top, from a core port to a link register
of the request crossbar, not across a partition boundary.
The new base took 0.58 ns from the reset group and 0.44 ns from the response
group against release 1.4.
The reset path now runs from ``u_reset_sync.core_rst_n`` through 17 buffers
along the spine and six inverters inside ``u_bank0`` to the enable of a queue
entry's clock gate; the layout of both levels came out anew around the spare
islands, and which of their moves cost the time was not traced further.
Against release 1.2 (at least 1.57 ns) the request group lost 0.91 ns and the
reset group 1.05 ns at their worst contexts, where the spine's buffering and
the request crossbar's placement came out anew; the reset path ends at the
enable of a partition's clock gate near the root of its tree
(``u_bank0/u_capture_clock_gate``), which is clocked early.

Open items
==========

- The supply current check reads the IR solver's mesh, whose diagonal
  resistors through cells' pin tabs give its highest readings. The top's
  highest at the bound, 98.4% of the Metal1 DC limit, is one of them, so the
  check passes with 1.6% of margin; release 1.8's top read 133.3% on such a
  resistor.
- In a release run of over 10,000 cells the sign-off command leaves out the
  kit's extra DRC rules.
  The top has 11,940 placed cells in release 1.9 and a partition 13,110, so
  the release runs of releases 1.1 to 1.9 did not run them.
  The recorded run did, at both levels, and they found nothing.
- The pins of both ends moved from release 1.0 (see *Pin map change from
  release 1.0*), so a chip placed against the release 1.0 abstract must be
  changed at its core pairs' and maintenance controller's connections.
- The views are moved to bound the netlist at the specification's drivers
  and loads, and release 1.3's were judged in two other contexts; the views
  of releases 1.5 to 1.9 were judged in the specification's context only.
  They hold no on-chip variation of their own, so a chip that does not derate
  the block's instance times it optimistically, by up to 0.28 ns.
- The fast views pair the cells at -40 C with the kit's SRAM views at -55 C
  (see *Timing views assumed*).
- The chip trial of the read-back joins its grid to the supply pins, but no
  chip has yet placed the block or routed to its signal pins.
- The worst flat hold slack is 0.031 ns at the fast corner, at a top input
  port whose input delay flat timing counts from a register inside
  ``u_bank0``, and the same with the fill; inside the partitions it is
  0.074 ns, and 0.067 ns with the fill (see *Timing*).
- The top's hand-off SDC counts its port delays from one register at every
  corner, which reads up to 15.0 ps more setup slack than sign-off's own pick
  (slow corner), and the partition's up to 4.2 ps (see *Stand-alone SDCs*).
- No test patterns are handed over.
  The chains are shown to shift, not to capture.
- The hand-off parasitics and timing views, like sign-off's timing, leave out
  the fill.
  Extracted as grounded metal, the fill adds 13.1% to the partition's signal
  capacitance and 8.8% to the top's; the top's worst setup slack falls from
  0.817 to 0.645 ns, the partition's from 0.352 to 0.171 ns and flat
  timing's from 0.606 to 0.238 ns, all above the 0.10 ns target (record
  *Timing on the filled layout*).
  A chip that times the block from these views reads the unfilled figures.
- Sign-off's comparison of the partition's RTL with its netlist proves all but
  8 of its 10,067 compare points (20 in release 1.4, 4 in release 1.2).
  Those 8, data inputs of the check-bit SRAMs such as
  ``u_check1.u_macro/A_DIN[2]``, rest on 20,000 random cycles.
- The spare islands take 2.89% of a partition's function cells' area and
  3.78% of the top's, and a fix through a spare costs up to about 0.45 ns at
  the slow corner, more than the partition's 0.252 ns of setup slack above
  the 0.10 ns goal on its latest paths; such a fix needs a nearer spare or a
  new base layout.
- The current density check covers the supply nets only.
  Signal and clock wires carry current both ways and the technology LEF gives
  no AC limit, so they are not checked, and the LEF does not say at which
  temperature its DC limits hold.
  The insides of the SRAMs and cells are not checked beyond their pin shapes.
- The partition's current comes from the activity of ``u_bank0``, and the
  bound's glitch allowance is a stated factor of 1.25 on every current, not a
  simulation with delays.
