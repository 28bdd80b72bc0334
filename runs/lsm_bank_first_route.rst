==========================
lsm_bank first route
==========================

This run takes the bank partition from its placed checkpoint
(``build/lsm_bank/place/lsm_bank.odb``) through the clock tree, routing, fill
and the GDS, writes its abstract and timing views, and runs the whole sign-off
on the result.
The stages were run through a scratch Makefile that includes
``tools/tools.mk``, ``constraints/constraints.mk`` and ``flow/flow.mk``::

   make bank-finish bank-views THREADS=8 -o build/lsm_bank/place/lsm_bank.odb
   signoff run signoff/lsm_bank.toml --out /tmp/bankso/full
   signoff run signoff/lsm_bank.toml --only slack,electrical --out /tmp/bankso/timing

The placed checkpoint was taken as it stood.
Its netlist is older than the last change of the synthesis script, so make
would have synthesized again; ``-o`` kept the placement instead.
The whole chain from the checkpoint takes under a minute, and two runs gave
the same DEF.

Stages
======

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - Target
     - Script
     - Result
   * - ``bank-cts``
     - ``flow/lsm_bank/cts.tcl``
     - port buffers, flop tree, early SRAM clock, repair at slow and fast
   * - ``bank-route``
     - ``flow/lsm_bank/route.tcl``
     - input pin diodes, global route, repair, antennas, detailed route,
       repair on extracted wires and a second detailed route
   * - ``bank-finish``
     - ``flow/lsm_bank/finish.tcl``, ``flow/merge_gds.py``
     - fill without decap, final checks, DEF, netlist, SPEF, GDS and
       ``runs/lsm_bank_route.png``
   * - ``bank-views``
     - ``flow/lsm_bank/views.tcl``
     - ``abstract/lsm_bank_{slow,typ,fast}.lib``, one session a corner, and
       ``abstract/lsm_bank.lef``

Clock tree
==========

The four SRAM clock pins are taken off ``clk`` while the tree is built, so the
tree is balanced for the 1,210 flops alone.
One ``sg13g2_buf_2`` goes behind the clock port ahead of the tree's root, and
the SRAM pins hang on the port net through one ``sg13g2_buf_16``.
The tree has 229 buffers and leaves of at most 8 sinks, and the tree builder
put the slew at a register at 75 ps at most.
From ``build/lsm_bank/final/finish.log``::

   clock: slow flops at 1.195 to 1.249 ns, mean 1.225 ns, spread 0.054 ns
   clock: slow u_data0.u_macro/A_CLK at 0.230 ns, 0.995 ns ahead of the flops' mean
   clock: fast flops at 0.496 to 0.528 ns, mean 0.512 ns, spread 0.031 ns
   clock: fast u_data0.u_macro/A_CLK at 0.105 ns, 0.407 ns ahead of the flops' mean

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Routed, extracted
     - slow
     - fast
   * - insertion delay to the flops (mean)
     - 1.225 ns
     - 0.512 ns
   * - insertion delay to the SRAM clock pins
     - 0.230 ns
     - 0.105 ns
   * - SRAM clock advance
     - 0.995 ns
     - 0.407 ns
   * - spread over the flops
     - 0.054 ns
     - 0.031 ns

Sign-off reads a clock skew of 0.066 ns, a port skew of 0.035 ns and a clock
slew of 43 ps.
``scan_en`` keeps the buffer tree that repair built at placement: 251 nets, 13
levels, no net over 8 loads.

Routing
=======

Global routing runs on Metal2 to Metal5 with 30% of each layer's capacity held
back, and the grid stays on Metal5 over the SRAMs and on TopMetal1.
It ended with 7 gcell edges over the reduced capacity (8 tracks in all, each
with free tracks left), so there was no overflow.
The most crowded edge lies in the gap between ``u_data0`` and ``u_check0``.
Both detailed routes ended with no violation (94 and 43 after their first
iterations), and the antenna check after the second route found none.
From ``build/lsm_bank/route/route.log`` and ``final/finish.log``::

   [INFO GRT-0012] Found 30 antenna violations.
   [INFO GRT-0302] Inserted 33 jumpers for 30 nets.
   [INFO ANT-0002] Found 0 net violations.
   [INFO DRT-9903] check_drc: 0 violations.

