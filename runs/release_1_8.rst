===========
Release 1.8
===========

Release 1.8 changes the bank arbitration, so that a read whose bank the other
pair does not contend is answered within the specification's 8 cycles, and it
traces and shifts the scan chains on the netlists that are handed over.
The partition's RTL is unchanged, and its layout comes out of the flow with
the same DEF and GDS as on the development build and with release 1.7's
sign-off figures to the recorded digits.
The top is a new layout of the changed RTL, with the floorplan, pins, spares,
constraints and budget file of release 1.7.
It was built and signed off from a clean checkout of commit b5a82b2, cloned
into an empty folder with ``build/`` linked to an empty folder under
``/var/cache`` and the lock folder beside the checkout, and the steps ran one
after the other.
The metal-only trial stopped before its edit on a fault of the spare
assignment, and after a fix of that script alone (31e3cb9) it ran again on
the same build, whose base files it reads and does not change.

Read latency
============

The parity term of the arbiter (``!candidate_valid[1-pair] | ((odd_cycle ^
bank[0]) == pair[0])``) applied whenever the other pair had any candidate,
whatever bank it was for.
While pair 1 read banks 0 and 2 in turn, pair 0 working bank 1 lost every
other cycle to the parity and one more to its own checker reservation, so its
second read was granted three cycles after acceptance and answered after 9.
The bench's latency assertion and the pipeline model counted a read as
uncontended only when the other pair had no candidate at all, so neither met
the case.

The arbiter now applies the parity to pair p's candidate for bank b only where
the other pair contends b: its candidate is for b, or it was granted b in one
of the three cycles before.
The history needs a third cycle of grants per bank (8 flops).
Without it two pairs that met on a bank part in the wrong phase and meet each
other's checker reservations for good, and the pipeline model finds such a
stream with a history of two cycles as well as with none.
The interface states the rule, the latency of every read whose bank the other
pair does not contend, and the first cycle after reset, and ``REVISION`` reads
0x0000_0108.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Check
     - Release 1.7's arbiter
     - Release 1.8's arbiter
   * - directed case ``uncontended_bank_latency``, pair 0's reads of bank 1
     - answered 6, 9 and 9 cycles after acceptance
     - 6, 6 and 8
   * - bench latency assertion, every read whose bank the other pair does not
       contend
     - fails twice (``answered after 9 cycles``)
     - passes in every run
   * - pipeline model, 8-cycle bound for those reads
     - ``uncontended read answered more than 8 cycles after acceptance``
     - no error, 3,240,294 states in 250 s on four threads
   * - pipeline model with no grant history, or with two cycles of it
     - 
     - ``a stream loses too many cycles to find its parity`` (both)
   * - directed case ``reset_cross_banks`` (pair 0 on bank 1, pair 1 on bank
       0, first cycle after reset)
     - neither granted in that cycle
     - both granted at once
   * - ``bench_pair_reads_per_cycle`` (sign-off)
     - 1.0
     - 1.0

The release 1.7 column was run on the development build with the old arbiter
and its own predictor (bench) and with the old rule in the model.
The revised text was reviewed (design review, A1 to A6); the reviewer's
simulation of the rule as written found no fault in the rule itself and four
in the text around it, each fixed and covered by a directed case.

Scan chains
===========

``make signoff`` traced the chains on the placed DEFs and shifted the placed
netlists, while the clock tree, repair and ECO stages still put buffers on
``scan_in``, ``scan_out`` and the chains after placement.
It now traces the chains on the final DEFs of both levels (``make
bank-chains top-chains``, ``check_floorplan.py --chains-only``) and shifts the
final netlists, the top linked to the final partition netlist.
CI keeps the placed stage.
The partition has 4 chains of 782 flops and the top 8 chains of 1,742, of
which 178 flops each are the top's; 600 bits went through every chain
(``runs/signoff/scan_excerpt.txt``).
The top holds 1,424 flops, 8 more than release 1.7's, the arbiter's third
cycle of grants.

