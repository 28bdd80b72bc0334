==================================
Hand-off views and their read-back
==================================

``make handoff`` used to copy files from the build, among them the project's
SDCs, which source sign-off's SDC script and the budget file, and the layout
flow's own netlists and nominal parasitics, with no view of the top for chip
integration.
It now builds the top's abstract and timing views, writes stand-alone SDCs,
takes the netlists and parasitics from the sign-off runs, adds the worst flat
paths, lists everything in a manifest and reads the result back in fresh
sessions of the open tools.

The first run below is ``make handoff`` in a checkout of 92da860 with these
changes, on the build that ``make signoff RECORD=1`` left on commit 07522f3 at
``DEPTH`` 2.
That checkout's files are newer by date than the build, so make wanted to
redo both layouts and both sign-off runs.
Their content is unchanged (the two sign-off reports list the hashes of all
63 inputs, and every one equals the checkout's file, and 07522f3 to 92da860
touches no source of the build), so the final databases, GDS, partition views
and sign-off reports were marked current with make's ``-o``.
Flat timing ran again, because its script changed, and gave exactly the table
of ``runs/signoff/flat_timing.csv`` as committed at 07522f3.
The whole hand-off then took 53 s.
The last section records the hand-off of the recorded run at ``DEPTH`` 6.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - View
     - Before
     - After
   * - top abstract and timing views
     - none
     - ``lsm_top.lef``, ``lsm_top_{slow,typ,fast}.lib``
   * - SDCs
     - the project's, which read sign-off's SDC script and the budget file
     - written from the loaded constraints, stand alone
   * - netlists
     - layout flow's, with fill cells
     - sign-off's exports
   * - parasitics
     - one nominal file a level
     - sign-off's, one a corner
   * - flat timing
     - the table
     - the table and the worst path of every row
   * - record of the files
     - none
     - ``manifest.tsv`` with size, sha256, commit and run
   * - read-back
     - none
     - 74 checks, all passed

Stand-alone SDCs
================

The written SDCs keep ``-reference_pin`` on every port delay, and the writer's
second session found every port's setup and hold slack unchanged at all three
corners (528 port and corner pairs at the partition, 2,049 at the top).
The first read-back still failed on them at the typical and fast corners::

   Error 115: lsm_bank.func.sdc line 440, library 'sg13g2_stdcell_slow_1p08V_125C' not found.

write_sdc names the slow library on every ``set_driving_cell``, which the
writer's own session, with all three corners loaded, could not notice.
The writer now takes the library out of those lines, and every hand-off SDC
loads at every corner.

The place and route tool, in which the SDCs are written because only it reads
the routed database, times an output delay against the reference pin's early
clock arrival with derate and reconvergence credit, while OpenSTA and
sign-off take the pin's late arrival.
The top's ``scan_out`` slacks differ by up to 0.18 ns between the two for the
same SDC.
So the writer compares loaded and written constraints within the place and
route tool, and the read-back compares against sign-off in OpenSTA.

Read-back
=========

Every slack of the read-back is within 3.5 ps of sign-off's, the largest being
the partition's functional setup at the slow corner, where the hand-off SDC's
reference register is 3.4 ps off the mean arrival that sign-off used.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Level, mode, corner
     - Read-back setup / hold (ns)
     - Sign-off setup / hold (ns)
     - Kit's cell views setup / hold (ns)
   * - ``lsm_bank`` func slow
     - 0.7119 / 0.3423
     - 0.7084 / 0.3454
     - 0.6521 / 0.2966
   * - ``lsm_bank`` func fast
     - 1.5305 / 0.1074
     - 1.5317 / 0.1085
     - 1.5311 / 0.0821
   * - ``lsm_top`` func slow
     - 0.9839 / 0.3996
     - 0.9847 / 0.3996
     - 0.8345 / 0.3831
   * - ``lsm_top`` func fast
     - 3.0137 / 0.1355
     - 3.0146 / 0.1355
     - 2.9885 / 0.1149
   * - ``lsm_top`` shift slow
     - 4.2353 / 0.3996
     - 4.2353 / 0.3996
     -

The last column uses the kit's own cell and SRAM Liberty.
The flow platform, whose views the layout and sign-off read, carries revision
0.1.3 of the cell Liberty and the kit revision 0.1.4, and with the kit's files
the top loses 0.15 ns of setup slack.
Every slack stays positive, and the integration notes give both sets.

