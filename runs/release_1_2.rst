===========
Release 1.2
===========

Release 1.2 is release 1.1 with new hand-off views: timing views that bound
the routed netlists at every port, and abstracts open around every pin (see
the record of the hand-off views).
The RTL, the testbench, the constraints, the budget file and the layout
scripts of both levels are those of release 1.1.
It was built and signed off from a clean checkout of commit 99fb82f.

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
     - 08:08
     - 09:36
     - 13 passed, 0 failed
   * - ``signoff run --release`` at both levels, side by side, each with its
       own ``--out``, on that build
     - 09:36
     - 09:48
     - ``SIGNOFF PASS`` at both levels
   * - ``make handoff``, with its read-back and the view accuracy
     - 09:48
     - 09:55
     - 30 files and the manifest, read-back 117 passed, 0
       failed, view accuracy 66 port groups, 0 failed

Sign-off
========

Both levels end ``SIGNOFF PASS``, and every goal is judged: the partition's
area goal, and at the top the throughput, the locked area bound and the
release's own area target.
The top's run now reads the partition's moved views
(``build/lsm_bank/bound/``), which ``make signoff`` makes in its new step
``partition-views`` between the two sign-off runs.

::

   PASS  goals        1 of 1 items passed, 0 s
   SIGNOFF PASS lsm_bank: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS lsm_top: 30 passed; not applicable: frozen, rebuilt, faults, record

Every figure of both reports equals release 1.1's, but for the two
simulation times and the top's power, which differ in the eleventh digit, so
``runs/signoff.csv`` came out unchanged.
The final DEF and GDS of both levels are byte for byte those of release 1.1,
and so is the flat timing table.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Release 1.1 (cc7aec2)
     - Release 1.2 (99fb82f)
     - Limit or goal
   * - ``lsm_bank`` ``die_area_um2``
     - 1,268,969.59
     - 1,268,969.59
     - at most 1,269,000
   * - ``lsm_top`` ``die_area_um2``
     - 6,087,330.14
     - 6,087,330.14
     - at most 7,529,000 (locked), at most 6,300,000 (release 1.1)
   * - ``lsm_bank`` setup, hold (ns)
     - +0.2417, +0.1136
     - +0.2417, +0.1136
     - at least 0
   * - ``lsm_top`` setup, hold (ns)
     - +0.8755, +0.1130
     - +0.8755, +0.1130
     - at least 0
   * - flat timing, four contexts (ns)
     - +0.253, +0.083
     - +0.253, +0.083
     - at least 0
   * - insertion delay, slow corner (ns)
     - 3.36
     - 3.36
     - at most 5.1
   * - IR drop of the top
     - 0.10%
     - 0.10%
     - at most 1%
   * - stricter antenna deck, markers in both GDS
     - 0
     - 0
     - 0

From the make output::

   partition-layout         PASS      98 s
   top-layout               PASS      73 s
   signoff-lsm_bank         PASS    1337 s
   partition-views          PASS     127 s
   signoff-lsm_top          PASS    2103 s
   flat-timing              PASS     256 s
   bank-floorplan           PASS       1 s
   top-floorplan            PASS       2 s
   queue-copies             PASS       1 s
   scan-shift               PASS       4 s
   four-state               PASS       0 s
   strict-antenna-bank      PASS     430 s
   strict-antenna-top       PASS     868 s
   signoff: 13 passed, 0 failed

The partition's moved views came out byte for byte as in a trial on release
1.1's build, and the view accuracy of that step passed in all 36 of the
partition's port groups::

   correction pass 1: lsm_bank_fast.lib, 179 arcs moved, most +93.7 ps at scan_out[0] late
   correction pass 2: lsm_bank_fast.lib, 37 arcs moved, most +2.3 ps at clk latest
   view accuracy: 36 groups, 0 failed, limit 5 ps of optimism

The recorded run changed no tracked file: ``runs/signoff.csv`` and the layout
pictures came out as committed, so the hand-off manifest names the commit
without a mark.

Release bars
============

Both release runs read the recorded build and compared their figures with
``runs/signoff.csv``.

::

   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF PASS lsm_bank: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS lsm_top: 31 passed; not applicable: frozen, rebuilt, faults

As in release 1.1, neither release run ran the kit's extra DRC rules, since
the top has 10,009 placed cells, over the 10,000 at which a release run leaves
them out.
The recorded run ran them at both levels and found nothing.

Hand-off
========

``make handoff`` took 6 min 43 s after the release runs and wrote the views
into ``build/handoff/`` with the manifest::

   # commit 99fb82f
   # sign-off lsm_bank: SIGNOFF PASS (signoff 1.6d), run of 2026-12-21 08:33 UTC, its 29 inputs as in this checkout
   # sign-off lsm_top: SIGNOFF PASS (signoff 1.6d), run of 2026-12-21 09:10 UTC, its 34 inputs as in this checkout

The read-back passed all 117 of its checks, among them the new abstract and
chip trial checks, and the view accuracy passed in all 66 port groups, with no
check optimistic (``runs/handoff.rst``, ``runs/handoff_views.rst``).
The view accuracy table of this run is byte for byte that of a trial on
release 1.1's build, and so are the moved views.
Every other view of the hand-off has its release 1.1 hash, but for the date
line of the SPEF files.
