=========================================
Flat timing before the rebudget
=========================================

This run timed the assembled design flat: the top's final netlist with the
four partitions' final netlist linked at ``u_bank0`` to ``u_bank3``, each
level's parasitics as its whole sign-off run extracted them, and the top's
constraints with propagated clocks and 5% derate (``scripts/flat_timing.py``,
``make signoff`` started on the layout scripts of commit 09f1fd1 with the
first budget).
Every slack is positive in both modes at both corners in all four contexts,
and the insertion delay from ``clk`` to every flop and SRAM of both levels is
2.96 ns at the slow corner, against the limit of 5.1 ns.

Worst slack of each boundary port group over the four contexts, in ns, and the
context that gave it:

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Group
     - func slow setup
     - func slow hold
     - func fast setup
     - func fast hold
   * - request
     - 4.181 (u_bank1)
     - 0.750 (u_bank0)
     - 6.882 (u_bank1)
     - 0.311 (u_bank2)
   * - injection
     - 6.395 (u_bank0)
     - 0.833 (u_bank2)
     - 7.651 (u_bank0)
     - 0.317 (u_bank2)
   * - reset
     - 1.499 (u_bank2)
     - 2.557 (u_bank1)
     - 5.767 (u_bank2)
     - 0.947 (u_bank1)
   * - response
     - 1.490 (u_bank1)
     - 0.996 (u_bank2)
     - 5.880 (u_bank3)
     - 0.298 (u_bank2)
   * - scan
     - 1.594 (u_bank1)
     - 1.177 (u_bank3)
     - 3.119 (u_bank0)
     - 0.404 (u_bank3)
   * - inside a partition
     - 0.679 (u_bank0)
     - 0.391 (u_bank0)
     - 5.482 (u_bank2)
     - 0.119 (u_bank0)
   * - whole design
     - 0.679
     - 0.350
     - 3.119
     - 0.060

In shift mode the worst setup slack is 4.241 ns (slow) and the worst hold
slack 0.060 ns (fast).

Rebudget
========

``scripts/rebudget.py`` compared the worst flat slack of each group with the
partition's own slack on the same group under the first budget (5.7 ns on
every group).
The difference is what the outside part of the path left unused, and the new
budget is the time that part really takes plus 0.5 ns kept for the top.

.. list-table::
   :header-rows: 1
   :widths: 16 14 22 16 14 18

   * - Group
     - Budget before
     - Flat slack (context)
     - Partition slack
     - Unused
     - Budget after
   * - request
     - 5.70
     - 4.181 (u_bank1)
     - 1.164
     - 3.017
     - 3.20
   * - injection
     - 5.70
     - 6.395 (u_bank0)
     - 1.451
     - 4.944
     - 1.30
   * - reset
     - 5.70
     - 1.499 (u_bank2)
     - 0.612
     - 0.887
     - 5.35
   * - response
     - 5.70
     - 1.490 (u_bank1)
     - 1.744
     - -0.254
     - 6.50

The response path from a partition's output register to the top's response
register runs 0.25 ns longer outside the partition than the first budget
allowed, mostly on the way to the east partitions, so its budget grows and the
partition gets less of it.
The request and injection paths start at registers at the west end of the
spine and use far less than their budget, so the partition gets more.
The scan budgets are unchanged.
The method pairs the worst flat path of a group with the worst partition path
of the same group, which need not be the same path, so the figures are a
budget and not a proof; the flat timing after the rebudget is the check.
The budget file keeps both sets, and the partition's constraints now use the
second.