Steps
=====

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Step
     - Started (UTC)
     - Ended (UTC)
     - Result
   * - ``make signoff RECORD=1``
     - 00:48
     - 02:12
     - 26 passed, 1 failed (``em-top``); ``lsm_bank`` and ``lsm_top``
       SIGNOFF PASS
   * - ``signoff run --release`` on ``lsm_bank`` and ``lsm_top``, side by
       side, each with its own ``--out``, on that build
     - 02:12
     - 02:34
     - ``SIGNOFF PASS`` on both (30 and 31 checks passed), DRC with the
       density deck at the top in 1,318 s
   * - ``make handoff``, with its read-back and the view accuracy
     - 02:34
     - 02:39
     - abstract fill check 18 of 18, read-back 109 passed, 0 failed, view
       accuracy 66 port groups, 0 failed
   * - ``make metal-trial RECORD=1``
     - 02:39
     - 02:40
     - stopped in the spare assignment (``tie cell _07958_ must drive a net,
       and its pair has no cell that gives one up``)
   * - ``make metal-trial RECORD=1`` again on the same build, with the spare
       assignment of 31e3cb9
     - 02:47
     - 03:25
     - ``lsm_top_metal`` SIGNOFF PASS (31 checks, density deck on), frozen
       8 of 8, 0 cells added, removed, resized or moved, 20 nets rerouted
       (at most 23), kept fill equal by hash; flat 0.606 / 0.074 ns

Two earlier release runs, of 35b533d and b9d28d5, were stopped in their
first minutes, when the directed cases ``reset_cross_banks`` and
``meeting_cycles`` were added to the bench.

::

   partition-layout         PASS     274 s
   top-layout               PASS     869 s
   feed-points              PASS       1 s
   signoff-lsm_bank         PASS     509 s
   partition-views          PASS      63 s
   signoff-lsm_top          PASS    1138 s
   supply-bank              PASS     347 s
   supply-top               PASS     227 s
   bound-bank               PASS       0 s
   bound-top                PASS       0 s
   em-bank                  PASS      64 s
   em-top                   FAIL      35 s
   flat-timing              PASS     146 s
   fill-timing              PASS     315 s
   bank-floorplan           PASS       1 s
   top-floorplan            PASS       2 s
   fill-keepout             PASS      11 s
   fill-repeat              PASS     139 s
   spares-bank              PASS       1 s
   spares-top               PASS       2 s
   queue-copies             PASS       0 s
   bank-chains              PASS       2 s
   top-chains               PASS       2 s
   scan-shift               PASS       4 s
   four-state               PASS       0 s
   strict-antenna-bank      PASS     272 s
   strict-antenna-top       PASS     620 s
   signoff: 26 passed, 1 failed

The manifest of the hand-off names the commit as ``b5a82b2+changes``, since
the layout stages write the layout pictures into the checkout and the record
renews ``runs/signoff.csv`` there.

Sign-off
========

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Figure
     - ``lsm_bank`` 1.7
     - ``lsm_bank`` 1.8
     - ``lsm_top`` 1.7
     - ``lsm_top`` 1.8
   * - verdict
     - SIGNOFF PASS
     - SIGNOFF PASS
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - setup / hold slack (ns)
     - 0.352 / 0.074
     - 0.352 / 0.074
     - 0.696 / 0.114
     - 0.582 / 0.129
   * - setup / hold slack, filled (ns)
     - 0.171 / 0.067
     - 0.171 / 0.067
     - 0.597 / 0.107
     - 0.498 / 0.117
   * - checks passed, release bars
     - 29, 30
     - 29, 30
     - 30, 31
     - 30, 31
   * - cells synthesized
     - 8,438
     - 8,438
     - 5,227
     - 5,261
   * - placed cells, decap and fill cells left out
     - 13,110
     - 13,110
     - 12,018
     - 11,800
   * - wire length (mm)
     - 1,335
     - 1,335
     - 1,682
     - 1,666
   * - power (mW), typical corner, read window
     - 16.835
     - 16.835
     - 79.286
     - 78.921
   * - IR drop, worse net
     - 0.057%
     - 0.057%
     - 0.361%
     - 0.339%
   * - bound (mW), with the 1.25 margin
     - 66.388
     - 66.388
     - 288.401
     - 287.876
   * - highest use of the DC current limit, sign-off / bound
     - 13.8% / 18.5%
     - 13.8% / 18.5%
     - 35.9% / 71.3%
     - 60.8% / 133.3% (see below)
   * - flat setup / hold (ns), unfilled
     - 
     - 
     - 0.605 / 0.074
     - 0.606 / 0.074
   * - flat setup / hold (ns), filled
     - 
     - 
     - 0.237 / 0.067
     - 0.239 / 0.067
   * - signal capacitance added by the fill
     - +13.07%
     - +13.07%
     - +9.13%
     - +8.63%
   * - spare islands, share of the function cells' area
     - 2.89%
     - 2.89%
     - 3.77%
     - 3.83%

