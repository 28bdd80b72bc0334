===========
Release 1.0
===========

Release 1.0 is the design at queue depth 6, frozen at commit ea676cc, built
and signed off from a clean checkout of commit 4923bdd.
That commit brought the limits level with the locked ones, which now hold the
outline of the second RTL freeze as a ``die_area_um2`` goal at each level
(at most 1,269,000 um2 for the partition and 7,529,000 um2 for the top).
Nothing else that the build reads changed since the recorded run of 123a725.

The checkout was cloned into an empty folder, with ``build/`` linked to an
empty folder under ``/var/cache``, and the three steps ran one after the
other, each started only when the one before it had ended.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Step
     - Started (UTC)
     - Ended (UTC)
     - Result
   * - ``make signoff RECORD=1``
     - 00:05
     - 01:43
     - 12 passed, 0 failed
   * - ``signoff run --release`` at both levels, side by side, each with its
       own ``--out``, on that build
     - 01:43
     - 02:39
     - ``SIGNOFF PASS`` at both levels
   * - ``make handoff``, with its read-back
     - 02:39
     - 02:41
     - 29 views and the manifest, read-back 74 passed, 0 failed

Sign-off
========

Both levels end ``SIGNOFF PASS``, and the area goal is judged in both reports.
The partition has one check more than at 123a725, because its limits had no
bounded goal before.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - 123a725
     - 4923bdd
     - Limit
   * - ``lsm_bank`` checks passed, recorded run / release
     - 28 / 29
     - 29 / 30
     -
   * - ``lsm_top`` checks passed, recorded run / release
     - 30 / 31
     - 30 / 31
     -
   * - ``lsm_bank`` ``die_area_um2``
     - not judged
     - 1,268,969.59
     - at most 1,269,000
   * - ``lsm_top`` ``die_area_um2``
     - not judged
     - 7,528,881.83
     - at most 7,529,000
   * - ``lsm_bank`` setup, hold (ns)
     - +0.2417, +0.1136
     - +0.2417, +0.1136
     - at least 0
   * - ``lsm_top`` setup, hold (ns)
     - +0.3824, +0.1295
     - +0.3824, +0.1295
     - at least 0
   * - flat timing, four contexts (ns)
     - +0.252, +0.107
     - +0.252, +0.107
     - at least 0
   * - insertion delay, slow corner (ns)
     - 3.38
     - 3.38
     - at most 5.1
   * - stricter antenna deck, markers in both GDS
     - 0
     - 0
     - 0

From the make output::

   partition-layout         PASS      68 s
   top-layout               PASS      62 s
   signoff-lsm_bank         PASS    1078 s
   signoff-lsm_top          PASS    3238 s
   flat-timing              PASS     250 s
   bank-floorplan           PASS       1 s
   top-floorplan            PASS       2 s
   queue-copies             PASS       0 s
   scan-shift               PASS       6 s
   four-state               PASS       0 s
   strict-antenna-bank      PASS     394 s
   strict-antenna-top       PASS     811 s
   signoff: 12 passed, 0 failed

From the two reports::

   PASS  goals        1 of 1 items passed, 0 s
   SIGNOFF PASS lsm_bank: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS lsm_top: 30 passed; not applicable: frozen, rebuilt, faults, record

Every figure is the same as in the run of 123a725.
The layout is built at a fixed four threads and repeats exactly, so the
recorded run left ``runs/signoff.csv`` and the layout pictures unchanged, and
the checkout had no changed tracked file when the release runs and the
hand-off started.
The flat timing table is byte for byte the one of 123a725.

Release bars
============

Both release runs read the recorded build and compared their figures with
``runs/signoff.csv``, which the recorded run had left unchanged.
The partition's run took 8 minutes and the top's 56, side by side.

::

   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF PASS lsm_bank: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS lsm_top: 31 passed; not applicable: frozen, rebuilt, faults

As at 123a725, the partition's release run left out the kit's extra DRC rules
("the kit's extra rules were not run: this is a release of over 10,000
cells"), and the top's ran them.

Hand-off
========

``make handoff`` wrote the stand-alone SDCs, the top's abstract and timing
views and the manifest, and read back all 29 views: 74 passed, 0 failed.
The manifest names commit 4923bdd with no mark for changed files, and both
sign-off runs by their time.
Every view has the hash it had in the hand-off of 123a725, except the SPEF
files, which differ only in their date line (``runs/handoff.rst``, *Release
1.0*).

Not run or not checked
======================

- The kit's density rules, at either level (sign-off reports "density was
  not checked").
- The kit's extra DRC rules in the partition's release run, which the
  sign-off command leaves out in a release of over 10,000 cells.
  The recorded run ran them at both levels and they found nothing.
- Sign-off's comparison of the partition's RTL with its netlist rests for 4
  of its 10,067 compare points (data inputs of the check-bit SRAMs) on 20,000 random cycles
  instead of a proof.
  It is reported as a note of a passing check.
