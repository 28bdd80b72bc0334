=========================
Celadonite-LSM interfaces
=========================

Celadonite-LSM is the shared memory of two delayed-lockstep RV32 core pairs.
It holds 32 KiB as 4,096 words of 64 bits in four banks, interleaved on the low
word-address bits, and every 32-bit half is protected by SEC-DED.
Each pair drives two request ports, one from its master core and one from its
checker core, which runs exactly two cycles behind the master.
The block compares the two copies of every access before anything is written,
refuses both copies when they differ, and raises a fault for a pair that keeps
failing.

This page describes what is seen at the ports and registers of ``lsm_top``.
It is written so that a testbench can predict every response, its data, its
status and its cycle.

Conventions
===========

All ports are synchronous to the rising edge of ``clk``.
"Cycle t" is the clock period that ends with rising edge t.
A request is *accepted* in cycle t when ``req_valid`` and ``req_ready`` are
both high in that cycle.
Cycle numbers in the examples count from an arbitrary origin.

Ports
=====

Each core port has one of the prefixes ``p0m_``, ``p0c_``, ``p1m_`` and
``p1c_`` (pair 0 master, pair 0 checker, pair 1 master, pair 1 checker).

.. list-table::
   :header-rows: 1
   :widths: 26 6 7 61

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``pXX_req_valid``
     - in
     - 1
     - request valid; a core holds its request and ``valid`` until accepted
   * - ``pXX_req_ready``
     - out
     - 1
     - request ready, driven from a register
   * - ``pXX_req_addr``
     - in
     - 12
     - word address; bank is ``addr[1:0]``, row is ``addr[11:2]``
   * - ``pXX_req_wdata``
     - in
     - 64
     - write data
   * - ``pXX_req_wen``
     - in
     - 2
     - write enable of each 32-bit half (bit 0 for ``wdata[31:0]``); ``2'b00`` is a read
   * - ``pXX_rsp_valid``
     - out
     - 1
     - one response for every accepted request, in order, for one cycle
   * - ``pXX_rsp_rdata``
     - out
     - 64
     - read data; zero for writes, for refusals and while ``rsp_valid`` is low
   * - ``pXX_rsp_status``
     - out
     - 2
     - 0 OK, 1 OK with a corrected error, 2 refused (reissue), 3 fault; zero while ``rsp_valid`` is low
   * - ``pair_fault``
     - out
     - 2
     - one sticky bit for each pair (bit p for pair p)
   * - ``reg_req``, ``reg_we``
     - in
     - 1, 1
     - register request and write enable
   * - ``reg_addr``, ``reg_wdata``
     - in
     - 8, 32
     - register byte address and write data
   * - ``reg_ack``, ``reg_rdata``
     - out
     - 1, 32
     - register acknowledge and read data
   * - ``clk``
     - in
     - 1
     - the only clock, 115 MHz
   * - ``rst_n``
     - in
     - 1
     - active-low reset, asserted asynchronously
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 8, 8
     - scan shift enable and eight scan chains

Every output is driven from a register.
There is no combinational path from an input to an output.

Requests and responses
======================

Master ports
------------

A master port accepts at most one request a cycle.
Its ``req_ready`` is high in a cycle when no earlier request of the port is
still waiting for its bank.
A request is granted in the cycle in which it is accepted when it meets the
conditions of *Bank arbitration*.
Otherwise it waits, ``req_ready`` is low from the next cycle on, and it is
granted in a later cycle.

The master response of a request that is granted in cycle g is on the port in
cycle g + 6.
Responses leave in the order in which the requests were accepted.

Checker ports
-------------

The checker port of a pair mirrors its master port two cycles later.
``pXc_req_ready`` in cycle t equals ``pXm_req_ready`` in cycle t - 2.
A checker request accepted in cycle t is the checker copy of the master request
accepted in cycle t - 2.
Its response is on the checker port exactly two cycles after the master
response of that request, so the checker core sees what its master saw.

Bank arbitration
----------------

