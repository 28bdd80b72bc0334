=================
Integration notes
=================

Celadonite-LSM is delivered as one hardened top level, ``lsm_top``, that
already contains its four bank partitions.
A chip integration team places ``lsm_top`` as a macro, connects its ports to
the two core pairs and the maintenance controller, and feeds its power grid
from above.
This page says what is handed over, how it is built and what the block needs
from the chip.

Hand-off
========

``make handoff`` builds every view from the checkout into ``build/handoff/``.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - File
     - Contents
   * - ``lsm_top.gds``
     - the assembled top level, with the partition GDS merged in
   * - ``lsm_top.v``, ``lsm_top.spef``
     - final netlist of the top and its extracted parasitics
   * - ``lsm_top.func.sdc``, ``lsm_top.shift.sdc``
     - the top's constraints for the functional and scan shift modes
   * - ``lsm_bank.gds``, ``lsm_bank.lef``
     - the partition layout and its abstract
   * - ``lsm_bank_slow.lib``, ``lsm_bank_typ.lib``, ``lsm_bank_fast.lib``
     - the partition's timing views, one a corner
   * - ``lsm_bank.v``, ``lsm_bank.spef``
     - final netlist of the partition and its extracted parasitics
   * - ``lsm_bank.func.sdc``, ``lsm_bank.shift.sdc``, ``lsm_bank.budget.tcl``
     - the one partition constraint set and its budget file, used unchanged by
       all four instances
   * - ``lsm_bank.pins``
     - the partition pin order, west to east along the interface edge
   * - ``flat_timing.csv``
     - flat timing of the assembled design by mode, corner, partition and
       boundary port group

The figures that go with these views, and which are still open, are in the
README and in ``signoff/pending``.

Clock and reset
===============

``clk`` enters at the west end of the block and is the only clock (115 MHz,
8.70 ns, in functional mode and 25 MHz for scan shift).
Port timing is given against the mean clock arrival at the block's port
registers, so the chip's clock tree must deliver ``clk`` to the block's pin
early by the block's own insertion delay.
The core ports assume 3.5 ns outside the block on each side and the register
port 4.35 ns, with a ``sg13g2_buf_2`` driving each input.

``rst_n`` may be asserted at any time and must stay low for at least three
cycles.
A reset of the block drops every request in flight, so the core pairs must be
reset with it or discard their outstanding requests (interface description,
*Reset*).
``scan_en`` must be low in functional operation.

Power
=====

The block's supply pins are its TopMetal2 straps, VDD and VSS.
The static IR drop limit of 3% a rail is shared as 2% inside a partition and
1% in the top level, measured from these pins, so the chip's grid above the
block must hold its own drop to the pins within the chip's budget.

Placement
=========

The block is a rectangle with its core ports, ``pair_fault`` and ``clk`` on the
west edge, and the register and scan ports on the east edge.
The core pairs abut the block on its west side.
Signals of the block use Metal1 to Metal5, so routing over the block is
limited to TopMetal1 and TopMetal2, where the block's own grid also lies.
