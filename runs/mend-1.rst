mend-1: the RTL mends after release 1.1, laid out and signed off
===================================================================

Tests written from *Interface* found four faults of the RTL of release 1.1:
the L2 ports opened for one cycle when the slices left reset with the drain
bit set, a ``clk_mp`` reset with written hash masks opened them before the
masks were loaded, refused groups could be left unoffered for good or for
tens of thousands of cycles, and a ``STATUS`` read could show ``bist_done``
with a faulty memory's ``bist_fail`` still 0. *Plan*, section *RTL freeze*,
lists the mends (commits ec69e88 to 185da6b) and *Design review* rows D1 to
D4 and V1 to V7. This record covers the runs that laid out and signed off
the mended design, and the flat timing check's change.

Failures on the RTL of release 1.1
----------------------------------

The new phases of the testbench failed on the RTL of commit b970418
(sign-off bench stage, both levels alike):

.. code-block:: text

   power:       error: cycle 8850: l2_ready ff while the ports must be closed
   mp_reset:    error: cycle 7121: l2_ready ff while the ports must be closed
                error: cycle 8793: channel 1: key 99017ae0f belongs to channel 4
   random:      refused rows: 19 requests not delivered after 24256 cycles
   random_hash: one-channel rows: 23 requests not delivered after 24256 cycles
   bist:        config: bist_fail of slices 10000001 changed while bist_done
                was high or in the two cycles after it fell

The last line is the assertion in the configuration block, run on that
block with only its status register put back as it was. All twelve runs
pass on the mended RTL.

Flat timing check
-----------------

The flat check printed each worst slack with three decimals in ns and
compared the printed text, so a hold miss of up to half a picosecond
printed as ``-0.000`` and passed. Commit ead23c4 judges the timer's
unrounded slack and prints 0.1 ps with its sign. It was seen to fail on a
figure line of ``hold_ns -0.0000 hold_met no``. Run flat-4 repeated it on
the release 1.1 layouts (rebuilt from commit b970418, with the sign-off
timing of both levels at 900 MHz), so that the figure the README gave as
0.000 ns is known:

.. code-block:: text

   FIGURE flat SS func grade 900mhz clk_mp_ns 1.111 setup_ns 0.1156 hold_ns 0.0313
   FIGURE flat FF func grade 900mhz clk_mp_ns 1.111 setup_ns 0.2642 hold_ns 0.0001
   FIGURE flat FF shift grade 900mhz clk_mp_ns 10.000 setup_ns 0.3107 hold_ns 0.0001
   FIGURE flat FF off grade 900mhz clk_mp_ns 1.111 setup_ns 0.2834 hold_ns 0.0001

Release 1.1's flat hold at FF was therefore +0.1 ps, a pass.

Layout and sign-off
-------------------

Run timing-mend-1 laid out commit b7976c5 (``make top-final``) and ran the
timing checks of both levels at 1.0 GHz, the grade that the flow closes at,
and flat timing at that grade, before a whole sign-off was started. The
slice's worst setup path fell from +15.4 ps to +5.2 ps and the top's rose
from +4.3 ps to +10.7 ps; flat hold at FF rose from +0.1 ps to +8.7 ps.

Run signoff-mend-1 (``make signoff`` of commit b7976c5 in a clean clone,
empty build folder) signed off both slice grades and failed the top at
900 MHz on one item of the record check, so ``make`` stopped there:

.. code-block:: text

   SIGNOFF PASS morlaix_slice: 29 passed
   SIGNOFF PASS morlaix_slice-1ghz: 29 passed
   FAIL  record       18 of 19 items passed
           excepted_endpoints: 21996, recorded as 21920 (within 0.02)
   SIGNOFF FAIL morlaix (not signed off): 29 passed; failed: record

The record check compares a run's main figures with ``runs/signoff.csv``,
and counts must match exactly. The new status registers of the
configuration block add 76 endpoints behind the crossing exceptions.
Commit ecfe709 wrote the figures of this run's reports (both slice grades
and the top at 900 MHz) and of run timing-mend-1 (the top's timing at
1.0 GHz) into the record, and commit 2e20eeb the top's 1.0 GHz power from
the next run.