In every cycle each pair has at most one *candidate*: its waiting request, or
else the request that its master port accepts in that cycle.
A master grant in cycle g to bank b reserves bank b in cycle g + 2 for the
checker copy.
The other pair *contends* bank b in cycle t when it has a candidate in cycle t
and either that candidate is for bank b or the other pair was granted bank b in
cycle t - 1, t - 2 or t - 3.
The candidate of pair p for bank b is granted in cycle t when all of these hold:

- bank b is not reserved in cycle t;
- no master copy of a write (``wen`` other than ``2'b00``) was granted to bank b
  in cycle t - 1;
- if the other pair contends bank b in cycle t, then (t + b) mod 2 = p.

Cycle parity counts from reset: the first cycle in which ``req_ready`` is high
after reset is even.
Two candidates for one bank both see it contended, and the parity rule grants
at most one of them, so no further tie break is needed.
The three cycles of history keep two pairs that meet on a bank in step after
their candidates part: a pair whose bank the other pair has just used, and so
has reserved for its checker copy, waits for its own parity instead of taking
the next free cycle and meeting the other pair's reservation again.
The history counts only while the other pair has a candidate, so a pair that
the other pair has left idle takes the bank in the first cycle in which it is
neither reserved nor write-spaced.

Latency
-------

Latency is counted from acceptance.
A read whose bank the other pair contends in no cycle from its acceptance to
its grant is granted at most two cycles after it is accepted, so its master
response comes 6 to 8 cycles after acceptance.
This takes in a read during whose wait the other pair has no candidate at all,
and a read of a bank that the other pair neither asks for during the wait nor
was granted in the three cycles before its acceptance.
Only write spacing and the reservation of the bank for a checker copy, of
either pair, can delay it.
For example, pair 1 reads bank 0 in an even cycle s and then stays idle.
A read of bank 0 that pair 0 makes in cycle s + 1 is granted at once and
answered in cycle s + 7.
Made in cycle s + 2 instead, it waits one cycle for the reservation of pair 1's
checker copy and is answered in cycle s + 9.
If pair 1 instead goes on to read banks 1, 2 and 3 in cycles s + 1 to s + 3,
it contends bank 0 from cycle s + 1 to s + 3, so pair 0's read made in cycle
s + 1 is granted in cycle s + 4 and answered in cycle s + 10.
A pair alone on sequential reads (``addr`` stepping by one every cycle) is never
blocked, so it completes one access a cycle, and so does each of two pairs once
each has found its parity.
Finding the parity can cost a pair up to three cycles.
A request whose bank the other pair contends can wait up to five cycles, so its
master response comes at most 11 cycles after acceptance.
For example, pair 1 reads bank 0 in cycle 0 and bank 1 in cycle 1, and pair 0
reads bank 0 in cycle 1 and fails the parity rule there.
It meets pair 1's reservation in cycle 2, pair 1 writes bank 0 in cycle 3 and
wins it by parity, and write spacing and the reservation hold bank 0 in cycles
4 and 5.
Pair 0's read is granted in cycle 6 and answered in cycle 12, 11 cycles after
acceptance.

Example (pair 0 alone, bank 0 throughout):

===== ================== ============================ ===========================
cycle master port        arbiter                      response
===== ================== ============================ ===========================
0     W1 accepted        W1 granted, bank 0 reserved
                         for cycle 2
1     W2 accepted        W2 waits (write spacing)
2     R valid, not ready W2 waits (reserved)
3     R valid, not ready W2 granted
4     R accepted         R waits (write spacing)
5                        R waits (reserved)
6                        R granted                     W1 master response
9                                                      W2 master response
12                                                     R master response (8 after
                                                       its acceptance)
===== ================== ============================ ===========================

Response contents
-----------------

.. list-table::
   :header-rows: 1
   :widths: 30 22 48

   * - Request and outcome
     - ``rsp_status``
     - ``rsp_rdata``
   * - read, both halves clean
     - 0
     - the stored word
   * - read, a single error in one or both halves
     - 1
     - the corrected word
   * - read, an uncorrectable error in a half
     - 3
     - the word as read, uncorrected
   * - full write (``wen = 2'b11``)
     - 0
     - zero
   * - half write, other half clean
     - 0
     - zero
   * - half write, single error in the other half
     - 1 (the other half is corrected in memory)
     - zero
   * - half write, uncorrectable other half
     - 3 (only the enabled half and its check bits are written)
     - zero
   * - refused
     - 2, or 3 at the retry limit
     - zero

The checker response of a read comes from a second, independent read of the
same word, so its status can differ from the master's only if a bit was upset
in between.
The checker response of a write always equals the master's.

Writes and ordering
-------------------

A write commits in the cycle of its checker copy's reserved slot, two cycles
after its master grant, and only when both copies compared equal.
After a write's master grant, its bank grants no master copy in the next cycle,
and the cycle after that is the checker's slot.
So a read of one pair that is granted after a write of either pair to the same
word returns the new data, and one granted before it returns the old data.
Both copies of every read see the same memory state.

Cases where requests meet:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - both pairs on one word (one bank) in one cycle
     - the bank goes to one of them, by the parity rule, in the first cycle in
       which it is neither reserved nor write-spaced, and to the other later;
       the order of grant is the order in memory
   * - read after write, one pair
     - the read returns the new data
   * - read after write, two pairs
     - a read granted after the write's grant returns the new data; the pairs
       are not synchronized, so which of two accesses of different pairs is
       granted first is free unless the software orders them
   * - two half writes to the two halves of one word
     - both land; the second reads the word after the first committed
   * - write then write to one word, one pair
     - they commit in order; a refusal of the first also refuses the second
       (refusal window)

Reset does not clear the memory.
Software must write every word with a full write before reading it.

Refusals and reissue
====================

Compare and refusal
-------------------

When the checker copy is accepted, it is compared with the master copy of two
cycles earlier, every field and ``valid`` included.
That cycle is the *refusal cycle* of the request: the cycle in which the checker
copy is accepted, or for a lone master the cycle two cycles after its
acceptance.
On a mismatch both copies are refused.
Neither copy is written, and both responses have status 2 (or 3, see below) at
their normal cycles.

Copies that exist alone
-----------------------

- *Lone master*: the master accepts a request in cycle t and the checker port
  accepts none in cycle t + 2 (its ``ready`` is high then).
  The master response is refused at its normal cycle.
  The checker port gets no response for it.
- *Lone checker*: the checker port accepts a request in cycle t and the master
  port accepted none in cycle t - 2.
  The checker copy takes no bank slot.
  Its response has status 2 (or 3) in cycle t + 6.
  The master port gets no response for it.

Either case counts as one refusal.
A lone checker copy accepted while a window is open is in the window, up to
and including the cycle before the refusal cycle of the reissue.
A window member that mismatches, or is a lone master, is refused as a member:
it is not counted and opens no window of its own.

Refusal window
--------------

A refused master request R opens a *refusal window* for its pair.
Let r be the cycle in which the refused master response of R is on the port.
Every younger master request of the pair is also refused with status 2 and
never commits, if it was

- accepted before or in cycle r, or
- waiting with ``req_valid`` high (not yet accepted) in cycle r; this is the
  first request accepted after r.

The next request accepted after those is the *reissue*, and it closes the
window.
The pair must make its next request after a refusal the reissue of R, and then
reissue every request that was refused in the window, in order.
A lone checker copy does not open a window.

Example (pair 0 alone, all granted on acceptance):

===== ===================================== ================================
cycle master port                           outcome
===== ===================================== ================================
0     A accepted, mismatches at cycle 2     refused, opens the window
1-5   B to F accepted                       refused, in the window
6     A's status 2 is on the port; G valid
      and ready, accepted                   G refused, in the window
7     the core now reissues A: accepted     the reissue, closes the window
===== ===================================== ================================

If G had been waiting in cycle 6 with ``req_ready`` low, G would be the first
request accepted after cycle 6, it would be refused, and the next one would be
the reissue.

Retry limit and fault
---------------------

The retry controller of each pair holds a refusal count.
Every refusal outside a window adds one, the refusal of the original request,
of a reissue and of a lone copy alike.
Refusals inside a window neither add to the count nor clear it.
When the count after an increment is at least the retry limit (register
``RETRY_LIMIT``, where 0 acts as 1), both copies answer status 3 instead of 2,
``pair_fault`` of the pair is set from the next cycle on, and its fault counter
increments.
A request outside a window whose copies compare equal clears the count, and in
practice this is the reissue.
The count and the counters saturate.
The count, ``pair_fault``, the fault counter and ``LAST_MISMATCH`` change at the
end of the refusal cycle, so ``pair_fault`` is high from the next cycle on.
The window closes in the refusal cycle of the reissue, and an event of the pair
in a later cycle sees the window as the reissue left it.
When both pairs count a refusal in one cycle, ``LAST_MISMATCH`` keeps pair 1.
A ``PAIR_FAULT`` write in a pair's refusal cycle clears its count first, and
the refusal then counts from 0.

With the reset limit of 3, a request whose every attempt mismatches is answered
2, 2 and then 3: the original and the first reissue are refused, and the second
reissue raises the fault.
A status-3 refusal opens a window like a status-2 refusal.
Status 3 is final and is never retried by the block.
After a status 3, the pair presents no new request until every outstanding
response is in, and then reissues, in order, from the oldest request answered
with status 2.
The window of a status-3 refusal closes by the same rule as any other, so the
next request accepted after it is compared and counted as a reissue, whatever
the pair sends.
``pair_fault`` stays set until it is cleared through the register port or by
reset.

A bank also compares the checker copy with its own voted master copy before it
commits, in every field (row, ``wen`` and all of ``wdata``), as the skew line
does.
A mismatch that only the bank sees shows an internal fault.
Both copies answer status 3, nothing is written, and no window opens, because
the result comes too late to stop younger requests.
It changes no register and does not set ``pair_fault``.

Register port
=============

The register port takes one request in every cycle in which ``reg_req`` is high.
A request in cycle t is carried out in cycle t + 1 and acknowledged by
``reg_ack`` high for one cycle in cycle t + 2, with the read data in
``reg_rdata`` (zero for writes and while ``reg_ack`` is low).
Requests may be back to back, and a read sees every write requested before it.
Addresses not in the table read as zero and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 10 20 14 56

   * - Address
     - Register
     - Access
     - Fields
   * - 0x00
     - ``RETRY_LIMIT``
     - read/write
     - ``[3:0]`` retry limit, reset value 3; 0 acts as 1
   * - 0x04
     - ``PAIR_FAULT``
     - read, write 1 to clear
     - ``[1:0]`` the ``pair_fault`` bits; writing 1 to a bit clears it and
       that pair's refusal count, whether or not the bit was set
   * - 0x08
     - ``FAULT_COUNT``
     - read, write clears
     - ``[15:0]`` pair 0, ``[31:16]`` pair 1; retry-limit faults, saturating
   * - 0x0C
     - ``LAST_MISMATCH``
     - read
     - ``[11:0]`` address, ``[12]`` pair, ``[31]`` valid; updated at every
       counted refusal with the master's address (the checker's for a lone
       checker)
   * - 0x10
     - ``CORRECTION_COUNT``
     - read, write clears
     - ``[15:0]`` master responses with status 1, saturating; it increments
       at the end of the cycle before such a response is on the port
   * - 0x14
     - ``ERROR_INJECT``
     - read/write
     - ``[1:0]`` bank, ``[8:2]`` position 0, ``[15:9]`` position 1, ``[16]``
       armed; reset value has both positions at 127
   * - 0x18
     - ``REVISION``
     - read
     - ``[15:8]`` major and ``[7:0]`` minor number of the release that last
       changed the block's function, ``[31:16]`` zero; reads 0x0000_0109,
       and writes are ignored

Fields without a stated reset value reset to zero, and bits outside the fields
read zero.
So ``ERROR_INJECT`` reads 0x0000_FFFC after reset and ``LAST_MISMATCH`` reads
zero.

``REVISION`` gives the logic revision, not the release.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Release
     - ``REVISION``
   * - 1.0 to 1.3
     - zero, as at any address not in the table
   * - 1.4
     - 0x0000_0104, added by a functional ECO
   * - 1.5 to 1.7
     - 0x0000_0104, built from tie cells
   * - 1.8
     - 0x0000_0108, bank arbitration changed (parity only on contended banks)
   * - 1.9
     - 0x0000_0109, bank arbitration changed (grant history counts only while
       the other pair has a candidate)

A release that changes only the layout or the timing views keeps the value of
the release before it, and the hand-off manifest names the release.
Releases 1.5 to 1.7 have the function of release 1.4, so their value is
unchanged.

From release 1.5 on, each of bits 15:0 is driven by a tie cell of its own
(``sg13g2_tiehi`` for a 1, ``sg13g2_tielo`` for a 0), and the cell of the
opposite value stands beside it with its output left open.
A later release can therefore set a new value by metal alone, moving a bit's
wire from one cell to the other, which changes a few microns of Metal1 and
Metal2.
Bits 31:16 have no tie cells and stay zero.
Addresses 0x19 to 0x1B read zero, as do the other addresses between the
registers.

A write carried out in the same cycle as a hardware update of the same
register is applied first, and the hardware update after it, except that a
write to ``ERROR_INJECT`` carried out in the cycle of a grant that consumes the
armed injection leaves the register as written.
So a fault bit that is set in the cycle of a write that clears it stays set,
and a counter cleared in the cycle of an increment reads 1.
A register read carried out in cycle x returns the state after the end of cycle
x - 1.
A retry limit written by a request in cycle t applies to refusal cycles from
t + 2 on.

Error injection
---------------

While ``ERROR_INJECT`` is armed, the next full write whose master copy is
granted to the named bank stores its codeword with the bits at the two
positions inverted, and the armed bit clears at that grant.
The positions are those in the register at that grant, and a later change of
the register does not affect that write.
An injection armed by a request in cycle t applies to grants from cycle t + 2
on.
If that write is refused, the injection is lost with it.
A position indexes the stored 80-bit word: 0 to 63 are data bits, 64 to 70 the
check bits of the low half, 71 to 77 those of the high half, and 78 and above
invert nothing that is read.
Two equal positions cancel.
So one position in a half gives a single error there (status 1 on reads), and
two positions in one half give an uncorrectable error (status 3).

Reset
=====

``rst_n`` is asserted asynchronously and must stay low for at least three clock
cycles.
It is released through a two-flop synchronizer.
When ``rst_n`` rises in cycle m at least 1 ns before its closing edge,
``req_ready`` of both master ports is first high in cycle m + 4.
A release closer to an edge can take one cycle more.
While reset is asserted, no port accepts a request, no response is sent,
``reg_ack`` stays low and ``pair_fault`` is low.

A reset of the block alone drops every request in flight without a response.
The pairs must therefore be reset with the block, or discard their outstanding
requests.
Memory keeps its contents.
When ``rst_n`` falls in cycle k, a write whose checker copy was accepted and
compared equal before cycle k lands whole, in data and check bits, as it would
without the reset, and no other write lands, because the SRAM controls are
held by registers that take a synchronously asserted copy of the reset.
The registers return to their reset values, so the retry limit is 3 again, the
counters are zero and error injection is disarmed.

A request made in the first cycle in which ``req_ready`` is high after reset is
accepted at once.
It is granted at once unless the other pair's candidate in that cycle is for
the same bank and the parity rule gives the bank to the other pair, because no
grant of the other pair comes before it.
The register port takes requests from the cycle before that one.

Scan
====

``scan_en`` high shifts the eight chains from ``scan_in`` to ``scan_out``.
While ``scan_en`` is high the internal reset is held released.
In functional operation ``scan_en`` must be low.
