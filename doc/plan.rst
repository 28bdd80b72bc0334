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
     - checker slot: 0 copies equal, 2 refused, 3 refused at the retry limit;
       ignored with a master copy
   * - ``req_drop``
     - 1
     - checker slot without a checker copy (lone master); ignored with a
       master copy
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
     - read data; zero for writes, for refused copies and while ``rsp_valid``
       is low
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
     - no access and no response; discard the queued master copy

The master response status is, in order of precedence: the verdict (2 or 3),
the bank compare (3 on a mismatch), then the SEC-DED result of the master read
(reads) or of the other half (half writes).
The bank compare checks the checker copy against the voted master copy in every
field (row, ``wen`` and all of ``wdata``), as the skew line does.

Request queues
--------------

Each bank has a request queue for each pair, held in three copies and
majority-voted, pointers included.
An entry holds a master copy from its slot until its checker copy has compared
and executed, which is exactly two slots.
A pair can have master grants to one bank in cycles g and g + 1 only (g + 2 and
g + 3 are then reserved), so at most two entries of a pair are ever live.
The depth ``DEPTH`` is 6 (see *Queue depth*).
A pointer is an entry index that wraps at ``DEPTH`` and a lap bit that flips
at the wrap, so a queue is empty when both pointers are equal and full when
only their lap bits differ.
Pushes and pops advance the pointers in turn, so every entry of every copy is
written and read in ordinary traffic.
Each copy sits in a module of its own that synthesis and layout must keep, so
that an upset in one flop is outvoted.

SEC-DED
-------

Each 32-bit half has its own (39,32) Hsiao code with seven check bits.
The check-bit SRAM holds the low half's bits in ``[6:0]`` and the high half's in
``[13:7]``; ``[15:14]`` are never written (bit mask low) and never read.
Row bit 9 selects the SRAM pair, and only that pair is enabled.

Reset
-----

``rst_n`` is asserted asynchronously and released through a two-flop
synchronizer at the top.
Only the registers that drive the block's output ports are cleared
asynchronously by the synchronizer's output, so that no port accepts a request
or sends a response from the moment reset is asserted.
No logic inside the block reads these output registers.

One register after the synchronizer gives the internal reset, and every other
register of the top, the link registers and every register of the partitions
take it as a synchronous reset.
The partitions get it on their ``rst_n`` pins, and it is a timed net.
The partition takes a copy on the link in the first cycle in which its
``rst_n`` is high.
So all internal state, the link and the SRAM controls change only at clock
edges, and an SRAM access that is under way when reset is asserted completes
whole.

Note that no register whose output reaches the link may be cleared in the
middle of a cycle.
If it were, then at the next edge a link register could load a half-cleared
copy, for example a refused checker copy whose verdict already reads 0, and
whether the partition was in reset one edge later would depend on which of two
asynchronous paths was faster.
With a synchronous internal reset the top, the link and the partitions all
enter reset at the same edge, and the copy that the partition captured one
edge earlier is whole.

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
     - grants, reservations, write spacing, pair parity on the banks that the
       other pair contends; the parity flop toggles every cycle and resets to
       odd, so the first cycle with ``req_ready`` high, one cycle after the
       internal reset is released, is even
   * - request and response crossbars
     - route copies to banks and responses to ports
   * - retry controller (x2)
     - refusal windows, reissue detection, refusal count, ``pair_fault``
   * - register port
     - registers of the interface description, ``REVISION`` among them from
       release 1.4
   * - reset synchronizer, clock gate, tie pair
     - wrappers around the synchronizer flops, the kit's clock gate and a
       pair of the kit's tie cells

Skid buffer depth
-----------------

``req_ready`` is high only when the skid buffer will be empty in that cycle.
One entry is then enough, and a read whose bank the other pair does not contend
waits at most two cycles (write spacing, then a reservation), which bounds the
read latency at 8.
It also leaves the response slot of an idle master cycle free for a lone
checker copy two cycles later.

Timing
======

SRAM clock advance
------------------

