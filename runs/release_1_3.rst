===========
Release 1.3
===========

Release 1.3 is release 1.2 laid out and signed off on the kit's own cell and
SRAM timing views, revision 0.1.4 of the standard-cell Liberty, in place of
the flow platform's revision 0.1.3.
The RTL, the testbench, the constraints, the budget file, the partition's
outline, the top's die, the floorplan, the pin order and every pin position
are those of release 1.2.
Both levels were rebuilt from synthesis.
It was built and signed off from a clean checkout of commit 68f65b7.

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
     - 11:43
     - 12:31
     - 13 passed, 0 failed
   * - ``signoff run --release`` at both levels, side by side, each with its
       own ``--out``, on that build
     - 12:31
     - 12:39
     - ``SIGNOFF PASS`` at both levels
   * - ``make handoff``, with its read-back and the view accuracy
     - 12:39
     - 12:44
     - 30 files and the manifest, read-back 109 passed, 0
       failed, view accuracy 66 port groups, 0 failed

An earlier start of the same run, from a clean checkout of 812b47b, was cut
off by a restart of the machine during the top's sign-off, and its folders
were lost; the partition's sign-off in it had the figures of this run.
Commit 68f65b7 differs from 812b47b in the equivalence job of CI, in the
tool notes and in the two analysis scripts, none of which ``make signoff``
or ``make handoff`` runs.

Views read
==========

The Makefile names the revision once (``LIBERTY_REVISION = 0.1.4``).
``make views`` links the kit's three cell Liberty files and its six SRAM
Liberty files (two SRAMs at three corners) from where the kit is installed
into ``build/views/``, and fails unless every cell file carries that
revision; ``build/views/views.txt`` lists the files with their hashes, and
every stage below depends on it.
No file of the kit is in the repository.
The fast corner pairs the cells at 1.32 V and -40 C
(``sg13g2_stdcell_fast_1p32V_m40C.lib``) with the SRAM views that the kit
gives at 1.32 V and -55 C (``*_fast_1p32V_m55C.lib``), since it has no SRAM
view at -40 C.

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - Stage
     - Corners
     - Files read from ``build/views/``
   * - synthesis of both levels, and the equivalence reference
     - slow
     - ``sg13g2_stdcell_slow_1p08V_125C.lib``, both SRAMs'
       ``*_slow_1p08V_125C.lib``
   * - floorplan, power grid, placement with its repair
     - slow
     - the same
   * - clock tree, routing with its repair, finish
     - slow and fast in one session
     - the slow files, ``sg13g2_stdcell_fast_1p32V_m40C.lib`` and both SRAMs'
       ``*_fast_1p32V_m55C.lib``
   * - view writer of both levels
     - slow, typical, fast, one corner a session
     - that corner's cell file and both SRAMs' files of that corner
   * - moved views and view accuracy
     - slow, typical, fast, one corner a session
     - the same
   * - stand-alone SDCs
     - slow, typical, fast in one session
     - all nine files
   * - sign-off at both levels (``[[corner]]`` and ``[[macro]]`` entries)
     - slow, typical, fast, one session per mode and corner
     - that corner's cell file and both SRAMs' files of that corner
   * - flat timing
     - slow and fast, one session each
     - that corner's files
   * - hand-off read-back (link, SDC and slack)
     - slow, typical, fast, one corner a session
     - that corner's files

The sign-off command writes each timing session's script into its run folder
and runs it (``timing/MODE/CORNER/sta.tcl``, with the command line in
``sta.log.cmd``).
In this run the fast session of the partition in functional mode began::

   set ::so::libs [list ".../build/views/sg13g2_stdcell_fast_1p32V_m40C.lib"
     ".../build/views/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib"
     ".../build/views/RM_IHPSG13_1P_512x16_c2_bm_bist_fast_1p32V_m55C.lib"]
   ...
   foreach ::so::lib $::so::libs { read_liberty $::so::lib }

and each of the twelve sessions (two levels, two modes, three corners) reads
its own corner's three files the same way, which these scripts show.
The links resolve to the kit's ``libs.ref/sg13g2_stdcell/lib`` and
``libs.ref/sg13g2_sram/lib`` folders (``build/views/views.txt``).

