stream-bench: a stream testbench for the top of the line address range
======================================================================

A copy of the RTL whose stream detector forms the next line address
40 bits wide but keeps only 39 of them passed every run of the main
testbench. With that fault a stream in the upper half of the line address
range is never recognised, so its groups are released at ``AGE.random``
instead of ``AGE.stream``. The main testbench never sets line address
bit 39, so no run reached the case.

The stream testbench (``tests/morlaix_stream_tb.sv``, described in
*Top-level testbench*, section *Stream testbench*) sets ``AGE.stream`` to
240 and ``AGE.random`` to 80 and sends, on each of the eight ports, the last
line of a row and then the next line, in three cases: bit 39 set, the carry
from 0x7F_FFFF_FFFF into 0x80_0000_0000, and bit 39 clear. The second line
opens a group that continues a stream. Each request must leave once,
unchanged, between its limit + 8 and limit + 12 cycles after its port took
it. It is registered as an extra bench of the top, so the coverage and
mutant checks of the sign-off command run it, and with them ``make bench``
in CI. The command's bench check and its release bars run only the main
testbench.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - what ran
     - result
   * - bench-base
     - lock, design, bench, coverage and mutants of the top, commit fbbea04
     - pass; lines 99.8%, branches 99.3%; mutants 28 of 30, 20 of 20 in
       control logic; 14 min 33 s at four threads
   * - bench-stream
     - the same checks with the stream testbench, commit 712c572
     - pass; bench 16 of 16 checks; coverage and mutant figures unchanged;
       the stream run simulates 1,311 cycles in 0.14 s, and every request
       left at its limit + 10; 14 min 51 s
   * - fault
     - bench and mutants of the top on a copy of 712c572 with the 39-bit
       next line address
     - SIGNOFF FAIL: the bench check passed (all twelve runs of the main
       testbench), and the mutant check stopped with "with no mutant on,
       run seed=1 of morlaix_stream_tb does not pass"; 7 min 4 s
   * - stream-fault-sim
     - the stream testbench alone in the simulator, on the RTL of commit
       cfe7f78 and on a copy of it with the fault
     - clean: 0 errors, BENCH PASS; fault: 16 errors, BENCH FAIL

The first error lines of the faulty copy, one of each failing case:

.. code-block:: text

   error: cycle 439: case bit 39 set, port 0: stream group, line d40725cb10, left after 90 cycles, expected 248 to 252
   error: cycle 635: case carry into bit 39, port 0: stream group, line 8000000000, left after 90 cycles, expected 248 to 252
   test: 16 errors at cycle 991
   BENCH FAIL

Every port fails both cases, and the case with bit 39 clear passes, so the
fault shows only where the specification's stream rule meets the top
address bit.

Not run or not checked
----------------------

- The stream testbench has not been run on a netlist, and the sign-off
  command's gate-level runs use only the main testbench.
- It runs one seed and streams of two lines, so longer streams near the top
  of the address range are not checked.
- The simulator exits 0 on ``BENCH FAIL``; the verdict is the last line, as
  the sign-off command reads it.
- The stand-alone simulator runs used behavioural models of the kit cells
  that the RTL instantiates, written into the build folder and not kept.

ci-23
-----

CI from a clean clone of commit c1ab730 with an empty home passed in
465 s. The top's mutant check ran the stream testbench (``BENCH PASS``) and
took 455 s, against 271 s for the slice's. Its lines:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 174 s
   PASS  coverage     3 of 3 items passed, 217 s
   PASS  mutants      2 of 2 items passed, 455 s

bench-stream-2
--------------

The stream testbench then took its register numbers from the reference
package and its credits from the main testbench's channel model, which also
checks that each channel has room, in place of its own copies. The top's
lock, design, bench, coverage and mutant checks passed again in 517 s at
eight threads, with lines 99.8%, branches 99.3% and mutants 28 of 30 and
20 of 20, as before. Alone in the simulator the testbench still passed on
the clean RTL (every request at its limit + 10) and printed the same 16
error lines and ``BENCH FAIL`` on the copy with the 39-bit next line
address.

ci-24
-----

CI from a clean clone of commit ec990ba with an empty home passed in
482 s, with the mended stream testbench in the top's coverage and mutant
checks.