Passing run, from ``build/handoff_check`` and the make output::

   sign-off lsm_bank: SIGNOFF PASS (signoff 1.6d), run of 2026-12-20 18:49 UTC, its 29 inputs as in this checkout
   sign-off lsm_top: SIGNOFF PASS (signoff 1.6d), run of 2026-12-20 19:35 UTC, its 34 inputs as in this checkout
   handoff: 29 files and manifest.tsv in build/handoff, commit 92da860+changes
   PASS  signoff: lsm_top ran on this checkout's 34 inputs
   PASS  signoff: lsm_top signed off these very files: lsm_bank.gds, lsm_bank.lef, lsm_bank_fast.lib, lsm_bank_slow.lib, lsm_bank_typ.lib, lsm_top.gds
   PASS  layout: lsm_top: LEF macro lsm_top 3032.16 x 2041.2 um, GDS top cells ['lsm_top'] with box [0.0, 0.0, 3032.16, 2041.2]
   PASS  layout: lsm_top: every one of the 686 LEF pins has its GDS label on its shape
   PASS  link: chip netlist links u_block at slow: linked u_block to lsm_top, 3032160 by 2041200 dbu, 686 pins
   PASS  sdc: lsm_top.func.sdc loads on lsm_top.v, lsm_top func fast, without a warning
   PASS  timing: lsm_top func slow setup slack 0.9839 ns, sign-off 0.9847 ns (within 10 ps)
   PASS  flat: a worst setup and hold path for every group
   handoff read-back: 74 passed, 0 failed

Failing runs
============

Each check was run once on a bad input.
An SDC that names a missing port, ``tests/cases/handoff/missing_port.sdc`` in
place of ``lsm_top.func.sdc`` (``--only sdc``)::

   FAIL  sdc: lsm_top.func.sdc on lsm_top.v, lsm_top func slow: Warning 366: missing_port.sdc line 7, port 'scan_in[8]' not found., Warning 366: missing_port.sdc line 8, port 'scan_in[8]' not found.
   handoff read-back: 12 passed, 6 failed

A top LEF with ``reg_ack`` renamed to ``reg_acq`` (``--only layout,link``)::

   FAIL  layout: lsm_top: LEF pins without a GDS label on their shape: reg_acq; GDS labels that are no LEF pin: reg_ack
   FAIL  layout: lsm_top: lsm_top.v against the LEF, missing reg_acq, not in the LEF reg_ack, other direction none
   FAIL  link: at slow: [WARNING ORD-2001] LEF macro lsm_top pin reg_acq missing from liberty cell., [WARNING ORD-2002] Liberty cell lsm_top pin reg_acq missing from LEF macro., check: pin reg_acq is not connected
   handoff read-back: 7 passed, 8 failed

The partition's typical view in place of its slow one (``--only
manifest,signoff``)::

   FAIL  manifest: differ from the manifest: lsm_bank_slow.lib
   FAIL  signoff: not the files that lsm_top signed off: lsm_bank_slow.lib
   handoff read-back: 7 passed, 2 failed

A sign-off report that ended ``SIGNOFF OPEN`` on other sources,
``tests/cases/handoff/signoff_open/report.json`` in place of the top's run
(``--only signoff``)::

   FAIL  signoff: lsm_top ended SIGNOFF OPEN
   FAIL  signoff: lsm_top ran on other inputs than this checkout's: constraints/lsm_top.func.sdc
   FAIL  signoff: not the files that lsm_top signed off: it read none
   handoff read-back: 3 passed, 3 failed

A worst-path report cut after its first path,
``tests/cases/handoff/flat_func_slow_paths_cut.rpt`` (``--only flat``), which
``scripts/flat_timing.py`` also finds short by 49 paths::

   FAIL  flat: paths missing in func_slow
   handoff read-back: 1 passed, 1 failed

The writer's second session, given
``tests/cases/handoff/bank_func_no_reference.sdc``, which counts every port
delay from the clock pin::

   standalone_sdc: inject_pos0[0] slow setup slack 6.1496 ns as loaded, 7.4391 ns as written
   standalone_sdc: inject_pos0[0] slow hold slack 0.4581 ns as loaded, -0.7086 ns as written
   standalone_sdc: 528 port and corner pairs, 1050 slacks differ

