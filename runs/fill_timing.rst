==============================
Timing on the filled layout
==============================

Release 1.7 puts metal fill into both levels as fill objects of each level's
DEF.
Sign-off's extraction passes over fill objects, so its timing of a filled
layout is the timing of the unfilled one.
``make fill-timing`` (a step of ``make signoff`` after flat timing) therefore
extracts each level twice with one method, from the final DEF and from the
filled DEF, and times both.
In the filled run every fill shape is moved onto one special net of type
``GROUND`` that no pin joins, so extraction sees the fill as grounded metal.
Extraction uses the kit's rules as the finish step does.
The flow sets no cut resistances, and the technology LEF's (Cont 22, Via1 to
Via4 20, TopVia1 4.0 and TopVia2 2.2 ohm) are the ones sign-off sets.
The corner copies scale the capacitance unit by 1.12 (slow) and 0.88 (fast)
as sign-off's copies do.
Each level is timed alone in both modes at the slow and fast corners with
its committed SDC, read after ``/opt/signoff/sdc.tcl`` with the clock tree
built, on the views that sign-off reads (the partition's bound views at the
top), and flat timing runs once on sign-off's SPEF and once on the filled
ones.
The step judges setup on the filled layout and hold on the worse of the two
readings, against 0 and the release's setup target of 0.10 ns.

This record is of the run on commit 7e88301 with the build of release 1.6's
layouts and the fill DEFs below (``build/fill_timing/summary.txt``).

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Level
     - Fill shapes
     - Filled DEF, sha256
   * - ``lsm_bank``
     - 179,457
     - 277ab29a7e65f06a2d988ce87061b91a4d036b3fb45611500cc9666bb6ad4710
   * - ``lsm_top``
     - 206,365
     - faf1774c84ca8addd697653c22f56c45e69d4e36e54f71f75b87aca616176f0d

Correlation with sign-off
=========================

Our extraction of the unfilled layouts gives sign-off's SPEF of both levels
at both corners line for line (only the date differs), and our timing of it
gives sign-off's worst setup and hold in all 16 cases within 1 ps
(``build/fill_timing/correlation.csv``)::

   lsm_bank  func  slow  setup sign-off  0.352232 own  0.352232 difference +0.000000
   lsm_bank  shift slow  setup sign-off  8.405841 own  8.405842 difference +0.000001
   lsm_top   func  slow  setup sign-off  0.148676 own  0.148676 difference +0.000000
   lsm_top   func  fast  hold  sign-off  0.114753 own  0.114753 difference +0.000000

The differences below are therefore the fill's alone.
The unfilled flat table equals the release's flat timing table.

Results
=======

Worst slack in ns (flat: the whole design, ``all``).

.. list-table::
   :header-rows: 1
   :widths: 14 10 10 11 11 11 11 11 11

   * - Level
     - Mode
     - Corner
     - Setup
     - Filled
     - Change
     - Hold
     - Filled
     - Change
   * - lsm_bank
     - func
     - slow
     - 0.352
     - 0.151
     - -0.202
     - 0.337
     - 0.321
     - -0.016
   * - lsm_bank
     - func
     - fast
     - 1.570
     - 1.543
     - -0.027
     - 0.074
     - 0.067
     - -0.007
   * - lsm_bank
     - shift
     - slow
     - 8.406
     - 8.222
     - -0.184
     - 0.337
     - 0.321
     - -0.016
   * - lsm_bank
     - shift
     - fast
     - 9.172
     - 9.157
     - -0.014
     - 0.074
     - 0.067
     - -0.007
   * - lsm_top
     - func
     - slow
     - 0.149
     - **0.019**
     - -0.130
     - 0.401
     - 0.396
     - -0.005
   * - lsm_top
     - func
     - fast
     - 2.926
     - 2.861
     - -0.065
     - 0.115
     - 0.100
     - -0.015
   * - lsm_top
     - shift
     - slow
     - 3.987
     - 3.967
     - -0.020
     - 0.401
     - 0.396
     - -0.005
   * - lsm_top
     - shift
     - fast
     - 4.220
     - 4.213
     - -0.006
     - 0.115
     - 0.100
     - -0.015
   * - flat
     - func
     - slow
     - 0.252
     - **0.088**
     - -0.164
     - 0.337
     - 0.325
     - -0.012
   * - flat
     - func
     - fast
     - 2.977
     - 2.896
     - -0.081
     - 0.070
     - 0.067
     - -0.003
   * - flat
     - shift
     - slow
     - 3.987
     - 3.967
     - -0.020
     - 0.337
     - 0.326
     - -0.011
   * - flat
     - shift
     - fast
     - 4.220
     - 4.213
     - -0.007
     - 0.070
     - 0.067
     - -0.003