At the slow corner the SRAM inputs need 1.03 to 1.38 ns of hold, and a scan
flop's clock-to-output delay is about 0.39 ns (``sg13g2_sdfrbpq_1``), so an
SRAM clocked with its flops misses hold by up to 1.03 ns on every input pin.
We clock the SRAMs about 1.0 ns ahead of the partition's flops.
In the layout of release 1.3 they lead by 0.92 ns at the slow corner and by
0.37 ns at the fast one (the partition's final layout log).
The read path can afford this, because at the slow corner the read data leaves
the SRAM 6.4 to 6.7 ns after its clock and the capture flops have the rest of
the cycle.
The cost is on the SRAM inputs, whose setup slack drops by the same lead.
The SRAM pins differ in their setup at the slow corner: over the kit's tables
the data and mask pins have a negative setup (-0.31 to -1.10 ns) and the
address pins one of -0.07 to -1.27 ns, while ``A_MEN`` and ``A_WEN`` need
up to 0.97 ns (-0.22 ns at the sharpest slew).
So at the slow corner the access-stage logic has about 7.0 ns to the data and
mask pins and about 6.0 ns to the enables, after clock-to-output, derate and
uncertainty, and before the data pins' negative setup.
In release 1.3's sign-off the SRAM inputs keep at least 0.46 ns of setup
slack at the slow corner (``A_DIN``; ``A_MEN`` 0.67 ns, ``A_WEN`` 0.71 ns)
and at least 0.44 ns of hold slack at the fast corner (``A_DIN``; 1.14 ns at
the slow corner).
The longest of these paths is the half-write merge: capture flop, syndrome,
correction, merge, encode and injection into ``A_DIN`` and ``A_BM``.
Its logic must therefore sit near the channel mouth, and its slack is watched
at every placement.

Boundary budget
---------------

A boundary path runs from a top register through the spine to a partition
register, or back, and each side registers its end near the pins.
Of the 8.70 ns period the top gets 5.0 ns and the partition 3.0 ns, and the
remaining 0.70 ns is kept as reserve.
Each level's own timing charges the 0.26 ns setup uncertainty to its share,
which leaves 4.74 ns to the top and 2.74 ns to the partition.
Flat timing charges it once to the whole path, so the reserve there is
0.96 ns.
The reserve pays for the 5% derate on two clock paths that share little of the
tree: with about 4 ns of insertion delay on each side, late and early derate
differ by 0.05 x 4 + 0.05 x 4, which is 0.40 ns.
In the partition's constraints the budget is 8.70 - 3.0 = 5.7 ns of input and
output delay, which one budget file gives to all four instances.
Every port delay of either level counts from the mean clock arrival at that
level's registers, not from its clock pin, so the partition's own insertion
delay is not charged to its 3.0 ns.
For example, a partition output must leave its register and reach its pin
within 3.0 ns less uncertainty after the partition's flops are clocked.
The top sees the partition through its timing views.
Its layout is built on the views as the layout tool writes them, and its
sign-off reads them after each arc is moved to bound the routed partition
at every port (integration notes, *View accuracy*).
The budgets were set once more from flat timing of the routed design of
release 1.0, and the budget file keeps both sets and the flat slacks that
moved them.
That was the one rebudget, so a later layout of the top must meet the budget
file as it stands, and a flat-timing failure is fixed in the top's layout.

The budgets bound setup only.
Hold across the boundary rests on the clock balance (see *Clock tree of the
top*).
The partitions' flops are clocked within 0.1 ns of the top's at the slow
corner, the top repairs its hold with a 0.1 ns margin against the partition's
timing views, and flat timing reads the hold of every boundary path at the
fast corner in all four contexts.

Sizes
=====

The first synthesis of each level gives these counts (slow corner, scan flops
not yet swapped in, which leaves the count unchanged).

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 30

   * - Netlist
     - Cells
     - Flops
     - Note
   * - ``lsm_bank``, ``DEPTH`` 2
     - 4,764
     - 1,210
     - the depth of the first freeze
   * - ``lsm_bank``, ``DEPTH`` 4 (trial only)
     - 6,786
     - 2,146
     -
   * - ``lsm_bank``, ``DEPTH`` 6
     - 8,439
     - 3,082
     - the design's depth
   * - ``lsm_top`` alone
     - 5,042
     - 1,373
     - the partitions counted apart

At ``DEPTH`` 6 the three copies of the queues are 2,820 of the partition's
3,082 flops (two pairs, three copies of six 77-bit entries and two 4-bit
pointers), and the voters and the SEC-DED merge most of the rest of its logic.
At the top the request crossbar is about half of the cells.
The first estimates (16,000 cells a partition and 11,000 at the top, about
75,000 placed) were about three times the measured size at ``DEPTH`` 2.
With ``DEPTH`` 6 the planned size is corrected to about 12,400 placed cells a
partition (scan, clock tree, repair buffers and port diodes in, fill out) and
about 9,900 at the top, or about 59,500 placed cells and 16 SRAMs in all.
The figures of the placed design are in the README.
No logic is added beyond the specification's own depth parameter.

Queue depth
-----------

A master grant to a bank in cycle g reserves the bank in cycle g + 2, and a
write also blocks a master grant in g + 1.
So a pair gets master grants to one bank in at most two consecutive cycles, g
and g + 1, and the next one no earlier than g + 4.
An entry lives from its master slot to its checker slot, two cycles, so the
entries of g and g + 1 are both live in cycle g + 3, and the entry of g is gone
before the one of g + 4 arrives.
At most two entries of a pair are ever live.
An assertion in the partition checks this in every bench run.

The requirements plan four entries and accept two to six after the trial
synthesis.
The trial measured the partition at about a third of its estimate (4,764 cells
at ``DEPTH`` 2 and 6,786 at 4, against about 16,000), so the depth is set to
the value of the accepted range that comes nearest the estimate, 6.
Because the pointers wrap at the depth, the entries rotate, and each of the six
entries of every copy holds a request in turn, so no entry is idle logic.
A deeper queue changes no schedule: the occupancy bound of two stays, and the
bench checks that both pointers of every queue pass the last entry.

Model check
===========

Two Murphi models, run by ``make model`` with rumur outside CI, explore every
state of the port protocol and of the bank pipeline.
The message model has one pair in full, with up to three requests in flight and
any compare free to fail, against a second pair that sends any reads and
writes, on two banks with one address each.
It checks the order of answers, that a refused write never lands, that stores
to one address land in program order across a refusal and its window, and that
the third counted refusal answers status 3 and no earlier one does.
The pipeline model runs all four banks cycle by cycle with up to three requests
of each pair in flight, and two read streams from every start bank and cycle.
It checks bank slots, queue depth, that no write lands between the two reads of
a read or inside a read-modify-write, the 8-cycle latency of every read whose
bank the other pair does not contend, the five-cycle wait of a contended
request, and the settling of two streams, which takes a pair at most three
cycles.
The latency check marks a read only in a cycle in which the other pair has a
candidate, so it covers a read during whose wait the other pair has no
candidate as well as a read of a bank that the other pair neither asks for
during the wait nor was granted in the three cycles before its acceptance.
The message model explores 3,732,848 states in 45 s and the pipeline model
3,330,740 in 143 s, each on eight threads.
The pipeline model fails when the arbiter's grant history is left out or cut
to two cycles (a stream loses more than three cycles to find its parity), and
when the history counts while the other pair has no candidate (a read answered
after 9 cycles).

Writing the models settled three points, which the interface description now
states.
A request that the other pair contends can wait five cycles for its bank, so
its master response comes 11 cycles after acceptance.
A lone checker copy accepted before the refusal cycle of the reissue is in the
window.
A window member that mismatches, or is a lone master, opens no window of its
own and is not counted.
Each counterexample is a directed case of the testbench.
The models leave out data values, SEC-DED, error injection, the register port,
reset and faults of the second pair, and the pipeline model folds full writes
into half writes and drop markers into refusals.
The pipeline model holds two queue entries a pair, the bound it proves, so the
RTL's deeper queue changes nothing that it checks.

Workload run
============

The testbench's workload run (``+test=workload``) keeps both pairs busy on
long streams of one kind of access, and the power check of sign-off takes its
activity from this run.
Pair 0 works on words 0 to 1,099 and pair 1 on words 2,048 to 3,147, and the
run goes through three sustained phases in this order:

.. list-table::
   :header-rows: 1
   :widths: 16 50 34

   * - Phase
     - Requests of each pair
     - Window (``FIGURE`` lines, in ns)
   * - full writes
     - 1,100 full writes that fill its words
     - ``full_write_start_ns``, ``full_write_end_ns``
   * - reads
     - 1,100 sequential reads of its words
     - ``read_start_ns``, ``read_end_ns``
   * - half writes
     - 1,100 half writes that alternate between the low and the high half
       (``wen`` of ``2'b01`` and ``2'b10``), with random bits in the disabled
       half of ``wdata``
     - ``half_write_start_ns``, ``half_write_end_ns``

After the half writes each pair reads back the other pair's words, and the
bench checks each word against its predictor and against the value that the
test works out from the fill and the half write.
A window covers only cycles in which both pairs are in full flow.
It opens with the later of the two pairs' first master responses of the phase
and closes with the earlier of their last acceptances, so the pipeline's fill
and drain stay outside.
The read window is the one over which ``pair_reads_per_cycle`` is counted,
1,024 cycles from 40 cycles after the reads are queued, and the bench checks
that it lies inside the reads' full flow.
A window shorter than 1,000 cycles fails the run.
Times are those of the falling clock edge at which the bench handles a cycle,
so at 8.70 ns cycle 24 is at 208.8 ns.

A pair completes about two writes in three cycles, because a write blocks the
next master grant to its bank, so each write phase is longer than the reads.
At 8.70 ns the run prints these windows:

.. list-table::
   :header-rows: 1
   :widths: 25 35 20 20

   * - Phase
     - Cycles
     - Start (ns)
     - End (ns)
   * - full writes
     - 24 to 1,662 (1,638)
     - 208.8
     - 14,459.4
   * - reads
     - 1,717 to 2,741 (1,024)
     - 14,937.9
     - 23,846.7
   * - half writes
     - 2,800 to 4,438 (1,638)
     - 24,360.0
     - 38,610.6

To measure power over one phase, the power section of the sign-off
configuration names its two figures as ``from_ns`` and ``to_ns``.

RTL freeze
==========

The RTL was first frozen at commit ee82c31 with ``DEPTH`` 2.
The queue depth then moved to 6 (see *Queue depth*), and the RTL is frozen
again at commit ea676cc.
From there on an RTL change needs a reason from a report, a review or a failing
test, and the coverage check runs in CI with the other function checks.
The partition outline is fixed from the frozen netlist (8,439 cells, 248,377
um2 with scan flops) at 52%: the core is 1,568.16 x 786.24 um and the
partition 1,583.52 x 801.36 um.
The top's die followed from it, 3,387.36 x 2,222.64 um, with about 100 um
spare on each side.
Release 1.1 leaves the partition as it is and cuts the top's die to
3,201.60 x 1,901.34 um (see *Die and spine*).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Outline
     - First freeze (ee82c31, ``DEPTH`` 2)
     - Second freeze (ea676cc, ``DEPTH`` 6)
   * - partition core (um)
     - 1,390.08 x 695.52
     - 1,568.16 x 786.24
   * - partition (um)
     - 1,405.44 x 710.64
     - 1,583.52 x 801.36
   * - top die (um)
     - 3,031.20 x 2,041.20
     - 3,387.36 x 2,222.64 (release 1.0), 3,201.60 x 1,901.34 (release 1.1)

The RTL changed again for release 1.5, which is a new layout of both levels.
Release 1.4's ECO is folded into the sources, so the RTL, the testbench, the
reference model and the directed cases carry ``REVISION`` themselves, and each
of its 16 low bits now comes from a pair of tie cells (``lsm_tie_pair``).
A later release can then set a new value by metal alone, as *Spare cells and
metal-only ECOs* requires in its items S1 and S8.
The function is that of release 1.4, and so is the value of ``REVISION``.
Releases 1.8 and 1.9 change the top's bank arbiter (interface description,
*Bank arbitration*), each in a new layout of the top with the partition
unchanged, and ``REVISION`` reads 0x0000_0108 and 0x0000_0109.