The renamed-pin LEF is not kept, because it is a 280 kB copy of a generated
view that the resize replaces.
It was made from the hand-off with
``sed -e 's/^  PIN reg_ack$/  PIN reg_acq/' -e 's/^  END reg_ack$/  END reg_acq/'``.

Not checked
===========

- A clean checkout was not built, since it takes about an hour.
  ``make -n handoff`` in an export of the checkout with no build lists the
  whole chain, from synthesis through both layouts, the partition views, both
  sign-off runs, the top views, the SDC writer and flat timing to the
  manifest and the read-back.
- The sign-off rules go by dates, as the layout stages do, so a fresh
  checkout of an unchanged design runs both sign-offs again.
- The manifest gives each file the commit of the checkout in which
  ``make handoff`` ran, and its run by log and date.
  Files made by an earlier run carry no commit of their own, so here the
  layout and sign-off files, made on 07522f3, are listed under 92da860.
  Its header line that each sign-off run's inputs equal the checkout's is what
  ties them together.
- No chip flow has placed the block, connected a grid to its TopMetal2 straps
  or routed to its pins.
- The partition's views of this build were written on the layout flow's
  nominal extraction.
  The flow has since scaled it by corner as sign-off does (b99a809), which no
  hand-off has been built with yet.

Recorded run at DEPTH 6
=======================

``make handoff`` ran in the clean checkout of 123a725, on the build that
``make signoff RECORD=1`` had made there.
That build already held both layouts, the partition's views, both sign-off
runs and flat timing, so the hand-off wrote the stand-alone SDCs of both
levels, the top's abstract and timing views and the manifest, and then read
everything back.
It took 2 min 11 s.
This is the first hand-off built from a clean checkout, and the first whose
partition views use the extraction scaled by corner.

The manifest gives the commit as ``123a725+changes``, because ``make signoff``
had rewritten its record ``runs/signoff.csv`` and two of the top's layout
pictures in the checkout.
None of them is an input of the build, and both sign-off reports list their
inputs as in the checkout.

Every slack of the read-back is within 1.3 ps of sign-off's (24 pairs), and
the SDC writer's second session found every port's slack unchanged (528 port
and corner pairs at the partition, 2,049 at the top).

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Level, mode, corner
     - Read-back setup / hold (ns)
     - Sign-off setup / hold (ns)
     - Kit's cell views setup / hold (ns)
   * - ``lsm_bank`` func slow
     - 0.2430 / 0.3573
     - 0.2417 / 0.3584
     - 0.0429 / 0.3182
   * - ``lsm_bank`` func fast
     - 1.5227 / 0.1125
     - 1.5240 / 0.1136
     - 1.5229 / 0.0885
   * - ``lsm_top`` func slow
     - 0.3827 / 0.3792
     - 0.3824 / 0.3792
     - 0.2176 / 0.3446
   * - ``lsm_top`` func fast
     - 3.0901 / 0.1295
     - 3.0890 / 0.1295
     - 2.9883 / 0.1025
   * - ``lsm_top`` shift slow
     - 4.2338 / 0.3794
     - 4.2338 / 0.3794
     -

With the kit's own cell views the partition's functional setup slack at the
slow corner is 0.0429 ns, against 0.242 ns with the platform's views that
sign-off reads.
This is a weakness for an integrator who times with the kit's views, who will
find only 43 ps of setup margin in the partition.
The read-back passes it because it asks the kit's run only to meet, not to
agree with sign-off.
The top loses 0.165 ns the same way, to 0.218 ns.

From the make output::

   sign-off lsm_bank: SIGNOFF PASS (signoff 1.6d), run of 2026-12-20 21:58 UTC, its 29 inputs as in this checkout
   sign-off lsm_top: SIGNOFF PASS (signoff 1.6d), run of 2026-12-20 22:46 UTC, its 34 inputs as in this checkout
   handoff: 29 files and manifest.tsv in build/handoff, commit 123a725+changes
   PASS  layout: lsm_top: LEF macro lsm_top 3387.36 x 2222.64 um, GDS top cells ['lsm_top'] with box [0.0, 0.0, 3387.36, 2222.64]
   PASS  link: chip netlist links u_block at slow: linked u_block to lsm_top, 3387360 by 2222640 dbu, 686 pins
   PASS  timing: lsm_bank func slow setup slack 0.2430 ns, sign-off 0.2417 ns (within 10 ps)
   PASS  timing: lsm_bank func slow with the kit's own cell views: setup 0.0429 ns, hold 0.3182 ns
   PASS  timing: lsm_top func slow with the kit's own cell views: setup 0.2176 ns, hold 0.3446 ns
   PASS  flat: 100 groups, none negative
   handoff read-back: 74 passed, 0 failed

