=====================================
Mutant survivors at queue depth 6
=====================================

The partition's request queues now hold six entries a copy (commit ea676cc).
A pointer is an entry index that wraps at ``DEPTH`` and a lap bit that flips
at the wrap, and the three copies are voted as before.
The sign-off's function checks were run on both levels at that commit, and
every bar passes, but eight mutants survive: six of the partition's draw and
two of the top's.
The earlier record at ``DEPTH`` 2 (commit 07522f3) had seven.
Each survivor was examined again, and each was then simulated by hand in a
copy of the RTL with all ten bench runs.

None of them can be told apart at the ports of ``lsm_top``, which is where the
bench drives the design.
The partition only sees what the top's link sends, and the link always puts a
master copy into its pair's queue two slots before the checker copy or drop
marker that pops it (the partition's assertion ``checker_meets_master`` holds
this in every run).
So the queue of the pair is never empty in a checker slot, and the logic that
guards against an empty queue decides nothing.
Two of the survivors do break the partition's own assertion
``occupancy_limit``, which fails 126 ns into the workload run of ``make
bench``, but the mutant check simulates the RTL without its assertions.
A monitor in the bench that compares the queue state inside ``dut`` is no way
out either, because the sign-off refuses a bench that reaches inside the
design, and because the mutated netlist that the check simulates keeps no
internal names (``write_verilog -noattr``, nets such as ``_0668_``).

Survivors
=========

The partition's draw holds 30 mutants over all modules and 20 in control
logic, and the top's the same.
The numbers are those of the sign-off's ``mutants.csv``, and the draw is the
same in every run below because the RTL did not change.

.. list-table::
   :header-rows: 1
   :widths: 8 9 25 43 15

   * - Number
     - Level
     - Change
     - Test that catches it, or why none can
     - Run
   * - 8
     - partition
     - ``u_queue_pair0.head_valid`` stuck at 1
     - None can. ``head_valid`` is read only through ``bank_match``, and
       ``bank_match`` has an effect only in a checker slot (the write, the
       checker's own decode and the master's status in the same cycle).
       In that slot the pair's queue still holds the entry pushed two slots
       earlier, so ``head_valid`` is 1 whenever it matters.
     - mutants (both); all runs pass by hand
   * - 31
     - partition
     - ``input_pair`` loses its reset (line 63)
     - None can. Every reader of ``input_pair`` is gated by ``input_valid``,
       which is reset (push, pop and slot), or reaches ``rsp_pair`` through
       ``access_pair`` and ``capture_pair``, which is ANDed with
       ``capture_valid``. The register loads again at the first edge after
       reset.
     - mutants (both); all runs pass by hand
   * - 32
     - partition
     - ``queue_head_valid[input_pair]`` stuck at 1 in ``bank_match``
     - None can, for the reason of 8, in both queues.
       At ``DEPTH`` 2 this mutant was number 28.
     - mutants (both); all runs pass by hand
   * - 45
     - partition
     - voted read lap bit of ``u_queue_pair1`` stuck at 1
     - None at the ports. The lap bit enters only ``same_lap``, and so only
       ``empty``, ``full`` and the occupancy. The entry indices, the head
       and every pop stay as they were, because no pop ever meets an empty
       queue. The partition's ``occupancy_limit`` assertion fails at once
       (the occupancy reads 6 after reset), which the mutant check does not
       see.
     - mutants (both); ``make bench`` by hand fails
   * - 106
     - partition
     - ``capture_load`` stuck at 1
     - None can. The capture register then loads in every cycle, but it is
       read only in the cycle after its own request's read (the decode of a
       read or of a half write's other half), or by the merge of a half
       write's checker slot, whose master read the word in the cycle before.
       Both loads happen with or without the mutant, and no write reaches
       the bank in between (write spacing and the reservation). Same as at
       ``DEPTH`` 2.
     - mutants (both); all runs pass by hand
   * - 107
     - partition
     - ``u_queue_pair1.same_lap`` stuck at 0
     - None at the ports. ``empty`` is then 0, so ``head_valid`` is 1 and
       every pop is accepted, which changes nothing for the reason of 8. The
       occupancy reads 6 and ``occupancy_limit`` fails at once in ``make
       bench``, which the mutant check does not see.
     - mutants (both); ``make bench`` by hand fails
   * - 22
     - top
     - ``~old_uncorrectable[half]`` stuck at 1 in ``u_bank2.u_merge``
     - None can. The other half of a half write is then written back even
       when it is uncorrectable, instead of being masked. The decoder passes
       an uncorrectable half through unchanged, and the word is the one that
       the master slot read, with at most a read of the bank in between, so
       the same 39 bits are stored again. Same as at ``DEPTH`` 2.
     - mutants (both); all runs pass by hand
   * - 30
     - top
     - reset value of ``u_bank2.input_row`` is 4 instead of 0
     - None can. The row reaches the SRAM address pins while no SRAM is
       enabled, and the bank compare and the queue only while
       ``input_valid`` is high, and by then the register has loaded the
       first copy on the link. It was number 29 at ``DEPTH`` 2.
     - mutants (both); all runs pass by hand
   * - 6 (``DEPTH`` 2)
     - partition
     - clock of the gate of one queue entry of one copy inverted
     - Not in the draw at ``DEPTH`` 6. The entry then loads the same
       ``push_entry`` half a cycle early, it is read two slots later, and the
       copy is outvoted. With every entry gate of every copy inverted, all
       ten runs still pass.
     - by hand only
   * - 96 (``DEPTH`` 2)
     - top
     - ``u_bank0.u_queue_pair1.empty`` stuck at 0
     - Not in the draw at ``DEPTH`` 6. It is 107 without the occupancy
       error, and passes every run even with the assertions on.
     - by hand only

