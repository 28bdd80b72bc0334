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

The queue depth ``DEPTH`` is being raised from 2 to 6, which brings a new
partition outline and die.
Figures marked (07522f3) below come from the build of that commit
(``make signoff RECORD=1``, its record in ``runs/signoff.csv``) and will change
with the resize.
For a newer build the same figures are in its sign-off reports
(``build/signoff/NAME/report.json``), its flat timing and the read-back's
output.

Hand-off views
==============

``make handoff`` builds every view from the checkout and collects them in
``build/handoff/``.
It rebuilds whatever is stale, from synthesis through both layouts and both
sign-off runs to flat timing, so on a fresh checkout it takes as long as
``make signoff`` (about an hour) and on a current build under a minute.

.. list-table::
   :header-rows: 1
   :widths: 32 40 28

   * - File
     - Contents
     - Made by
   * - ``lsm_top.gds``
     - the block as placed in the chip, with the partition GDS merged in
     - GDS merge after the top's layout
   * - ``lsm_top.lef``
     - abstract of the block: pins, obstructions by layer, supply pins
     - top views, slow corner
   * - ``lsm_top_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - timing views of the block, one a corner
     - top views, one session a corner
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
     - the partition layout and its abstract
     - partition layout and views
   * - ``lsm_bank_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - timing views of the partition, which time the top
     - partition views, one session a corner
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
and the GDS, LEF and partition views are the very files they read, which the
read-back checks by their hashes.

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
Those of the 07522f3 build predate that scaling and were written on the
nominal extraction, and flat timing, which reads sign-off's parasitics at
both levels, timed the same paths and met.

Stand-alone SDCs
----------------

The project's SDCs source sign-off's SDC script, which finds the mean clock
arrival, and the partition's also source the budget file.
The hand-off SDCs are written out from those constraints as loaded on the
routed layout, so they read no other file.
Every port delay keeps its ``-reference_pin``, the clock pin of the register
nearest the mean clock arrival at all three corners at once.

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - SDC
     - Reference register
     - Off the mean (slow, typ, fast)
   * - ``lsm_top.*.sdc``
     - ``u_port_master0.buffer_wdata[49]$_DFF_P_/CLK``
     - +1.0, -0.3, -0.8 ps (07522f3)
   * - ``lsm_bank.*.sdc``
     - ``u_queue_pair1.u_copy1/g_entry[1].entry[29]$_SDFF_PP0_/CLK``
     - -3.4, -1.8, -1.1 ps (07522f3)

Sign-off picks the register nearest the mean at each corner on its own, so the
hand-off SDCs time the ports a few picoseconds apart from it.
The driving cells are written without a library, so that each corner's
session finds ``sg13g2_buf_2`` in its own library.
The writer reads its SDC back in a second session and removes it again unless
every port keeps the setup and hold slack it had under the project's SDC, to
1 ps at every corner.

Read-back
---------

The last step of ``make handoff`` (alone: ``make handoff-check``) reads the
hand-off back in fresh sessions of the open tools, as an integrator would,
and fails on any view that does not load, link or agree.

- The manifest matches every file.
  Both sign-off runs ended ``SIGNOFF PASS``, on the checkout's sources and on
  the hand-off's GDS, LEF and partition views.
- The LEF's macro size equals the GDS top cell's box, every LEF pin has its
  GDS label on its own shape, and the netlist and each Liberty view have the
  same signal pins with the same directions.
- A chip netlist that instantiates ``lsm_top`` links in OpenROAD against the
  kit's own LEF and Liberty, ``lsm_top.lef`` and each ``lsm_top_*.lib``,
  without a warning and with every signal pin connected.
- Each hand-off SDC loads on its level's netlist at every corner without a
  warning.
  The netlist, SPEF and SDC of each level, with the partition timed by its
  hand-off Liberty, give sign-off's setup and hold slack to within 10 ps in
  both modes at all three corners.
- Both levels also meet in functional mode at every corner with the kit's own
  cell and SRAM Liberty in place of the flow platform's.
- The flat timing table has every row non-negative and a path for each.

The layout flow and sign-off read the cell views of the flow platform, whose
cell Liberty is revision 0.1.3, while the kit itself carries revision 0.1.4.
With the kit's files the slacks move, and the top's setup slack at the slow
corner is 0.834 ns instead of 0.985 ns (07522f3).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Worst slack with the kit's cell views, func (07522f3)
     - Setup (ns)
     - Hold (ns)
   * - ``lsm_top`` (slow, fast)
     - 0.834, 2.989
     - 0.383, 0.115
   * - ``lsm_bank`` (slow, fast)
     - 0.652, 1.531
     - 0.297, 0.082