Not checked in this run:

- ``make handoff`` started while ``make signoff`` was still in its last two
  steps, the stricter antenna deck on both final GDS, which later ended with
  no marker.
  The deck only reads the GDS and writes its own report folder, so no view
  depends on it.
- The kit's cell views are held to no margin, only to a positive slack.
- No chip flow has placed the block, connected a grid to its TopMetal2 straps
  or routed to its pins.

Release 1.0
===========

For release 1.0, ``make handoff`` ran in a clean checkout of 4923bdd after
``make signoff RECORD=1`` and both release runs had ended (``runs/release_1_0.rst``).
It wrote the stand-alone SDCs, the top's abstract and timing views and the
manifest, and read everything back, in 1 min 41 s.
The checkout had no changed tracked file, so the manifest names the commit
without a mark, and it names both sign-off runs by their time.

Every view has the same hash as in the hand-off of 123a725, except the six
SPEF files, whose only difference is the date line in their header.
The read-back's slacks are the same as in the table above to the last digit.

From the make output::

   sign-off lsm_bank: SIGNOFF PASS (signoff 1.6d), run of 2026-12-21 00:25 UTC, its 29 inputs as in this checkout
   sign-off lsm_top: SIGNOFF PASS (signoff 1.6d), run of 2026-12-21 01:19 UTC, its 34 inputs as in this checkout
   handoff: 29 files and manifest.tsv in build/handoff, commit 4923bdd
   PASS  layout: lsm_top: LEF macro lsm_top 3387.36 x 2222.64 um, GDS top cells ['lsm_top'] with box [0.0, 0.0, 3387.36, 2222.64]
   PASS  link: chip netlist links u_block at slow: linked u_block to lsm_top, 3387360 by 2222640 dbu, 686 pins
   PASS  timing: lsm_bank func slow setup slack 0.2430 ns, sign-off 0.2417 ns (within 10 ps)
   PASS  timing: lsm_bank func slow with the kit's own cell views: setup 0.0429 ns, hold 0.3182 ns
   PASS  timing: lsm_top func slow with the kit's own cell views: setup 0.2176 ns, hold 0.3446 ns
   PASS  flat: 100 groups, none negative
   handoff read-back: 74 passed, 0 failed

The items under *Not checked* above still hold, except the first: this time
each step started only after the one before it had ended.

Release 1.1
===========

For release 1.1, ``make handoff`` ran in a clean checkout of cc7aec2 after
``make signoff RECORD=1`` and both release runs had ended
(``runs/release_1_1.rst``), in 1 min 29 s.
The recorded run had renewed ``runs/signoff.csv`` and the layout pictures, so
the manifest names the commit as ``cc7aec2+changes``.

The hand-off gains ``lsm_top.pins``, the block's pin order on its west and east
ends, and the read-back gains ten checks of the top's abstract against it
(each end on its edge, in file order, at one pitch, alternating layers, the
east end centred on the west span, and no pin outside the file).
Every view of the partition keeps its release 1.0 hash except its three SPEF
files (date line only), and every view of the top is new.

From the make output::

   handoff: 30 files and manifest.tsv in build/handoff, commit cc7aec2+changes
   PASS  layout: lsm_top: LEF macro lsm_top 3201.6 x 1901.34 um, GDS top cells ['lsm_top'] with box [0.0, 0.0, 3201.6, 1901.3400000000001]
   PASS  pins: lsm_top west end: pitch 0.420 um between every two neighbours
   PASS  link: chip netlist links u_block at slow: linked u_block to lsm_top, 3201600 by 1901340 dbu, 686 pins
   PASS  timing: lsm_bank func slow with the kit's own cell views: setup 0.0429 ns, hold 0.3182 ns
   PASS  timing: lsm_top func slow with the kit's own cell views: setup 0.7943 ns, hold 0.3589 ns
   PASS  flat: 100 groups, none negative
   handoff read-back: 84 passed, 0 failed

The items under *Not checked* above still hold, except the first.

Release 1.2
===========