The budget file is unchanged, and the one rebudget of the project was run
before release 1.0, at ``DEPTH`` 2, on the flow platform's views.
Its script now reads ``build/views/`` as well, but it was not run again, as
the release asks.

Release 1.2's layouts on the kit's views
========================================

Before any change, release 1.2's routed layouts were timed by
``signoff run --only timing`` with this release's sign-off configurations,
each with its own ``--out``.
The layouts are a build of a clean checkout of 99fb82f by ``make signoff``,
whose sign-off figures came out as in release 1.2's record; a checkout of
68f65b7 with ``build/`` linked to that build ran ``make views``, both timing
runs and ``scripts/flat_timing.py --liberty build/views --setup-target 0.10``
with its own ``--out``.
The same timing on a build of release 1.2's run, made before any change, had
given the same figures; its folders were lost in a restart of the machine,
and the run was repeated for this record.

.. list-table:: Worst slack (ns), setup / hold, release 1.2's layouts
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - Level and mode
     - slow, platform views
     - slow, kit views
     - typical, platform
     - typical, kit
     - fast, platform
     - fast, kit
   * - ``lsm_bank`` func
     - 0.2417 / 0.3584
     - 0.0429 / 0.3193
     - 1.2519 / 0.2042
     - 1.2512 / 0.1754
     - 1.5240 / 0.1136
     - 1.5243 / 0.0895
   * - ``lsm_bank`` shift
     - 7.9015 / 0.3584
     - 7.8941 / 0.3193
     - 8.6158 / 0.2042
     - 8.6104 / 0.1754
     - 9.0079 / 0.1136
     - 9.0048 / 0.0895
   * - ``lsm_top`` func
     - 0.8755 / 0.3898
     - 0.7935 / 0.3589
     - 2.4777 / 0.2222
     - 2.3639 / 0.1835
     - 3.0989 / 0.1130
     - 3.0632 / 0.0751
   * - ``lsm_top`` shift
     - 4.1281 / 0.3899
     - 4.1268 / 0.3589
     - 4.2167 / 0.2221
     - 4.2158 / 0.1835
     - 4.2667 / 0.1130
     - 4.2659 / 0.0751