An integrator's own first check can be the same timing run.
For the top at the slow corner in OpenSTA, with the kit's cell Liberty::

   define_corners slow
   read_liberty $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
   read_liberty lsm_bank_slow.lib
   read_verilog lsm_top.v
   link_design lsm_top
   read_spef lsm_top_slow.spef
   read_sdc lsm_top.func.sdc
   report_worst_slack -max

which reports 0.834 ns (07522f3).

Clock
=====

``clk`` is the only clock, 8.70 ns (115 MHz) in functional mode and 40 ns
(25 MHz) in scan shift, with 0.26 ns setup and 0.05 ns hold uncertainty.
It enters at the middle of the west edge.
Inside the block a trunk along the spine feeds the top's tree and the branches
to the partitions, balanced so that the partitions' flops and the top's are
clocked together, and the SRAMs about 1 ns ahead of them.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Arrival after ``clk`` at the block's pin (ns)
     - slow
     - typ
     - fast
   * - mean over the top's registers (sign-off, 07522f3)
     - 2.727
     - 1.683
     - 1.107
   * - mean over a partition's registers, from its own ``clk`` pin
       (sign-off, 07522f3)
     - 1.232
     - 0.763
     - 0.495

The insertion delay to every flop and SRAM of both levels is 1.63 to 2.95 ns
at the slow corner (flat timing, 07522f3), within the 5.1 ns limit of the
specification.
``lsm_top_slow.lib`` carries the same as its clock tree path, 1.65 ns (min,
SRAMs) and 2.76 ns (max, flops) at a sharp clock edge.

Every port delay counts from the mean clock arrival at the block's registers,
not from the ``clk`` pin.
The chip's registers that face the block must therefore be clocked at that
mean arrival, so the chip's tree delivers ``clk`` to the block's pin earlier by
the block's own insertion delay, 2.73 ns at the slow corner (07522f3).
A chip tool that reads the clock tree path of ``lsm_top_*.lib`` balances for
this by itself.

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

Every flop of both levels is a scan flop, 1,379 in the top and 1,210 in each
partition (07522f3).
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
     - Length (07522f3)
   * - 0
     - 173
     - ``u_bank0`` 0, 1 (303, 303)
     - 779
   * - 1
     - 173
     - ``u_bank0`` 2, 3 (302, 302)
     - 777
   * - 2
     - 173
     - ``u_bank1`` 0, 1 (303, 303)
     - 779
   * - 3
     - 172
     - ``u_bank1`` 2, 3 (302, 302)
     - 776
   * - 4
     - 172
     - ``u_bank2`` 0, 1 (303, 303)
     - 778
   * - 5
     - 172
     - ``u_bank2`` 2, 3 (302, 302)
     - 776
   * - 6
     - 172
     - ``u_bank3`` 0, 1 (303, 303)
     - 778
   * - 7
     - 172
     - ``u_bank3`` 2, 3 (302, 302)
     - 776

The lengths are those that the scan shift run traced and shifted through the
placed netlists (``make top-scan-shift``).
The timing views are of the functional mode, in which ``scan_en`` is held, so
they give ``scan_en`` no arc.
Shift timing at the chip is therefore run on the netlists with
``lsm_top.shift.sdc``, in which the block's own worst shift slack is 4.235 ns
setup (slow) and 0.136 ns hold (fast) (sign-off, 07522f3).

Power
=====

The block's supply pins are its TopMetal2 straps, 5 um wide, running east to
west from x = 7.68 to 3,024.48 um (07522f3).

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Net
     - Straps
     - Centre lines of the straps (07522f3)
   * - ``VDD``
     - 20
     - y = 82.56 + 100 k um, k = 0 to 19
   * - ``VSS``
     - 21
     - y = 32.56 + 100 k um, k = 0 to 20

The static IR drop limit of 3% a rail is the specification's, and it is shared
out by level.
A partition may drop 2% from its TopMetal1 supply pins and the top 1% from
its TopMetal2 pins, so together the block stays within 3% of what the chip
delivers to the TopMetal2 straps.
The chip's own drop to those straps comes on top and stays within the chip's
budget.

