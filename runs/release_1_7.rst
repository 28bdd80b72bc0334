===========
Release 1.7
===========

Release 1.7 fills both levels, runs the kit's density rules at the top and
measures timing on the filled layout (``runs/fill_density.rst``,
``runs/fill_timing.rst``).
Both levels are new bases: their rows carry decap cells, which give the
diffusion of the kit's global Activ rule, and the top has drivers sized for
the spine's long wires, so that its setup goal holds with the fill.
It was built and signed off from a clean checkout of commit 145b41b.
The checkout was cloned into an empty folder, with ``build/`` linked to an
empty folder under ``/var/cache`` and the lock folder beside the checkout,
and the steps ran one after the other, each started only when the one before
it had ended.
The metal-only trial failed its goal of rerouted nets, and after a change to
the ECO's edit alone it ran again on the same build, whose base files it
reads and does not change (``runs/metal_eco_trial.rst``).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Step
     - Started (UTC)
     - Ended (UTC)
     - Result
   * - ``make signoff RECORD=1``
     - 15:38
     - 17:04
     - 25 passed, 0 failed; ``lsm_bank`` and ``lsm_top`` SIGNOFF PASS
   * - ``signoff run --release`` on ``lsm_bank`` and ``lsm_top``, side by
       side, each with its own ``--out``, on that build
     - 17:04
     - 17:34
     - ``SIGNOFF PASS`` on both (30 and 31 checks passed), DRC with the density deck at the top in 1,791 s
   * - ``make handoff``, with its read-back and the view accuracy
     - 17:34
     - 17:39
     - 30 files and the manifest, abstract fill check 18 of 18, read-back 109 passed, 0 failed, view accuracy 66 port groups, 0 failed
   * - ``make metal-trial RECORD=1``
     - 17:39
     - 18:10
     - ``lsm_top_metal`` SIGNOFF FAIL: 30 passed, ``goals`` failed on 24
       rerouted nets against at most 23
   * - ``make metal-trial RECORD=1`` again on the same build, with the
       ECO's pin test of 700d714
     - 18:12
     - 18:41
     - ``lsm_top_metal`` SIGNOFF PASS (31 checks, density deck on), frozen
       8 of 8, 0 cells added, removed, resized or moved, 22 nets rerouted
       (at most 23), kept fill equal by hash; flat 0.605 / 0.074 ns

Steps of ``make signoff``
=========================

::

   partition-layout         PASS     253 s
   top-layout               PASS     849 s
   feed-points              PASS       1 s
   signoff-lsm_bank         PASS     511 s
   partition-views          PASS      60 s
   signoff-lsm_top          PASS    1194 s
   supply-bank              PASS     330 s
   supply-top               PASS     200 s
   bound-bank               PASS       0 s
   bound-top                PASS       1 s
   em-bank                  PASS      67 s
   em-top                   PASS      39 s
   flat-timing              PASS     153 s
   fill-timing              PASS     352 s
   bank-floorplan           PASS       2 s
   top-floorplan            PASS       1 s
   fill-keepout             PASS      13 s
   fill-repeat              PASS     164 s
   spares-bank              PASS       2 s
   spares-top               PASS       2 s
   queue-copies             PASS       0 s
   scan-shift               PASS       3 s
   four-state               PASS       0 s
   strict-antenna-bank      PASS     279 s
   strict-antenna-top       PASS     666 s
   signoff: 25 passed, 0 failed

The layout steps include each level's fill and its density before and
after fill, and the density deck took 15.5 minutes of the top's sign-off
(``runs/fill_density.rst``).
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
     - SIGNOFF PASS, density deck on
   * - setup / hold slack (ns)
     - 0.352 / 0.074
     - 0.352 / 0.074
     - 0.149 / 0.115
     - 0.696 / 0.114
   * - setup / hold slack, filled (ns)
     - 
     - 0.171 / 0.067
     - 0.019 / 0.100
     - 0.597 / 0.107
   * - checks passed, release bars
     - 29, 30
     - 29, 30
     - 30, 31
     - 30, 31
   * - placed cells, decap and fill cells left out
     - 13,110
     - 13,110
     - 10,808
     - 12,018
   * - cells synthesized
     - 8,438
     - 8,438
     - 5,193
     - 5,227
   * - power (mW), typical corner, read window
     - 16.806
     - 16.835
     - 78.663
     - 79.286
   * - IR drop, worse net
     - 0.063% R0 (0.065% MX)
     - 0.057% R0 (0.056% MX)
     - 0.352%
     - 0.361%
   * - highest use of the DC current limit, sign-off / bound
     - 13.8% / 18.5%
     - 13.8% / 18.5%
     - 24.8% / 40.9%
     - 35.9% / 71.3%
   * - flat setup / hold (ns), unfilled
     - 
     - 
     - 0.252 / 0.070
     - 0.605 / 0.074
   * - flat setup / hold (ns), filled
     - 
     - 
     - 0.088 / 0.067
     - 0.237 / 0.067