Logic changes by ECO
--------------------

Release 1.4 added the read-only ``REVISION`` register at 0x18 (see the
interface description) as a functional ECO on release 1.3's routed top.
The change lived in a patch that make applied to a copy of the sources, and an
ECO stage on the routed database did the rest:

#. The patched RTL was synthesized again with the top's own settings, and that
   netlist became the ECO's reference netlist.
#. The fan-in cones of ``reg_rdata[2]`` and ``reg_rdata[8]`` (0x0104 has bits
   2 and 8 set) were copied from it into the routed database, with names of
   their own, and the old cones were cut off at the registers' D pins and
   swept.
#. The new cells went into runs of sites that only fill cells held, beside the
   register port's read data registers, while every cell of release 1.3 was
   locked.
#. In a session of its own, every net that the ECO did not change, the clock
   nets included, was turned into special wiring with exactly its shapes, and
   only the changed nets were routed, two tracks clear of every clock wire on
   Metal3 to Metal5, so that they did not slow the clock by coupling. Their
   wiring was spliced into the edited DEF, and a script checked that no other
   net's wiring moved.
#. Fill, checks, the GDS, netlist, DEF and database followed.

It needed 31 cells, 7 buffers on long inputs and 3 repair cells, all in sites
that held fill, so after tape-out the same change would have needed new base
masks.
Release 1.5 folds the change into the sources and lays both levels out again
as a base for metal-only ECOs (next section).
The ECO stage stays, with a metal-only mode, for changes after release 1.5.