For release 1.2, ``make handoff`` ran in a clean checkout of 99fb82f after
``make signoff RECORD=1`` and both release runs had ended
(``runs/release_1_2.rst``), in 6 min 43 s.
Besides the stand-alone SDCs and the top's written views it made the moved
timing views of the top, the cut abstracts of both levels, and then the view
accuracy on the hand-off.
The partition's moved views were made by ``make signoff`` already, between
the two sign-off runs, since the top's sign-off reads them.

The manifest now names the view accuracy log as the run of each Liberty view
and the cut's log as the run of each LEF.
The read-back gains the ``abstract`` and ``chipgrid`` checks, and its
``signoff`` check takes each hand-off LEF as the cut of the LEF that sign-off
read (``runs/handoff_views.rst``).

From the make output::

   handoff: 30 files and manifest.tsv in build/handoff, commit 99fb82f
   PASS  signoff: lsm_top signed off these very files: lsm_bank.gds, lsm_bank_fast.lib, lsm_bank_slow.lib, lsm_bank_typ.lib, lsm_top.gds and lsm_bank.lef as scripts/cut_abstract.py cuts the LEF that it read
   PASS  abstract: lsm_top TopMetal2: none of its 38 pin shapes has a TopMetal2 obstruction nearer than 2 um (SPACING)
   PASS  chipgrid: lsm_top.lef in a chip: 38 of 38 supply pin shapes reached by same-net chip straps, which land outside the block's obstructions; 0.1 s
   handoff read-back: 117 passed, 0 failed
   PASS  lsm_bank func fast scan: 16 checks of 8 ports, view optimistic by at most -2.0 ps (scan_out[3] setup), pessimistic by up to 93.1 ps (scan_out[0] hold)
   PASS  lsm_top func slow clock: 2 checks of 1 ports, view optimistic by at most -1.6 ps (clk setup), pessimistic by up to 8.3 ps (clk hold)
   PASS  lsm_top func slow reset: 1 checks of 1 ports, view optimistic by at most -2.0 ps (rst_n setup), pessimistic by up to 2.0 ps (rst_n setup)
   view accuracy: 66 groups, 0 failed, limit 5 ps of optimism

Every file of the hand-off has the hash it had in release 1.1 except the two
abstracts and the six timing views, which are new, the six SPEF files, which
differ in their date line only, and the manifest.

Release 1.3
===========

For release 1.3, ``make handoff`` ran in a clean checkout of 68f65b7 after
``make signoff RECORD=1`` and both release runs had ended
(``runs/release_1_3.rst``), in 5 min 11 s.
Every view is made from the new layouts, and every session that reads cell
or SRAM timing reads the kit's Liberty of revision 0.1.4 from
``build/views/``.

The manifest gains a header row that names the revision and the nine
Liberty files read.
The read-back drops the 12 checks that timed both levels with the kit's cell
views beside the platform's, since every check now reads the kit's, and gains
4 that hold both pin-order files and all 940 pin shapes of both abstracts to
release 1.2's pin map (``flow/pins_release_1_2.tsv``, written by
``scripts/pin_map.py`` from release 1.2's hand-off).

From the make output::

   # timing views read: cell views revision 0.1.4, sg13g2_stdcell_slow_1p08V_125C.lib, RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib, ...
   handoff: 30 files and manifest.tsv in build/handoff, commit 68f65b7+changes
   PASS  signoff: lsm_top signed off these very files: lsm_bank.gds, lsm_bank_fast.lib, lsm_bank_slow.lib, lsm_bank_typ.lib, lsm_top.gds and lsm_bank.lef as scripts/cut_abstract.py cuts the LEF that it read
   PASS  pins: lsm_bank.pins as in the pin map
   PASS  pins: lsm_top.pins as in the pin map
   PASS  pins: lsm_bank.lef: all 218 shapes of its 179 pins as in the pin map
   PASS  pins: lsm_top.lef: all 722 shapes of its 686 pins as in the pin map
   PASS  abstract: lsm_top TopMetal2: none of its 38 pin shapes has a TopMetal2 obstruction nearer than 2 um (SPACING)
   PASS  chipgrid: lsm_top.lef in a chip: 38 of 38 supply pin shapes reached by same-net chip straps, which land outside the block's obstructions; 0.1 s
   handoff read-back: 109 passed, 0 failed
   PASS  lsm_bank func fast scan: 16 checks of 8 ports, view optimistic by at most -2.0 ps (scan_out[3] setup), pessimistic by up to 30.6 ps (scan_out[1] hold)
   PASS  lsm_top func slow clock: 2 checks of 1 ports, view optimistic by at most -1.6 ps (clk setup), pessimistic by up to 7.2 ps (clk hold)
   view accuracy: 66 groups, 0 failed, limit 5 ps of optimism, in the specification's context

