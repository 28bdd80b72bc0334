=============
Design review
=============

The plan was reviewed before any design work by reviewers who had no part in
it and who got only the requirements and the plan.
They worked concrete cases through it and reported only faults that they could
show.
The plan was fixed after each round, and every finding is covered by a test or
a run named below.
Later changes to the architecture were reviewed in the same way.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 25 35

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Both pairs on sequential reads two banks apart, or one a cycle late, lock
       at two grants in three cycles, because each master meets the other
       pair's checker reservation every third cycle.
     - serious
     - Where the other pair contends bank b in cycle t (it has a candidate,
       and that candidate is for b or it was granted b in one of the three
       cycles before), pair p may start on b only if (t + b) mod 2 = p
       (revised by A1 and B1).
     - pipeline model (throughput liveness); bench run ``offsets`` (offsets 0
       to 3, late start, mid-run bubble); bench run ``workload``
   * - R2
     - W1 and W2 to one word, W1 refused, W2 commits, and the reissued W1 then
       overwrites it with older data.
     - serious
     - Refusal window: younger requests accepted before the refused response
       leaves are refused and never commit; the reissue closes the window.
     - message model (store order); bench run ``mismatch`` (back-to-back writes
       across a refusal)
   * - R3
     - A persistent store mismatch never faults because unrelated requests
       clear the count, and one upset faults a pair through three window
       refusals.
     - serious
     - Count once for each refusal outside a window; window refusals neither
       count nor clear (revised by S3).
     - bench run ``retry`` (persistent mismatch, single upset burst)
   * - R4
     - A spurious checker copy has no slot and is never answered; a missing one
       leaves the checker a response to a request it never made.
     - serious
     - Lone copies are refused at the top with status 2 at their normal cycle,
       take no bank slot, and count as one refusal.
     - bench run ``mismatch`` (lone master and lone checker, also right after
       reset); directed case ``late_grant_lone_checker``
   * - R5
     - A half write re-encodes an uncorrectable other half with fresh check
       bits, so later reads return wrong data with status 0.
     - serious
     - Write only the enabled half and its check bits through the bit mask,
       leave the other half, answer status 3.
     - bench run ``secded`` (double error before a half write)
   * - R6
     - A read behind its own pair's write waits for spacing and a reservation,
       then for arbitration out of the skid buffer, and is answered after 9
       cycles.
     - serious
     - Arbitrate the incoming request in the cycle it is accepted (the skid
       buffer is bypassed).
     - bench latency assertion on every uncontended read
   * - R7
     - A retry limit of 0 never matches an equality test, and a limit lowered
       below the count lets a counter wrap.
     - minor
     - Fault when the count after an increment is at least the limit, 0 acts as
       1, counters saturate.
     - bench run ``retry`` (limits 0, 1 and 15, limit changed in flight)
   * - R8
     - An asynchronous reset edge inside the SRAM setup window during a commit
       writes part of a word or only one of the data and check SRAMs.
     - minor
     - The partition's registers, which drive the SRAM controls, take a
       synchronously asserted reset.
     - bench run ``reset`` (reset in mid-traffic, read-back of every committed
       word)
   * - R9
     - A queue of depth 4 can never hold more than two entries of a pair.
     - minor
     - ``DEPTH`` was 2, derived in the plan. After the trial synthesis it was
       set to 6, the accepted depth nearest the size estimate, with pointers
       that wrap at the depth so that every entry is used in turn. The bound
       of two live entries stays.
     - occupancy assertion in the bank RTL, active in every bench run, and the
       bench's check that every queue's pointers wrap
   * - R10
     - An SRAM clock 0.5 ns early misses the SRAM input hold of 1.03 ns at the
       slow corner by 0.35 ns.
     - minor
     - Clock the SRAMs about 1.0 ns ahead of the partition's flops.
     - routed hold of the partition at both corners (+0.114 ns at
       ``DEPTH`` 6, sign-off of 123a725; +0.108 ns at ``DEPTH`` 2, 07522f3)
   * - R11
     - At the largest accepted queue depth the first outline reaches 57.5% and
       the die has 5 um to spare.
     - minor
     - Derive the outline from the frozen netlist at 52% and the die from the
       outline with about 100 um spare each way.
     - floorplan script and floorplan check (at ``DEPTH`` 6 the core is
       1,568.16 x 786.24 um at 51.8%, and the die has about 100 um to
       spare on each side)
   * - R12
     - 591 port pins on the west end of a 300 um spine, and 680 link wires, not
       340, leave the crossbar.
     - minor
     - Port pins on Metal3 and Metal5; spine height derived from pins and
       wires.
     - top floorplan; global route of the top without overflow
   * - R13
     - 5.2 ns and 3.5 ns of budget fill the period, so 5% derate on two
       unshared clock paths fails flat.
     - minor
     - Top 5.0 ns and partition 3.0 ns, each less uncertainty, the rest kept as
       reserve.
     - flat timing in four contexts before and after the rebudget

Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 25 35

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Pair 0 alone sends stores A to E to bank 0, A and E to one word, A
       mismatched. C and D fill the skid buffer, E waits with ``valid`` high
       when A's refusal leaves and is accepted next, so it is taken for the
       reissue and commits. The reissued A then overwrites E.
     - serious
     - A request accepted in the cycle of the refused response, or waiting with
       ``valid`` high in it, is in the window; only the next one is the
       reissue.
     - directed case ``stalled_store_refused``; message model (store order)
   * - S2
     - Pair 0 alone sends write, write, read to bank 0 in cycles 0, 1 and 2.
       The read sits in the second skid entry and is granted in cycle 6, 10
       cycles after entry.
     - serious
     - ``req_ready`` is high only when the skid buffer will be empty, so one
       entry is enough and a lone pair waits at most two cycles.
     - directed case ``write_write_read``; bench latency assertion
   * - S3
     - With a limit of 3 and every attempt mismatched, counting only refused
       reissues raises the fault at the fourth refusal, and clearing on the
       handshake of a reissue never lets the count pass 1.
     - serious
     - Count every refusal outside a window, the original included; clear the
       count when a reissue's copies compare equal.
     - bench run ``retry`` (statuses 2, 2, 3); message model (retry count)
   * - S4
     - Synthesis merges the three copies of a queue bit and the voter becomes
       a wire; every functional check still passes.
     - serious
     - Each copy in its own module instance, kept by synthesis and layout; a
       netlist check counts three flops for every queue bit.
     - queue copy count on the final netlist of the partition
   * - S5
     - A master request is granted a cycle late and the master is then idle;
       a spurious checker request in the idle cycle's mirror has no free
       response slot.
     - serious
     - Same as S2: with a one-entry buffer an idle master cycle always leaves
       its response slot free, and a lone checker is answered six cycles
       after acceptance.
     - directed case ``late_grant_lone_checker``; response-slot assertion in
       the top RTL