No slack is negative, filled or not, and hold keeps at least 0.067 ns.
The partition meets the 0.10 ns setup target with 0.151 ns, and inside each
of the four partitions flat timing keeps 0.226 to 0.228 ns (0.606 ns
unfilled).
The top alone (0.019 ns) and flat timing (0.088 ns) miss it, both on the
same path, so the step fails::

   fill timing: 28 rows, 3 failures
     flat filled: flat timing ended 1 (see build/fill_timing/flat_filled/flat.log)
     lsm_top func slow: setup 0.019 ns filled, hold 0.396 ns
     flat all func slow: setup 0.088 ns filled, hold 0.325 ns

The fill adds 14.1% to the signal capacitance of the partition and 9.1% to
the top's (nominal SPEF, ``build/fill_timing/capacitance.csv``).

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Level
     - Signal nets
     - Unfilled, pF
     - Filled, pF
     - Increase
   * - lsm_bank
     - 12,714
     - 182.467
     - 208.146
     - 14.07%
   * - lsm_top
     - 10,043
     - 281.737
     - 307.421
     - 9.12%

The nets that gain the most are long ones: the partition's ``net7336`` (265.7
to 312.9 fF) and ``capture_data[8]`` (333.7 to 373.5 fF), and the top's clock
net ``clknet_2_1__f_clock_trunk6513`` (204.8 to 272.1 fF) and ``net3475``
(127.1 to 189.3 fF).

Worst paths
===========

The top's worst setup path is the one that release 1.5 already named, from
``p1m_req_wdata[16]`` through four minimum-size gates of the request crossbar
to ``u_request_xbar.g_link[3].wdata[16]$_DFF_P_``.
Its slack falls by 0.130 ns:

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Part of the path (slow corner, func)
     - Unfilled, ns
     - Filled, ns
     - Change, ns
   * - reference register of the port delay (mean clock arrival)
     - 3.213
     - 3.334
     - +0.121
   * - port to the flop's D pin
     - 3.832
     - 3.934
     - +0.102
   * - capture clock at the flop
     - 11.492
     - 11.590
     - +0.098
   * - library setup time
     - 0.538
     - 0.543
     - +0.005

The fill adds only 12.6 fF to the seven data nets (5.6 fF on
``port_net8098``), but the gates drive slews of 0.8 to 1.4 ns, so the data
path slows by 0.102 ns.
The clock tree slows by about 0.1 ns as well, and the port delay moves with
the mean arrival, 0.023 ns more than the capture clock of this flop.
A fix belongs in the top's layout (larger drivers on this crossbar cone),
since the budget file is held.

The partition's worst setup path becomes ``rst_n`` to the clock gate of
``u_queue_pair1.u_copy1/g_entry[3]`` (0.35 ns unfilled, 0.151 ns filled),
through ``u_queue_pair1.u_copy1/_0150_`` (``sg13g2_nand2_1``, 0.85 ns slew),
whose net gains 11.2 fF.
At the fast corner the worst hold path of each level moves to another
flop-to-flop path with one short net, into ``input_wdata[16]$_SDFF_PP0_`` in
the partition (0.067 ns) and into ``u_request_xbar.link_inject[0]$_DFF_P_``
at the top (0.100 ns).
On both the capture clock arrives late, 0.150 ns and 0.206 ns after the
launch clock.

