===========
Release 1.4
===========

Release 1.4 is release 1.3 with the read-only ``REVISION`` register at 0x18,
added by a functional ECO on release 1.3's routed top (``runs/eco_1_4.rst``).
It was built and signed off from a clean checkout of commit a7f4180.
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
     - 15:36
     - 16:52
     - 21 passed, 0 failed
   * - ``signoff run --release`` on ``lsm_bank``, ``lsm_top`` and
       ``lsm_top_eco``, side by side, each with its own ``--out``, on that
       build
     - 16:52
     - 17:00
     - ``SIGNOFF PASS`` on all three (30, 31 and 32 checks passed)
   * - ``make handoff``, with its read-back, the view accuracy and the
       partition's hashes
     - 17:00
     - 17:06
     - 30 files and the manifest, read-back 109 passed, 0 failed, view
       accuracy 66 port groups, 0 failed; the partition's comparison with
       release 1.3 failed on its three SPEF files
   * - ``make handoff`` again, at ac9aa56, on the same build
     - 17:07
     - 17:10
     - the same, and the partition's 13 files equal release 1.3's

An earlier start of the same run, from a clean checkout of 2471870, was
stopped during the ECO's sign-off, after a trial of ``make handoff`` on the
development build had failed its read-back in two ways: the read-back looked
for the top's figures under the configuration's name (``lsm_top_eco``) instead
of the design's, and the top's stand-alone SDC counted its port delays from a
register 23 to 36 ps ahead of the mean clock arrival.
Commit a7f4180 mends both (``doc/integration.rst``, *Stand-alone SDCs*) and
changes nothing that ``make signoff`` builds.

Steps of ``make signoff``
=========================

::

   partition-layout         PASS      46 s
   top-layout               PASS      34 s
   signoff-lsm_bank         PASS     644 s
   partition-views          PASS      96 s
   signoff-lsm_top          PASS    1074 s
   eco-source               PASS       4 s
   eco-layout               PASS      25 s
   signoff-lsm_top_eco      PASS    1004 s
   flat-timing              PASS     198 s
   flat-timing-start        PASS     204 s
   bank-floorplan           PASS       1 s
   top-floorplan            PASS       1 s
   eco-floorplan            PASS       5 s
   queue-copies             PASS       0 s
   scan-shift               PASS       3 s
   scan-shift-eco           PASS       2 s
   four-state               PASS       1 s
   four-state-eco           PASS       1 s
   strict-antenna-bank      PASS     231 s
   strict-antenna-top       PASS     468 s
   strict-antenna-eco       PASS     517 s
   signoff: 21 passed, 0 failed

The partition's final GDS and release 1.3's routed top DEF, rebuilt from the
frozen sources, equal the files of release 1.3's release run byte for byte
(sha256 ``34a8c07f...`` and ``17b521a6...``), and so does every figure of
their sign-off runs in ``runs/signoff.csv``.
The ECO's final DEF and GDS equal those of the development build that the
whole ECO was signed off on before (``e3ff7771...`` and ``4290d6a7...``).
In this run the release checkout had no lock folder beside it, so the
sign-off command's lock check had nothing to compare (its note); one was put
there before the release bars, which compared it and passed.

Sign-off
========

.. list-table:: Worst slack (ns), setup / hold
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - Configuration and mode
     - slow
     - typical
     - fast
     - Checks passed
     - Release bars
     - Goals
   * - ``lsm_bank`` func
     - 0.4577 / 0.3351
     - 1.3178 / 0.1936
     - 1.5638 / 0.0954
     - 28
     - 30
     - met
   * - ``lsm_bank`` shift
     - 8.1598 / 0.3351
     - 8.8011 / 0.1936
     - 9.1599 / 0.0954
     -
     -
     -
   * - ``lsm_top`` func
     - 0.6920 / 0.4090
     - 2.3377 / 0.2360
     - 3.1012 / 0.1254
     - 29
     - 31
     - met
   * - ``lsm_top`` shift
     - 4.0477 / 0.4091
     - 4.1702 / 0.2360
     - 4.2397 / 0.1254
     -
     -
     -
   * - ``lsm_top_eco`` func
     - 0.7044 / 0.4090
     - 2.3383 / 0.2360
     - 3.0642 / 0.1253
     - 30
     - 32
     - met
   * - ``lsm_top_eco`` shift
     - 4.0477 / 0.4091
     - 4.1702 / 0.2360
     - 4.2397 / 0.1253
     -
     -
     -

