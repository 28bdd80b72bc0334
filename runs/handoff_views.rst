===========================
Hand-off views, release 1.2
===========================

Release 1.1 handed over timing views that were optimistic at some ports and
abstracts whose obstructions covered every pin.
Release 1.2 fixes both in the scripts that write the views and leaves both
layouts as they were.
The failing runs below are of the new checks on release 1.1's hand-off (a
clean build of cc7aec2), and the passing ones are of the release 1.2 build
(``runs/release_1_2.rst``).

Timing views
============

Cause
-----

``flow/lsm_bank/views.tcl`` and ``flow/lsm_top/views.tcl`` write each view
with the layout tool's timing model writer, one corner a session.
The writer times the model with the layout tool's own timer at each corner's
delays without derate, and the partition's session reads the flow's own
extraction, scaled by corner, instead of sign-off's SPEF.
At most ports this came within 10 ps of the sign-off timer on the extracted
netlist, once the specification's 5% derate is applied to the view as the top's
sign-off applies it to the partitions.
At ports behind heavily loaded nets the two timers part further: clock to
``scan_out[0]`` of the partition, whose flop also drives 0.31 pF of
functional logic, was 96 ps short at the fast corner.
The top's ``rst_n`` is bounded by a ``set_max_delay -ignore_clock_latency``,
while the view's arc subtracts the clock latency of the synchronizer, so a
chip that used the same bound on the view saw 2.9 ns more slack than there is.
The clock tree path took its maximum from the mean arrival at the registers,
3.15 ns at the slow corner, not from the latest one, and at the top its
minimum came 92 ps after the earliest register.

Fix
---

``scripts/view_accuracy.py`` (with ``flow/view_accuracy.tcl``, in OpenSTA)
measures each level's view against its routed netlist.
It times the netlist with its SPEF and the level's hand-off SDC, and reads
the early and late clock arrival at the register that the port budgets count
from.
It then times the view alone in a one-instance context with the same SDC, in
which each budget counts from that early or late arrival instead (late for
``-max``, early for ``-min``, as the timer takes them on the netlist).
Every port's worst setup and hold slack is compared at three corners in both
modes, together with the earliest and latest clock arrival at any register or
SRAM, partition registers included through the partition views.
A port group fails when any of its checks is more than 5 ps optimistic or
missing from the view.

The hand-off views are the written views moved by the same script
(``make bank-bound-views``, ``top-bound-views``).
Each arc whose port came out optimistic in either mode is moved by the larger
of the two shortfalls plus a guard of 2 ps, and a second pass takes up the 5%
derate that the context puts on delay arcs.
Setup and hold arcs and late clock-to-output arcs move later, early
clock-to-output arcs earlier, and the clock tree path widens.
The tables keep the writer's shape over slew and load.
The partition is done first, and the top's netlist is then timed with the
moved partition views, which the top's sign-off now reads too
(``signoff/lsm_top.toml``).
Its layout flow still reads the written views, so its database is unchanged.

Release 1.1's views
-------------------

``scripts/view_accuracy.py`` on release 1.1's hand-off: 66 port groups, 60
failed::

   FAIL  lsm_bank func fast scan: 16 checks of 8 ports, view optimistic by at most 96.2 ps (scan_out[0] setup), pessimistic by up to 93.1 ps (scan_out[0] hold)
   FAIL  lsm_bank func slow clock: 2 checks of 1 ports, view optimistic by at most 57.7 ps (clk setup), pessimistic by up to -22.8 ps (clk hold)
   FAIL  lsm_bank func slow reset: 2 checks of 1 ports, view optimistic by at most 46.1 ps (rst_n setup), pessimistic by up to 36.4 ps (rst_n hold)
   FAIL  lsm_top func slow clock: 2 checks of 1 ports, view optimistic by at most 154.7 ps (clk setup), pessimistic by up to -91.5 ps (clk hold)
   FAIL  lsm_top func slow core: 1180 checks of 590 ports, view optimistic by at most 5.9 ps (p0m_req_wdata[26] hold), pessimistic by up to 12.6 ps (p0m_rsp_rdata[57] setup)
   PASS  lsm_top func slow register: 120 checks of 60 ports, view optimistic by at most 3.9 ps (reg_rdata[5] hold), pessimistic by up to 7.1 ps (reg_rdata[14] setup)
   FAIL  lsm_top func slow reset: 1 checks of 1 ports, view optimistic by at most 2923.9 ps (rst_n setup), pessimistic by up to -2923.9 ps (rst_n setup)
   FAIL  lsm_top func slow scan: 32 checks of 16 ports, view optimistic by at most 9.9 ps (scan_in[5] hold), pessimistic by up to 12.7 ps (scan_in[5] setup)
   view accuracy: 66 groups, 60 failed, limit 5 ps of optimism