The ``+changes`` mark is the renewed ``runs/signoff.csv`` and layout
pictures of the recorded run, which the commit of the release record carries.
Both pin-order files, ``lsm_bank.budget.tcl`` and every pin shape of both
LEFs are as in release 1.2; the GDS, netlists, SPEF, timing views and SDCs are
new.

Release 1.4
===========

For release 1.4, ``make handoff`` ran in a clean checkout of a7f4180 after
``make signoff RECORD=1`` and the three release runs had ended, and again
at ac9aa56 on the same build (``runs/release_1_4.rst``), in 5 min 23 s and
2 min 40 s.
The top's views come from the ECO's database (``build/lsm_top_eco``) and the
sign-off run of ``lsm_top_eco``; the partition's are release 1.3's.

The manifest's header names the release and the logic revision, lists any
tracked file that differs from the commit, and gives the verdict of all
three sign-off runs.
The read-back takes the top's figures from ``lsm_top_eco``'s run, keyed by
the design's top.
Where sign-off counted port delays from another register than the hand-off
SDC at a corner, it times a copy of the SDC that counts from sign-off's
register, and reports the written SDC's own slack beside it.
The hand-off then compares every file of the partition with release 1.3's
hashes (``flow/partition_release_1_3.tsv``, ``scripts/check_partition.py``).

From the make output of the second run::

   # release 1.4, logic revision 1.4 (REVISION register at 0x18 reads 0x00000104)
   # tracked files that differ from the commit: runs/signoff.csv
   handoff: 30 files and manifest.tsv in build/handoff, commit ac9aa56+changes
   PASS  signoff: lsm_top_eco signed off these very files: lsm_bank.gds, lsm_bank_fast.lib, lsm_bank_slow.lib, lsm_bank_typ.lib, lsm_top.gds and lsm_bank.lef as scripts/cut_abstract.py cuts the LEF that it read
   PASS  pins: lsm_top.lef: all 722 shapes of its 686 pins as in the pin map
   note: lsm_top func slow setup slack on the hand-off SDC as written 0.6900 ns, sign-off 0.7044 ns (-14.4 ps from the reference register)
   handoff read-back: 109 passed, 0 failed
   view accuracy: 66 groups, 0 failed, limit 5 ps of optimism, in the specification's context
   partition: 13 files equal the earlier release, 10 of them byte for byte, 3 without their *DATE line

The ``+changes`` mark is the renewed ``runs/signoff.csv`` of the recorded
run, which the commit of the release record carries.
Both pin-order files, ``lsm_bank.budget.tcl``, every pin shape of both LEFs
and every file of the partition are as in release 1.3 (the SPEF files but
for their date line); the top's GDS, netlist, SPEF, timing views and SDCs are
new, and its LEF differs from release 1.3's only in the order of its pins.

Release 1.5
===========

For release 1.5, ``make handoff`` ran in a clean checkout of e43bd7f after
``make signoff RECORD=1`` and both release runs had ended
(``runs/release_1_5.rst``), from 20:13 to 20:19.
Every view of both levels comes from the new base's databases and the
sign-off runs of ``lsm_bank`` and ``lsm_top``, and the comparison of the
partition with release 1.3 is retired, since every partition file changes.

From the make output::

   # release 1.5, logic revision 1.4 (REVISION register at 0x18 reads 0x00000104)
   # tracked files that differ from the commit: doc/lsm_top_small.png, runs/lsm_bank_route.png, runs/lsm_top_route.png, runs/signoff.csv
   handoff: 30 files and manifest.tsv in build/handoff, commit e43bd7f+changes
   PASS  pins: lsm_bank.lef: all 218 shapes of its 179 pins as in the pin map
   PASS  pins: lsm_top.lef: all 722 shapes of its 686 pins as in the pin map
   PASS  chipgrid: lsm_top.lef in a chip: 38 of 38 supply pin shapes reached by same-net chip straps, which land outside the block's obstructions; 0.1 s
   note: lsm_top func fast setup slack on the hand-off SDC as written 2.9424 ns, sign-off 2.9257 ns (+16.7 ps from the reference register)
   handoff read-back: 109 passed, 0 failed
   view accuracy: 66 groups, 0 failed, limit 5 ps of optimism, in the specification's context