.. list-table:: Worst paths of release 1.2's layouts, platform and kit views
   :header-rows: 1
   :widths: 18 8 37 37

   * - Level, mode, corner
     - Check
     - Platform views
     - Kit views
   * - ``lsm_bank`` func slow
     - setup
     - ``rst_n`` to ``u_queue_pair0.u_copy0/g_entry[3].u_clock_gate.u_gate``, 0.2417
     - ``u_queue_pair1.u_copy1/read_pointer[1]`` to ``u_check0.u_macro``, 0.0429
   * - ``lsm_bank`` func slow
     - hold
     - ``inject_pos1[4]`` to ``input_inject_position1[4]``, 0.3584
     - same path, 0.3193
   * - ``lsm_bank`` func typ
     - setup
     - ``rsp_rdata[59]`` to ``rsp_rdata[59]``, 1.2519
     - same path, 1.2512
   * - ``lsm_bank`` func typ
     - hold
     - ``inject_pos1[4]`` to ``input_inject_position1[4]``, 0.2042
     - same path, 0.1754
   * - ``lsm_bank`` func fast
     - setup
     - ``rsp_rdata[59]`` to ``rsp_rdata[59]``, 1.5240
     - same path, 1.5243
   * - ``lsm_bank`` func fast
     - hold
     - ``inject_pos1[4]`` to ``input_inject_position1[4]``, 0.1136
     - same path, 0.0895
   * - ``lsm_bank`` shift slow
     - setup
     - ``capture_data[45]`` to ``scan_out[0]``, 7.9015
     - same path, 7.8941
   * - ``lsm_bank`` shift slow
     - hold
     - ``inject_pos1[4]`` to ``input_inject_position1[4]``, 0.3584
     - same path, 0.3193
   * - ``lsm_bank`` shift typ
     - setup
     - ``capture_data[45]`` to ``scan_out[0]``, 8.6158
     - same path, 8.6104
   * - ``lsm_bank`` shift typ
     - hold
     - ``inject_pos1[4]`` to ``input_inject_position1[4]``, 0.2042
     - same path, 0.1754
   * - ``lsm_bank`` shift fast
     - setup
     - ``capture_data[45]`` to ``scan_out[0]``, 9.0079
     - same path, 9.0048
   * - ``lsm_bank`` shift fast
     - hold
     - ``inject_pos1[4]`` to ``input_inject_position1[4]``, 0.1136
     - same path, 0.0895
   * - ``lsm_top`` func slow
     - setup
     - ``p1c_req_valid`` to ``u_request_xbar.g_link[3].drop``, 0.8755
     - same path, 0.7935
   * - ``lsm_top`` func slow
     - hold
     - ``u_retry_ctrl1.count[2]`` to ``u_reg_port.mismatch_pair``, 0.3898
     - same path, 0.3589
   * - ``lsm_top`` func typ
     - setup
     - ``p0c_req_wdata[43]`` to ``u_reg_port.g_fault_count[0].u_fault_count_gate.u_gate``, 2.4777
     - same path, 2.3639
   * - ``lsm_top`` func typ
     - hold
     - ``u_retry_ctrl1.count[2]`` to ``u_reg_port.mismatch_pair``, 0.2222
     - ``reg_req`` to ``u_reg_port.request_valid``, 0.1835
   * - ``lsm_top`` func fast
     - setup
     - ``scan_lockup_3`` to ``u_bank1``, 3.0989
     - same path, 3.0632
   * - ``lsm_top`` func fast
     - hold
     - ``reg_req`` to ``u_reg_port.request_valid``, 0.1130
     - same path, 0.0751
   * - ``lsm_top`` shift slow
     - setup
     - ``rst_n`` to ``_07695_/B``, 4.1281
     - same path, 4.1268
   * - ``lsm_top`` shift slow
     - hold
     - ``u_retry_ctrl1.count[2]`` to ``u_reg_port.mismatch_pair``, 0.3899
     - same path, 0.3589
   * - ``lsm_top`` shift typ
     - setup
     - ``rst_n`` to ``_07695_/B``, 4.2167
     - same path, 4.2158
   * - ``lsm_top`` shift typ
     - hold
     - ``u_retry_ctrl1.count[2]`` to ``u_reg_port.mismatch_pair``, 0.2221
     - ``reg_req`` to ``u_reg_port.request_valid``, 0.1835
   * - ``lsm_top`` shift fast
     - setup
     - ``rst_n`` to ``_07695_/B``, 4.2667
     - same path, 4.2659
   * - ``lsm_top`` shift fast
     - hold
     - ``reg_req`` to ``u_reg_port.request_valid``, 0.1130
     - same path, 0.0751

Every check still met, but the partition kept only 0.043 ns at the slow
corner, and flat timing of the same layouts on the kit's views
(``scripts/flat_timing.py --setup-target 0.10``) found 5 rows under the
release's 0.10 ns target, each 0.047 ns inside a partition; hold (0.043 ns
at the fast corner) and the insertion delay (3.39 ns) met.

Worst paths
-----------

The partition's worst setup path on the kit's views runs from
``u_queue_pair1.u_copy1/read_pointer[1]`` through 33 stages to
``u_check0.u_macro/A_MEN`` at the slow corner.
On the platform's views the same path had 0.2589 ns; its data arrives
0.2075 ns later (8.2538 to 8.4613 ns), and the capture side costs 8.5 ps
more.
``scripts/compare_paths.py`` set the two reports side by side stage by stage:
no arc is far slower, but nearly every one is a little, and most of the
difference is in load.
The weak cells of the path (``sg13g2_nand3_1``, ``sg13g2_a21oi_1``,
``sg13g2_a22oi_1``) drive 54 to 97 fF, and the loads they see grew, for
example 63.3 to 69.8 fF at the ``sg13g2_inv_4`` ``_08199_``; the largest
single step is an ``sg13g2_a22oi_1`` (``remap9263``), 1.1775 to 1.1991 ns.

