======================================
Release 1.4 ECO: the REVISION register
======================================

Release 1.4 adds the read-only ``REVISION`` register at 0x18 of the register
port (0x0000_0104), as a functional ECO on release 1.3's routed top
(plan, *Logic changes by ECO*; sign-off configuration ``lsm_top_eco``).
The figures below come from the release run, ``make signoff RECORD=1`` in a
clean checkout of a7f4180 (``runs/release_1_4.rst``), unless a line says
otherwise.
The start, release 1.3's routed top that make rebuilt from the frozen
sources in that run, is byte for byte the DEF of release 1.3's own release
run (sha256 ``17b521a6...``), and so is the partition's GDS (``34a8c07f...``).

The patch
=========

``eco/revision_1_4.patch`` is applied by ``make eco-source`` to a copy of
``rtl/``, ``tb/``, ``model/`` and ``tests/`` under ``build/eco/src``.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - File
     - Change
   * - ``rtl/top/lsm_reg_port.sv``
     - ``ADDR_REVISION`` (8'h18) and the constant ``REVISION``
       (32'h0000_0104), one more item of the read multiplexer; no flop
   * - ``model/lsm_ref.py``
     - the reference model returns 0x104 at 0x18; writes still change nothing
   * - ``tb/lsm_tb_pkg.sv``
     - the bench's register model knows ``REVISION`` (0x18)
   * - ``tb/lsm_tb.sv``
     - the register sweep writes ffffffff to 0x18, reads it, then reads
       the eight addresses one bit away (0x19, 0x1A, 0x1C, 0x10, 0x08, 0x38,
       0x58, 0x98); the reset test reads 0x18 after each of its four resets,
       back to back with other register reads; cases are read from
       ``build/eco/src/tests/cases`` (``+case_dir``)
   * - ``tests/cases/register_port.expected``
     - cycles 8 and 20 read 00000104, as the patched model writes them

``make eco-cases`` writes every expected stream again from the patched model
and compares: 22 streams equal.
Three mutants of the new logic were tried by hand on the patched copy, since
sign-off's draw did not reach it: ``REVISION`` = 0x105 failed the retry,
reset, case and random runs, the decode moved to 0x1A failed the same four,
and unmapped addresses reading ``REVISION`` failed the retry and case runs.

Cones replaced
==============

Synthesis of the patched RTL with the top's own settings gave 5,185 cells
(release 1.3: 5,186); the register names match, gate and net names do not.
``scripts/eco_cones.py`` found 31 cells in the fan-in cones of
``u_reg_port.reg_rdata[2]`` and ``reg_rdata[8]``, fed by 19 nets of
registers of the start (``request_addr[7:0]``, ``request_valid``,
``request_write``, ``retry_limit[2]``, ``inject_pos0[0]`` and ``[6]``,
``mismatch_addr[2]`` and ``[8]``, ``correction_count[2]`` and ``[8]``,
``g_fault_count[0].count[2]`` and ``[8]``).

.. list-table::
   :header-rows: 1
   :widths: 22 44 34

   * - Cells
     - Names
     - Why
   * - 9 removed
     - ``_06474_``, ``_06475_``, ``_06476_``, ``_06477_``, ``_06511_``,
       ``_06512_``, ``_06513_``, ``rebuffer5143``, ``rebuffer5604``
     - old cones, without a load once the new cones drive the D pins
   * - 31 added
     - ``eco_1_4_cell*``: 5 ``a22oi_1``, 4 ``and2_1``, 2 ``buf_1``, 5
       ``inv_1``, 3 ``nand2_1``, 3 ``nand3_1``, 2 ``nand3b_1``, 2
       ``nor2_1``, 2 ``nor2b_1``, 3 ``nor4_1``
     - the two cones as synthesized, placed beside the read data registers
       (x 2,733 to 2,994 um, the registers at 2,826 and 2,862 um)
   * - 7 added
     - ``eco_1_4_input0`` to ``input6`` (6 ``buf_2``, 1 ``buf_1``)
     - a buffer beside each register that feeds the cones from over
       300 um: the mismatch address lies 2,200 um west, the counters and
       the retry limit 1,100 to 1,400 um
   * - 3 added
     - ``eco_1_4_buffer0`` to ``buffer2``
     - timing repair: two second stages on long inputs, and one buffer that
       splits ``request_addr[3]``'s fan-out, so that two cells of release
       1.3 (``_04528_``, ``_04250_``) now hang behind it
   * - 59 fill cells out, 95 in
     - ``FILLER_*`` of the start, ``eco_1_4_fill_*``
     - only the fill cells under the new cells are taken out, and the rest
       of each run is filled again; sign-off's frozen check does not count
       fill

Every other cell of the start keeps its master, place and orientation, which
the edit stage checks before it writes its DEF, and timing repair ran with
all of them locked.

Nets and wiring
===============

77 nets were routed: the 36 nets of the start whose pins changed (the 19
register nets above, whose new loads join them, and 17 nets that lost a load
to the sweep or to a new buffer) and the 41 new nets; 9 nets went with the
removed cells.
No other net was routed.
In a session of its own every other routed net, the 355 clock nets included,
was made special wiring with exactly its shapes, each clock wire on Metal3
to Metal5 was flanked by obstructions two tracks wide, and only the 77 nets
were routed; their wiring was spliced into the edited DEF.
``scripts/eco_splice.py`` then compares every net with the start DEF::

   rerouted 36
   added 41
   removed 9
   held 9856
   moved_without_change 0
   clock_nets_changed 0

The router cut no new wire within 1 um of a clock wire, left no violation,
and put two jumpers against antenna faults; the final database's DRC check
and the antenna check found nothing.

Frozen check and goals
======================

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item or figure
     - Result
     - Bound
   * - ports, pins, pin order, outline, clock tree
     - 0 changes each
     - kept
   * - placement
     - 0 changes beyond the 9 removed cells under ``except``
     - kept
   * - TopMetal1, TopMetal2
     - 0 changes
     - kept
   * - ``cells_moved``
     - 0
     - at most 0
   * - ``cells_added``
     - 41
     - at most 41
   * - ``cells_removed``, ``cells_resized``
     - 9, 0
     -
   * - ``nets_rerouted``
     - 86 (36 rerouted, 41 new, 9 removed)
     - at most 86
   * - die area
     - 6,087,330 um2
     - at most 6,300,000 um2

Timing before and after
=======================

Sign-off of ``lsm_top`` (release 1.3's top, the ECO's start) and of
``lsm_top_eco`` in the same run, functional mode:

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 52

   * - Figure
     - ``lsm_top``
     - ``lsm_top_eco``
     - Worst path (both)
   * - setup, slow
     - 0.6920
     - 0.7044
     - ``p0c_req_wdata[1]`` to the enable of
       ``u_reg_port.g_fault_count[0].u_fault_count_gate``
   * - hold, slow
     - 0.4090
     - 0.4090
     - ``u_port_master0.buffer_addr[0]`` to ``u_skew_line0.due_addr[0]``
   * - setup, fast
     - 3.1012
     - 3.0642
     - ``scan_lockup_2`` to ``u_bank1`` (start), ``scan_in[1]`` to
       ``u_request_xbar.g_link[2].wdata[12]`` (ECO)
   * - hold, fast
     - 0.1254
     - 0.1253
     - ``u_retry_ctrl1.count[3]`` to ``u_reg_port.mismatch_pair``
   * - flat timing, setup / hold, all contexts
     - 0.455 / 0.018
     - 0.455 / 0.019
     - setup inside a partition; hold from ``p0m_req_valid`` to
       ``u_retry_ctrl0.stale``

The worst slow setup path ends at an input port's budget, which counts from
the register that sign-off picks nearest the mean clock arrival.
Its mean came 5 ps earlier on the ECO's layout (3.049 against 3.054 ns) and
sign-off picked another register with a late arrival 20 ps earlier, so that
path reads 12 ps more.
The new logic's own paths, from the final database's timing on the
layout's extraction, keep 1.14 ns of setup at the slow corner
(``request_addr[3]`` through ``eco_1_4_buffer0`` to ``reg_rdata[0]``) and
0.17 ns of hold at the fast corner (``inject_pos0[0]`` to ``reg_rdata[2]``).
Flat timing with the start's top (``build/flat_start``) and with the ECO's
top gave the same worst setup and hold in every mode and corner within 2 ps
(0.018 and 0.019 ns of hold at the fast corner).

Equivalence and function
========================

- ``equiv``: 1379 of 1379 registers' next states, 307 of 307 outputs and
  416 of 416 macro inputs proved equal to the resynthesized netlist, with
  nothing left unproved (``points.txt`` empty).
- ``rtl``: the same counts proved equal to the patched RTL, nothing left to
  random cycles.
- ``bench`` 13 of 13 items and ``gatesim`` 20 of 20 on the patched bench,
  the register-port case among them; coverage 100% of lines and 98.33% of
  branches; mutants 28 of 30 and 20 of 20 in control logic, the survivors
  being release 1.3's two (``runs/mutants.rst``).
- The chain order of all eight chains (1,403 elements) equals the start's
  (``make eco-check``), scan shift passes through every chain of the ECO's
  final netlist, and the four-state run passes on the patched RTL and on the
  ECO's final netlist.

Development runs
================

The ECO stage was developed on a copy of release 1.3's release build (a clean
checkout of 68f65b7), so every trial started from the same routed top.
Each trial ran the whole stage (edit, routing, splice, final database) in
under 30 seconds, and was judged by the final database's own timing and
electrical reports, then by sign-off and flat timing.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 42

   * - Trial
     - Setup (ns)
     - Hold (ns)
     - Result and what followed
   * - cones placed at the mean of their loads, no repair
     - -5.58
     - 0.13
     - The new gates spread over 1,500 um of the spine, between the
       mismatch address at 650 um, the counters at 1,500 um and the request
       address at 3,150 um, and ``_1`` gates drove 2 to 3 ns each into the long
       wires. Repair of the new logic was added.
   * - cones held within 150 um of the read data registers, repair of the
       new logic
     - 0.64
     - 0.13
     - Sign-off failed capacitance at
       ``u_reg_port.g_fault_count[0].count[8]$_DFFE_PP_/Q``, 316 fF against
       300: the placement estimate left a 1,200 um input unbuffered. The
       sign-off run passed every other check (30 of 31), DRC with the kit's
       extra rules included. Slew and load margins of 30 to 45% in repair
       still left 310 to 330 fF on one long input.
   * - the same with a wire length limit of 600 um
     - -0.16
     - 0.10
     - Repair strung inverter pairs along the long inputs, and setup repair
       then missed. Dropped.
   * - a buffer beside each register that feeds the cones from over 300 um,
       repair after it
     - 0.67
     - 0.13
     - 7 input buffers and 3 repair cells; sign-off passed all 31 checks. Flat
       timing then read -0.018 ns of hold at ``u_retry_ctrl0.stale``.
   * - the same, with new wires kept two tracks off every clock wire
     - 0.70
     - 0.14
     - Flat hold +0.019 ns, as in release 1.3 (+0.018 ns). Taken.

The fourth trial is the case the design review warned of (E3): no wire of an
unchanged net moved, yet new wires ran beside clock wires for up to 1.2 mm on
the same layer.
At the fast corner the coupling made ``clkbuf_2_0__f_clock_trunk6340`` 31 ps
slower, which moved the capture clock of ``u_retry_ctrl0.stale`` from
1.368 to 1.405 ns, so the design's worst flat hold path (from
``p0m_req_valid``, counted from a partition register) lost 36 ps::

   0.128    1.099 ^ clkbuf_2_0__f_clock_trunk6340/X (sg13g2_buf_16)   release 1.3
   0.159    1.134 ^ clkbuf_2_0__f_clock_trunk6340/X (sg13g2_buf_16)   fourth trial
            0.018   slack (MET)                                       release 1.3
           -0.018   slack (VIOLATED)                                  fourth trial

The routing session now flanks every clock wire on Metal3 to Metal5 with
obstructions two tracks wide, which it removes again before it writes its
DEF.
After that no new wire runs within 1 um of a clock wire, and the router
counts the held wires that lie inside the obstructions as shorts in its own
log; the final database's check, without the obstructions, finds no
violation.