Release 1.7's layouts
=====================

The same step ran in the release run of 145b41b, on the new bases with decap
cells in their rows and the fill that was released
(``build/fill_timing/summary.txt``, ``runs/signoff/fill_excerpt.txt``).
Our unfilled extraction again equals sign-off's SPEF of both levels at both
corners line for line, and our timing gives sign-off's slack in all 16 cases
within 1 ps.
Fill adds 13.07% to the partition's signal capacitance (182.467 to
206.323 pF over 12,714 nets) and 9.13% to the top's (275.855 to 301.041 pF
over 11,290 nets).

.. list-table::
   :header-rows: 1
   :widths: 14 10 10 11 11 11 11 11 11

   * - Level
     - Mode
     - Corner
     - Setup
     - Filled
     - Change
     - Hold
     - Filled
     - Change
   * - lsm_bank
     - func
     - slow
     - 0.352
     - 0.171
     - -0.181
     - 0.337
     - 0.325
     - -0.012
   * - lsm_bank
     - func
     - fast
     - 1.570
     - 1.544
     - -0.026
     - 0.074
     - 0.067
     - -0.008
   * - lsm_top
     - func
     - slow
     - 0.696
     - 0.597
     - -0.099
     - 0.388
     - 0.367
     - -0.021
   * - lsm_top
     - func
     - fast
     - 3.083
     - 3.095
     - +0.012
     - 0.114
     - 0.107
     - -0.007
   * - flat
     - func
     - slow
     - 0.605
     - 0.237
     - -0.368
     - 0.337
     - 0.325
     - -0.012
   * - flat
     - func
     - fast
     - 3.106
     - 3.011
     - -0.095
     - 0.074
     - 0.067
     - -0.007

Shift mode keeps at least 4.05 ns of setup at every level, and every
context of flat timing reads the same worst hold, 0.067 ns filled.
The partition's worst setup path is still ``rst_n`` to the clock gate of
``u_queue_pair1.u_copy1/g_entry[3]``, which gains 47.3 fF over its ten nets.
The top's is now ``p1c_req_wdata[52]`` to the clock gate of
``u_reg_port.g_fault_count[1]`` (21 nets, 39.5 fF added), and the crossbar
path of release 1.6 is no longer the worst.
At the top's fast corner the worst setup improves by 12 ps, since the fill
slows the capture clock more than the data path of that endpoint.
The worst hold of each level is a flop-to-flop path with one short net,
into ``input_wdata[16]$_SDFF_PP0_`` in the partition (0.067 ns) and into
``u_port_checker1.rsp_rdata[36]$_DFF_PP0_`` at the top (0.107 ns).
The step took 352 s on four threads.

Release 1.8's layouts
=====================

The step ran again in the release run of b5a82b2, on release 1.7's partition
and the new top of release 1.8's RTL (``runs/signoff/fill_excerpt.txt``).
Our unfilled extraction equals sign-off's SPEF of both levels at both corners
in every line but the date, and our timing gives sign-off's slack in all 16
cases within 1 ps.
The partition's figures are release 1.7's.
Fill adds 8.63% to the top's signal capacitance (276.984 to 300.889 pF over
11,143 nets).

.. list-table::
   :header-rows: 1
   :widths: 14 10 10 11 11 11 11 11 11

   * - Level
     - Mode
     - Corner
     - Setup
     - Filled
     - Change
     - Hold
     - Filled
     - Change
   * - lsm_top
     - func
     - slow
     - 0.582
     - 0.498
     - -0.084
     - 0.398
     - 0.393
     - -0.005
   * - lsm_top
     - func
     - fast
     - 3.043
     - 2.973
     - -0.070
     - 0.129
     - 0.117
     - -0.012
   * - flat
     - func
     - slow
     - 0.606
     - 0.239
     - -0.367
     - 0.337
     - 0.325
     - -0.012
   * - flat
     - func
     - fast
     - 3.088
     - 2.957
     - -0.131
     - 0.074
     - 0.067
     - -0.007

