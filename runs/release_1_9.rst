===========
Release 1.9
===========

Release 1.9 changes the bank arbitration again, so that a read made while the
other pair has no candidate is once more answered within the specification's
8 cycles, as in release 1.7.
The partition's RTL is unchanged.
The top is a new layout of the changed RTL, with the floorplan, pins, spares,
constraints and budget file of release 1.8.
It was built and signed off from a clean checkout of commit ed6050a, cloned
into an empty folder with ``build/`` linked to an empty folder under
``/var/cache`` and the lock folder beside the checkout, and the steps ran one
after the other.

Read latency
============

Release 1.8's arbiter counted the other pair's grants of a bank in the three
cycles before as contention whether or not that pair had a candidate
(``contended[pair][bank] = candidate_for_bank | recent[1-pair][bank]``).
When pair 1 read bank 0 in an even cycle s and went idle, pair 0's read of
bank 0 in s + 1 failed the parity in s + 1 and s + 3 and met pair 1's
checker reservation in s + 2, so it was granted in s + 4 and answered after
9 cycles.
The bench's latency assertion and the pipeline model had been moved to the
same definition of contention, so neither of them judged a read with the
other pair idle any more.

The history now counts only while the other pair has a candidate
(``candidate_valid[1-pair] & (candidate_for_bank | recent[1-pair][bank])``).
It is needed only to keep two pairs that meet on a bank in step, and those
have candidates.
The pipeline model marks a read as contended apart from the arbiter's term,
only in a cycle in which the other pair has a candidate, and the bench's
assertion needs such a candidate as well, so both judge a read with the other
pair idle again.
``REVISION`` reads 0x0000_0109.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Check
     - Release 1.8's arbiter
     - Release 1.9's arbiter
   * - directed case ``idle_pair_latency``, pair 0's reads of bank 0 after
       pair 1's read or full write (one or two cycles later)
     - answered 9, 9, 8 and 8 cycles after acceptance
     - 6, 8, 7 and 7
   * - bench latency assertion, every read that the other pair does not
       contend
     - fails twice (``answered after 9 cycles``)
     - passes in every run
   * - pipeline model, 8-cycle bound for those reads
     - ``read answered more than 8 cycles after acceptance without
       contention``
     - no error, 3,330,740 states in 143 s on eight threads
   * - pipeline model with no grant history, or with two cycles of it
     - 
     - ``a stream loses too many cycles to find its parity`` (both)
   * - ``bench_pair_reads_per_cycle`` (sign-off)
     - 1.0
     - 1.0

The release 1.8 column was run on the development build with the old arbiter
(bench, with the new predictor and with the old one) and with the old rule in
the model.
The bench of release 1.8 on its own arbiter raised no latency error in this
case.
The pipeline model took 283 s on four threads beside a layout run, so ``make
model`` now runs it on eight.
The revised text was reviewed (design review, B1 to B5): the reviewer's
simulation of the rule found no fault in the rule itself, and four in the
text, each fixed.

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
     - 04:07
     - 05:43
     - 27 passed, 0 failed; ``lsm_bank`` and ``lsm_top`` SIGNOFF PASS
   * - ``signoff run --release`` on ``lsm_bank`` and ``lsm_top``, side by
       side, each with its own ``--out``, on that build
     - 05:43
     - 06:13
     - ``SIGNOFF PASS`` on both (30 and 31 checks passed), DRC with the
       density deck at the top in 1,845 s
   * - ``make handoff``, with its read-back and the view accuracy
     - 06:13
     - 06:18
     - abstract fill check 18 of 18, read-back 109 passed, 0 failed, view
       accuracy 66 port groups, 0 failed
   * - ``make metal-trial RECORD=1``
     - 06:18
     - 06:55
     - ``lsm_top_metal`` SIGNOFF PASS (31 checks, density deck on), frozen
       8 of 8, 0 cells added, removed, resized or moved, 20 nets rerouted
       (at most 23), kept fill equal by hash; flat 0.606 / 0.031 ns

The steps took longer than release 1.8's (96 minutes for ``make signoff``
against 84) because the pipeline model, a run of the CI script and the
review's simulation shared the machine during its first hour.

::

   partition-layout         PASS     339 s
   top-layout               PASS    1003 s
   feed-points              PASS       0 s
   partition-views          PASS      76 s
   supply-bank              PASS     380 s
   supply-top               PASS     209 s
   bound-bank               PASS       0 s
   bound-top                PASS       0 s
   em-bank                  PASS      65 s
   em-top                   PASS      37 s
   flat-timing              PASS     180 s
   fill-timing              PASS     382 s
   bank-floorplan           PASS       2 s
   top-floorplan            PASS       2 s
   fill-keepout             PASS      13 s
   fill-repeat              PASS     149 s
   spares-bank              PASS       2 s
   spares-top               PASS       2 s
   queue-copies             PASS       0 s
   bank-chains              PASS       2 s
   top-chains               PASS       2 s
   scan-shift               PASS       6 s
   four-state               PASS       0 s
   strict-antenna-bank      PASS     294 s
   strict-antenna-top       PASS     751 s
   signoff: 27 passed, 0 failed

The manifest of the hand-off names the commit as ``ed6050a+changes``, since
the layout stages write the layout pictures into the checkout and the record
renews ``runs/signoff.csv`` there.