Spare cells and metal-only ECOs
-------------------------------

A fix found on first silicon should change only metal and via masks.
That needs cells already in the base layers to build new logic from, and a
``REVISION`` value that metal alone can change.
Release 1.5 is therefore a new base layout of both levels with spare cells.
Its outline, die, SRAM places, pin order and pin shapes, constraints and budget
file are those of release 1.2 and later.
The spares and the idle tie cells serve no function of the block until an ECO
uses them, and that is their reason to be there.

``REVISION`` on tie pairs
~~~~~~~~~~~~~~~~~~~~~~~~~

Each of the 16 low bits of ``REVISION`` comes from its own tie cell behind the
``lsm_tie_pair`` wrapper, and the cell of the other value sits beside it with
its output open.
A new value then moves a bit's net from one cell to its partner, a few microns
of Metal1 or Metal2.
Synthesis would fold the constants into the read multiplexer and sweep the
idle cells, and the tie repair before placement would replace every tie cell by
new ones at its loads, so the 32 cells are kept by name (``dont_touch``) through
both.
After legalization each pair is fixed at the free place nearest to the bit's
read data register.
Bits 31 to 16 read zero.

Spare islands
~~~~~~~~~~~~~

An island holds the gates that a small fix to control logic needs, 14 cells
and 181 um2 in one row:

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - Cell
     - Count
     - Use
   * - ``sg13g2_inv_2``, ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - 2 each
     - inversions, and the small gates that most fixes are built from
   * - ``sg13g2_buf_2``, ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``,
       ``sg13g2_mux2_1``, ``sg13g2_xor2_1``
     - 1 each
     - a buffer, and-or terms, a select and a compare
   * - ``sg13g2_sdfrbpq_1``
     - 1
     - a new state bit, the design's own scan flop
   * - ``sg13g2_tiehi``, ``sg13g2_tielo``
     - 1 each
     - constants for a fix; the tie-low cell holds every input of the island

The gates' inputs are tied low through the island's tie-low cell and their
outputs are open.
The spare flop is clocked from the clock net like every other flop, so the
tree builder gives it a leaf and balances it with the tree.
Its scan enable is ``scan_en``, its reset pin takes the net of the nearest
function flop's, and the chain stitching takes it into a chain like every other
flop, so D is the only pin tied for the island.
Every flop of a partition resets synchronously, through its D logic, and has
its asynchronous reset pin tied high, as do most flops of the top, so the spare
flops there are tied high the same way and serve a fix as any flop of their
level would.
A reset net that ``rst_n`` reaches through logic alone, the reset
synchronizer's own, is passed over.
Where spare flops of several islands share one tied-high net, that net is
``dont_touch``: it runs from island to island, and repair would otherwise
split it and put a new tie cell, named after the spare flop, outside the
island's planned cells.
A fix that uses it then moves only data pins, and the clock tree and the chains
stay frozen.
Every spare except the flop is ``dont_touch``, so that repair and the router
leave it alone (a ``dont_touch`` sink stops the tree builder).

The islands are placed after the first global placement, before the chains
are stitched, and fixed.
They stand on a staggered grid of 140 um.
The diamonds of 140 um (Manhattan) round its points cover the plane, so any
point is within 140 um of a grid point.
The grid covers every row piece that holds a function cell, sampled every
10 um along its length, and not the cells alone, so that a buffer that repair
or the tree adds later in such a row is in reach too.
A grid point in free rows takes an island at the nearest free place.
A point inside an SRAM or its halo gives one island to each cluster of the
rows that it serves, so the channel between the two SRAM rows of a partition
gets islands of its own along its length, as do the band along the interface
edge and the open core east of the SRAMs.
Any row piece still farther than 140 um from every island then gets an island
of its own.
At the top the same grid covers the spine wherever it has logic.
The 10 um between the grid's 140 um and the 150 um reach that we check leave
room for the small moves of the cells after the islands are placed.

A fix through a spare adds two wires, from its driver to the spare and from
the spare to its load.
At the slow corner two 150 um wires and a ``nand2_1`` cost about 0.45 ns, or
about 0.35 ns where the spare replaces a gate, against 0.36 ns of the
partition's setup slack above the 0.10 ns goal.
So a fix on the partition's latest paths must use a spare nearer than the
reach or become a base-layer change, and each metal fix is signed off on its
own measured timing.

The floorplan check counts the islands, their cells and their area, holds the
area to 4% of the partition's function cells and 5% of the top's (the top has
fewer cells under the same grid), measures every function cell's distance to
the nearest complete island against 150 um, and finds the 16 tie pairs a few
microns apart, each beside its read data register, with one cell of each pair
driving its bit.

Metal-only ECO
~~~~~~~~~~~~~~

On this base the ECO stage has a metal-only mode.
No cell is added, removed, moved or resized, fill included.
The changed cone is synthesized again from the island cell types alone, each
of its gates is given the nearest free spare of its type within reach, the
inputs are taken from the existing nets near their loads, the spares' tie
connections are removed, and only the changed nets are routed while every other
net is held as special wiring, as in release 1.4's ECO.
A held net whose Metal1, Via1 or Metal2 comes within the Metal1 spacing of
an output pin that the ECO connects is routed again as well, since the base's
router never reached that pin and the held wire could shut it in.
A metal change has its own sign-off configuration that freezes the base layers,
ports, pins, pin order, outline and clock tree, with TopMetal1 and TopMetal2
among its frozen layers.
The mode is tried on a copy of each release's top, as ``lsm_top_metal``.
On release 1.9's it sets ``REVISION`` to 0x0000_0AC8 by six tie pair swaps
and rebuilds the cone of ``u_retry_ctrl1.armed`` from five spares of one
island, 110 to 121 um from the register, with 20 nets routed and no cell added,
removed, moved or resized (trial record).
Most of the top's registers have only one island within reach, and an island
holds one or two cells of a type, so a cone that needs more of one type than
the nearest island holds cannot be built from spares there.

