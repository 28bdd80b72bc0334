=======================
Celadonite-LSM plan
=======================

Celadonite-LSM is the lockstep shared memory of a flight-control processor.
Two delayed-lockstep RV32 core pairs share 32 KiB in four address-interleaved
banks, and every access arrives twice, once from each core of a pair, on four
valid/ready ports.
It is built in IHP SG13G2 at 115 MHz (8.70 ns) as a top level, ``lsm_top``,
that holds the shared logic on a central spine, and four instances of one
hardened bank partition, ``lsm_bank`` (``u_bank0`` to ``u_bank3``).
Each bank holds two 512x64 data SRAMs and two 512x16 check-bit SRAMs, so the
design places 16 SRAMs.
What the ports and registers do is specified in the interface description
(*Celadonite-LSM interfaces*); this page covers how the block does it.

Data flow
=========

A master request is arbitrated in the cycle it is accepted.
If its bank is free it goes straight to the request crossbar register, and
otherwise it waits in its port's one-entry skid buffer.
In the cycle of a master grant the arbiter reserves the same bank two cycles
later for the checker copy, which is never arbitrated.
The skew line of each pair holds each master request for two cycles and
compares it with the checker copy in the cycle the checker copy is accepted.
The verdict travels with the checker copy to the bank.
The bank queues the master copy, compares the checker copy against it in the
checker slot, and commits a write only when both compares pass.

Pipeline
--------

A read granted in cycle 0 is answered on the master port in cycle 6.

.. list-table::
   :header-rows: 1
   :widths: 8 40 20

   * - Cycle
     - Register loaded at its end
     - Where
   * - 0
     - accepted, granted and reserved; request crossbar register
     - top, west end
   * - 1
     - bank input register
     - partition, at its pins
   * - 2
     - SRAM access (master slot); queue entry written
     - partition, SRAM row
   * - 3
     - SRAM read data captured
     - partition, under the SRAM pins
   * - 4
     - SEC-DED decode and correction; bank output register
     - partition, near its pins
   * - 5
     - top response register, driving the port
     - top, west end

The checker copy follows the same stages two cycles later.
Its bank cycle 2 is the master's bank cycle 4, so the bank forms the master's
response status in the very cycle in which it compares the checker copy and
commits.
The checker's response leaves the bank two cycles after the master's.

Bank link
=========

The link between the spine and a partition carries one copy a cycle in each
direction.
A checker copy or drop marker arrives on the request link exactly two cycles
after the master copy of the same pair.

.. list-table::
   :header-rows: 1
   :widths: 22 8 70

   * - Pin
     - Width
     - Meaning
   * - ``req_valid``
     - 1
     - a copy or drop marker is on the link
   * - ``req_copy``
     - 1
     - 0 master copy, 1 checker copy or drop marker
   * - ``req_pair``
     - 1
     - the pair
   * - ``req_wen``
     - 2
     - write enables of the two halves
   * - ``req_row``
     - 10
     - row within the bank (``addr[11:2]``); bit 9 selects the SRAM pair
   * - ``req_wdata``
     - 64
     - write data
   * - ``req_verdict``
     - 2
     - checker slot: 0 copies equal, 2 refused, 3 refused at the retry limit
   * - ``req_drop``
     - 1
     - checker slot without a checker copy (lone master)
   * - ``req_inject``
     - 1
     - master copy of a full write that carries the error injection
   * - ``inject_pos0``, ``inject_pos1``
     - 7, 7
     - injection positions, copied for each bank at the grant that consumes
       the armed injection and held until the next such grant to that bank
   * - ``rsp_valid``
     - 1
     - a response is on the link
   * - ``rsp_copy``, ``rsp_pair``
     - 1, 1
     - whose response it is
   * - ``rsp_status``
     - 2
     - status as at the port
   * - ``rsp_rdata``
     - 64
     - read data
   * - ``clk``, ``rst_n``
     - 1, 1
     - clock and the top's synchronized reset
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - 1, 4, 4
     - scan shift enable and four chains

That is 83 request bits, 14 injection bits and 69 response bits, 166 in all,
besides clock, reset and scan.