Review of the revised plan
==========================

The revised plan (one-entry skid buffer, refusal window with waiting requests,
retry count of every refusal outside a window) was reviewed again.

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 25 35

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - ``rst_n`` falls 0.4 ns before an edge while a refused checker copy is on
       the link. The top's crossbar register clears in mid-cycle and a bank
       input register captures the copy with its verdict already 0, so a
       refused write lands.
     - serious
     - Only the output-port registers are cleared asynchronously; a register
       after the synchronizer resets all other registers of both levels and
       the link synchronously (revised by U2).
     - bench run ``reset`` (reset asserted between edges in mid-traffic)
   * - T2
     - Software clears ``PAIR_FAULT`` of pair 0 in the cycle in which pair 1
       reaches its limit, and the write wins, so pair 1's fault is lost.
     - serious
     - The write is applied first and the hardware update after it.
     - bench run ``retry``
   * - T3
     - "Granted at once in the first cycle after reset" is false when the other
       pair's candidate wins the parity rule.
     - minor
     - Statement corrected (revised by A2).
     - bench run ``reset``; directed case ``reset_cross_banks``
   * - T4
     - A pair can need three cycles, not one, to find its parity.
     - minor
     - Statement corrected, with the example.
     - bench run ``offsets``; pipeline model
   * - T5
     - A register write of new positions while an injected write is in flight
       changes the bits it inverts.
     - minor
     - Positions are copied for each bank at the consuming grant; an arm takes
       effect two cycles after its request.
     - bench run ``secded``
   * - T6
     - The cycles of hardware register updates were not stated.
     - minor
     - The refusal cycle is defined, and every update is given relative to it.
     - bench run ``retry``
   * - T7
     - A lone checker inside a window was neither in nor out, and a count
       raised by isolated lone checkers was never cleared.
     - minor
     - A lone checker in a window is in it; any equal compare outside a window
       clears the count.
     - bench run ``mismatch``
   * - T8
     - Status 3 does not tell a core whether the access happened.
     - minor
     - Status 3 is final and ends the pair's use of the request; the window of
       a status-3 refusal closes by the usual rule.
     - bench run ``retry``
   * - T9
     - The first cycle in which the register port takes a request after reset
       was not stated.
     - minor
     - Stated: one cycle before ``req_ready`` rises.
     - bench run ``reset``

Review of the floorplan, reset and timing revision
==================================================