``scripts/compare_paths.py`` on the two reports, the largest steps first::

   path u_queue_pair1.u_copy1/read_pointer[1]$_SDFF_PP0_ to u_check0.u_macro
   slack 0.2589 -> 0.0429 ns (-0.2160)
   arrival 8.2538 -> 8.4613 ns (+0.2075) over 33 stages
   stages with the largest change (delay ns, load fF, slew ns):
     remap9263/Y   sg13g2_a22oi_1  1.1775 -> 1.1991 (+0.0216), load 94.5 -> 97.1, slew 0.9820 -> 1.0056
     remap9357/Y   sg13g2_a21oi_2  0.4035 -> 0.4198 (+0.0163), load 85.0 -> 89.2, slew 0.4185 -> 0.4386
     _07908_/Y     sg13g2_inv_2    0.1810 -> 0.1967 (+0.0157), load 44.4 -> 47.2, slew 0.1602 -> 0.1603
     remap7913/Y   sg13g2_nor2_2   0.1920 -> 0.2073 (+0.0153), load 21.9 -> 24.6, slew 0.1679 -> 0.1814

At the top the worst setup path at the slow corner runs from the input
``p1c_req_valid`` to ``u_request_xbar.g_link[3].drop``; it lost 0.082 ns,
0.051 ns of it in the data arrival, spread over 33 stages (ten
``sg13g2_buf_2`` stages gave 8.5 ps together), and the rest in the capture
clock, which the timer takes early and so at the lower end of the new
capacitance ranges.
The worst hold paths are short: at the top ``reg_req`` to
``u_reg_port.request_valid`` (0.1130 to 0.0751 ns at the fast corner, the data
arriving 21.5 ps earlier), in the partition ``inject_pos1[4]`` to
``input_inject_position1[4]`` (0.1136 to 0.0895 ns, the data 14.8 ps
earlier, the rest in the capture clock, taken late).
The typical and fast setup figures and the shift-mode figures hardly moved,
since their worst paths end at ports or in scan, with few weak cells.

Cause
-----

``scripts/compare_liberty.py`` compared the platform's cell Liberty with the
kit's at the slow and the fast corner:

- Revision 0.1.3 gives every input pin one capacitance.
  Revision 0.1.4 gives all 412 input pins a range: at the slow corner its
  lower end is 0.907 of the old figure at the median (0.192 to 1.008) and its
  upper end 1.089 (0.958 to 1.646); at the fast corner 0.890 and 1.099
  (0.999 to 1.724).
  The timer takes the upper end for setup and the lower end for hold, so
  every net loads its driver more in setup and less in hold.
- 10 of the 84 cells also have other delay or transition tables
  (``sg13g2_a21oi_1``, ``sg13g2_a21oi_2``, ``sg13g2_a22oi_1``,
  ``sg13g2_dfrbpq_1``, ``sg13g2_dfrbpq_2``, ``sg13g2_nand4_1``,
  ``sg13g2_nor4_2``, ``sg13g2_o21ai_1``, ``sg13g2_sdfrbp_1``,
  ``sg13g2_sdfrbp_2``), with entries 0.81 to 1.29 times the old.
- The kit's SRAM Liberty differs from the platform's only in the unit of
  ``max_capacitance``, and its cell LEF only in its bus-bit characters.

Setup slack fell on long paths of weak cells driving several loads, and hold
slack on short paths, whose data now arrives earlier.
The layouts of release 1.2 were sized and repaired against single
capacitances, so their optimizer could not see either.

Fixes
=====

- Every stage reads the kit's views (*Views read*), so synthesis sizes, the
  placement and routing repair size and buffer, and the hold repair pads
  against the ranges that sign-off times.
  This is the fix at the cause: the flow and sign-off now time the same
  files.
