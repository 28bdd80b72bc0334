==========================================
The project's own checks on a bad input
==========================================

Each check that the project writes was seen to fail once on a bad input.
Those that name a test run in CI; the others were run by hand on commit
63623c2 or later with the inputs given here, and those of the release 1.4
ECO on its development build, a copy of release 1.3's release build.

.. list-table::
   :header-rows: 1
   :widths: 28 42 30

   * - Check
     - Bad input
     - Result
   * - floorplan check
     - a partition DEF with a pin on the far edge, one with the SRAM pairs
       swapped, and a pin order file with two pins swapped for the four
       instances (``tests/test_check_floorplan.py``)
     - each reported as a miss, exit 1
   * - floorplan check of the top
     - a small top with a port out of file order, a port off the pitch, a
       port that is not in the pin-order file, a spine one row too high,
       cells that outgrow the spine, a partition off its edge margin, a
       missing pin-order file and a line it cannot read
       (``tests/test_check_floorplan.py``); also the placed top of the
       first release 1.1 floorplan, whose partitions sat 10.56 and 9.60 um
       from the die edges
     - each reported as a miss, exit 1 (``u_bank0 10.56 um from the west
       edge ... wanted 10.08``)
   * - hand-off read-back of the top's pin map
     - an abstract with two end pins swapped, a pin-order file that leaves a
       pin out, and no pin-order file (``tests/test_check_handoff.py``); also
       release 1.0's abstract, whose pins are 0.42 and 0.84 um apart
     - each reported as a failed check (``pitch 0.630 um, but neighbours are
       0.420 to 0.840 um apart``)
   * - hand-off read-back of the abstracts
     - a LEF whose obstruction covers the whole outline, one with an
       obstruction inside a pin's clearance, one with a closed corridor, one
       with part of the outline open, one without a layer, one it cannot
       read, and a layout with metal in a corridor
       (``tests/test_check_handoff.py``); also release 1.1's abstracts
     - each reported as a failed check; on release 1.1, 9 of 28 failed
       (``pins under or nearer than 2 um (SPACING) to a TopMetal2
       obstruction: VDD, VSS``)
   * - chip trial of the top's abstract
     - a session that crosses an obstruction, reaches no pin or ends early
       (``tests/test_check_handoff.py``); also release 1.1's abstract
     - ``0 of 38 supply pin shapes reached``
   * - view accuracy
     - a port group with an optimistic check, one with a check missing from
       the view, a budget that counts from a reference pin outside a port
       delay (``tests/test_view_accuracy.py``); also release 1.1's views
     - each fails; on release 1.1, 60 of 66 port groups failed
       (``view optimistic by at most 96.2 ps (scan_out[0] setup)``)
   * - timing views of the kit
     - cell views of another revision, and an SRAM view missing
       (``tests/test_link_views.py``)
     - ``is revision 0.1.3, not 0.1.4``, exit 1, nothing linked;
       ``memory_typ_1p20V_25C.lib is missing``, exit 1
   * - hand-off read-back against release 1.2's pin map
     - an abstract with two end pins swapped (``tests/test_check_handoff.py``);
       also release 1.2's partition LEF with one supply strap moved by
       0.01 um, and the top's pin-order file with two pins swapped
     - ``1 shapes of the pin map missing (VDD), 1 new (VDD)``;
       ``lsm_top.pins differs from the pin map's``, each a failed check
   * - queue copies
     - a netlist in which one copy has lost a queue bit
       (``tests/test_check_queue_copies.py``)
     - ``entry[1] held by [1, 1, 0]``, exit 1
   * - marker counter
     - a report with one marker, one with no rule categories, a cut-off
       report, a layer properties file and a missing report
       (``tests/test_count_markers.py``)
     - ``Ant.b_Metal2: 1``, exit 1; ``is not a report with rule
       categories``, exit 1; ``cannot read``, exit 1
   * - scan shift
     - ``make bank-scan-shift CHAINS="+chain0=304 +chain1=303 +chain2=302
       +chain3=302"``, one chain length off by one
     - ``SCAN FAIL: 1 errors``
   * - scan shift of the final netlists
     - ``make bank-scan-shift CHAINS="+chain0=781 +chain1=782 +chain2=782
       +chain3=782"`` on the final partition netlist of commit cc89809's
       development build
     - ``SCAN FAIL: 1 errors``
   * - chain trace of a final DEF (``--chains-only``)
     - the final top DEF of the same build without the partition DEF that
       counts the chains inside the partitions
     - ``masters without a LEF: ['lsm_bank']``, exit 1
   * - bench latency assertion (reads whose bank the other pair does not
       contend)
     - the arbiter of release 1.7 with its own predictor and the directed
       case ``uncontended_bank_latency``
     - ``p0m read accepted in cycle 72, bank 1 not contended by the other
       pair, answered after 9 cycles``, twice, ``BENCH FAIL``
   * - four-state run
     - ``make xcheck XCHECK_ARGS=+read_unwritten``, a read of a word never
       written
     - ``XCHECK FAIL: 2 unknown control outputs``
   * - flat timing
     - sign-off outputs missing (run before any whole sign-off run), and a
       latency report with no latency line
     - ``flat timing: 4 misses``, exit 1; ``no latency line``
   * - flat timing, setup target
     - release 1.2's routed netlists and SPEF on the kit's views, with
       ``--setup-target 0.10``
     - ``flat timing: 5 misses``, exit 1 (0.047 ns inside every partition)
   * - timing on the filled layout
     - the partition's filled layout with a setup target of 0.20 ns, a
       time-out of 2 s, a build without the filled DEF, the final DEF given
       as the filled one, and flat timing asked for with one level
       (``runs/fill_timing.rst``); also the small SPEFs of
       ``tests/test_fill_timing.py``
     - each fails, exit 1 (``lsm_bank func slow: setup 0.151 ns filled``,
       ``ended time-out``, ``0 fill shapes in the filled layout``)
   * - fill keep-out of the SRAMs (``make fill-check``)
     - the filled partition with one 2 x 2 um Metal4 fill square 3 um inside
       the halo east of ``u_check0``, and the partition as filled before
       the fill read the SRAMs' outlines from their layout, whose Activ and
       Metal1 fill touched or entered the halo by up to 5 nm; also the small
       layouts of ``tests/test_check_fill.py`` (fill in a halo, over a
       mirrored SRAM, no SRAM, no fill, an unreadable file)
     - each fails, exit 1 (``check_fill: FAIL, 2668 fill shapes in an SRAM
       keep-out``); the second led to the fix
   * - fill repeats exactly (``make fill-repeat``)
     - the partition's fill made again with 90 um tiles in place of 100 um
     - ``lsm_bank.def ... differ: byte 4566371, line 56696``, exit 2
   * - fill under the abstracts' obstructions (``make handoff``)
     - the top's hand-off LEF without its TopMetal2 obstruction, the uncut
       LEF whose obstructions close the pins, and the unfilled top GDS; also
       ``tests/test_check_abstract_fill.py``
     - each fails, exit 1 (``22199 fill shapes and no TopMetal2 obstruction
       in the abstract``)
   * - model check
     - each model broken on purpose in turn (window rule removed, fault one
       refusal early, write spacing removed, queue depth 1, wait bound 4);
       for release 1.8 the pipeline model with the parity rule of release 1.7
       and with the arbiter's grant history left out or cut to two cycles
     - each run reports an error (release 1.8: ``uncontended read answered
       more than 8 cycles after acceptance`` and ``a stream loses too many
       cycles to find its parity``)
   * - strict antenna deck
     - ``scripts/strict_antenna.sh bad.gds antenna_bad OUT``, an inverter
       input with 100 um2 of Metal1 and 150 um2 of Metal2 and no diode
     - ``31 rule categories, 14 markers``, ``Ant.b_Metal1: 2`` up to
       ``Ant.b_TopMetal2: 2``, exit 1
   * - strict antenna deck
     - ``diode_m3.gds`` (top cell ``antenna_diode_m3``), the same wire with a
       diode that only Metal3 joins to the net
     - ``Ant.b_Metal1: 2`` up to ``Ant.b_TopMetal2: 2``, exit 1, where the
       kit's deck gives ``0 markers``
   * - strict antenna deck
     - ``diode_e.gds`` (top cell ``antenna_diode_e``), a diode on Metal1 and
       a ratio of 25800, over the 20000 allowed with a diode
     - not caught: ``0 markers``, exit 0, where the kit's deck gives
       ``Ant.e_Metal1: 2`` up to ``Ant.e_TopMetal2: 2``
   * - ECO splice (``scripts/eco_splice.py``)
     - release 1.3's routed DEF with one coordinate of net ``_00004_``,
       which the ECO does not change, moved by 0.48 um, given as the start
     - ``nets whose wiring moved without being changed: _00004_``, exit 1
   * - ECO chain order (``make eco-check``)
     - the ECO's chain order with two neighbouring flops of chain 0 swapped
     - ``cmp`` reports the first difference (line 5), exit 1
   * - ECO cones (``scripts/eco_cones.py``)
     - a register name that the resynthesized netlist does not hold
       (``u_reg_port.reg_rdata[40]$_DFF_PP0_``)
     - ``no register ... in build/lsm_top_eco/synth/lsm_top.v``, exit 1
   * - ECO edit, cells of the start (``flow/lsm_top/eco_edit.tcl``)
     - a first version whose timing repair moved a neighbour of a new
       buffer by two sites
     - ``cell _06497_ of the start changed ... now ... 1450080 941220``,
       exit 1; repair now runs with every cell of the start locked
   * - ECO edit, clock nets
     - a trial with the new cells seeded at the mean of all their loads, which
       put a cell under a clock net's Metal2 wire
     - ``clock net clknet_2_1__f__00308_ crosses a new cell``, exit 1
   * - patched copy and its streams (``make eco-source eco-cases``)
     - the patch without its expected-stream hunk, and a patch whose context
       line no longer fits
     - the diff at cycles 8 and 20 (00000000 against 00000104), exit 2; and
       ``Hunk #2 FAILED``, exit 2, with no ``.patched`` mark left
   * - patched bench (``make eco-bench``)
     - the patch without its RTL hunk
     - 5 of 10 runs fail (``reg_rdata is 00000000, expected 00000104``)
   * - four-state run of the patched copy and of the ECO's netlist
     - ``XCHECK_ARGS=+read_unwritten``, which reads SRAM words never written
     - ``XCHECK FAIL: 2 unknown control outputs`` on both
   * - partition against release 1.3 (``make handoff`` of release 1.4,
       retired in release 1.5)
     - release 1.3's manifest with one digit of the partition GDS's hash
       changed
     - ``partition: lsm_bank.gds differs from release 1.3``, exit 1
   * - spare islands and ``REVISION`` tie pairs
       (``scripts/check_spares.py``)
     - small placed layouts written by ``tests/test_check_spares.py``: a
       function cell far from every island, an island without its
       ``xor2_1``, a spare whose output drives a net, a spare area over the
       limit, a tie pair 21.9 um apart with both cells driving, and a
       missing tie cell
     - each reported as a miss, exit 1 (``MISS 1 of 13 function cells
       farther than 150 um (Manhattan) from a complete island``)
   * - tie pair count in synthesis (``tools/synth.tcl``)
     - the RTL without the tie pairs, on the development branch of release
       1.5
     - the top's synthesis stops (``0 tie cells of lsm_tie_pair found, 32
       expected``); not kept as a test, since it needs a synthesis run
   * - current density of the supply nets (``scripts/check_em.py``)
     - small grids with their own LEF written by ``tests/test_check_em.py``:
       a use over 100%, a supply layer without a limit, a limit it cannot
       read, a supply layer with no segment, a missing, empty or unreadable
       current or shapes file, a supply net with no segment and a segment
       that matches no shape; also, on the release 1.5 runs fed at the
       joins, the top's currents scaled by 5, the kit's LEF without
       TopVia2's limit, Metal1's limit as a width table, a ``VDD`` file
       without its TopMetal1 rows, a missing, empty or header-only ``VSS``
       file, a number it cannot read, and a shapes file without the SRAMs'
       Metal4 pins
     - each ``EM FAIL`` with its reason, exit 1 (``VSS Metal1 at 103.0 %
       ...``, ``TopVia2 carries supply current and has no DCCURRENTDENSITY
       in the LEF``, ``VDD wiring on TopMetal1 has no segment``)
   * - feed points held to the top's layout (``make feed-check``)
     - the committed partition feed with one point moved by 0.1 um
     - ``signoff/lsm_bank.feed_r0.toml differs from the top's layout``,
       exit 1
   * - current at the feed points (``scripts/feed_currents.py``)
     - small grids written by ``tests/test_feed_currents.py``: points that
       add up to less than the level's current, a point with no grid node
       within 5 um, an empty file and a line it cannot read; also release
       1.5's sign-off runs, which fed each level over all its pins
     - ``FEED FAIL: VDD: the feed points carry 0.38 mA, the level draws
       7.44 mA`` (partition; 0.00 of 38.28 mA at the top), exit 1
   * - bound settings (``scripts/check_bound.py``)
     - small reports and an SRAM view written by
       ``tests/test_check_bound.py``: a window of a phase that draws less, an
       SRAM charged less than one access a cycle, a corner other than the
       fast one, a partition charged less than its bound and a missing phase
       run; also the top's first bound settings (read window, partitions at
       43.2 mW) against the phase runs of release 1.5's layouts
     - ``BOUND FAIL: the bound's window is read_start_ns to read_end_ns, but
       the half_write phase draws the most; each partition is charged 43.2
       mW, its bound draws 53.001 mW``, exit 1
   * - length of the workload's power windows (bench)
     - the half-write phase shortened below 1,000 cycles of full flow, on a
       copy of the bench; a merge that writes both halves of a half write
     - the workload run fails on the window's length, and on the read-back
       of the half writes