The floorplan with stacked SRAM rows, the reset of the partitions and the
timing sections were reviewed once more.

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 25 35

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - U1
     - The 5.7 ns partition budget named no clock reference; counted from the
       partition's clock pin, a partition output with 2.7 ns of insertion
       delay misses by 0.55 ns.
     - serious
     - Port delays of both levels count from the mean clock arrival at the
       level's registers, as the constraints already set them.
     - partition constraints (mean clock arrival); flat timing in four
       contexts
   * - U2
     - With the link registers reset by a register after the synchronizer and
       the rest of the top cleared asynchronously, a link register can load
       a half-cleared copy at the first edge while that register still reads
       1, so the partition is in reset one edge too late and a refused write
       commits.
     - serious
     - All internal registers of both levels and the link take a synchronous
       internal reset; only the output-port registers are cleared
       asynchronously, and nothing inside reads them.
     - bench run ``reset``; four-state run
   * - U3
     - The access-stage budget of 7.4 ns is too high for the SRAM enables,
       and the half-write merge path has no margin.
     - minor
     - Budget each SRAM pin class; keep the merge logic near the channel
       mouth and watch its slack.
     - partition routing slack (+0.708 ns at the slow corner)
   * - U4
     - The plan did not share the IR-drop limit between the levels.
     - minor
     - 2% in a partition fed at its TopMetal1 pins, 1% at the top fed at its
       TopMetal2 pins.
     - sign-off IR drop at both levels (0.04% and 0.08%)
   * - U5
     - The channel height follows from cell area only, and its mouth may not
       carry the 180 to 255 wires.
     - minor
     - The channel is sized for the 174 nets through its mouth as well as for
       its cells, 14 rows instead of 10.
     - partition global routing (no overflow); run record of the partition
       floorplan
   * - U6
     - The release cycle is not exact when ``rst_n`` rises close to an edge.
     - minor
     - The exact cycle is stated for a release at least 1 ns before an edge.
     - bench run ``reset``

Review of the die recovery
==========================

Release 1.1 shrinks the top's die and leaves the partition as released.
The plan of that change was reviewed twice, first with the architecture
(D1 to D4) and then, in its revised form, by a reviewer who got only the
requirements and the plan (V1 to V15).

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 25 35

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - At 0.42 um a pin about the new spine middle, pin 1 misses its release
       1.0 position by 0.21 um and pin 590 by 123.9 um, so core pairs placed
       to the release 1.0 abstract no longer meet their pins. Keeping 0.63 um
       and cutting only the margins gives 6.66 mm2, over the target.
     - serious
     - The west-end pin map is an interface change. The pin order is kept in
       a pin-order file of the layout flow, which the hand-off carries, and
       the integration notes give the old and new positions.
     - hand-off read-back of the top's abstract against the pin-order file;
       floorplan check; integration notes, *Placement*
   * - D2
     - The plan's bank section set ``DEPTH`` 2 while the released partition
       is at 6.
     - serious (plan text)
     - The plan states ``DEPTH`` 6 with wrapping pointers. The partition is
       not changed by this release.
     - bench occupancy and wrap assertions (unchanged)
   * - D3
     - The west margin shrinks and the partitions' clock pins move closer, so
       the partitions' clock arrives earlier against the top's west-end
       registers and response-path hold falls.
     - minor
     - The top's tree is built again to the same 0.1 ns balance target, and
       fast-corner hold of the response paths is read in every context.
     - clock balance of the layout (0.049 ns at the last step); flat timing
       in four contexts, both modes and corners
   * - D4
     - 2,222.64 - 200 + 40 - (415.8 - 291.06) = 1,937.9 um, so the die was
       understated. About 14 um of height was left to the target.
     - minor
     - Figures corrected. Margin and pitch were measured against the target
       before the first route, and the margins were then derived from their
       needs (6.09 mm2).
     - floorplan log; ``die_area_um2`` goal of the top
   * - V1
     - The spine term counts only the east partitions' 354 links. At the
       west end the west links, the port wires and most of the top's cells
       share Metal3 and Metal5 too, 1,299 through-wires on 1,386 tracks by
       the plan's own count.
     - serious
     - The plan says that the sum of terms cannot decide the western third,
       and the global route decides it: no overflow, no congestion within
       280 um of the west end.
     - global route of the top at 0.42 and 0.21 um a pin (die recovery
       record); detailed route with no violation
   * - V2
     - The plan had no clock tree section for the top, although the tree is
       built again.
     - serious
     - New section *Clock tree of the top*: trunk, branches, balance target
       of 0.1 ns at the slow corner, 5.1 ns insertion limit.
     - layout log of the clock stage; insertion delay in flat timing
   * - V3
     - The budgets bound setup only. A request or response bit between
       registers that share only the start of the trunk can miss hold at the
       fast corner when the balance, done at the slow corner, leaves skew.
     - serious
     - The one rebudget is spent, so no minimum budget is added. The plan
       says that hold rests on the balance and on the top's hold repair, and
       flat timing reads every boundary path's hold at the fast corner.
     - flat timing, four contexts, both modes, fast corner (response and
       request groups)
   * - V4
     - The margin to the target was given as 106 um of height, which is the
       width figure.
     - minor
     - Corrected: 17 rows of height at the new die.
     - floorplan log; ``die_area_um2`` goal
   * - V5
     - The 20 um at each end of the pin column has no derivation.
     - minor
     - Reason given (the outermost wires turn clear of the halo row and the
       partitions' pins). A smaller clearance was not tried, because the pins
       set the spine.
     - global route, no congestion at the spine's ends; open as a weakness
   * - V6
     - The halo removes the spine's first and last row, the straps' via
       stacks land in the pin column, and no rule is given for the die edge.
     - minor
     - The plan counts 75 rows for cells and states that the kit has no rule
       for a block's edge.
     - global route; sign-off DRC of the top
   * - V7
     - With 77 rows the spine's middle falls between two tracks, so the pins
       are half a track off the requested positions.
     - minor
     - The pins land on tracks 0.21 um higher, which the plan and the
       integration notes state.
     - floorplan check (order, pitch, centre within half a track)
   * - V8
     - The 20.16 um channel was carried over from release 1.0.
     - note
     - The channel is derived from the strap pair it holds and the clearance
       that the grid generator keeps (14.40 um).
     - grid connectivity check of the layout; sign-off IR drop of the top
   * - V9
     - The edge margins across and up are not needed by a rule at the edge.
     - note
     - The plan gives their reasons (rows clear of the pins, partitions inside
       the core where the straps are). The vertical core margin of release
       1.0 is dropped.
     - floorplan check (edge margins)
   * - V10
     - The top's cell area of the spine term has no source.
     - minor
     - The plan names it (synthesized top with scan flops). The floorplan
       check counts the placed cells again.
     - floorplan check (spine height and its terms)
   * - V11
     - The plan did not say whether the one rebudget was spent.
     - serious
     - It was spent on release 1.0; the plan says so.
     - flat timing on the unchanged budget file
   * - V12
     - The outline changes after it joined the locked limits, and the pin
       change affects the hand-off.
     - minor
     - The locked bound stays; the project's own target is a goal of the
       top's sign-off configuration. The pin-order file is part of the
       hand-off.
     - lock comparison; hand-off read-back
   * - V13
     - The plan proves at most two live queue entries, yet ``DEPTH`` is 6,
       which adds 1,872 flops to each partition.
     - serious (requirements)
     - Not fixed in this release, which keeps the partition as released.
       Listed as an open weakness.
     - open
   * - V14
     - Some partition figures are stale or lack their corner (enable budgets,
       SRAM clock advance, uncertainty on both sides of a boundary path).
     - note
     - Renewed in release 1.3 from its run, each with its corner: the SRAM
       clock lead (0.92 ns slow, 0.37 ns fast), the SRAM pins' setup over the
       kit's tables and their setup and hold slack in sign-off (slow and
       fast), the access-stage time labelled as the slow corner's, the
       partition's flop arrival at three corners, and the setup uncertainty,
       charged to each level's own share and once to a flat path.
     - release 1.3 sign-off and layout logs (release 1.3 record)
   * - V15
     - Pins on every track leave no room for the Metal5 pins' vias or for
       link wires in the column.
     - note
     - Dropped, as the global route also showed.
     - global route at 0.21 um a pin (die recovery record)