Only the top's register port passed, at all three corners in both modes.

Before and after
----------------

Worst optimism of each port group over both modes, release 1.1's views
against release 1.2's, and the largest pessimism that release 1.2's views
keep (picoseconds of view slack against netlist slack, a negative optimism is
pessimism).

.. list-table::
   :header-rows: 1
   :widths: 14 14 10 18 18 26

   * - Level
     - Group
     - Corner
     - Release 1.1, optimism
     - Release 1.2, optimism
     - Release 1.2, pessimism (at)
   * - ``lsm_bank``
     - request
     - slow
     - 28.7
     - -2.0
     - 30.1 (req_verdict[1] hold, func)
   * - ``lsm_bank``
     - request
     - typ
     - 14.3
     - -2.0
     - 14.8 (req_verdict[1] hold, func)
   * - ``lsm_bank``
     - request
     - fast
     - 17.0
     - -2.0
     - 15.9 (req_row[6] setup, func)
   * - ``lsm_bank``
     - injection
     - slow
     - 28.0
     - -2.0
     - 26.6 (inject_pos1[1] hold, func)
   * - ``lsm_bank``
     - injection
     - typ
     - 19.7
     - -2.0
     - 19.4 (inject_pos1[4] setup, func)
   * - ``lsm_bank``
     - injection
     - fast
     - 28.7
     - -2.0
     - 26.5 (inject_pos1[4] setup, func)
   * - ``lsm_bank``
     - response
     - slow
     - 32.9
     - -2.0
     - 38.2 (rsp_rdata[7] setup, func)
   * - ``lsm_bank``
     - response
     - typ
     - 15.8
     - -2.0
     - 18.0 (rsp_rdata[7] setup, func)
   * - ``lsm_bank``
     - response
     - fast
     - 25.2
     - -2.0
     - 23.3 (rsp_pair hold, shift)
   * - ``lsm_bank``
     - reset
     - slow
     - 46.1
     - -2.0
     - 36.4 (rst_n hold, func)
   * - ``lsm_bank``
     - reset
     - typ
     - 35.6
     - -2.0
     - 20.0 (rst_n hold, func)
   * - ``lsm_bank``
     - reset
     - fast
     - 24.3
     - -2.0
     - 3.5 (rst_n hold, func)
   * - ``lsm_bank``
     - scan
     - slow
     - 48.0
     - -2.0
     - 51.7 (scan_out[0] hold, func)
   * - ``lsm_bank``
     - scan
     - typ
     - 69.6
     - -2.0
     - 75.0 (scan_out[0] hold, func)
   * - ``lsm_bank``
     - scan
     - fast
     - 96.4
     - -2.0
     - 93.1 (scan_out[0] hold, func)
   * - ``lsm_bank``
     - clock
     - slow
     - 57.7
     - -1.9
     - 3.3 (clk hold, func)
   * - ``lsm_bank``
     - clock
     - typ
     - 46.9
     - -1.9
     - 2.7 (clk hold, func)
   * - ``lsm_bank``
     - clock
     - fast
     - 48.5
     - -1.9
     - 2.1 (clk hold, func)
   * - ``lsm_top``
     - core
     - slow
     - 5.9
     - -2.0
     - 12.6 (p0m_rsp_rdata[57] setup, func)
   * - ``lsm_top``
     - core
     - typ
     - 6.4
     - -2.0
     - 7.0 (p0m_req_wdata[26] setup, func)
   * - ``lsm_top``
     - core
     - fast
     - 5.6
     - -2.0
     - 6.1 (p0m_req_wdata[26] setup, func)
   * - ``lsm_top``
     - register
     - slow
     - 3.9
     - -2.0
     - 7.2 (reg_rdata[5] setup, shift)
   * - ``lsm_top``
     - register
     - typ
     - 2.0
     - -2.0
     - 4.3 (reg_rdata[6] setup, func)
   * - ``lsm_top``
     - register
     - fast
     - 1.3
     - -2.0
     - 2.9 (reg_rdata[6] setup, func)
   * - ``lsm_top``
     - scan
     - slow
     - 9.9
     - -2.0
     - 12.7 (scan_in[5] setup, func)
   * - ``lsm_top``
     - scan
     - typ
     - 10.5
     - -2.0
     - 11.6 (scan_in[5] setup, func)
   * - ``lsm_top``
     - scan
     - fast
     - 8.7
     - -2.0
     - 9.6 (scan_in[5] setup, func)
   * - ``lsm_top``
     - reset
     - slow
     - 2923.9
     - -2.0
     - 1918.6 (rst_n setup, shift)
   * - ``lsm_top``
     - reset
     - typ
     - 1837.1
     - -2.0
     - 1159.5 (rst_n setup, shift)
   * - ``lsm_top``
     - reset
     - fast
     - 1238.5
     - -2.0
     - 738.4 (rst_n setup, shift)
   * - ``lsm_top``
     - clock
     - slow
     - 154.7
     - -1.6
     - 8.3 (clk hold, func)
   * - ``lsm_top``
     - clock
     - typ
     - 97.5
     - -1.8
     - 5.8 (clk hold, func)
   * - ``lsm_top``
     - clock
     - fast
     - 65.9
     - -1.8
     - 4.1 (clk hold, func)

