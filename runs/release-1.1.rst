release-1.1: make release of commit 918a497 (RELEASE PASS)
===========================================================

``make release`` ran in one piece in a fresh clone of commit 918a497, with
an empty build folder and nothing else running on the machine. It rebuilt
both levels from synthesis to GDS, ran the release bars (``--release``) of
all four sign-off configurations, then ``make checks`` at both grades, the
hand-off, both read-back checks and both reports. Every step passed, and
the commit is tagged ``release-1.1``. The run took 2 h 56 min of wall time.
Sampled once a minute, the largest process held 17.1 GB and the machine
25.2 GB.

.. code-block:: text

   PASS make slice-final (165 s)
   SIGNOFF PASS morlaix_slice: 29 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults
   PASS make signoff-release RELEASE_LEVEL=morlaix_slice (1058 s)
   SIGNOFF PASS morlaix_slice-1ghz: 29 passed; not applicable: frozen,
   antenna, rebuilt, levels, faults
   PASS make signoff-release RELEASE_LEVEL=morlaix_slice-1ghz (1069 s)
   PASS make top-final (341 s)
   SIGNOFF PASS morlaix: 30 passed; not applicable: frozen, antenna,
   rebuilt, faults
   PASS make signoff-release RELEASE_LEVEL=morlaix (3021 s)
   SIGNOFF PASS morlaix-1ghz: 30 passed; not applicable: frozen, antenna,
   rebuilt, faults
   PASS make signoff-release RELEASE_LEVEL=morlaix-1ghz (3168 s)
   PASS make checks (442 s)
   PASS make handoff HANDOFF_RUN=release-1.1 (92 s)
   PASS make check-abstract (0 s)
   PASS make check-gds (11 s)
   PASS make report-paths (1170 s)
   PASS make report-cells (7 s)
   RELEASE PASS release-1.1

Every report says ``release: true``, and each run's record check passed
against ``runs/signoff.csv``, which is unchanged. ``signoff/pending`` is
empty.

What changed since the first attempt
------------------------------------

The first ``make release`` of release 1.1 (run release-1.1-attempt-1, of
commit 9ef7678, described at the end of this record) passed every sign-off
and failed two of the project's reports. Commit 754577b fixed both of their
scripts, and the path report then failed on the slice's ``shift`` hold at
FF:

.. code-block:: text

   paths: worst hold slack +13.2 ps here, +10.9 ps in the sign-off report
   paths: FAIL (worst hold slack differs from sign-off by more than 0.5 ps)

The sign-off's worst path in that mode ends at
``u_intake.l2_desc_q[5]``, whose clock passes the clock gate
``u_intake.u_desc_gate.u_icg``. In ``shift`` the constraints hold
``scan_en`` at 1, and the timer passes no clock edge through a clock gate
whose SE is held at 1, so the report left all registers behind the slice's
20 clock gates untimed and found its worst path elsewhere. Commit 918a497
moves the constant, in the report only, from the ``scan_en`` port onto every
load of its buffer tree but the clock gates' SE pins. Between 9ef7678 and
918a497 only the two report scripts and documents changed, and every
sign-off figure of this run equals the first attempt's. The first attempt's
build was not kept, so its files were not compared with this run's.

.. list-table:: Slice, ``shift`` mode, worst hold slack at FF (ps)
   :header-rows: 1

   * - source
     - before (9ef7678)
     - after (918a497)
   * - path report
     - +13.2
     - +10.9
   * - sign-off report
     - +10.9
     - +10.9

A later commit (after the release) moves the constant wherever the
effective SDC holds ``scan_en`` at 1 rather than by the mode's name, with the
same slacks on this layout. The fix was tried on a build of 918a497 made outside this run (the same
DEFs and netlists, file for file) against the timing of ``morlaix_slice``,
``morlaix_slice-1ghz`` and ``morlaix`` in every mode, before this run was
started.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - slice, 900 MHz
     - slice, 1.0 GHz
     - top, 900 MHz
     - top, 1.0 GHz
   * - setup slack at SS, worst mode (ps)
     - +15.4
     - +15.4
     - +115.3
     - +4.3
   * - hold slack at FF, worst mode (ps)
     - +10.9
     - +10.9
     - +10.1
     - +10.1
   * - flat SS setup / FF hold, worst mode (ns, as reported)
     - 0.116 / 0.000
     - 0.005 / 0.000
     - (flat: both levels)
     - (flat: both levels)
   * - static drop at 1.25 x peak, worst rail
     - 0.27%
     - 0.30%
     - 0.92% (VDD_SW; VSS 0.82%, VDD 0.48%)
     - 0.98% (VDD_SW; VSS 0.88%, VDD 0.53%)
   * - power at the workload (mW)
     - 49.0
     - 52.6
     - 398.7
     - 428.5
   * - coverage: lines / branches
     - 100% / 99.6%
     - 100% / 99.6%
     - 99.8% / 99.3%
     - 99.8% / 99.3%
   * - mutants: all / control
     - 30 of 30 / 20 of 20
     - 30 of 30 / 20 of 20
     - 28 of 30 / 20 of 20
     - 28 of 30 / 20 of 20
   * - DRC windows / violations / stock markers
     - 36 of 120 / 0 / 14,212
     - 36 of 120 / 0 / 14,212
     - 292 of 1,458 / 0 / 974,237
     - 292 of 1,458 / 0 / 974,237
   * - synthesized / placed cells
     - 26,445 / 29,733
     - 26,445 / 29,733
     - 22,210 / 30,852
     - 22,210 / 30,852
   * - die area (um2)
     - 10,915.8
     - 10,915.8
     - 142,840.8
     - 142,840.8