Antenna cases
=============

The three GDS files are written by ``tests/cases/antenna/make_bad_antenna.py``
into a build folder, and only the generator is kept in the repository.
It reads the kit's standard cells at run time::

    $PYTHON_EXE tests/cases/antenna/make_bad_antenna.py /var/cache/lsm-antenna-case
    scripts/strict_antenna.sh /var/cache/lsm-antenna-case/bad.gds antenna_bad \
        /var/cache/lsm-antenna-case/out_bad

Each case holds one ``sg13g2_inv_1``, whose gate is 0.242 um2, so the wire
gives a ratio of 410 on Metal1 and 1030 through Metal2 against the 200
allowed without a diode.
Every count is 2 because the n and p gates of the inverter each get a marker.
The kit's own deck was run alone on the same files (``klayout -b -r`` on
its ``antenna.drc`` with the same input, top cell and report, and
``-rd threads=2``).
It reports the same 14 markers on ``bad.gds``, so both decks see a plain
antenna.
The second case is the one the strict deck was written for.
The kit's deck credits the diode on every layer and passes it, while the
strict deck credits it only from Metal3 up and fails it.
A wrong top cell and a missing GDS also end the script with exit 1.

The third case shows a gap in the strict deck.
It sets the ratio of a net to zero on every layer that reaches a diode and
never marks a net as protected, so the Ant.e and Ant.f limits (20000 for
metal and 500 for vias with a diode) are never applied.
A net with a diode and a ratio over 20000 is caught only where the kit's
deck also runs, so the strict deck does not replace it.

The script's comment now says that the limits with a diode are left to the
kit's deck, which sign-off runs.

These runs also led to three changes of the script.
It passed no thread count to KLayout, which then took every processor (15 on
this machine), so the runs above were held to two cores with ``taskset -c
0,1``, and it now passes ``THREADS`` (4 by default).
For a wrong top cell the reason was only in ``strict_antenna.log``, and the
script now prints the end of that log::

    strict antenna: the deck stopped, see /tmp/sa_wrong/strict_antenna.log
    ERROR: In /tmp/sa_wrong/strict_antenna.drc: 'source': Cell name nosuchcell not found in input layout

It also removes an old report before the deck runs, so that a run which
writes none cannot be judged on an earlier one.
Not shown on a bad input are the via rules (Ant.d, Ant.f), the poly and
contact rules (Ant.a, Ant.c), the diode rules (Ant.g to Ant.i) and any case on
a partition GDS.