The ``+changes`` mark is the renewed ``runs/signoff.csv`` and the three
pictures of the recorded run, which the commit of the release record carries.
Both pin-order files, ``lsm_bank.budget.tcl`` and every pin shape of both
LEFs are as in release 1.2; the GDS, netlists, SPEF, timing views and SDCs of
both levels are new, and the netlists carry the spare cells and tie pairs.
The top's stand-alone SDC counts from
``u_reg_port.g_fault_count[1].count[14]``, the register that sign-off picks
at the slow corner, and the partition's from
``u_queue_pair0.u_copy1/g_entry[5].entry[13]``.
At the other corners sign-off picks other registers, and the written SDC
reads up to 16.7 ps more setup slack than sign-off at the fast corner (2.94 ns
of slack there); the read-back compares on a copy that counts from sign-off's
register.

Release 1.6
===========

For release 1.6, ``make handoff`` ran in a clean checkout of 397d354 after
``make signoff RECORD=1`` and both release runs had ended
(``runs/release_1_6.rst``), from 00:09 to 00:13.
The layouts are release 1.5's, and every view of both levels equals release
1.5's hand-off byte for byte, except the date line of the six SPEF files.
The manifest's header names release 1.6.

From the make output::

   # release 1.6, logic revision 1.4 (REVISION register at 0x18 reads 0x00000104)
   # tracked files that differ from the commit: runs/signoff.csv
   handoff: 30 files and manifest.tsv in build/handoff, commit 397d354+changes
   PASS  pins: lsm_bank.lef: all 218 shapes of its 179 pins as in the pin map
   PASS  pins: lsm_top.lef: all 722 shapes of its 686 pins as in the pin map
   PASS  chipgrid: lsm_top.lef in a chip: 38 of 38 supply pin shapes reached by same-net chip straps, which land outside the block's obstructions; 0.1 s
   note: lsm_top func fast setup slack on the hand-off SDC as written 2.9424 ns, sign-off 2.9257 ns (+16.7 ps from the reference register)
   handoff read-back: 109 passed, 0 failed
   view accuracy: 66 groups, 0 failed, limit 5 ps of optimism, in the specification's context

The ``+changes`` mark is the renewed ``runs/signoff.csv``, which the commit
of the release record carries.
The first release run, at c240b19, failed this step in the abstract check of
the top and in the chip trial, because the supply checks' makefile had
redefined the technology LEF that the abstract cut reads; the read-back
caught it before any view was handed over (``runs/release_1_6.rst``).

Release 1.7
===========

For release 1.7, ``make handoff`` ran in a clean checkout of 145b41b after
``make signoff RECORD=1`` and both release runs had ended
(``runs/release_1_7.rst``), from 17:34 to 17:39.
Both hand-off GDS are the filled layouts of the new bases, whose rows carry
decap cells.
The pin-order files and all 940 pin shapes are those of release 1.2's map.
The manifest's header names release 1.7.

From the make output::

   handoff: 30 files and manifest.tsv in build/handoff, commit 145b41b+changes
   PASS  lsm_top TopMetal2: all 22199 fill shapes (2,056,549 um2) lie under its 39 obstruction rectangles
   abstract fill: 18 passed, 0 failed
   PASS  signoff: lsm_bank ended SIGNOFF PASS
   PASS  signoff: lsm_top ended SIGNOFF PASS
   PASS  pins: lsm_bank.lef: all 218 shapes of its 179 pins as in the pin map
   PASS  pins: lsm_top.lef: all 722 shapes of its 686 pins as in the pin map
   PASS  chipgrid: lsm_top.lef in a chip: 38 of 38 supply pin shapes reached by same-net chip straps, which land outside the block's obstructions; 0.1 s
   note: lsm_top func slow setup slack on the hand-off SDC as written 0.6991 ns, sign-off 0.6963 ns (+2.8 ps from the reference register)
   handoff read-back: 109 passed, 0 failed
   view accuracy: 66 groups, 0 failed, limit 5 ps of optimism, in the specification's context