The flat figures are the worst of the modes of ``make checks``. Flat hold at
FF is 0.000 ns at the report's resolution of 1 ps in every mode at both
grades, a pass with no margin to speak of; flat hold at SS is +0.031 ns.
SLVT: slice 1,699 of 29,476 cells (5.8%), top 7,887 of 30,848 (25.6%).
Widest channel 11.88 um. The clamp check found 968 of 968 crossings
clamped; the power simulation passed in 796 cycles, BIST with and without
the faulty memory in 1,807 cycles, and scan through 35 of 35 chains. The
GDS read-back found no shape in the keep-out on any of the 39 layers below
M8. The two surviving mutants of the top are survivors 14 (the test pin of
slice 4's descriptor clock gate stuck at 1) and 20 (``clamp_n[4]`` stuck at
1), as in release 1.0.

Worst paths
-----------

``make report-paths`` timed the final netlist of each level with the
effective SDC and the SPEF of this run's sign-off, and its worst slack
agrees with the sign-off report in every mode of all four configurations.
The slice's paths are the same at both grades. The top's are the same paths
at both grades, 111 ps apart in setup.

.. code-block:: text

   morlaix_slice, func and shift, setup at SS (both grades)
   slack  start              end                               levels  buffers  cell         wire      launch  capture
   +15.4  bat_grant_id[6]    u_scheduler.grant_entry[6]/D      4       3        134.0 (99%)  1.8 (1%)  218.2   182.9
   +16.4  scan_in[0]         u_config.age_stream[2]/SI         4       4        137.3 (99%)  1.8 (1%)  218.2   182.8
   +17.1  cfg_age_stream[9]  u_config.age_stream[9]/D          4       3        130.2 (98%)  2.9 (2%)  218.2   181.8

   morlaix_slice, func and shift, hold at FF (both grades)
   +10.9  l2_desc[5]   u_intake.l2_desc_q[5]/D    2  1  34.2 (90%)  4.0 (10%)  111.0  131.2
   +11.8  l2_desc[8]   u_intake.l2_desc_q[8]/D    3  2  41.2 (94%)  2.8 (6%)   111.0  130.4
   +12.2  l2_desc[18]  u_intake.l2_desc_q[18]/D   4  3  44.0 (97%)  1.5 (3%)   111.0  131.2

   morlaix, func, setup at SS (900 MHz; 1.0 GHz: +4.3, +4.7, +4.8)
   +115.3  u_power_sequencer.clamp_n[7]  u_matcher.grant_id[2]/D           37  16  836.9 (94%)  56.9 (6%)  455.3  410.9
   +115.7  u_power_sequencer.clamp_n[7]  u_matcher.credit[40]/D            38  14  838.7 (94%)  53.1 (6%)  455.3  418.5
   +115.8  u_power_sequencer.clamp_n[7]  u_matcher.channel_winner[46]/D    36  14  823.3 (94%)  55.4 (6%)  455.3  401.3

   morlaix, shift, setup at SS (set_max_delay of the reset; 1.0 GHz: +30.9)
   +141.9  rst_mp_n  l2_ready[5]  16  14  393.4 (84%)  75.6 (16%)

   morlaix, off, setup at SS (1.0 GHz: +29.9)
   +140.9  u_matcher.slice_count[18]  u_matcher.grant_id[0]/D  25  7  706.7 (94%)  48.8 (6%)  470.5  411.0

   morlaix, func, shift and off, hold at FF (both grades)
   +10.1  scan_in[34]              u_register_block.g_status[2].u_status_sync.stage1/SI  2  2  32.3 (88%)  4.6 (12%)  52.1   61.2
   +11.9  u_matcher.slot_id[311]   u_matcher.slot_id[309]/SI                             0  0  0.0 (0%)    0.1 (100%) 257.1  300.9
   +12.3  reg_wdata[4]             u_register_block.access_data[4]/D                     2  1  33.4 (89%)  4.1 (11%)  52.1   62.4

Times are in ps, and register names are shortened (the report gives them in
full with their ``$_SDFF_PP0_`` suffixes).

The worst paths against release 1.0 (run release-1.0, 900 MHz only):