The top's worst setup path is ``p0c_req_wdata[53]`` to the clock gate of
``u_reg_port.u_mismatch_gate`` (18 nets, 28.0 fF added), and its worst hold
runs from ``u_bank_arbiter.last_grant[3]`` to
``u_reg_port.mismatch_addr[11]`` (0.117 ns filled).
Shift mode keeps at least 4.04 ns of setup at the top.
The step took 315 s on four threads.

Release 1.9's layouts
=====================

The step ran again in the release run of ed6050a, on release 1.7's partition
and the new top of release 1.9's RTL (``runs/signoff/fill_excerpt.txt``).
Our unfilled extraction equals sign-off's SPEF of both levels at both corners
in every line but the date, and our timing gives sign-off's slack in all 16
cases within 1 ps.
The partition's figures are release 1.7's.
Fill adds 8.81% to the top's signal capacitance (273.826 to 297.961 pF over
11,313 nets).

::

   level          mode  corner   setup  filled  change    hold  filled  change    hold
   lsm_top        func  slow     0.817   0.645  -0.172   0.403   0.380  -0.022   0.380
   lsm_top        func  fast     2.931   2.822  -0.110   0.121   0.116  -0.004   0.116
   flat all       func  slow     0.606   0.238  -0.368   0.311   0.325  +0.014   0.311
   flat all       func  fast     2.954   2.851  -0.103   0.031   0.040  +0.009   0.031

The top's worst setup path on the filled layout runs from ``scan_in[6]`` to
``u_request_xbar.g_link[3].copy`` in functional mode (7 nets, 60.2 fF added),
and its worst hold from ``u_retry_ctrl1.count[2]`` to
``u_port_checker1.held_verdict[0]`` (0.116 ns filled).
The worst flat hold, 0.031 ns unfilled and 0.040 ns filled, is at the top
input port ``p1c_req_wdata[2]``, whose input delay flat timing counts from a
register inside ``u_bank0``.
Shift mode keeps at least 4.23 ns of setup at the top.
The step took 382 s on four threads.

Run times
=========

The step took 356 s on four threads: 4 to 11 s for each extraction, 6 to 9 s
for each of the 16 level runs, and 145 s and 170 s for the two flat runs.

Checks on a bad input
=====================

Each was run on the partition alone (``--levels lsm_bank --no-flat``) with
its output under ``build/fill_timing/checks``.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Bad input
     - Result
   * - setup target 0.20 ns
     - ``lsm_bank func slow: setup 0.151 ns filled, hold 0.321 ns``, exit 1
   * - a time-out of 2 s
     - ``extract lsm_bank unfilled: ended time-out``, exit 1
   * - a build without the filled DEF
     - ``lsm_bank filled: no layout ...``, exit 1
   * - the final DEF given as the filled one
     - ``extract lsm_bank filled: 0 fill shapes in the filled layout``,
       exit 1
   * - flat timing asked for with one level
     - ``flat: not run, since it needs both levels``, exit 1

The same partition run with the 0.10 ns target passes (4 rows, 0 failures).

Not checked
===========

- The top alone reads the partition's bound views, which come from the
  unfilled partition, so the partition's own fill reaches the top's timing
  only in flat timing.
- Each level is extracted alone. The top's TopMetal2 fill over the
  partitions and the partitions' fill next to the top's wires in the
  channels are in neither extraction.
- The fill is taken as grounded. Floating fill couples less to ground and
  more between neighbours, and was not modelled.
- The typical corner was not timed.
- The fill DEFs were written again during this work. The figures hold for the
  hashes above, and the step must run again on every new fill.