No check of the view accuracy found a view optimistic, and the least
pessimism of any group is 1.6 ps.
The ``+changes`` mark is the renewed ``runs/signoff.csv`` and the new layout
pictures, which the commits of the release record carry.

The first release run of 1.7, at 5462520, read back 108 of 109: the one
failure was the top's ``SIGNOFF OPEN`` on the global Activ density rule, and
make stopped there, so its view accuracy ran on its own (66 groups, 0
failed).

Release 1.8
===========

For release 1.8, ``make handoff`` ran in a clean checkout of b5a82b2 after
``make signoff RECORD=1`` and both release runs had ended
(``runs/release_1_8.rst``), from 02:34 to 02:39.
The partition's files come from release 1.7's layout, and the top's from the
new layout of release 1.8's RTL.
The pin-order files and all 940 pin shapes are those of release 1.2's map.
The manifest's header names release 1.8 and logic revision 1.8 (``REVISION``
0x00000108).

From the make output::

   handoff: 30 files and manifest.tsv in build/handoff, commit b5a82b2+changes
   PASS  lsm_top TopMetal2: all 22199 fill shapes (2,056,549 um2) lie under its 39 obstruction rectangles
   abstract fill: 18 passed, 0 failed
   PASS  signoff: lsm_bank ended SIGNOFF PASS
   PASS  signoff: lsm_top ended SIGNOFF PASS
   PASS  chipgrid: lsm_top.lef in a chip: 38 of 38 supply pin shapes reached by same-net chip straps, which land outside the block's obstructions; 0.1 s
   PASS  pins: lsm_bank.lef: all 218 shapes of its 179 pins as in the pin map
   PASS  pins: lsm_top.lef: all 722 shapes of its 686 pins as in the pin map
   note: lsm_top func slow setup slack on the hand-off SDC as written 0.5835 ns, sign-off 0.5816 ns (+1.9 ps from the reference register)
   handoff read-back: 109 passed, 0 failed
   view accuracy: 66 groups, 0 failed, limit 5 ps of optimism, in the specification's context

No check of the view accuracy found a view optimistic, and the least
pessimism of any group is 1.6 ps.
The ``+changes`` mark is the renewed ``runs/signoff.csv`` and the new layout
pictures, which the commits of the release record carry.
The read-back does not look at the project's own checks, so it passed while
the top's supply current check stood failed in ``make signoff``.

Release 1.9
===========

For release 1.9, ``make handoff`` ran in a clean checkout of ed6050a after
``make signoff RECORD=1`` and both release runs had ended
(``runs/release_1_9.rst``), from 06:13 to 06:18.
The partition's files come from release 1.7's layout, and the top's from the
new layout of release 1.9's RTL.
The pin-order files and all 940 pin shapes are those of release 1.2's map.
The manifest's header names release 1.9 and logic revision 1.9 (``REVISION``
0x00000109).

From the make output::

   handoff: 30 files and manifest.tsv in build/handoff, commit ed6050a+changes
   PASS  lsm_top TopMetal2: all 22199 fill shapes (2,056,549 um2) lie under its 39 obstruction rectangles
   abstract fill: 18 passed, 0 failed
   PASS  signoff: lsm_bank ended SIGNOFF PASS
   PASS  signoff: lsm_top ended SIGNOFF PASS
   PASS  chipgrid: lsm_top.lef in a chip: 38 of 38 supply pin shapes reached by same-net chip straps, which land outside the block's obstructions; 0.1 s
   PASS  pins: lsm_bank.lef: all 218 shapes of its 179 pins as in the pin map
   PASS  pins: lsm_top.lef: all 722 shapes of its 686 pins as in the pin map
   note: lsm_top func slow setup slack on the hand-off SDC as written 0.8315 ns, sign-off 0.8165 ns (+15.0 ps from the reference register)
   handoff read-back: 109 passed, 0 failed
   view accuracy: 66 groups, 0 failed, limit 5 ps of optimism, in the specification's context

No check of the view accuracy found a view optimistic, and the least
pessimism of any group is 1.6 ps.
The hand-off SDC of the top reads 15.0 ps more setup slack than sign-off at
the slow corner (1.9 ps on release 1.8's top), because its port delays count
from one register at every corner while sign-off picks the register nearest
the mean at each; the read-back compares on a copy that counts from
sign-off's register.
The ``+changes`` mark is the renewed ``runs/signoff.csv`` and the new layout
pictures, which the commits of the release record carry.