Every release bar passed at all three, the record check among them (each
figure within 2% of ``runs/signoff.csv``).
The release runs of all three left out the kit's extra DRC rules, as the
sign-off command does in a release of over 10,000 cells; the recorded run ran
them and found nothing.
Placed cells: 12,436 in each partition, 10,133 in release 1.3's top and
10,165 in the ECO's; IR drop 0.04% in the partition and 0.08% at the top.

Flat timing
===========

.. list-table:: Worst flat slack (ns), all four contexts, setup / hold
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Top
     - func slow
     - func fast
     - shift slow
     - shift fast
   * - release 1.3's (the start)
     - 0.455 / 0.335
     - 3.026 / 0.018
     - 4.048 / 0.335
     - 4.240 / 0.018
   * - the ECO's (release 1.4)
     - 0.455 / 0.335
     - 3.024 / 0.019
     - 4.048 / 0.335
     - 4.240 / 0.019

Both meet the 0.10 ns setup target and 0 ns of hold in every context, with
no miss, on the unchanged budget file; the insertion delay is 3.30 ns at the
slow corner.
The worst setup lies inside a partition, and the worst hold is the path from
``p0m_req_valid`` into ``u_retry_ctrl0.stale`` counted from a partition
register (``runs/signoff/flat_timing.csv``).

Hand-off
========

The first ``make handoff`` compared the partition's hand-off files with the
whole-file hashes of release 1.3's manifest, and three differed::

   partition: lsm_bank_slow.spef differs from release 1.3
   partition: lsm_bank_typ.spef differs from release 1.3
   partition: lsm_bank_fast.spef differs from release 1.3

Each differs from release 1.3's in its third line alone, the date that the
extraction writes (``*DATE "15:37:49 Monday December 21, 2026"`` against
``"11:45:19 ..."``).
Commit ac9aa56 moves the comparison to ``scripts/check_partition.py``, which
hashes the SPEF files without that line and every other file whole, and
changes nothing else.
The release clone was moved to ac9aa56 and ``make handoff`` ran again on the
same build; it rebuilt no view, wrote the manifest anew and read everything
back::

   handoff: 30 files and manifest.tsv in build/handoff, commit ac9aa56+changes
   handoff read-back: 109 passed, 0 failed
   view accuracy: 66 groups, 0 failed, limit 5 ps of optimism, in the specification's context
   partition: 13 files equal the earlier release, 10 of them byte for byte, 3 without their *DATE line

The manifest's header names the release and the logic revision, and the one
tracked file that the run itself renews::

   # release 1.4, logic revision 1.4 (REVISION register at 0x18 reads 0x00000104)
   # tracked files that differ from the commit: runs/signoff.csv

The top's views come from the ECO's database and its sign-off run.
Against release 1.3's hand-off, ``lsm_top.pins`` is equal, ``lsm_top.lef``
differs only in the order of its pins (the supply pins come first), and the
GDS, netlist, SPEF, Liberty views and SDCs are new.
The read-back held both pin-order files and all 940 pin shapes to release
1.2's pin map, and the chip trial reached 38 of 38 supply straps.
The top's stand-alone SDC counts from ``u_skew_line0.due_wdata[17]``, as in
release 1.3, within 1 ps of the mean at every corner; sign-off picked another
register at each corner, and at the slow corner in functional mode the
written SDC reads 0.6900 ns of setup where sign-off reads 0.7044 ns.
The read-back compares on a copy that counts from sign-off's register and
reports the difference::

   note: lsm_top func slow setup slack on the hand-off SDC as written 0.6900 ns, sign-off 0.7044 ns (-14.4 ps from the reference register)

Not checked
===========

- The kit's density rules, at any level.
- Release 1.4's top views in contexts other than the specification's.
- The mutants of the new logic beyond the three tried by hand, since sign-off's
  draw did not reach it.