The runs named in the table are these.
"mutants (both)" is the sign-off's mutant check before the bench change
(``/var/cache/lsm-fn``) and after it (``/var/cache/lsm-mut``).
"By hand" means that the change was written into a copy of the RTL outside
the repository, in every instance of the module (more than the mutant
changes), and all ten bench runs were built and run as ``make bench`` does.

.. list-table::
   :header-rows: 1
   :widths: 30 23 23 24

   * - Mutant check
     - ``DEPTH`` 2, 07522f3
     - ``DEPTH`` 6, bench as committed
     - ``DEPTH`` 6, bench with the queue checks
   * - partition, all
     - survivors 6, 8, 28
     - 26 of 30 (86.7%)
     - 26 of 30 (86.7%)
   * - partition, control
     - survivor 106
     - 18 of 20 (90%)
     - 18 of 20 (90%)
   * - top, all
     - survivors 22, 29
     - 28 of 30 (93.3%)
     - 28 of 30 (93.3%)
   * - top, control
     - survivor 96
     - 20 of 20 (100%)
     - 20 of 20 (100%)

The bars are 85% and 70%.
The last run printed, for the partition::

   PASS  mutants      2 of 2 items passed, 214 s
           note: survivor 8 (all): rtl/bank/lsm_bank_queue.sv:119: u_queue_pair0.head_valid stuck at 1
           note: survivor 106 (control): rtl/bank/lsm_bank.sv:332: capture_load stuck at 1
           note: survivor 107 (control): rtl/bank/lsm_bank_queue.sv:39: u_queue_pair1.same_lap stuck at 0

and for the top::

   PASS  mutants      2 of 2 items passed, 257 s
           note: survivor 22 (all): rtl/bank/lsm_bank_merge.sv:38: '~old_uncorrectable[half]' stuck at 1 ...
           note: survivor 30 (all): rtl/bank/lsm_bank.sv:95: bit 2 of the value after 'if (!rst_n) begin' inverted ...

Queue rotation in the bench
===========================

The bench now follows both pointers of every queue (4 banks and 2 pairs)
from its predictor.
A granted master copy is pushed, and its checker slot pops it two cycles
later, because every grant of the predictor is confirmed at the ports by a
response exactly six cycles after it.
The three copies take each push at the voted write pointer and are read at
the voted read pointer, so one lap of these pointers writes and reads all six
entries of all three copies.
At the end of the workload run the bench fails any queue whose write or read
pointer never wrapped, and in every run it fails a queue with more than two
live entries or a checker slot with its queue empty.
Every run prints the laps, for example the workload run::

   queue laps by bank and pair: 91/91 91/91 91/91 91/91 91/91 91/91 91/91 91/91; at most 1 live entries

The random, half-write, mismatch, ecc and cases runs reach two live entries,
and the workload, phase, retry and reset runs only one.
Both checks were seen to fail once on a bad input, given as a plusarg:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Run
     - Result
   * - ``+test=workload +queue_depth=1024``
     - ``bank 0 queue of pair 0 never wrapped: 0 write laps, 0 read laps``
       and the same for the other seven queues, ``BENCH FAIL``
   * - ``+test=random +seed=1 +queue_live_limit=1``
     - ``bank 3 queue of pair 0 holds 2 live entries, limit 1`` in cycle
       139, 20 mismatches, ``BENCH FAIL``

No run was added, and all ten together take 1.3 s of simulation in the
sign-off's bench check (``rtl_simulation_s``).

Commands
========

::

   signoff run signoff/lsm_bank.toml --only lock,design,bench,coverage,mutants --out /var/cache/lsm-mut/bank
   signoff run signoff/lsm_top.toml --only lock,design,bench,coverage,mutants --out /var/cache/lsm-mut/top
   make bench BUILD=/var/cache/lsm-mut/build
   python3 -m pytest -q tests

Both sign-off runs end ``SIGNOFF PARTIAL`` with lock, design, bench, coverage
and mutants passing, and every verdict in their ``mutants.csv`` is the same as
in the run before the bench change.
``make bench`` passes all ten runs and the tests pass.

Weaknesses
==========

* The mutant check runs without assertions, so the partition's
  ``occupancy_limit``, ``push_into_full`` and ``pop_from_empty`` count for
  nothing there, although they catch 45 and 107.
* No test reaches the guards against an empty queue (``head_valid`` in the
  bank compare, the accepted pop), because the link never pops an empty
  queue. They are defensive logic that only the assertions check.
* No test gives a voter copies that disagree, because all three copies
  always hold the same bits. That one upset copy is outvoted is shown only
  by the mutant check's proofs (for example number 19, a flipped entry bit
  of one copy, proved to change no output), not by a run.
* The bench's queue pointers come from the predictor's grants, not from the
  RTL's pointer registers, and ``QUEUE_DEPTH`` in the bench package must be
  kept equal to the partition's ``DEPTH`` by hand.