.. list-table::
   :header-rows: 1
   :widths: 30 20 25 25

   * - Level
     - Share
     - VDD drop
     - VSS drop
   * - ``lsm_bank``
     - 2%
     - 0.040% (0.47 mV)
     - 0.035% (0.42 mV)
   * - ``lsm_top``
     - 1%
     - 0.080% (0.96 mV)
     - 0.074% (0.89 mV)

Both drops are static with ideal supplies at the pins (sign-off, 07522f3).
At the bench workload the block takes 38.2 mW at the typical corner, 28.7 mW
of it in the four partitions (sign-off of ``lsm_top``, 07522f3).

Placement
=========

The block is 3,032.16 um wide and 2,041.20 um high (07522f3).
Its signal pins alternate between Metal3 and Metal5, three tracks apart on
each layer.

.. list-table::
   :header-rows: 1
   :widths: 12 48 12 28

   * - Edge
     - Pins
     - Count
     - y range (07522f3)
   * - west
     - core ports, ``pair_fault``, ``clk`` (Metal5, y = 1,020.6 um)
     - 591
     - 834.86 to 1,206.56 um
   * - east
     - register port, ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``
     - 93
     - 991.52 to 1,049.48 um

The core pairs should sit against the west edge, since their ports take 3.5
ns of the cycle outside the block.
The abstract obstructs every layer from Metal1 to TopMetal2 over the whole
outline, so the chip routes nothing over the block and reaches the pins at the
edges.
The abstract gives no halo.
The pins lie on the outline, so the chip keeps the space in front of both
pin groups free for the wires that reach them.

Timing
======

Both levels meet timing in both modes at all three corners at sign-off, and
the assembled design meets flat in all four contexts.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Worst slack (07522f3)
     - Setup (ns)
     - Hold (ns)
   * - ``lsm_bank`` alone, sign-off
     - 0.708 (func, slow)
     - 0.108 (func, fast)
   * - ``lsm_top`` with partition views, sign-off
     - 0.985 (func, slow)
     - 0.136 (func, fast)
   * - flat, four contexts
     - 1.004 (func, slow)
     - 0.128 (fast)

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

.. list-table::
   :header-rows: 1
   :widths: 16 14 24 16 14 16

   * - Group
     - First (ns)
     - Flat slack before (context)
     - Partition slack
     - Rebudget (ns)
     - Flat slack after (context)
   * - request
     - 5.70
     - 4.181 (``u_bank1``)
     - 1.164
     - 3.20
     - 4.471 (``u_bank1``)
   * - injection
     - 5.70
     - 6.395 (``u_bank0``)
     - 1.451
     - 1.30
     - 5.976 (``u_bank0``)
   * - reset
     - 5.70
     - 1.499 (``u_bank2``)
     - 0.612
     - 5.35
     - 1.707 (``u_bank2``)
   * - response
     - 5.70
     - 1.490 (``u_bank1``)
     - 1.744
     - 6.50
     - 2.016 (``u_bank0``)
   * - scan
     - 5.70, 30.0 in shift
     - 1.594 (``u_bank1``)
     -
     - unchanged
     - 1.439 (``u_bank0``)

All slacks are setup at the slow corner in functional mode.
The "after" column is from ``make signoff`` on 07522f3
(``runs/flat_timing_after.rst``), with the rebudgeted constraints signed off.
The response path runs longer outside the partition than first budgeted,
mostly on the way to the east partitions, so its budget grew.
The request and injection paths start at the west end of the spine and used
far less than theirs.

Open items
==========

- The resize to ``DEPTH`` 6 changes the outline, the pins' positions, the
  chains, the clock figures and every slack above, and the hand-off must be
  built and read back again from it.
- The abstract puts its TopMetal2 obstruction over the supply straps too.
  A chip flow that will not connect to pins under an obstruction needs it cut
  around the straps, and no chip grid has yet been connected to the block.
- The block was built and signed off with the flow platform's cell Liberty
  (revision 0.1.3).
  The kit's revision 0.1.4 leaves 0.15 ns less setup slack at the top and
  26 ps less hold slack in a partition, still positive at every corner.
- No test patterns are handed over.
  The chains are shown to shift, not to capture.
- In the 07522f3 build the top's DRC ran without the kit's density rules, and
  the stricter antenna deck ran only on an earlier top GDS of the same flow.
  ``make signoff`` now runs both, so the next build's hand-off is the first
  with them.