Review of the functional ECO
============================

Release 1.4 adds the ``REVISION`` register by a functional ECO on release
1.3's routed top (plan, *Logic changes by ECO*).
That section of the plan was reviewed once by a reviewer who had no part in
it and got the requirements, the whole plan and the released design.
The reviewer also worked through the 0x18 decode, the value's bits, ignored
writes, acknowledge timing, back-to-back requests, reset and scan, the cones
of only two ``reg_rdata`` bits with no flop added, the frozen check's keep
items, the locked limits under the ECO's name, coverage and mutants, and flat
timing on the unchanged budget file, and found them sound.

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 25 35

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The register-port case reads 0x18 in cycles 6 and 18 (after a write
       of ffffffff), and its expected stream holds 00000000 where the
       patched RTL returns 00000104, so bench, gate simulation and mutants
       fail on the ECO. Regenerating the committed stream breaks the base
       top's bench, and the bench's own register model sweeps 0x00 to 0x1C.
     - serious
     - The patch in ``eco/`` covers the RTL, the bench and its register
       model, the reference model and the regenerated expected stream, and
       the patched bench reads its cases from the copy.
     - ``make eco-cases`` (every stream of the copy equals the patched
       model's); sign-off bench and gate simulation of ``lsm_top_eco`` with
       the register-port case; mutants on the patched RTL (ECO record)
   * - E2
     - The specification change would live only in the copy, so a chip test
       written from the interface description expects 0 at 0x18 and fails
       on a release 1.4 die.
     - serious
     - The interface description and the plan are edited in place for
       release 1.4 and say what 1.0 to 1.3 return at 0x18.
     - interface description's register table; the patched bench reads
       ``REVISION`` after each reset, after a write to it and between other
       register requests
   * - E3
     - The router also moves neighbouring wires and the clock trunks, so the
       rerouted-net goal fails while the frozen clock tree (cells, places,
       sinks) still passes with moved trunk wires, against a worst flat hold
       of 0.018 ns.
     - serious
     - Every net that the ECO does not change, the clock nets included, is
       held as special wiring in a session of its own, and only the changed
       nets are routed and spliced in.
     - ``scripts/eco_splice.py``, which fails if any other net's wiring
       moved; frozen check and its ``nets_rerouted`` goal; flat timing after
       the ECO (ECO record)
   * - E4
     - Releases 1.0 to 1.3 differ in layout and views yet all read zero, and
       a later layout-only release would read 0x0104 like 1.4.
     - minor
     - The register gives the logic revision, and the hand-off manifest
       names the release.
     - interface description; integration notes; the manifest's release line
   * - E5
     - An own equivalence check of the top with the partitions as black
       boxes would fail on scan and repeat sign-off's RTL comparison.
     - minor
     - Dropped.
     - sign-off's ``equiv`` (against the resynthesized netlist, an undecided
       point fails) and ``rtl`` (against the patched RTL) on
       ``lsm_top_eco``