.. list-table::
   :header-rows: 1

   * - path
     - release 1.0, 900 MHz
     - release 1.1, 900 MHz
     - release 1.1, 1.0 GHz
   * - slice, worst setup (an input port into its port register)
     - +0.6 (``cfg_batch_max[0]``)
     - +15.4 (``bat_grant_id[6]``)
     - +15.4
   * - slice, worst hold (an L2 input)
     - +1.6 (``l2_valid``)
     - +10.9 (``l2_desc[5]``)
     - +10.9
   * - top, ``func`` setup (matcher)
     - +91.5 (slice 7 reset), +92.2 (masks to grant)
     - +115.3 (power sequencer to grant)
     - +4.3
   * - top, ``shift`` reset bound to ``l2_ready``
     - +75.2
     - +141.9
     - +30.9
   * - top, hold
     - +7.6 (``scan_in[34]``)
     - +10.1 (``scan_in[34]``)
     - +10.1

Release 1.1 derived the slice-top split again (*Plan*, section *Timing
budgets*) and closed both layouts at 1.0 GHz, so every worst path above has
more slack at 900 MHz than in release 1.0.

Further DRC windows
-------------------

The release's layouts got further draws of DRC windows (run drc-seeds-7).
The slice's draws ran on a build of commit 918a497 made before this run,
whose routed DEFs and netlists are the same files as this run's (checked by
MD5), and the top's on this run's build after it ended, each with
``signoff run --only drc --seed N`` and an output folder of its own.

.. list-table::
   :header-rows: 1

   * - level
     - draw
     - windows
     - result
     - markers in rules that stock blocks break too
     - time (s)
   * - slice
     - default (each sign-off run)
     - 36 of 120
     - pass
     - 14,212 in 11 rules
     -
   * - slice
     - seed 2
     - 36 of 120
     - pass
     - 14,339 in 11 rules
     - 1,088
   * - slice
     - seed 3
     - 36 of 120
     - pass
     - 15,550 in 11 rules
     - 1,025
   * - top
     - default (each sign-off run)
     - 292 of 1,458
     - pass
     - 974,237 in 19 rules
     -
   * - top
     - seed 2
     - 292 of 1,458
     - pass
     - 940,487 in 17 rules
     - 4,610
   * - top
     - seed 3
     - 292 of 1,458
     - pass
     - 984,968 in 19 rules
     - 4,770

The top's two draws ran side by side with 6 threads each.

The slice's seeds 2 and 3 had also been drawn in run drc-seeds-6 on the
slice of commit 92c8026, with the same marker counts, so these two draws
add no windows if that slice is the same layout, which was not checked.
The draws overlap by an amount that no report gives, so take only each
draw's own sample as checked.

Not run or not checked
----------------------

* The rest of each die, outside the windows that the draws above checked.
* Peak memory was sampled once a minute, so a shorter peak may have been
  missed.

First attempt: run release-1.1-attempt-1
----------------------------------------

This run was recorded under the name release-1.1 until the run above
replaced it. ``make release`` of commit 9ef7678, in a fresh clone with an
empty build folder and nothing else running, rebuilt both levels and gave
the same verdicts and figures as above, then failed two reports, so it
ended ``RELEASE FAIL`` after about 3 h 20 min and no commit was tagged.

.. code-block:: text

   PASS make slice-final (177 s)
   PASS make signoff-release RELEASE_LEVEL=morlaix_slice (1069 s)
   PASS make signoff-release RELEASE_LEVEL=morlaix_slice-1ghz (953 s)
   PASS make top-final (336 s)
   PASS make signoff-release RELEASE_LEVEL=morlaix (3597 s)
   PASS make signoff-release RELEASE_LEVEL=morlaix-1ghz (3196 s)
   PASS make checks (470 s)
   PASS make handoff HANDOFF_RUN=release-1.1 (151 s)
   PASS make check-abstract (1 s)
   PASS make check-gds (15 s)
   FAIL make report-paths (42 s)
   FAIL make report-cells (12 s)
   RELEASE FAIL release-1.1

* ``make report-paths`` stopped at the slice's group table with ``no slice
  pin matches bist_[df]*``: the timer reads the brackets of that pattern as
  a bus index, so the pattern names no pin.
* ``make report-cells`` found 514 top cells that no class names, the hold
  buffers ``block_hold_*`` that the top's ECO puts at the slices' inputs
  since the flat hold fix. The balance check stops on an unclassified cell.

Commit 754577b names the two BIST outputs one by one in the path report and
counts ``block_hold_*`` as hold buffers. Run again on that run's build
folder, ``make report-cells`` passed, with 8,644 cells added and 2 removed
at the top, 1,463 of them hold buffers, and ``make report-paths`` failed on
the slice's ``shift`` hold, as described above.

CI
--

Run ci-13: ``.ci/run`` in a clean clone of commit d5ce3ff, with an empty
home folder and nothing else running, passed in 487 s.

Run ci-14: ``.ci/run`` in a clean clone of commit 918a497, the release
commit, with an empty home folder, passed in 563 s. The top's two DRC draws
of run drc-seeds-7 ran beside it on 12 threads.

Run ci-15: the same in a clean clone of commit 602f0ac, which adds records
only, passed in 1,081 s, also beside the two top draws.

Run ci-16: the same in a clean clone of commit 8dc0de0, with nothing else
running, passed in 471 s.