Sign-off
========

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Figure
     - ``lsm_bank`` 1.8
     - ``lsm_bank`` 1.9
     - ``lsm_top`` 1.8
     - ``lsm_top`` 1.9
   * - verdict
     - SIGNOFF PASS
     - SIGNOFF PASS
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - setup / hold slack (ns)
     - 0.352 / 0.074
     - 0.352 / 0.074
     - 0.582 / 0.129
     - 0.817 / 0.121
   * - setup / hold slack, filled (ns)
     - 0.171 / 0.067
     - 0.171 / 0.067
     - 0.498 / 0.117
     - 0.645 / 0.116
   * - checks passed, release bars
     - 29, 30
     - 29, 30
     - 30, 31
     - 30, 31
   * - cells synthesized
     - 8,438
     - 8,438
     - 5,261
     - 5,276
   * - placed cells, decap and fill cells left out
     - 13,110
     - 13,110
     - 11,800
     - 11,940
   * - wire length (mm)
     - 1,335
     - 1,335
     - 1,666
     - 1,644
   * - power (mW), typical corner, read window
     - 16.835
     - 16.835
     - 78.921
     - 78.999
   * - IR drop, worse net
     - 0.057%
     - 0.057%
     - 0.339%
     - 0.312%
   * - bound (mW), with the 1.25 margin
     - 66.388
     - 66.388
     - 287.876
     - 288.076
   * - highest use of the DC current limit, sign-off / bound
     - 13.8% / 18.5%
     - 13.8% / 18.5%
     - 60.8% / 133.3%
     - 45.5% / 98.4%
   * - flat setup / hold (ns), unfilled
     - 
     - 
     - 0.606 / 0.074
     - 0.606 / 0.031
   * - flat setup / hold (ns), filled
     - 
     - 
     - 0.239 / 0.067
     - 0.238 / 0.031
   * - signal capacitance added by the fill
     - +13.07%
     - +13.07%
     - +8.63%
     - +8.81%
   * - spare islands, share of the function cells' area
     - 2.89%
     - 2.89%
     - 3.83%
     - 3.78%

The partition's DEF and filled GDS are those of release 1.8 by hash.
The top's worst setup path runs from ``p0c_req_wen[0]`` through the skew
line's compare to the enable of ``u_reg_port.u_mismatch_gate`` (0.817 ns,
0.645 ns filled).
Flat timing meets the setup target of 0.10 ns in every mode and corner in all
four contexts on the unchanged budget file (``runs/signoff/flat_timing.csv``),
and the insertion delay is 1.78 to 3.33 ns.
Its worst hold slack is now at the top, 0.031 ns at the fast corner from
``p1c_req_wdata[2]`` to ``u_port_checker1.held_wdata[2]``: flat timing counts
the input delay from its reference register inside ``u_bank0``, whose clock
arrives 1.120 ns after the pin at that corner, and the capturing flop's clock
arrives 1.445 ns after it.
It meets the hold target of 0 ns, and the partitions' own worst hold stays
0.074 ns.
Every goal was judged and met at both levels, and the record check of the
bars passed against ``runs/signoff.csv``, which this run renewed.
The release bars left out the kit's extra DRC rules, as the sign-off command
does in a release of over 10,000 cells; the recorded run ran them and found
nothing.
The mutant survivors are those of release 1.8 (``runs/mutants.rst``).
The merged top reads Activ 37.14% over the die and every metal between
36.08% (Metal3) and 43.73% (TopMetal2) with the fill.

Supply current at the top
=========================

The current density check of the top passes at the bound and at sign-off's
currents.
Its highest reading is again a resistor of the IR solver's mesh drawn
diagonally through a cell's 0.26 um ``VSS`` pin tab, at 98.4% of the Metal1
DC limit at the bound, and the highest reading along a rail is 84.4%
(``scripts/em_readings.py``)::

   use_pct  current_ma  width_um  reading          segment (um)
      98.4      0.2559     0.260  not axis-aligned (2353.615, 884.147) to (2353.745, 884.905)
      84.4      0.3715     0.440  one shape        (2190.075, 846.72) to (2190.415, 846.72)
      68.8      0.1788     0.260  not axis-aligned (356.57, 1081.08) to (356.77, 1081.375)
      68.8      0.1788     0.260  not axis-aligned (356.77, 1081.375) to (356.83, 1080.722)
      60.9      0.3715     0.610  not axis-aligned (2189.715, 846.335) to (2190.075, 846.72)
      58.5      0.3715     0.635  not axis-aligned (2190.415, 846.72) to (2190.705, 846.335)
      57.8      0.2545     0.440  one shape        (1652.475, 846.72) to (1652.625, 846.72)
   0 of 460921 readings over the limit

The pending row of release 1.8 is removed.
The check and the way it reads the mesh are unchanged, so a diagonal resistor
through a pin tab still sets the figure; its margin at the bound is 1.6%.

Not checked
===========

- Timing of the filled layout rests on our own extraction; sign-off's passes
  over fill (``runs/fill_timing.rst``).
- The directed cases and the pipeline model show the arbitration rule on the
  cases they hold and on the model's abstraction (two queue entries a pair,
  no data); the reviewer's search of the rule's states is a simulation of the
  text, outside the project.