Review of spare cells and metal-only ECOs
=========================================

Release 1.5 lays both levels out again with spare islands and puts
``REVISION`` on tie pairs, so that later fixes change only metal (plan, *Spare
cells and metal-only ECOs*).
That section of the plan was reviewed once by a reviewer who had no part in
it.
The reviewer also checked the island's size and its share of the partition's
core, the top's reach along the spine, that tied spares stay out of the
stitching of that time and tied clocks off the clock nets, that sign-off needs
no entry for spares, that base layers and equivalence hold for a tie move, the
unchanged outline, die, pin map and budget file, and the time of the
placement stage in CI, and found them sound.
The IDs below are this review's own.

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 25 35

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Synthesis keeps instantiated kit cells only where the flow marks them,
       so the 16 idle ties are swept and the 16 loaded ones fold into the read
       multiplexer, and the tie repair before placement replaces every
       remaining tie cell. Bench, equivalence and four-state runs still pass,
       so the loss would first show at a metal fix.
     - serious
     - All 32 cells are kept by name through synthesis and layout and fixed
       in pairs beside the read data registers.
     - synthesis stops unless it finds all 32; ``scripts/check_spares.py``
       finds 16 pairs, each a few microns apart with one cell driving its bit
       (seen to fail on a missing cell and on a pair apart with both
       driving); the metal-only trial moves six bits
   * - S2
     - The reach counted one of the two wires that a fix adds; at 250 um a
       ``nand2_1`` fix costs about 0.7 ns against 0.36 ns of partition slack
       above the goal.
     - serious
     - Islands on a grid of about 150 um (140 um as built), reach at most
       150 um, and every metal fix signed off on its own timing.
     - ``scripts/check_spares.py`` measures every function cell (seen to fail
       on a far cell); the trial's timing before and after
   * - S3
     - The metal-only mode could not build a cone from spares, and a trial
       that only moves ties exercises none of it.
     - serious
     - The changed cone is synthesized from the island cell types and mapped
       to the nearest free spares; the trial also rebuilds an existing cone of
       the top's control logic, function unchanged.
     - sign-off of the trial's ``lsm_top_metal`` (frozen base layers, equiv,
       rtl)
   * - S4
     - The islands were derived from a floorplan with one SRAM strip, and a
       capture flop in the channel between the stacked SRAM rows lies over
       239 um from the band's islands.
     - serious
     - The grid covers every row piece that holds logic, and a grid point in
       an SRAM gives islands to each cluster of rows it serves, so the channel
       gets islands of its own.
     - ``scripts/check_spares.py`` over every function cell of both levels
   * - S5
     - Using a spare flop would change the frozen clock tree, and a flop left
       out of the chains breaks full scan.
     - serious
     - Each spare flop is clocked from the tree like every flop and stitched
       into a chain in the base, D alone tied.
     - scan shift through every chain with the spare flops; the islands'
       wiring in ``scripts/check_spares.py``; clock tree item of the trial's
       frozen check
   * - S6
     - The hand-off compares the partition with release 1.3, and every
       partition file changes.
     - minor
     - The comparison is retired.
     - ``make handoff``
   * - S7
     - The trial's new ``REVISION`` value breaks its bench, register model,
       reference model and expected stream.
     - minor
     - The trial's patch changes them, as release 1.4's did.
     - the trial's bench and gate simulation
   * - S8
     - Spares and idle ties have no function, against the rule that every
       cell serves the function.
     - minor
     - The plan and this table give the reason.
     - this table; plan, *Spare cells and metal-only ECOs*

Review of electromigration after release 1.5
=============================================