- On the kit's views the partition's clock tree alone put its flops only
  0.77 ns after its SRAMs at the slow corner, where the plan wants 0.85 to
  1.15 ns (the SRAMs' hold at their inputs, *SRAM clock advance* in the
  plan).
  One ``sg13g2_buf_16`` ahead of the root of the flop tree
  (``flop_clock_delay_cells`` in the partition's layout settings) restored it:
  0.89 ns at the clock tree stage and 0.92 ns in the final layout.
- Judged before detailed routing: the partition's flow timing at the slow
  corner met setup by 0.39 ns after placement and by 0.46 ns (hold 0.10 ns)
  after the clock tree, above the target, and the top's flow timing met at
  every stage; no further change was needed, so no second or third attempt
  at the target was made.
  The partition's global route left 75 gcell edges over their adjusted
  capacity by 78 tracks in all, each with free tracks, and detailed routing
  ended with no violation at either level.

Sign-off
========

Both levels end ``SIGNOFF PASS`` in every mode and at every corner, and every
goal is judged: at the partition its area goal and the release's setup
target, at the top the throughput, the locked area bound, the release's area
target and the setup target.
The kit's extra DRC rules ran in this recorded run at both levels and found
nothing.

::

   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS lsm_bank: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS lsm_top: 30 passed; not applicable: frozen, rebuilt, faults, record

The goal items, as each ``report.json`` gives them (level, figure, text)::

   lsm_bank  die_area_um2    1.269e+06 (at most 1.269e+06)
   lsm_bank  setup_slack_ns  0.45768 (at least 0.1)
   lsm_top   bench_pair_reads_per_cycle  1 (at least 1)
   lsm_top   die_area_um2    6.0873e+06 (at most 7.529e+06)
   lsm_top   die_area_um2    6.0873e+06 (at most 6.3e+06)
   lsm_top   setup_slack_ns  0.69201 (at least 0.1)

Worst slack by level, mode and corner
-------------------------------------

All three columns are sign-off's own timing at its three corners, with
extracted parasitics and 5% on-chip variation.

.. list-table:: Worst slack (ns), setup / hold
   :header-rows: 1
   :widths: 22 26 26 26

   * - Level, mode, corner
     - Release 1.2, platform views (99fb82f)
     - Release 1.2 layouts, kit views
     - Release 1.3 (68f65b7)
   * - ``lsm_bank`` func slow
     - 0.2417 / 0.3584
     - 0.0429 / 0.3193
     - 0.4577 / 0.3351
   * - ``lsm_bank`` func typ
     - 1.2519 / 0.2042
     - 1.2512 / 0.1754
     - 1.3178 / 0.1936
   * - ``lsm_bank`` func fast
     - 1.5240 / 0.1136
     - 1.5243 / 0.0895
     - 1.5638 / 0.0954
   * - ``lsm_bank`` shift slow
     - 7.9015 / 0.3584
     - 7.8941 / 0.3193
     - 8.1598 / 0.3351
   * - ``lsm_bank`` shift typ
     - 8.6158 / 0.2042
     - 8.6104 / 0.1754
     - 8.8011 / 0.1936
   * - ``lsm_bank`` shift fast
     - 9.0079 / 0.1136
     - 9.0048 / 0.0895
     - 9.1599 / 0.0954
   * - ``lsm_top`` func slow
     - 0.8755 / 0.3898
     - 0.7935 / 0.3589
     - 0.6920 / 0.4090
   * - ``lsm_top`` func typ
     - 2.4777 / 0.2222
     - 2.3639 / 0.1835
     - 2.3377 / 0.2360
   * - ``lsm_top`` func fast
     - 3.0989 / 0.1130
     - 3.0632 / 0.0751
     - 3.1012 / 0.1254
   * - ``lsm_top`` shift slow
     - 4.1281 / 0.3899
     - 4.1268 / 0.3589
     - 4.0477 / 0.4091
   * - ``lsm_top`` shift typ
     - 4.2167 / 0.2221
     - 4.2158 / 0.1835
     - 4.1702 / 0.2360
   * - ``lsm_top`` shift fast
     - 4.2667 / 0.1130
     - 4.2659 / 0.0751
     - 4.2397 / 0.1254

The release's setup target of 0.10 ns holds at both levels in every mode and
corner, and in flat timing (below).
The top's setup slack at the slow corner fell from 0.794 to 0.692 ns: its
worst path is now an input with the core ports' 3.5 ns budget, not a
partition path (below); it stays far above the target.

Worst paths of release 1.3
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Level, mode, corner
     - Worst setup path
     - Worst hold path
   * - ``lsm_bank`` func slow
     - ``capture_data[18]`` to ``u_data0.u_macro/A_DIN[31]`` (the half-write
       merge into the data SRAM)
     - ``u_queue_pair0.u_copy1/g_entry[3].entry[66]`` to ``rsp_status[0]``
   * - ``lsm_bank`` func typ and fast
     - ``rsp_rdata[59]`` register to its port
     - typ: ``req_valid`` to ``input_valid``; fast:
       ``u_queue_pair0.u_copy2/g_entry[2].entry[7]`` to
       ``u_queue_pair0.u_copy1/g_entry[4].entry[10]``
   * - ``lsm_bank`` shift, every corner
     - ``capture_data[33]`` to ``scan_out[0]``
     - as in func
   * - ``lsm_top`` func slow and typ
     - input ``p0c_req_wdata[1]`` to the enable of
       ``u_reg_port.g_fault_count[0].u_fault_count_gate``
     - ``u_port_master0.buffer_addr[0]`` to ``u_skew_line0.due_addr[0]``
   * - ``lsm_top`` func fast
     - ``scan_lockup_2`` to ``u_bank1``
     - ``u_retry_ctrl1.count[3]`` to ``u_reg_port.mismatch_pair``
   * - ``lsm_top`` shift, every corner
     - ``rst_n`` to a reset synchronizer gate (``_07787_/B``)
     - as in func

The worst hold of the release is the partition's 0.0954 ns at the fast
corner in functional mode, between two queue copies
(``u_queue_pair0.u_copy2/g_entry[2].entry[7]`` to
``u_queue_pair0.u_copy1/g_entry[4].entry[10]``), and in flat timing 0.018 ns
(below).

Cells
-----

.. list-table:: Placed cells (without fill and decoupling cells and SRAMs)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Level
     - Release 1.2
     - Release 1.3
     - Change
   * - ``lsm_bank`` placed cells
     - 12,408
     - 12,436
     - +28
   * - ``lsm_bank`` cells after synthesis
     - 8,435
     - 8,438
     - +3
   * - ``lsm_top`` placed cells
     - 10,009
     - 10,133
     - +124
   * - ``lsm_top`` cells after synthesis
     - 5,137
     - 5,182
     - +45

From the final DEF of both builds, counted by the name that each step gives
its cells (release 1.2 rebuilt from a clean checkout of 99fb82f, whose
sign-off figures came out as recorded):

- Partition, +28: the repair at the clock tree stage no longer keeps a
  rebuild of logic (502 cells of release 1.2 came from one; in release 1.3 the
  repair took its rebuild back and met by sizing and buffering), and instead
  the synthesized logic has 191 more cells and the repair 196 more buffers;
  134 more hold buffers, since on the kit's views a short path is faster at
  the fast corner and more of them fall under the repair's 0.1 ns hold
  margin; 22 more clock buffers and the new ``sg13g2_buf_16`` ahead of the
  flop tree; 26 fewer fanout and capacitance buffers.
  On the platform's SRAM views the repair had found 128 SRAM outputs over
  their capacitance limit and could not mend them; on the kit's views, whose
  ``max_capacitance`` attribute is given in another unit, there are none.
- Top, +124: 421 more hold buffers, for the same reason as in the partition;
  326 fewer antenna diodes beside gates driven by partition outputs (313
  such gates instead of 639, with 101 fewer fanout buffers on those nets;
  the count at the partition inputs stays 412); 149 more repair buffers, 45
  more synthesized cells and 48 fewer clock leaf buffers, whose clusters the
  tree builder formed anew.

Clock tree
----------

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Release 1.2
     - Release 1.3
   * - partition: SRAM clock lead on its flops, slow / fast (final layout)
     - 0.89 / 0.38 ns
     - 0.92 / 0.37 ns
   * - partition: mean arrival at its registers from its ``clk`` pin, slow,
       typ, fast (sign-off)
     - 1.352, 0.857, 0.580 ns
     - 1.207, 0.761, 0.507 ns
   * - partition: skew at its registers (sign-off)
     - 0.090 ns
     - 0.128 ns
   * - top: mean arrival at its registers, slow, typ, fast (sign-off)
     - 3.134, 1.972, 1.330 ns
     - 3.054, 1.910, 1.278 ns
   * - insertion delay to any flop or SRAM, slow corner (flat timing)
     - 2.02 to 3.36 ns
     - 1.78 to 3.30 ns
   * - clock tree path of ``lsm_top_slow.lib``
     - 1.960 to 3.306 ns
     - 1.713 to 3.249 ns

The insertion delay stays within the 5.1 ns limit.
At the clock tree stage the top's tree put the partitions' flops within
4 ps of the top's mean at the slow corner (2.805 to 2.811 ns against
2.808 ns).

