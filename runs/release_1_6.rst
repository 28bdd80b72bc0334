===========
Release 1.6
===========

Release 1.6 adds the supply current of both levels to release 1.5's layouts
(``runs/electromigration.rst``).
It was built and signed off from a clean checkout of commit 397d354.
The checkout was cloned into an empty folder, with ``build/`` linked to an
empty folder under ``/var/cache`` and the lock folder beside the checkout,
and the three steps ran one after the other, each started only when the one
before it had ended.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Step
     - Started (UTC)
     - Ended (UTC)
     - Result
   * - ``make signoff RECORD=1``
     - 23:29
     - 00:05
     - 22 passed, 0 failed
   * - ``signoff run --release`` on ``lsm_bank`` and ``lsm_top``, side by
       side, each with its own ``--out``, on that build
     - 00:05
     - 00:09
     - ``SIGNOFF PASS`` on both (30 and 31 checks passed)
   * - ``make handoff``, with its read-back and the view accuracy
     - 00:09
     - 00:13
     - 30 files and the manifest, read-back 109 passed, 0 failed, view
       accuracy 66 port groups, 0 failed

Both final DEFs and GDS have the same sha256 as release 1.5's run (partition
GDS ``99315d3a...``, top GDS ``19483166...``), and so has every file of the
hand-off except the date line of the six SPEF files and the manifest.
Flat timing is release 1.5's to the last digit.
The metal-only trial started from this very top, so its record
(``runs/metal_eco_trial.rst``) stands.

Steps of ``make signoff``
=========================

::

   partition-layout         PASS      27 s
   top-layout               PASS      25 s
   feed-points              PASS       0 s
   signoff-lsm_bank         PASS     426 s
   partition-views          PASS      55 s
   signoff-lsm_top          PASS     699 s
   supply-bank              PASS     199 s
   supply-top               PASS      91 s
   bound-bank               PASS       0 s
   bound-top                PASS       0 s
   em-bank                  PASS      18 s
   em-top                   PASS       9 s
   flat-timing              PASS     137 s
   bank-floorplan           PASS       1 s
   top-floorplan            PASS       1 s
   spares-bank              PASS       1 s
   spares-top               PASS       2 s
   queue-copies             PASS       0 s
   scan-shift               PASS       2 s
   four-state               PASS       1 s
   strict-antenna-bank      PASS     159 s
   strict-antenna-top       PASS     309 s
   signoff: 22 passed, 0 failed

The seven new steps are the feed points held to the top's layout, the
partition's power and IR run fed as placed MX, the phase runs and bounds of
both levels, the checks of the bound's settings, and the current density
check with the feed point currents of every run
(``runs/signoff/supply_excerpt.txt``).
The lock folder stood beside the release checkout, and the sign-off
command's lock check compared it and passed at both levels.

Sign-off
========

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - ``lsm_bank`` 1.5
     - ``lsm_bank`` 1.6
     - ``lsm_top`` 1.5
     - ``lsm_top`` 1.6
   * - setup / hold slack (ns)
     - 0.352 / 0.074
     - 0.352 / 0.074
     - 0.149 / 0.115
     - 0.149 / 0.115
   * - checks passed, release bars
     - 29, 30
     - 29, 30
     - 30, 31
     - 30, 31
   * - power (mW), typical corner
     - 8.926 (whole run)
     - 16.806 (read window)
     - 45.937
     - 78.663
   * - IR drop, worse net
     - 0.047%, all pins
     - 0.063% fed placed R0 (0.065% placed MX)
     - 0.077%, all pins
     - 0.352%, strap ends
   * - highest use of the DC current limit, sign-off / bound
     - not checked
     - 13.8% / 18.5%
     - not checked
     - 24.8% / 40.9%

Every goal was judged and met at both levels, the release's setup target of
0.10 ns among them.
Every release bar passed at both levels, the record check among them (each
figure within 2% of ``runs/signoff.csv``, which this run renewed with the
new power and the six window figures).
The release runs left out the kit's extra DRC rules, as the sign-off command
does in a release of over 10,000 cells; the recorded run ran them and found
nothing.
The bench, gate simulation, coverage and mutants pass with the workload's new
half-write phase, and ``bench_pair_reads_per_cycle`` is 1.0.

First release run
=================

A first release run from a clean checkout of commit c240b19 passed ``make
signoff RECORD=1`` (22 of 22 steps, 22:37 to 23:15) and both release bars,
but ``make handoff`` failed 5 of its 109 read-back checks::

   FAIL  abstract: lsm_top TopMetal2: 729964.8000 um2 of the outline is neither obstructed nor within the pins' clearance and the supply corridors
   FAIL  chipgrid: lsm_top.lef in a chip: 0 of 38 supply pin shapes reached, not reached outside the block's obstructions: ...
   FAIL  chipgrid: grid check of VDD in the chip: failed: PSM-0069
   handoff read-back: 104 passed, 5 failed

The new supply include of the makefile had set ``TECH_LEF`` to the kit's
technology LEF, and the hand-off's abstract cut uses that variable for the
flow platform's LEF.
With the kit's TopMetal2 rules the cut left most of the top's TopMetal2 open.
The supply checks now name the kit's LEF ``KIT_TECH_LEF`` (commit 397d354),
and ``make handoff`` on the same build, with the cut LEFs removed, passed 109
of 109 with the cut LEF equal to release 1.5's.
The whole release was then run again from 397d354, and every file under
``build/supply`` equals the first run's.

Not checked
===========

- The kit's density rules, at any level.
- Signal and clock wires against a current limit, and the temperature at
  which the LEF's limits hold (``runs/electromigration.rst``).
- The metal-only trial was not run again; its configuration keeps release
  1.5's feed and the whole run's power.