The top's worst setup path is now from ``p0c_req_wdata[53]`` through the
skew line's compare to the enable of ``u_reg_port.u_mismatch_gate`` (0.498 ns
filled), not through the arbiter.
Flat timing meets the setup target of 0.10 ns in every mode and corner in all
four contexts on the unchanged budget file (``runs/signoff/flat_timing.csv``),
and the insertion delay is 1.78 to 3.33 ns.
Every goal was judged and met at both levels, and the record check of the
bars passed against ``runs/signoff.csv``, which this run renewed.
The release bars left out the kit's extra DRC rules, as the sign-off command
does in a release of over 10,000 cells; the recorded run ran them and found
nothing.
The two mutant survivors of the partition's draw are those of release 1.7
(``runs/mutants.rst``); no mutant of the arbiter survived.
The merged top reads Activ 37.14% over the die and every metal between
36.14% (Metal3) and 43.73% (TopMetal2) with the fill.

Supply current at the top
=========================

The current density check of the top failed at the bound: one Metal1 segment
of ``VSS`` at (1992.72, 1035.71) um uses 133.3% of the DC limit, and 60.8% at
sign-off's currents.
It is a resistor of the IR solver's mesh drawn diagonally from the 0.26 um
``VSS`` pin tab of ``rebuffer6014``, above the rail, to a decap's tab below
it, and it carries 0.277 mA before the 1.25 margin.
The solver's current file has no resistor along the rail between x = 1992.525
and 1993.29 um, and the upper node of this resistor has one other resistor,
carrying 0.9 uA, and no instance reported at it, so the current breaks
Kirchhoff's law at that node.
The voltage file shows the step: cells left of x = 1992.7 sit at 2.414 mV, and
those right of it at 2.195 mV.
``scripts/em_readings.py`` lists the readings behind the check::

   use_pct  current_ma  width_um  reading          segment (um)
     133.3      0.3466     0.260  not axis-aligned (1992.655, 1036.092) to (1992.785, 1035.335)
      75.5      0.1964     0.260  not axis-aligned (2095.855, 989.987) to (2095.985, 990.745)
      75.1      0.1954     0.260  not axis-aligned (302.575, 1073.147) to (302.705, 1073.905)
      73.2      0.1904     0.260  not axis-aligned (1912.51, 1020.215) to (1912.635, 1020.925)
      71.3      0.1852     0.260  not axis-aligned (2543.05, 1013.04) to (2543.215, 1013.535)
      71.3      0.1852     0.260  not axis-aligned (2543.215, 1013.535) to (2543.31, 1012.655)
      66.4      0.2924     0.440  one shape        (1851.195, 1035.72) to (1851.535, 1035.72)
   1 of 456973 readings over the limit

Every other reading is at most 75.5%, each of the highest again a diagonal
through a pin tab, and no reading along a rail exceeds 66.4%.
The same 0.3466 mA on the 0.44 um rail would use 78.8%.
The check is unchanged and stays failed, and the item stands in
``signoff/pending`` with a reason that starts with ``tool:``.

Not checked
===========

- The supply current of the top at the bound, above.
- Timing of the filled layout rests on our own extraction; sign-off's passes
  over fill (``runs/fill_timing.rst``).
- The directed cases and the pipeline model show the arbitration rule on the
  cases they hold and on the model's abstraction (two queue entries a pair,
  no data); the reviewer's search of the rule's states is a simulation of the
  text, outside the project.