Release 1.6 measures the supply current of both levels against the DC limits
of the technology LEF (plan, *Supply current and electromigration*).
That section of the plan was reviewed once by a reviewer who had no part in
it and who read the requirements, the whole plan, the released design and the
kit's views.
The IDs below are this review's own.

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 25 35

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - Sign-off fed each net over all its pin shapes, the partition's whole
       TopMetal1 and the top's whole TopMetal2, so no current was solved
       along the layers that carry the block's current. The chip joins a
       TopMetal2 strap only at its ends and the top joins a partition strap
       only at its TopVia2, so the top's drop along its straps was left out,
       and a check could pass a layer with no segment.
     - serious
     - Each level is fed where the level above joins it, the top at both
       ends of each TopMetal2 strap and the partition at the top's TopVia2
       joins, placed R0 and MX, for the sign-off IR figure and the check. The
       check fails on a supply layer with no segment.
     - sign-off IR of both levels on that feed, and the partition's power
       and IR run again fed as placed MX (``make signoff``, steps
       ``signoff-lsm_bank``, ``signoff-lsm_top`` and ``supply-bank``); the
       feed held to the top's layout (step ``feed-points``, seen to fail on
       a moved point); ``tests/test_check_em.py`` on a missing layer
   * - C2
     - The workload's power was an average over the fill, the reads and the
       drain. The partition's 8.93 mW lay below what its SRAMs draw in the
       steady read phase alone, so a ranking of runs by average picks the one
       with the least idle time.
     - serious
     - The bench prints each steady phase's start and end (reads, full
       writes, half writes), sign-off takes the read window, and the bound
       takes the phase that draws the most, with a stated glitch margin.
     - sign-off power over the read window; the phase runs at the fast
       corner and ``scripts/check_bound.py``, which fails when the bound's
       window is not that of the phase that draws the most
       (``tests/test_check_bound.py``); the bench fails a window shorter
       than 1,000 cycles
   * - C3
     - The LEF gives the cut layers' limits without a unit. Read per um2 of
       cut, a Via1 to Via4 cut carries 14 uA instead of 0.4 mA, and a script
       that reads the LEF as it stands hides which reading it took.
     - serious
     - Cut layers are read per cut, with the reason in the plan; the kit's
       layout rules give no via currents.
     - the test of the cut reading in ``tests/test_check_em.py``; the
       electromigration record
   * - C4
     - A grid fix in the partition can change both levels: a wider or extra
       TopMetal1 strap changes the partition's supply pins, and the top's
       TopVia2 sit on them, so a new partition alone leaves the top without
       vias to the new strap.
     - serious
     - A change to the partition's TopMetal1 straps makes a new base of both
       levels with the top's grid made again, and a fix that keeps the
       straps stays inside the partition.
     - not needed in release 1.6: the check passes on release 1.5's layouts
       at sign-off and at the bound, so no grid changed
   * - C5
     - The estimates mixed up power and current: at 1.32 V the same activity
       draws 10% more current and 21% more power, and the fast views' SRAM
       energies give about 33 mA for a partition and 140 mA for the top at
       the bound.
     - minor
     - The estimates are given as currents from the fast views' energies.
     - the electromigration record, which sets the measured currents beside
       the estimates

Model check
===========

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 25 35

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - Pair 1 reads bank 0 in cycle 0 and writes bank 0 in cycle 3, and pair 0
       writes bank 0 from cycle 1. Pair 0 fails parity, then meets the
       reservation, parity again, write spacing and the reservation, and is
       granted in cycle 6, 11 cycles before its response. The interface gave
       no bound.
     - minor
     - The bound of five cycles' wait under contention is stated.
     - pipeline model (wait bound); directed case ``contended_wait``
   * - M2
     - Pair 0 starts at bank 1 in cycle 0 and pair 1 at bank 1 in cycle 1;
       pair 1 is granted in cycle 4, three cycles to find its parity.
     - minor
     - Stated (see T4).
     - pipeline model (settling of two streams); directed case
       ``parity_three_cycles``
   * - M3
     - A lone checker copy between the reissue's acceptance and its refusal
       cycle, and a window member that also mismatches, had no stated
       outcome.
     - minor
     - Both are stated: the lone copy is in the window, and the member is not
       counted and opens no window.
     - message model

Review of fill and density after release 1.6
============================================