Flat timing
-----------

Flat timing of the routed design on the kit's views, in all four placed
contexts, both modes, slow and fast, with the release's setup target:

::

   insertion delay, slow corner: 3.30 ns, limit 5.1 ns: ok
   mode   corner context  group         setup     hold
   func   slow   all      all           0.455    0.335
   func   fast   all      all           3.026    0.018
   shift  slow   all      all           4.048    0.335
   shift  fast   all      all           4.240    0.018
   100 groups read from 4 runs; table in build/flat/flat_timing.csv, worst paths in build/flat/MODE_CORNER_paths.rpt
   flat timing: 0 misses, setup target 0.10 ns, hold target 0 ns

The whole table is ``runs/signoff/flat_timing.csv``.
Every boundary group keeps at least 1.49 ns of setup slack, on the
budget file of release 1.2.
The worst flat hold, 0.018 ns at the fast corner, is at the top's input
``p0m_req_valid`` into ``u_retry_ctrl0.stale``: flat timing takes the input's
zero minimum delay from a reference register in ``u_bank0`` whose clock
arrives 0.29 ns before the capturing flop's, where the top's own sign-off
counts it from the mean of the top's registers (0.1254 ns there).
In release 1.2 the worst flat hold was 0.083 ns.
It meets, but a chip whose driver of that input is fast has 18 ps of hold
margin there in this reading.

