==========================================
The project's own checks on a bad input
==========================================

Each check that the project writes was seen to fail once on a bad input.
The first two run as tests in CI; the others were run by hand on commit
63623c2 or later with the inputs given here.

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
   * - queue copies
     - a netlist in which one copy has lost a queue bit
       (``tests/test_check_queue_copies.py``)
     - ``entry[1] held by [1, 1, 0]``, exit 1
   * - scan shift
     - ``make bank-scan-shift CHAINS="+chain0=304 +chain1=303 +chain2=302
       +chain3=302"``, one chain length off by one
     - ``SCAN FAIL: 1 errors``
   * - four-state run
     - ``make xcheck XCHECK_ARGS=+read_unwritten``, a read of a word never
       written
     - ``XCHECK FAIL: 2 unknown control outputs``
   * - flat timing
     - sign-off outputs missing (run before any whole sign-off run), and a
       latency report with no latency line
     - ``flat timing: 4 misses``, exit 1; ``no latency line``
   * - model check
     - each model broken on purpose in turn (window rule removed, fault one
       refusal early, write spacing removed, queue depth 1, wait bound 4)
     - each run reports an error