Bank partition
==============

Slots
-----

A bank executes at most one access a cycle, in the slot that the arbiter gave
it (bank cycle 2 of the copy on the link).

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Slot
     - SRAM access and response
   * - master, read
     - read the row; respond two cycles later with the decoded word
   * - master, full write
     - no access; queue the copy
   * - master, half write
     - read the old word, which the checker slot merges
   * - checker, read
     - read the row again; respond two cycles later
   * - checker, full write
     - write data and check bits if the verdict is 0 and the bank compare passes
   * - checker, half write
     - write the enabled half and its check bits; rewrite the other half
       corrected, or leave it through the bit mask when it is uncorrectable
   * - drop marker
     - no access; discard the queued master copy

The master response status is, in order of precedence: the verdict (2 or 3),
the bank compare (3 on a mismatch), then the SEC-DED result of the master read
(reads) or of the other half (half writes).

Request queues
--------------

Each bank has a request queue for each pair, held in three copies and
majority-voted, pointers included.
An entry holds a master copy from its slot until its checker copy has compared
and executed, which is exactly two slots.
A pair can have master grants to one bank in cycles g and g + 1 only (g + 2 and
g + 3 are then reserved), so at most two entries of a pair are ever live, and
the depth ``DEPTH`` is 2.
Each copy sits in a module of its own that synthesis and layout must keep, so
that an upset in one flop is outvoted.

SEC-DED
-------

Each 32-bit half has its own (39,32) Hsiao code with seven check bits.
The check-bit SRAM holds the low half's bits in ``[6:0]`` and the high half's in
``[13:7]``; ``[15:14]`` are never written (bit mask low) and never read.
Row bit 9 selects the SRAM pair, and only that pair is enabled.

Reset in the partition
----------------------

Every register of the partition is reset synchronously from its ``rst_n`` pin.
That pin is driven at the top by a register after the reset synchronizer, so
the partition's reset is asserted and released on clock edges.
The SRAM controls therefore change only at clock edges, and an access that is
under way when reset is asserted completes whole.
Note that the partition must not see the top's asynchronously asserted reset
directly.
The top's crossbar registers clear in the middle of a cycle, and at the next
edge a bank input register could capture a half-cleared copy, for example a
checker copy whose verdict already reads 0.
With the extra register the partition is already in reset at that edge, so the
half-cleared link is never captured.

Top level
=========

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Unit
     - What it does
   * - port front end (x4)
     - one-entry skid buffer with registered ``ready`` (master), checker entry
       held until its reserved slot (checker), response register
   * - skew line (x2)
     - holds master requests two cycles, compares, gives the verdict
   * - bank arbiter
     - grants, reservations, write spacing, pair parity
   * - request and response crossbars
     - route copies to banks and responses to ports
   * - retry controller (x2)
     - refusal windows, reissue detection, refusal count, ``pair_fault``
   * - register port
     - registers of the interface description
   * - reset synchronizer, clock gate
     - wrappers around the synchronizer flops and the kit's clock gate

Skid buffer depth
-----------------

``req_ready`` is high only when the skid buffer will be empty in that cycle.
One entry is then enough, and a request of a pair alone waits at most two
cycles (write spacing, then a reservation), which bounds the read latency at 8.
It also leaves the response slot of an idle master cycle free for a lone
checker copy two cycles later.

Clock, reset and scan
=====================

The only clock is ``clk``, 8.70 ns in mode ``func`` and 40 ns in mode
``shift``.
Setup uncertainty is 0.26 ns and hold uncertainty 0.05 ns in both modes.
``rst_n`` is asserted asynchronously and released through a two-flop
synchronizer at the top, whose output is held released while ``scan_en`` is
high.
One more register after the synchronizer drives the partitions' ``rst_n`` pins,
so a partition enters and leaves reset one cycle after the top's registers.
Every flop is a scan flop.
Every register with a load enable is clocked through the clock gate wrapper,
whose test enable is ``scan_en``.
A partition has four chains, and the top joins them and its own flops into
eight chains.