Every one of the 104 input pins has an ``sg13g2_antennanp`` next to it,
because the abstract has no antenna values for the top's router.
The fill is ``sg13g2_fill_1`` to ``sg13g2_fill_8`` alone (31,384 cells).

Timing at sign-off
==================

Sign-off extracts the routed layout itself, with 12% more capacitance at the
slow corner and 12% less at the fast one.
TNS is zero in every mode and corner.

.. list-table::
   :header-rows: 1
   :widths: 16 26 20 20

   * - Mode
     - Corner
     - Setup WNS (ns)
     - Hold WNS (ns)
   * - func
     - slow_1p08V_125C
     - 0.555
     - 0.401
   * - func
     - typ_1p20V_25C
     - 1.416
     - 0.233
   * - func
     - fast_1p32V_m40C
     - 1.890
     - 0.131
   * - shift
     - slow_1p08V_125C
     - 8.144
     - 0.401
   * - shift
     - typ_1p20V_25C
     - 8.773
     - 0.233
   * - shift
     - fast_1p32V_m40C
     - 9.126
     - 0.131

Before and after
================

The first pass repaired timing on estimates from the technology LEF's layer
values, which give about half the wire capacitance that extraction finds.
Sign-off then saw long nets that repair had left alone, for example the
capture flop ``capture_data[32]`` driving 261 fF with a slew of 1.64 ns on its
way to ``A_BM[32]``.
The stages after placement now estimate with the flow platform's fitted wire
values, give every switching port a buffer, and repair once more on the
extracted wires after the first detailed route (setup to 0.2 ns, slew and load
to 25% and 15% of their limits), followed by a second detailed route.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item (sign-off)
     - First pass
     - This run
   * - setup, func, slow
     - -0.238 ns, 18 endpoints, TNS -3.126 ns
     - 0.555 ns
   * - hold, all modes and corners
     - 0.115 ns
     - 0.131 ns
   * - pins over the slew limit
     - 9
     - 0
   * - pins over the capacitance limit
     - 4
     - 0
   * - ports without a buffer
     - 118
     - 0
   * - router violations
     - 0
     - 0

Two data SRAM pins (``A_DIN[37]``) were still 0.10 ns over their 0.595 ns slew
limit after the first repair on extracted wires, and the slew margin cleared
them.

Verdict
=======

The whole sign-off of this layout ended ``SIGNOFF FAIL`` with 24 checks
passed.
Every layout, timing and deck check passed: placement, macros, grid, antenna,
routing (0 router violations, 624,165 um of wire, 53,710 vias), power
(7.20 mW), ir (0.47 mV, 0.04% of 1.08 V against a limit of 2%), drc, lvs,
corners, parasitics, slack, clocks and electrical.
The items left are these.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Check
     - Cause
   * - bench, coverage, gatesim
     - failed only because the pending rows ``lsm_*`` no longer covered a
       failure of the partition; the rows now name ``lsm_top`` alone
   * - mutants
     - open: the bench catches 25 of 30 mutants (83.3%, bar 85%); the survivors
       are in the injection compare of ``u_merge``, the queue head valid and
       ``capture_load``
   * - record
     - open: ``runs/signoff.csv`` has no row for the partition yet

The testbench and the top's RTL were being changed in the working tree during
the run, so the bench results belong to that state and not to a commit.
A later run of bench, coverage, gatesim, mutants and record with the updated
pending list gave bench and coverage passing and mutants unchanged, but gate
simulation then failed in every test on the top's port checker assertion
``ready_follows_master`` (``lsm_port_checker.sv:149``), which had changed in
the meantime.
That failure stands as ``lsm_bank:gatesim`` in the pending list.
The GDS was written once more after the whole run, with no dates in its
header, and drc and lvs were run again on it alone.

Not run or not checked
======================

* The partition views were written and not read back: no top-level run uses
  them yet, and no flat timing of the top with the routed partition exists.
* Placement still repairs on the technology LEF's wire values, so its slack
  (0.84 ns at placement) is optimistic.
* The kit's density rules were not checked (``note: density was not checked``),
  and the SRAMs are black boxes to drc and lvs.
* The stricter antenna deck for the partition's input pins was not run.
* Sign-off's ``--record`` was not used, so the run is in no recorded history.

Figures
=======

Placed cells 7,070 (cell area 133,311 um2, 54.2% with the SRAMs over a core of
1,390.08 x 695.52 um), wire 624,165 um, power 7.20 mW.
