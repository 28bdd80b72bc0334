===========
Release 1.7
===========

Release 1.7 fills both levels, runs the kit's density rules at the top and
measures timing on the filled layout (``runs/fill_density.rst``,
``runs/fill_timing.rst``).
The partition keeps release 1.5's layout, and the top is a new base, laid out
again so that its setup goal holds with the fill.
It was built and signed off from a clean checkout of commit 5462520.
The checkout was cloned into an empty folder, with ``build/`` linked to an
empty folder under ``/var/cache`` and the lock folder beside the checkout,
and the steps ran one after the other, each started only when the one before
it had ended, except the view accuracy, which ran by hand beside the trial
after ``make handoff`` had stopped at its read-back.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Step
     - Started (UTC)
     - Ended (UTC)
     - Result
   * - ``make signoff RECORD=1``
     - 02:55
     - 04:04
     - 25 passed, 0 failed; ``lsm_bank`` SIGNOFF PASS, ``lsm_top``
       SIGNOFF OPEN (AFil.g pending)
   * - ``signoff run --release`` on ``lsm_bank`` and ``lsm_top``, side by
       side, each with its own ``--out``, on that build
     - 04:04
     - 04:19
     - ``lsm_bank`` SIGNOFF PASS (30 checks); ``lsm_top`` SIGNOFF FAIL
       (30 passed, ``drc`` failed on AFil.g, since the bars allow nothing
       open)
   * - ``make handoff``, with its read-back
     - 04:19
     - 04:22
     - 30 files and the manifest, fill check 18 of 18, read-back 108
       passed and 1 failed (the top's ``SIGNOFF OPEN``); make stopped there
   * - view accuracy of that hand-off, run on its own
     - 04:24
     - 04:25
     - 66 port groups, 0 failed
   * - ``make metal-trial RECORD=1``
     - 04:22
     - 04:45
     - ``lsm_top_metal`` SIGNOFF OPEN (30 passed, AFil.g pending), frozen
       8 of 8, 0 cells added, removed, resized or moved, 23 nets rerouted
       (at most 23), kept fill equal by hash; flat 0.606 / 0.064 ns

Steps of ``make signoff``
=========================

::

   partition-layout         PASS     312 s
   top-layout               PASS     863 s
   feed-points              PASS       0 s
   signoff-lsm_bank         PASS     468 s
   partition-views          PASS      50 s
   signoff-lsm_top          PASS     895 s
   supply-bank              PASS     187 s
   supply-top               PASS      87 s
   bound-bank               PASS       0 s
   bound-top                PASS       0 s
   em-bank                  PASS      19 s
   em-top                   PASS       8 s
   flat-timing              PASS     162 s
   fill-timing              PASS     324 s
   bank-floorplan           PASS       1 s
   top-floorplan            PASS       2 s
   fill-keepout             PASS      12 s
   fill-repeat              PASS     219 s
   spares-bank              PASS       1 s
   spares-top               PASS       2 s
   queue-copies             PASS       0 s
   scan-shift               PASS       2 s
   four-state               PASS       0 s
   strict-antenna-bank      PASS     171 s
   strict-antenna-top       PASS     306 s
   signoff: 25 passed, 0 failed

The layout steps now fill each level and measure its density before and
after fill (5 and 14 minutes), and three steps are new: the timing of the
filled layout (``fill-timing``), the SRAM keep-out of the fill
(``fill-keepout``) and the fill made again with the same hash
(``fill-repeat``).
The ``signoff-lsm_top`` step passes on ``SIGNOFF OPEN``, which the sign-off
command ends with exit 0 when all that failed is pending.
The lock folder stood beside the release checkout, and the sign-off
command's lock check compared it and passed at both levels.

Sign-off
========

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - ``lsm_bank`` 1.6
     - ``lsm_bank`` 1.7
     - ``lsm_top`` 1.6
     - ``lsm_top`` 1.7
   * - verdict
     - SIGNOFF PASS
     - SIGNOFF PASS
     - SIGNOFF PASS
     - SIGNOFF OPEN (AFil.g)
   * - setup / hold slack (ns)
     - 0.352 / 0.074
     - 0.352 / 0.074
     - 0.149 / 0.115
     - 0.744 / 0.111
   * - setup / hold slack, filled (ns)
     - 
     - 0.150 / 0.067
     - 0.019 / 0.100
     - 0.578 / 0.097
   * - checks passed, release bars
     - 29, 30
     - 29, 30
     - 30, 31
     - 29, 30 (``drc`` fails the bars)
   * - placed cells
     - 13,110
     - 13,110
     - 10,808
     - 12,048
   * - power (mW), typical corner, read window
     - 16.806
     - 16.806
     - 78.663
     - 78.812
   * - IR drop, worse net
     - 0.063%
     - 0.063% R0 (0.065% MX)
     - 0.352%
     - 0.352%
   * - highest use of the DC current limit, sign-off / bound
     - 13.8% / 18.5%
     - 13.8% / 18.5%
     - 24.8% / 40.9%
     - 24.4% / 41.8%
   * - flat setup / hold (ns), unfilled
     - 
     - 
     - 0.252 / 0.070
     - 0.606 / 0.064

Release 1.6's filled figures are those of its layouts filled on the
development build (``runs/fill_timing.rst``).
Every goal was judged and met at both levels, the release's setup target of
0.10 ns among them.
The record check of the bars passed at both levels against
``runs/signoff.csv``, which this run renewed.
The release bars left out the kit's extra DRC rules, as the sign-off command
does in a release of over 10,000 cells; the recorded run ran them, with the
filler rules, and found nothing.
The bench, gate simulation, coverage and mutants pass as before, and
``bench_pair_reads_per_cycle`` is 1.0.

Earlier runs
============

A first release run from a clean checkout of 0c55540 was stopped after
30 seconds, and a second from 174ab27 in the top's sign-off (02:24 to 02:54),
when the keep-out check on the development build found fill in SRAM halos
that the release's fill shared: the SRAMs' layouts reach 0.225 um below
their LEF origin, and at the top the halos of the SRAMs inside the partitions
reach past the partitions' outlines (``runs/fill_density.rst``).
Both were fixed in 5462520 and the release ran again from the start.
The partition's sign-off in the stopped run had passed on its filled GDS.

Not checked
===========

- The global Activ density rule at the top (``signoff/pending``), so the top
  is not signed off and the hand-off's read-back fails on its verdict.
- Timing of the filled layout rests on our own extraction; sign-off's passes
  over fill (``runs/fill_timing.rst``).
- The shapes of the fill inside the SRAMs' keep-outs are checked by our own
  script; the kit's rules do not check a keep-out.