Release 1.6's filled figures are those of its layouts filled on the
development build (``runs/fill_timing.rst``).
Every goal was judged and met at both levels, the release's setup target of
0.10 ns among them, with nothing in ``signoff/pending``.
The top's synthesis reads the partition's slow timing view, which the decap
rows changed a little, so it gave 34 more cells than in release 1.6.
The decaps add their leakage to the power.
The top's highest use of a current limit is read where the solver runs a
rail's current diagonally through a decap's 0.28 um ``VSS`` tab, at
(2280.3, 1013.0) um; on the 0.44 um rail under it the same current uses
45.4% (``runs/fill_density.rst``, *Sign-off*).
The partition's netlist is release 1.5's, and its wire length and its setup
and hold slack are unchanged to the recorded digits.
The record check of the bars passed at both levels against
``runs/signoff.csv``, which this run renewed (21 and 22 figures).
The release bars left out the kit's extra DRC rules, as the sign-off command
does in a release of over 10,000 cells; the recorded run ran them, with the
filler rules, and found nothing.
The bench, gate simulation, coverage and mutants pass as before, and
``bench_pair_reads_per_cycle`` is 1.0.

Earlier runs
============

A first release run from a clean checkout of 0c55540 was stopped after
30 seconds, and a second from 174ab27 in the top's sign-off, when the
keep-out check on the development build found fill in SRAM halos that the
release's fill shared (``runs/fill_density.rst``).
Both were fixed in 5462520.

The release run of 5462520 completed every step with the rows laid with fill
cells.
``lsm_bank`` signed off, but ``lsm_top`` ended ``SIGNOFF OPEN`` on the global
Activ density rule (AFil.g, 32.26% against 35%), so its release bars failed
``drc`` and the hand-off's read-back failed on the top's verdict (108 of
109); the metal-only trial ended ``SIGNOFF OPEN`` on the same item.
Both levels were laid out again with decap cells in the rows (457be63).

The release run of 457be63 signed off both levels, the top with the density
deck, but ``make signoff`` ended 23 of 25.
The top's bound check refused the partitions' charge of 53.1 mW, since the
partition's own bound, with its decaps' leakage, came to 53.110 mW (991f2b4
charges 53.2 mW).
The spares check of the top found 4 misses: the repair after the clock tree
had split a tied-high reset net that spare flops of three islands shared and
had given two of them tie cells of their own outside their islands
(fa6d1ee keeps such nets from repair).
A run of 991f2b4 was stopped after the partition's layout, once the spares
miss was understood.
The release run of fa6d1ee then passed all 25 steps of ``make signoff`` with
the same figures as this one, but its build was lost before its release
bars, hand-off and trial had been read, so the release ran once more from
145b41b, which adds only tool notes.

The metal-only trial
====================

The first trial on this build routed again every held net with a wire on
Metal1, Via1 or Metal2 over a cell whose output the ECO connects.
On the decap-row top four nets passed over such cells, two of them well
clear of the pin, and sign-off counted 24 rerouted nets against the goal of
23.
The edit of 700d714 takes only the nets that come within the Metal1 spacing
of such a pin, two here, and the trial then passed with 22 rerouted nets.
No goal was changed.

Not checked
===========

- Timing of the filled layout rests on our own extraction; sign-off's passes
  over fill (``runs/fill_timing.rst``).
- The shapes of the fill inside the SRAMs' keep-outs are checked by our own
  script; the kit's rules do not check a keep-out.
- The decaps' capacitance between the supplies is not modelled, since the IR
  drop is static.