The large pessimism of the top's reset is in shift mode, where the same arc
meets a 40 ns period, and that of the partition's ``scan_out[0]`` hold is the
other side of its 96 ps move.

Abstracts
=========

Cause
-----

Both levels write their abstract with the layout tool's abstract writer and
``-bloat_occupied_layers``, which obstructs every layer in use over the whole
outline.
The layout flow and sign-off read it that way without trouble, since the
router and the grid generator reach a macro's pins through its obstructions,
but a chip flow that will not connect to a pin under an obstruction reaches
none of them, and the top's supply pins are 38 TopMetal2 straps that start
7.68 um inside the outline.

Fix
---

``scripts/cut_abstract.py`` writes the hand-off abstracts from the written
ones.
Each layer's obstruction becomes the outline less every pin shape of that
layer grown by the layer's spacing in the kit's technology LEF (0.21 um on
Metal3 to Metal5 at the pins' width and length, 1.64 um on TopMetal1, 2 um on
TopMetal2).
A supply strap that ends within 10 um of the outline also gets a corridor of
its width plus that spacing out to the edge, where the layout has no metal of
that layer.
The layout flow and sign-off keep reading the written abstracts, so neither
layout changes.

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - Level
     - Opened layers (obstruction rectangles before, after)
     - Corridors
   * - ``lsm_bank``
     - Metal4 (1, 179), TopMetal1 (1, 42)
     - 82 on TopMetal1, 5.48 um wide
   * - ``lsm_top``
     - Metal3 (1, 687), Metal5 (1, 683), TopMetal2 (1, 39)
     - 76 on TopMetal2, 9 um wide, 7.68 um long

The read-back gains two checks.
``abstract`` reads each hand-off LEF and fails a pin that has a same-layer
obstruction nearer than the spacing, a corridor that is not free, or any other
part of the outline left open on a layer that the block uses, and it proves
from the hand-off GDS that nothing but the pins and their own wires lies in
what the abstract leaves open.
``chipgrid`` runs ``flow/chip_trial.tcl`` in the router: the top's abstract
in a die 40 um larger on each side, a TopMetal2 and TopMetal1 ring, TopMetal2
straps in line with the block's, and joins of the strap width over each pin
end, and then the router's grid check on ``VDD`` and ``VSS``.
It fails a supply pin that no same-net chip shape reaches outside the
block's obstructions, and any join that crosses one.
Both are in ``tests/test_check_handoff.py`` with small inputs that pass and
fail.