Run signoff-mend-2 (``make signoff`` of commit ecfe709, clean clone, empty
build folder) passed all four configurations and the project's checks in
48 minutes. Its slice mutant draw left two survivors (the registered
``BATCH.max`` bit 2 stuck at 0, and the row-order wait of a new group never
set). Commit 2c4c3c5 adds a batch-length phase to the ``limits`` run and a
row-order phase to the ``order`` run, which catch both on hand-made copies
and in the mutant check (*Testbench failures*).

Run signoff-mend-3 (``make signoff`` of commit 2e20eeb, clean clone, empty
build folder, nothing else running) is the sign-off of the final commit.
The routed DEFs of the slice and the top were the same files, by MD5, in
runs timing-mend-1, signoff-mend-1, signoff-mend-2 and signoff-mend-3, and
the committed pictures are those of this run.

It took 65 minutes, and every figure of the four reports and of the flat
check equals run signoff-mend-2's but the mutant share of the slice, where
the two survivors are now caught:

.. code-block:: text

   SIGNOFF PASS morlaix_slice: 29 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults
   SIGNOFF PASS morlaix_slice-1ghz: 29 passed; not applicable: frozen,
   antenna, rebuilt, levels, faults
   SIGNOFF PASS morlaix: 30 passed; not applicable: frozen, antenna,
   rebuilt, faults
   SIGNOFF PASS morlaix-1ghz: 30 passed; not applicable: frozen, antenna,
   rebuilt, faults
   FIGURE flat SS shift grade 900mhz clk_mp_ns 10.000 setup_ns 0.1187 hold_ns 0.0285
   FIGURE flat FF func grade 900mhz clk_mp_ns 1.111 setup_ns 0.3097 hold_ns 0.0087
   FIGURE flat SS shift grade 1ghz clk_mp_ns 10.000 setup_ns 0.0077 hold_ns 0.0285
   FIGURE flat FF func grade 1ghz clk_mp_ns 1.000 setup_ns 0.1987 hold_ns 0.0087
   check-flat-timing: PASS at 900mhz 1ghz
   targets: PASS

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release-1.1 (918a497)
     - signoff-mend-3 (2e20eeb)
   * - slice setup / hold, both grades
     - +15.4 / +10.9 ps
     - +5.2 / +13.5 ps
   * - top setup at 900 MHz / 1.0 GHz
     - +115.3 / +4.3 ps
     - +121.7 / +10.7 ps
   * - top hold, both grades
     - +10.1 ps
     - +8.7 ps
   * - flat SS setup at 900 MHz / 1.0 GHz
     - +116 / +5 ps
     - +118.7 / +7.7 ps
   * - flat FF hold, both grades
     - +0.1 ps (run flat-4, 900 MHz)
     - +8.7 ps
   * - slice / top cells synthesized
     - 26,445 / 22,210
     - 26,506 / 22,450
   * - slice / top cells placed
     - 29,733 / 30,852
     - 29,642 / 29,554
   * - bench throughput
     - 96.4%
     - 95.9%
   * - power at 900 MHz, slice / block
     - 49.0 / 398.7 mW
     - 48.9 / 398.2 mW
   * - top IR drop at 900 MHz, VDD_SW / VSS / VDD
     - 0.92 / 0.82 / 0.48%
     - 0.94 / 0.83 / 0.47%
   * - slice / top mutants caught
     - 30 of 30 / 28 of 30
     - 30 of 30 / 28 of 30

The placed counts of run signoff-mend-3 are those of the cell report
(``make report-cells``) on its build.

Not run on these layouts: the release bars, the hand-off and its read-back
checks, the path report, and DRC draws beyond the default one of each
sign-off run. CI (run ci-17, a clean clone of commit ecfe709 with an empty
home folder) passed in 321 s while run signoff-mend-2 ran, and run ci-18
(a clean clone of commit 8d4dafc, empty home, nothing else running) passed
in 284 s.
