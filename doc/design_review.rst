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
     - While both pairs have a candidate, pair p may start on bank b in cycle t
       only if (t + b) mod 2 = p.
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
     - Statement corrected.
     - bench run ``reset``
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