Release 1.7 fills both levels and turns on the kit's density rules (plan,
*Fill and density*).
That section of the plan was reviewed once by a reviewer who had no part in
it and who read the requirements, the whole plan, the released design, the
kit's density and fill decks and the flow platform's fill rules.
The IDs below are this review's own.

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 25 35

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - The partition draws no TopMetal2, so the global TopMetal2 rule reads
       0% over its extent. Density on in its configuration fails its DRC on
       every run, and the top cannot take a partition whose DRC did not pass.
     - serious
     - Density is judged at the top on the merged GDS. The partition's
       configuration leaves it off with its reason, and the fill stage
       reports the partition's densities.
     - the top's sign-off with the density deck (``make signoff``, step
       ``signoff-lsm_top``); the partition's density report of
       ``make bank-fill`` (``build/lsm_bank/fill/density.log``)
   * - F2
     - The kit's filler fills only inside a seal ring, and the router's
       Metal1 fill (2 x 5 um, 1 um from metal) fits no cell row, so neither
       fills these layouts.
     - serious
     - A fill stage of our own in tiles (``flow/fill.py``), with the kit's
       rule values read at run time, aimed inside each rule's range, and
       front-end fill only where a rule needs it.
     - the density reports of ``make bank-fill`` and ``make top-fill``
       before and after fill; the top's density deck
   * - F3
     - The top's worst setup path drives about 60 fF of wire from each of
       three minimum-size gates, so 2% more load misses the 0.10 ns goal,
       and repair runs before fill.
     - serious
     - Release 1.6's layouts were filled and measured first. The top missed
       (0.019 ns filled), so it was laid out again with every net repaired
       to a 0.5 ns slew after routing and the routed setup margin set from
       the measured correlation with sign-off and the measured fill loss.
       Hold is the worse of the filled and unfilled readings.
     - ``make fill-timing`` (a step of ``make signoff``) at both levels and
       flat, filled and unfilled
   * - F4
     - A spacing rule from SRAM shapes is no keep-out: a 512x64 has about
       30,000 um2 of Metal4 where a fill square fits, DRC passes, and LVS
       treats the SRAM as a black box.
     - serious
     - Each SRAM's footprint and halo are out of the fill on Activ, GatPoly
       and Metal1 to Metal4.
     - ``make fill-check`` (``scripts/check_fill.py``, a step of
       ``make signoff``), seen to fail in ``tests/test_check_fill.py``; the
       layout pictures
   * - F5
     - Sign-off's frozen check reads the database's fill as one net, so fill
       remade round a metal-only ECO raises the rerouted count, and remade
       TopMetal fill fails the frozen layers.
     - serious
     - The ECO remakes Metal1 to Metal5 fill only and keeps the base's
       front-end and TopMetal fill, equal by hash. If the fill counts as one
       rerouted net, that goal rises by one with this reason.
     - ``make metal-trial`` on the release build and the trial's sign-off
   * - F6
     - No SRAM layer is above 48%, so a maximum can only fail because of the
       fill.
     - minor
     - The stage fills each tile only up to its target, below every maximum.
     - the density reports; the top's density deck
   * - F7
     - The router's fill rules fill up to the outline, so a neighbour's fill
       at the edge could break the filler spacing.
     - minor
     - Fill keeps back by half its layer's filler spacing, and the
       integration notes give the chip's keep-out as a distance.
     - the abstracts' fill check in ``make handoff``; integration notes
   * - F8
     - Fill read as grounded would change switching power, so the supply
       figures cannot be carried over.
     - minor
     - Power, IR and electromigration are measured again on the filled
       layout.
     - ``make signoff``, steps ``supply-bank`` to ``em-top``, on the filled
       DEFs
   * - F9
     - More capacitance on the capture clock than on the launch side can
       lower hold, so grounded fill is the worse case for setup only.
     - minor
     - Hold is taken as the worse of the filled and unfilled readings.
     - ``make fill-timing``

The global Activ rule (at least 35% over the die) was not among the
findings.
It failed in the first release run of 1.7 with 32.26% on the merged top,
since the cell rows and SRAM halos leave Activ fill only the margins, and it
is met since the rows carry decap cells in place of the wider fill cells
(plan, *Fill and density*).
The top's density deck in ``make signoff`` (step ``signoff-lsm_top``) covers
it.

Review of the bank arbitration for release 1.8
==============================================

Release 1.8 narrows the pair-parity rule to the banks that the other pair
contends (interface description, *Bank arbitration*).
A1 and A2 are the faults of release 1.7 that the change mends.
The revised rule and the text around it were then reviewed by a reviewer who
had no part in it and who got the requirements, the plan and the interface
description.
The reviewer simulated the rule as the interface states it: two read streams
from every start cycle 0 to 7 and start bank 0 to 3, with and without a
one-cycle bubble in either pair, and every reachable state of the rule with
any read, write or idle offer of each pair in every cycle (653,906 states).
Both pairs always settle at one read a cycle, a start or a bubble costs a
pair at most three cycles, the longest contended wait is five cycles, no bank
gets two grants or a grant in a reserved slot, and no uncontended read or
write waits more than two cycles.
A3 to A6 are the reviewer's findings.

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 25 35

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - A1
     - Pair 1 reads banks 0 and 2 in turn from an even cycle s, and pair 0
       reads words 0x005, 0x009 and 0x00D of bank 1 from s + 4. The parity
       term applied whenever the other pair had a candidate, so 0x009 waited
       for the parity in s + 6 and s + 8 and for its own reservation in
       s + 7, and was answered 9 cycles after acceptance.
     - serious
     - The parity applies only where the other pair contends the bank, which
       takes in the other pair's grants of it in the three cycles before
       (revised by B1). The history keeps two pairs that met on a bank in
       step, so sequential reads keep one access a cycle each.
     - pipeline model (8-cycle bound for every read whose bank the other
       pair does not contend, settling of two streams, five-cycle wait);
       bench latency assertion on every such read; directed case
       ``uncontended_bank_latency``
   * - A2
     - In the first cycle after reset pair 0 asks for bank 1 and pair 1 for
       bank 0. Neither takes precedence, yet neither was granted, since the
       parity of the even cycle gives each bank to the other pair.
     - minor
     - Mended by A1: neither bank is contended, so both are granted. The
       Reset section says which candidate can delay a first request.
     - directed case ``reset_cross_banks``
   * - A3
     - Pair 0 writes word 0 in cycle 0 and both pairs read word 0 in cycle 1.
       The bank is write-spaced in cycle 1 and reserved in cycle 2, so
       neither is granted in the cycle of the meeting, as the table of
       meeting requests promised.
     - minor
     - The table gives the bank to one of them in its first cycle that is
       neither reserved nor write-spaced.
     - directed case ``meeting_cycles``
   * - A4
     - A request "accepted while its bank is free" does not say that the
       parity counts: in the Latency example pair 0's read of bank 0 waits in
       cycle 1, when no grant, reservation or spacing touches bank 0.
     - minor
     - Master ports refers to the conditions of *Bank arbitration*.
     - directed case ``parity_three_cycles``
   * - A5
     - The plan did not say how the cycle parity is made. A flop cleared to
       even when the internal reset ends in cycle m + 3 reads odd in
       m + 4, the first ready cycle, and gives bank 0 to pair 1.
     - minor
     - The plan names the parity flop and its reset value (odd).
     - directed case ``meeting_cycles`` (both pairs on bank 0 in the first
       cycle after a reset)
   * - A6
     - ``REVISION`` read 0x0000_0104 under the revised rule, whose responses
       can come two cycles earlier than release 1.7's, so software cannot
       tell the two apart.
     - minor
     - ``REVISION`` reads 0x0000_0108 from release 1.8.
     - directed case ``register_port``