On release 1.1's abstracts, 19 passed and 9 failed::

   FAIL  abstract: lsm_bank TopMetal1: pins under or nearer than 1.64 um (SPACING) to a TopMetal1 obstruction: VDD, VSS
   FAIL  abstract: lsm_top Metal3: pins under or nearer than 0.21 um (SPACINGTABLE row WIDTH 0, column PARALLELRUNLENGTH 0) to a Metal3 obstruction: p0c_req_addr[11], ...
   FAIL  abstract: lsm_top TopMetal2: pins under or nearer than 2 um (SPACING) to a TopMetal2 obstruction: VDD, VSS
   FAIL  abstract: lsm_top TopMetal2: corridors from supply pin ends to the outline edge under a TopMetal2 obstruction: VDD, VSS
   FAIL  chipgrid: lsm_top.lef in a chip: 0 of 38 supply pin shapes reached, not reached outside the block's obstructions: VDD at (48.000 1014.080 3234.240 1019.080), ...
   FAIL  chipgrid: lsm_top.lef in a chip: chip straps cross up to 35.360 um of the block's obstructions to reach 38 supply pin shapes: ...

On release 1.2's::

   PASS  abstract: lsm_bank TopMetal1: none of its 41 pin shapes has a TopMetal1 obstruction nearer than 1.64 um (SPACING)
   PASS  abstract: lsm_top TopMetal2: none of its 38 pin shapes has a TopMetal2 obstruction nearer than 2 um (SPACING)
   PASS  abstract: lsm_top TopMetal2: the 76 corridors from supply pin ends within 10 um of the outline to its edge are free of obstruction
   PASS  abstract: lsm_top TopMetal2: lsm_top.gds has no TopMetal2 in the 1094947.2000 um2 that the abstract leaves open, but for its 38 pin shapes
   PASS  chipgrid: lsm_top.lef in a chip: 38 of 38 supply pin shapes reached by same-net chip straps, which land outside the block's obstructions; 0.1 s
   PASS  chipgrid: lsm_top.lef in a chip: no chip strap crosses an obstruction of the block on its way to any of the 38 supply pin shapes
   PASS  chipgrid: grid check of VDD in the chip: passed
   PASS  chipgrid: grid check of VSS in the chip: passed
   handoff read-back: 117 passed, 0 failed

A first cut without the corridors passed the pins' clearance but failed the
chip trial: every join crossed 11.36 um of obstruction, the 5.68 um at each
strap end between the clearance and the edge.

Other contexts
==============

The arcs are moved at the specification's drivers and loads
(``sg13g2_buf_2`` into the inputs, 10 and 50 fF on the outputs,
``sg13g2_buf_8`` at ``clk``), so the check in that context confirms the move
rather than testing the tables.
After the release, the view accuracy (commit 68039c2) was run again on the
release build's hand-off with other drivers and loads on both sides, and with
the view's derates left out.

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - Context
     - Groups failed
     - Most optimistic check
   * - ``--drive sg13g2_buf_8 --load-scale 5``
     - 0 of 66
     - 2.3 ps (top, ``reg_rdata[7]`` setup, shift, fast), partition 0.6 ps
   * - ``--drive sg13g2_buf_1 --load-scale 0.2``
     - 0 of 66
     - 1.0 ps (top, ``scan_in[5]`` hold, func, typ), partition none
   * - ``--without-derate``
     - 38 of 66
     - 279.2 ps (top, ``pair_fault[1]`` setup, func, slow), partition
       153.3 ps (``scan_out[0]`` setup)

The tables keep their shape well enough that the moved views hold to 2.3 ps
at five times the loads and a stronger driver, against the 2 ps guard.
Without the derate the views are optimistic by up to 0.28 ns, so a chip tool
must derate the block's instance.

Not checked
===========

- Drivers and loads other than the specification's and the two above.
- Crosstalk is in neither the views nor the netlist timing.
- The abstract check allows the wire pieces of a signal pin's own net that lie
  within the pin's clearance, since the layout joins them to the pin.
  A chip router is not told of them.
- The corridors are found by the same function in the cut and in the check,
  so a wrong corridor rule would pass both.
  The GDS proof and the chip trial check it independently.
- The chip trial draws its joins itself rather than routing them, and no
  chip has routed to the block's signal pins.
