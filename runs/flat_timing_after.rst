==============================
Flat timing after the rebudget
==============================

With the partition constraints on the rebudgeted set, both levels were built
again from their sources and signed off (``make signoff RECORD=1`` on commit
07522f3): the partition and the top each end ``SIGNOFF PASS``.
Flat timing of the assembled design then meets in both modes at both corners
in all four contexts, and its full table was ``runs/signoff/flat_timing.csv``
at that commit (the file now holds the table of the ``DEPTH`` 6 run).

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Mode, corner
     - Worst setup slack (ns)
     - Worst hold slack (ns)
   * - func, slow
     - 1.004
     - 0.383
   * - func, fast
     - 3.038
     - 0.128
   * - shift, slow
     - 4.235
     - 0.383
   * - shift, fast
     - 4.302
     - 0.128

Worst setup slack of each boundary group at the slow corner, before and after
the rebudget:

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Group
     - Before (context)
     - After (context)
     - Budget after (ns)
   * - request
     - 4.181 (u_bank1)
     - 4.471 (u_bank1)
     - 3.20
   * - injection
     - 6.395 (u_bank0)
     - 5.976 (u_bank0)
     - 1.30
   * - reset
     - 1.499 (u_bank2)
     - 1.707 (u_bank2)
     - 5.35
   * - response
     - 1.490 (u_bank1)
     - 2.016 (u_bank0)
     - 6.50
   * - inside a partition
     - 0.679 (u_bank0)
     - 1.312 (u_bank0)
     -

The insertion delay from ``clk`` to every flop and SRAM of both levels is
2.95 ns at the slow corner (limit 5.1 ns).
The top's own clock skew is 0.178 ns and its port skew 0.062 ns, and the
partition's 0.058 ns and 0.032 ns (sign-off figures).
Not run here: the kit's density rules, and the stricter antenna deck on this
GDS (it found no marker on an earlier top GDS of the same flow).