From release 1.7 the base is filled, and the ECO starts from the filled top.
A change in metal leaves the front-end fill as it is, and the router does not
go up to TopMetal1 or TopMetal2, so the fill of those layers is kept too.
The Metal1 to Metal5 fill is taken out before the edit, so that it neither
blocks the router nor stays beside a new wire, and those layers are filled
again after the ECO with the top's own fill settings.
The kept fill is held to the base's by a hash of its shapes, and the frozen
check compares TopMetal1 and TopMetal2 with the filled base, fill on both
sides.

Floorplan
=========

The die holds the four partitions in two rows with the spine between them.
``u_bank0`` and ``u_bank1`` sit above the spine (west and east), and
``u_bank2`` and ``u_bank3`` below it, mirrored about the x axis so that every
interface edge faces the spine.
Mirroring about the x axis keeps the west-to-east order of the partition pins,
so one pin order serves all four instances.
The layout scripts compute every size below from the netlist at each run, and
the figures given are those of the netlists of the second freeze.

Partition outline
-----------------

Utilization counts the standard cells (flops at the size of their scan flops,
no fill or decap) and the SRAMs over the core.
For the frozen netlist the cells take 248,377 um2 and the four SRAMs
390,823 um2, so at 52% the core needs 639,200 / 0.52 = 1,229,231 um2.
At 2:1 that is 1,568.0 um by 784.0 um, which snaps to 1,568.16 um (3,267
sites) by 786.24 um (208 rows), 51.8% full.
The die adds 16 sites at each side and two rows at top and bottom, which gives
1,583.52 um by 801.36 um.

Side by side, the two 512x64 SRAMs and the gap between them are 1,588.96 um
wide, more than the 2:1 core.
At ``DEPTH`` 2 that arrangement forced the core to 2.61:1.
At ``DEPTH`` 6 it would need a core of at least 2.05:1 with the data row
across its whole width, and the data flow argues against it as well: the read
data pins of one bit of the two pairs would sit 804 um apart, so each of the
78 capture flops and its pair select would pull two wires of about 400 um.
We therefore keep the SRAMs stacked in two rows.
Each row is a data SRAM at the west end of the core with its check SRAM 20 um
east of it, so the SRAM block is 784.48 + 20 + 236.80 = 1,041.28 um wide.
Pair 1 (row bit 9 high) lies along the far edge, upright, with its pins on its
south edge.
Pair 0 lies below the channel, mirrored about the x axis, so its pins face
north into the same channel.
The read data pins of one bit of both pairs then sit at the same x on either
side of the channel, with its capture flop between them.

.. list-table::
   :header-rows: 1
   :widths: 20 30 15

   * - SRAM
     - Lower left corner (um)
     - Orientation
   * - ``u_data1``
     - 7.68, 601.02
     - R0
   * - ``u_check1``
     - 812.16, 601.02
     - R0
   * - ``u_data0``
     - 7.68, 332.64
     - MX
   * - ``u_check0``
     - 812.16, 332.64
     - MX

East of the block the core stays open from the interface band up to the
channel, 1,568.16 - 1,041.28 - 10 = 516.88 um wide beyond the halo.
The address, write data and mask wires and the read data run through it on
Metal2 to Metal4 and turn along the channel on Metal3 and Metal5, so none of
them crosses an SRAM.
Below the south row a band of 315.08 um holds the request queues, the bank
compare and the input and output registers, next to the pins.
Every SRAM has a 10 um keep-out.

Channel
-------

The channel holds the read capture flops of the 64 data and 14 check bits and
the pair select in front of them.
It is sized for two needs, and the larger one sets it.
Its cells (the capture flops, the pair select and the decoders behind them,
978 cells and 14,421 um2) need 10 rows at a placement density of 0.40 along the
1,041.28 um block.
Its wires need more: every SRAM input net and every capture flop output, 174
nets, leaves the channel through its east mouth along the channel on Metal3
and Metal5, because the SRAMs block Metal1 to Metal4 and the grid takes Metal5
over them.
At a track pitch of 0.42 um on two layers, of which global routing uses 70%,
that is 174 x 0.42 / 1.4 = 52.2 um, or 14 rows.
With a 10 um halo on each side the channel is 77.04 um, and the band below the
south row is 315.08 um.
A first channel sized from cell area alone (10 rows) left its mouth without
enough tracks: a placement region that held the capture flops there overflowed
global routing, and without it the placer pulled eleven capture flops into the
band, 200 um from the SRAM pins.

The placer puts most decoder cells beside the output register in the band.
A capture flop that global placement leaves outside the channel is moved back
to its middle at its own x before legalization, which in the present layout
concerns one flop.

Partition pins and grid
-----------------------

All 177 signal pins are on the south edge on Metal4, because a horizontal edge
needs a vertical layer and Metal3 and Metal5 run horizontally in this kit.
The pin order file of the layout flow gives their order, west to east: scan
enable and chains 0 and 1, reset, the request control and row, the data lanes
with each ``req_wdata`` bit beside the ``rsp_rdata`` bit of the same index,
then ``clk`` between bits 31 and 32, the upper lanes, the response control,
the injection positions and chains 2 and 3.
``clk`` sits at the middle of the edge.
Metal1 rails join TopMetal1 straps (2.2 um, VDD and VSS every 37.8 um), which
are the partition's supply pins.
Over each SRAM, Metal5 straps (2.0 um, every 10 um) cross the SRAM's Metal4
supply pins and join the TopMetal1 straps, so Metal5 stays free over the cells.
The static IR drop limit of 3% a rail is split into 2% inside a partition, fed
at the top's TopVia2 joins on its TopMetal1 pins, and 1% at the top, fed at
both ends of its TopMetal2 straps with the partitions as loads on their
TopMetal1 pins (see *Supply current and electromigration*).
The two drops add, so together they stay within 3%.