Review of the bank arbitration for release 1.9
==============================================

Release 1.9 counts the other pair's grant history only while that pair has a
candidate (interface description, *Bank arbitration*).
B1 is the fault of release 1.8 that the change mends.
The revised rule and the text around it were then reviewed by a reviewer who
had no part in it and who got the requirements, the plan and the interface
description.
The reviewer simulated the rule as the interface states it: two read streams
from every start cycle 0 to 9 and start bank 0 to 3 of each pair, with and
without a one-cycle bubble in either pair (46,400 runs), and every reachable
state of the rule with any read, write or idle offer of each pair in every
cycle (731,106 states).
Both pairs always settle at one read a cycle, a start or a bubble costs a pair
at most three cycles, and the longest contended wait is five cycles.
No bank gets two grants, a grant in a reserved slot or a master grant in the
cycle after a master write, and no read waits more than two cycles when the
other pair has no candidate during its wait, or neither asks for its bank nor
was granted it in the three cycles before.
B2 to B5 are the reviewer's findings.

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 25 35

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B1
     - Pair 1 reads word 0x004 (bank 0) in an even cycle s and then stays
       idle, and pair 0 reads word 0x008 in s + 1. Pair 1's grant in s
       counted as contention although pair 1 had no candidate, so the read
       waited for the parity in s + 1 and s + 3 and for pair 1's checker
       reservation in s + 2, and was answered 9 cycles after acceptance.
     - serious
     - The history counts only while the other pair has a candidate, so the
       read is granted in s + 1 and answered after 6 cycles.
     - pipeline model (8-cycle bound, with contention marked apart from the
       arbiter's term); bench latency assertion on every read that the other
       pair does not contend; directed case ``idle_pair_latency``
   * - B2
     - The definition of contention read "it has a candidate in cycle t and
       that candidate is for bank b, or it was granted bank b in cycle t - 1,
       t - 2 or t - 3", which can be taken as release 1.8's rule. Under that
       reading the Latency example's read made in s + 1 is answered in
       s + 10, not s + 7.
     - serious
     - The definition says "either that candidate is for bank b or the other
       pair was granted bank b".
     - directed case ``idle_pair_latency``
   * - B3
     - The register table said that ``REVISION`` reads 0x0000_0108, while the
       table of releases gives 0x0000_0109 for release 1.9, so a bench built
       from the register table fails a correct block.
     - serious
     - The register table gives 0x0000_0109.
     - directed case ``register_port``
   * - B4
     - "No candidate of the other pair in its way" overstated the bound. Pair
       1 reads bank 0 in s and banks 1 to 3 in s + 1 to s + 3, and pair 0
       reads bank 0 in s + 1. Pair 1 never asks for bank 0 again, yet it
       contends bank 0 through its history, and the read is answered in
       s + 10.
     - minor
     - *Latency* and the plan name the two kinds of read exactly, and
       *Latency* gives this case as an example.
     - bench latency assertion (its contention test needs a candidate of the
       other pair); pipeline model (five-cycle wait)
   * - B5
     - The example of a contended wait held only if pair 1 kept asking, and it
       showed a wait of three cycles for the bound of five.
     - minor
     - The example is the five-cycle case: pair 1 reads bank 0 and bank 1,
       and wins bank 0 by parity for a write in cycle 3.
     - directed case ``contended_wait`` (the same case with a write of pair
       0)