Other checks
------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Check
     - Release 1.2 (99fb82f)
     - Release 1.3 (68f65b7)
   * - ``lsm_bank`` ``die_area_um2``
     - 1,268,969.59
     - 1,268,969.59
   * - ``lsm_top`` ``die_area_um2``
     - 6,087,330.14
     - 6,087,330.14
   * - static IR drop, partition and top
     - 0.04%, 0.10%
     - 0.04%, 0.08%
   * - DRC with the kit's extra rules, LVS, antenna (sign-off)
     - pass at both levels
     - pass at both levels
   * - stricter antenna deck, markers in both GDS
     - 0
     - 0 (31 rule categories read in each)
   * - sign-off's equivalence and RTL checks
     - pass
     - pass; the RTL check is not a full proof at 20 of 10,067 points (4 in
       release 1.2)
   * - the project's own equivalence check of the partition (CI)
     - pass
     - pass on 68f65b7

From the make output::

   partition-layout         PASS      51 s
   top-layout               PASS      31 s
   signoff-lsm_bank         PASS     681 s
   partition-views          PASS      90 s
   signoff-lsm_top          PASS    1057 s
   flat-timing              PASS     226 s
   bank-floorplan           PASS       1 s
   top-floorplan            PASS       1 s
   queue-copies             PASS       0 s
   scan-shift               PASS       4 s
   four-state               PASS       0 s
   strict-antenna-bank      PASS     263 s
   strict-antenna-top       PASS     470 s
   signoff: 13 passed, 0 failed

The recorded run renewed ``runs/signoff.csv`` and the three layout pictures,
so the hand-off manifest names the commit as ``68f65b7+changes``; the commit
of this record carries them.

Release bars
============

Both release runs read the recorded build and compared their figures with
the renewed ``runs/signoff.csv``.

::

   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF PASS lsm_bank: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS lsm_top: 31 passed; not applicable: frozen, rebuilt, faults

As in releases 1.1 and 1.2, neither release run ran the kit's extra DRC
rules, since the top has 10,133 placed cells, over the 10,000 at which a
release run leaves them out; the recorded run ran them at both levels.

Hand-off
========