Die and spine
-------------

The die is two partitions and one channel wide, and two partitions and the
spine high, with an edge margin on every side.
Each term comes from a need of the layout, as follows.

.. list-table::
   :header-rows: 1
   :widths: 20 55 15

   * - Need
     - Derivation
     - Size
   * - west-end pins
     - 591 pins (core ports, ``pair_fault``, ``clk``) alternating on Metal3
       and Metal5, two tracks apart on each layer (0.42 um a pin), plus 20 um
       at each end: 591 x 0.42 + 40
     - 288.2 um
   * - link wires
     - 354 wires of the east partitions along the spine on Metal3 and Metal5,
       on half the tracks, 354 x 0.42 / (2 x 0.5)
     - 148.7 um
   * - top cells
     - 124,179 um2 of the synthesized top with scan flops, at 50% over the die
       width of 3,201.60 um
     - 77.6 um
   * - channel
     - one pair of TopMetal1 straps (2 x 2.2 um, 1.64 um apart) with 4 um
       to each partition, on the site grid
     - 14.40 um
   * - edge margin across
     - core margin at the spine's ends (16 sites, 7.68 um) and the partition
       halo (2 um), on the site grid
     - 10.08 um
   * - edge margin up
     - partition halo (2 um), on the row grid
     - 3.78 um

The pins set the spine at 77 rows, 291.06 um, from y = 805.14 to 1,096.20 um.
The wires and cells would need 226.3 um (60 rows).
That term counts only the east partitions' links, which run the spine's whole
length.
The west partitions' links, the port wires and most of the top's cells meet in
the western third of the spine, so the sum of the terms does not tell whether
that part can be routed.
A global route does, and it decided the pin pitch.
At 0.42 um a pin it has no overflow and no congestion within 280 um of the
west end, and the gcell edges above the adjusted capacity (30% kept back) lie
between x = 288 and 886 um, where the crossbar's cells are.
At 0.21 um a pin (one track apart on each layer, a 226.8 um spine and 0.2
mm2 less) global routing put 68 of its 70 congestion entries at the west end,
on the port wires themselves, and the detailed route needed nine passes, so we
dropped that pitch.
The figures are in the die recovery record.

The 20 um at each end of the pin column lets the outermost port wires turn
clear of the spine's first and last row, which the partition halo removes, and
of the partitions' pins above and below.
The halo leaves 75 of the 77 rows for cells.

The edge margin follows from the grid and the rows.
The core margin keeps the spine's rows 7.68 um clear of the die edge at the
spine's ends, where the port pins and their wires are.
The spine's rows are far from the north and south edges, so the core has no
margin there.
The top's straps are drawn over the core, so the partitions lie inside it and
keep their 2 um halo.
The kit has no rule for a block's edge, and nothing else needs room between a
partition and the die edge.
Release 1.0 kept 100 um to spare on each side while the partition outline
could still grow, and the outline has been fixed since the second freeze.

The channel holds the only TopMetal1 outside the spine that can join the
grid's north, middle and south parts (see below).
The grid generator drops a strap that comes within 3 um of a partition's
TopMetal1 obstruction and keeps it at 4 um, which sets the clearance.

The die is 2 x 1,583.52 + 14.40 + 2 x 10.08 = 3,201.60 um wide and
2 x 801.36 + 291.06 + 2 x 3.78 = 1,901.34 um high, 6,087,330 um2.
That is 19% less than release 1.0 (7,528,882 um2).
The target of 6,300,000 um2 leaves 212,670 um2, which is 17 rows (64.26 um)
of height, so the pins could not go back to 0.63 um (110 rows).

.. list-table::
   :header-rows: 1
   :widths: 25 30 15

   * - Item
     - Position (um)
     - Orientation
   * - die
     - 3,201.60 x 1,901.34
     -
   * - ``u_bank0``, ``u_bank1``
     - x 10.08 and 1,608.00, y 1,096.20
     - R0
   * - ``u_bank2``, ``u_bank3``
     - x 10.08 and 1,608.00, y 3.78
     - MX
   * - channel between partitions
     - 14.40 wide
     -

The port pins keep the order of release 1.0, which the top's pin-order file
of the layout flow gives for both ends, south to north.
The west end holds 591 pins 0.42 um apart, from y = 826.98 to 1,074.78 um,
with ``clk`` at 950.88 um.
The column is centred on the spine's middle (950.67 um) and lands on the 0.42
um tracks, which puts it 0.21 um higher.
The register, reset and scan ports (93 pins) sit on the east end at the same
pitch.
In release 1.0 the west pins were 0.63 um apart on average about y = 1,111.32
um, so every pin moves and the core pairs must follow (see the integration
notes).

The top's grid has Metal1 rails in the spine, TopMetal1 straps (2.2 um, VDD
and VSS every 75.6 um) where no partition lies, and TopMetal2 straps (5 um,
VDD and VSS every 100 um) over the whole die as its supply pins, with vias
down to the partitions' TopMetal1 pins.
TopMetal2 runs east to west, so only TopMetal1 can join the straps north of
the spine, in it and south of it.
With the partitions next to the die edge the only place for that outside the
spine is the channel, which holds one pair over its full height.
The halo leaves a short piece of the spine's first and last row in the
channel, and the floorplan removes it, because no strap reaches its rails.

Supply current and electromigration
-----------------------------------

The specification holds the supply wiring to the DC electromigration limits
of the kit's technology LEF, which gives an average current density for each
layer (``DCCURRENTDENSITY AVERAGE``).
Sign-off's IR check leaves the current of every segment of the solved grid,
and a script of ours (``scripts/check_em.py``) divides each wire's current by
its drawn width and each via's by its number of cuts, counted from the via's
definition in the database, and compares it with the limit of its layer,
which it reads from the LEF at run time.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Layers
     - Limit in the LEF
     - Read as
   * - Metal1
     - 1
     - mA per um of width
   * - Metal2 to Metal5
     - 2
     - mA per um of width
   * - TopMetal1, TopMetal2
     - 15, 16
     - mA per um of width
   * - Via1 to Via4
     - 0.4
     - mA per cut
   * - TopVia1, TopVia2
     - 1.4, 10
     - mA per cut

The LEF gives the cut layers' values without a unit.
We read them as a current per cut, because then a Via2 cut carries what a
0.2 um Metal2 wire carries and every cut layer comes to 8 to 12 mA per um2 of
cut.
Read per um2 of cut instead, a Via1 cut would carry 14 uA, less than a tenth
of a minimum Metal1 wire, which no via rule of a kit intends.
The kit's layout rules give no current limits (SG13G2 Layout Rules, sections
5.16 to 5.25 and 7), so they cannot settle the reading.
These are DC limits.
Signal and clock wires carry current both ways and the LEF gives no AC limit,
so the check covers ``VDD`` and ``VSS`` at both levels only.

Each level is fed where the level above joins it, in sign-off as in the
check.
The chip joins each of the top's TopMetal2 straps at its two ends
(integration notes, *Power*), so the top is fed at both ends of its 19
``VDD`` and 19 ``VSS`` straps.
The top joins each partition strap where a TopVia2 of a TopMetal2 strap lands
on it, 160 ``VDD`` and 168 ``VSS`` joins a partition, and their places
differ between the partitions placed R0 (above the spine) and MX (below).
``flow/feed_points.tcl`` reads these points from the top's layout, and
``make signoff`` fails when they differ from the committed settings.
The partition is signed off fed as placed R0, and its power and IR checks run
again fed as placed MX.
Fed at all of its pins, as before, no current ran along the pin layers, which
carry the whole block's current.

The workload's average over the whole run mixes the fill, the reads and the
drain (see *Workload run*), so sign-off takes the steady read phase as its
power window.
A second set of power and IR runs bounds the current.
It takes the fast corner (1.32 V), the window of the phase that draws the
most at that corner, and on top of that charges each SRAM one access every
cycle at the largest clock-edge energy of its fast view, 108.3 pJ for a
512x64 and 30.7 pJ for a 512x16 (12.46 and 3.54 mW at 8.70 ns), which counts
part of the SRAMs' power twice.
At the top each partition draws the power of the partition's own bound.
Zero-delay activity has no glitches, so the check scales every current of the
bound by 1.25.
That puts at least a quarter more on every logic cell's switching and, in
total, several times the combinational logic's switching power, which we
take as a generous allowance for glitches in multiplexers, comparators and
SEC-DED trees.
The partition's activity comes from ``u_bank0``.

We expected the margin to be wide.
At the bound a partition draws about 33 mA over 20 TopMetal1 straps of each
net, 2.2 um wide (33 mA each), and a 512x64 takes about 9.4 mA through the
Via4 arrays where its Metal4 supply pins meet the Metal5 straps.
The top draws about 140 mA at the bound over 19 straps a net fed from both
ends, about 4 mA a strap end against 80 mA for a 5 um TopMetal2 strap.
The narrowest supply wires are the 0.44 um Metal1 rails (0.44 mA), which
carry only their own cells' current to a TopMetal1 strap every 75.6 um.

A violation is fixed in the grid where it occurs, never by lowering the
workload, the window or the bound.
A fix inside a level that keeps its supply pins (more cuts, a wider Metal5
strap) makes a new base of that level alone.
A change to the partition's TopMetal1 straps changes its pins and the top's
TopVia2 on them, so it makes a new base of both levels with the top's grid
made again on the new abstract.

Fill and density
----------------

The kit's density rules (SG13G2 Layout Rules, the filler sections of Activ,
GatPoly, Metal(n) and TopMetal1/2) bound each layer over the layout's extent
and in every 800 x 800 um window.
A chip's fill can raise the density around our block but cannot lower a
window that the block overfills, and it cannot reach into a hard block whose
abstract obstructs its layers, so the block is handed off filled.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Layer
     - Over the extent
     - Any 800 um window
   * - Activ
     - 35 to 55%
     - 25 to 65%
   * - GatPoly
     - at least 15%
     -
   * - Metal1 to Metal5, with fill
     - 35 to 60%
     - 25 to 75%
   * - TopMetal1, TopMetal2
     - 25 to 70%
     -

Density is judged at the top, on the merged GDS, whose windows cover the
partitions and the spine together.
The partition draws no TopMetal2, since the top's straps cross it, so over
its own extent the global TopMetal2 rule reads 0% and would fail by
construction.
Its sign-off leaves the density deck off for that reason, and still holds its
fill to the main and extra rules.

Fill follows the ownership of layers.
The partition fills Metal1 to Metal5 and TopMetal1 inside its outline, and
the front-end layers where a rule needs them.
The top fills TopMetal2 over the whole die, partitions included, and every
other layer outside the partition outlines, and its GDS merges the filled
partition.
No fill enters an SRAM: each SRAM's footprint and its 10 um halo are taken
out of the fill on Activ, GatPoly and Metal1 to Metal4, because the SRAM's
own layout reaches Metal4 and its views were made without our fill.
Metal5 and TopMetal1 over the SRAMs are filled as elsewhere.
Fill keeps back from each outline by half its layer's filler spacing (0.3 um
on Metal1 to Metal5, 1.5 um on TopMetal1 and TopMetal2, 0.5 um on Activ), so
that a neighbour's fill can come up to the edge, and it keeps 2 um round every
pin of the level, run out to the edge.
Front-end fill never goes over a cell, since sign-off reads no device layer
over a placed cell.