``make handoff`` took 5 min 11 s after the release runs and wrote the views
into ``build/handoff/`` with the manifest::

   # sign-off lsm_bank: SIGNOFF PASS (signoff 1.6d), run of 2026-12-21 11:56 UTC, its 38 inputs as in this checkout
   # sign-off lsm_top: SIGNOFF PASS (signoff 1.6d), run of 2026-12-21 12:15 UTC, its 43 inputs as in this checkout
   # timing views read: cell views revision 0.1.4, sg13g2_stdcell_slow_1p08V_125C.lib, ...
   handoff: 30 files and manifest.tsv in build/handoff, commit 68f65b7+changes

The read-back passed all 109 of its checks.
Release 1.2's read-back had 117: the 12 checks that timed both levels with
the kit's cell views beside the platform's are gone, since every check now
reads the kit's views, and 4 checks hold both pin-order files and all 940
pin shapes of both abstracts to release 1.2's pin map
(``flow/pins_release_1_2.tsv``)::

   PASS  pins: lsm_bank.pins as in the pin map
   PASS  pins: lsm_top.pins as in the pin map
   PASS  pins: lsm_bank.lef: all 218 shapes of its 179 pins as in the pin map
   PASS  pins: lsm_top.lef: all 722 shapes of its 686 pins as in the pin map
   PASS  chipgrid: grid check of VDD in the chip: passed
   PASS  chipgrid: grid check of VSS in the chip: passed
   handoff read-back: 109 passed, 0 failed
   view accuracy: 66 groups, 0 failed, limit 5 ps of optimism, in the specification's context

The partition's moved views, made between the two sign-off runs, passed
view accuracy in all 36 of its port groups::

   correction pass 1: lsm_bank_slow.lib, 177 arcs moved, most +81.4 ps at clk latest
   correction pass 1: lsm_bank_typ.lib, 177 arcs moved, most +73.3 ps at clk latest
   correction pass 1: lsm_bank_fast.lib, 177 arcs moved, most +80.9 ps at clk latest
   correction pass 2: lsm_bank_slow.lib, 25 arcs moved, most +3.9 ps at clk latest
   correction pass 2: lsm_bank_typ.lib, 33 arcs moved, most +3.5 ps at clk latest
   correction pass 2: lsm_bank_fast.lib, 36 arcs moved, most +3.9 ps at clk latest
   view accuracy: 36 groups, 0 failed, limit 5 ps of optimism, in the specification's context

Other contexts
--------------

After the release run, ``scripts/view_accuracy.py`` judged the hand-off
once more with other drivers and loads on both sides, and without the
view's derates, each with its own ``--work`` folder outside ``build/``:

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - Context
     - Groups failed
     - Most optimistic check
   * - ``--drive sg13g2_buf_8 --load-scale 5``
     - 0 of 66
     - 3.7 ps (top, ``reg_rdata[23]`` setup, shift, fast); partition none
   * - ``--drive sg13g2_buf_1 --load-scale 0.2``
     - 0 of 66
     - 0.3 ps (top, ``p0c_rsp_rdata[59]`` hold, shift, slow); partition none
   * - ``--without-derate``
     - 30 of 66
     - 277.6 ps (top, ``p0m_rsp_status[0]`` setup, shift, slow); partition
       135.9 ps (``scan_out[0]`` setup, func, slow)

In release 1.2 the same contexts gave 2.3 ps, 1.0 ps and 38 of 66 failed
(``runs/handoff_views.rst``).
At five times the loads a register output of the top is 3.7 ps optimistic,
more than the 2 ps that the moves add in the specification's context, and
inside the 5 ps limit.

Not done or open
================

- The rebudget was not run again (the release keeps the budget file), so
  the budgets rest on flat timing of a layout at ``DEPTH`` 2 on the
  platform's views; every boundary group keeps at least 1.49 ns in flat timing.
- CI on 812b47b failed in the partition's equivalence job, whose checker
  refuses a path through a link; 68f65b7 names the Liberty files by their
  real paths there.
- The folders of the first timing of release 1.2's layouts on the kit's
  views were lost in a restart of the machine; the figures above are from
  the same timing run again on a rebuild of 99fb82f, which gave the same
  figures.
- The layout flow still reads the flow platform's technology and cell LEF,
  which differ from the kit's only in the bus-bit characters; the read-back's
  link task reads the kit's own LEF.
- The flat hold of 0.018 ns at ``p0m_req_valid`` (*Flat timing*).