The kit's own filler fills only inside a seal ring, and the router's Metal1
fill (2 x 5 um, 1 um from metal) fits no cell row, so the fill is a stage of
our own (``flow/fill.py``), run after each level's final route and GDS.
It reads the rule values from the kit's DRC rule values at run time and
works in tiles of 100 um.
Each tile takes shapes from fixed patterns, largest first, until the tile
reaches its layer's target (50% on the metals, 45% on the top metals):

* Metal1 rectangles between the rails of a cell row, 2.5 um high, over the
  fill cells that the decaps leave;
* squares of the rule's largest width (5 um, 10 um on the top metals), on
  a grid and on the grid shifted by half a pitch;
* strips of the smallest width along the layer's routing direction, cut
  where the free room ends and at the rule's largest width, which fit
  between wires and via pads where no square does.

Shapes keep the filler spacing from each other and the filler-to-metal
spacing from every shape of their layer.
The metal fill goes into the level's DEF as fill, so that the database holds
it, and from there into the GDS; the front-end fill goes into the GDS's top
cell alone, since Activ is not a layer of the technology LEF.
The stage takes no random choice and no thread, so it repeats exactly, and
``make fill-repeat`` compares the hashes of two runs.

The global Activ rule is the one that fill alone cannot reach.
Cell rows and SRAMs with their halos cover 96% of the die, so Activ fill fits
only in the die margin, the channel between the partitions and the ring
between core and outline, which adds less than one point.
The rows themselves must therefore carry the diffusion.
After the last repair, and before the last detailed route, every free run of
sites in a row takes decap cells (``sg13g2_decap_8``, then ``sg13g2_decap_4``)
and only the gaps narrower than a decap take fill cells of one or two sites.
A decap cell draws 50% Activ against the 37% of an 8-site fill cell, so the
rows lift the merged top from 32.3% to 37.1% over the die, and neither level
needs Activ fill any longer.
The decaps go in before detailed routing because their Metal1 reaches beyond
the rails; the router then keeps rule M1.b beside it, which it cannot do for
cells placed after it.

Sign-off's extraction does not read fill objects (a partition with 140,000
Metal4 fill squares gave the same parasitics as without them), so the timing
of the filled layout comes from our own extraction, with the fill turned into
a grounded wire.
Hold is taken as the worse of the filled and unfilled readings, since
grounded fill slows the capture clock as well as the data.

Fill took 9% more capacitance on the top's signal nets and 14% in the
partition, most of it beside the wires at the filler-to-metal spacing.
Release 1.6's top then read 0.019 ns of setup and flat timing 0.088 ns, both
under the 0.10 ns goal, on the crossbar path from ``p1m_req_wdata[16]``,
whose minimum-size gates drive 60 to 70 fF of wire at 0.8 to 1.4 ns of slew.
So the top was laid out again as a new base with the same floorplan, pins,
spares, tie pairs, constraints and budget file.
After routing every net is now repaired to a slew of 0.5 ns, which gives
those nets drivers for their wire, and setup is repaired to a margin of
0.45 ns: the goal of 0.10 ns, the 0.08 ns by which the layout read release
1.6's top better than sign-off, and the 0.16 ns that fill took from flat
timing, with some room.
The partition kept 0.151 ns with fill and was not laid out again.

Scan chains
-----------

A partition's scan flops are cut into four vertical strips of equal count,
west to east, and each strip is chained in 20 um bands from the south.
Top chain k runs through its strip of the top's flops, a lockup latch
(``sg13g2_dllrq_1``, ``RESET_B`` tied high, open while ``clk`` is low), then
chains 2(k mod 2) and 2(k mod 2) + 1 of partition k/2.

Clock, reset and scan
=====================

The only clock is ``clk``, 8.70 ns in mode ``func`` and 40 ns in mode
``shift``.
Setup uncertainty is 0.26 ns and hold uncertainty 0.05 ns in both modes.
``rst_n`` is asserted asynchronously and released through a two-flop
synchronizer at the top, whose output is held released while ``scan_en`` is
high.
The output-port registers take the synchronizer's output as an asynchronous
clear, and one more register after it gives the synchronous internal reset of
the top and the partitions (see Reset, above).
Every flop is a scan flop.
Every register with a load enable is clocked through the clock gate wrapper,
whose test enable is ``scan_en``.
A partition has four chains, and the top joins them and its own flops into
eight chains.

Clock tree of the top
---------------------

The clock enters at the middle of the west end.
A trunk of ``sg13g2_buf_8`` buffers, at most 250 um apart, runs along the
middle of the spine to the middle of the die (7 buffers over 1,600 um in
release 1.1).
There the top's own tree leaves it (clusters of 8 sinks, 0.15 ns skew target),
and so do two branches of 4 buffers each, one to the clock pins of each pair
of partitions that face each other across the spine.
Inside a partition the clock reaches its flops 1.21 ns after its clock pin at
the slow corner (0.76 ns typical, 0.51 ns fast, the mean over its registers in
sign-off's timing of release 1.3), and its SRAMs 0.92 ns before its flops at
the slow corner and 0.37 ns at the fast one.
To balance this, the layout puts delay cells ahead of the top's tree, or at
the head of both branches, until the partitions' flops and the top's flops are
clocked within 0.1 ns of each other at the slow corner.
The insertion delay from ``clk`` to any flop or SRAM must stay within 5.1 ns
at the slow corner.

The port budgets count from the mean clock arrival at the block's registers,
so the block's insertion delay is not charged to the core ports.
The chip clocks its registers that face the block at that mean (see the
integration notes).
When the die shrinks, the trunk and the branches shorten and the balance moves.
The tree is built again to the same 0.1 ns target, and flat timing reads the
hold of the response paths at the fast corner in every context.
