release-1.2: make release of commit 466652b (RELEASE PASS)
===========================================================

``make release`` ran in one piece in a fresh clone of commit 466652b, with
an empty build folder and nothing else running on the machine. It rebuilt
both levels of the mended design (run mend-1) from synthesis to GDS, ran the
release bars (``--release``) of all four sign-off configurations, then
``make checks`` at both grades, the hand-off, both read-back checks and both
reports. Every step passed, and the commit is tagged ``release-1.2``. The
run took 1 h 29 min of wall time, on a faster machine than run release-1.1.
Sampled once a minute, the machine used at most 26.5 GB.

.. code-block:: text

   PASS make slice-final (67 s)
   SIGNOFF PASS morlaix_slice: 29 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults
   PASS make signoff-release RELEASE_LEVEL=morlaix_slice (465 s)
   SIGNOFF PASS morlaix_slice-1ghz: 29 passed; not applicable: frozen,
   antenna, rebuilt, levels, faults
   PASS make signoff-release RELEASE_LEVEL=morlaix_slice-1ghz (525 s)
   PASS make top-final (121 s)
   SIGNOFF PASS morlaix: 30 passed; not applicable: frozen, antenna,
   rebuilt, faults
   PASS make signoff-release RELEASE_LEVEL=morlaix (1535 s)
   SIGNOFF PASS morlaix-1ghz: 30 passed; not applicable: frozen, antenna,
   rebuilt, faults
   PASS make signoff-release RELEASE_LEVEL=morlaix-1ghz (1800 s)
   PASS make checks (294 s)
   PASS make handoff HANDOFF_RUN=release-1.2 (66 s)
   PASS make check-abstract (0 s)
   PASS make check-gds (6 s)
   PASS make report-paths (469 s)
   PASS make report-cells (4 s)
   RELEASE PASS release-1.2

Every report says ``release: true``, and each run's record check passed
against ``runs/signoff.csv``, which the run left unchanged. ``signoff/pending``
is empty.

What changed since release 1.1
------------------------------

Release 1.2 carries the four RTL mends and the testbench phases that test
them (run mend-1, and *Plan*, section *RTL freeze*). Between commit 2e20eeb,
which run signoff-mend-3 signed off, and commit 466652b only documents, run
records and the Makefile's release number changed. Every sign-off figure
of this run equals that of run signoff-mend-3, to the last digit that the
reports give, so the README's figures hold for this release.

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
     - +5.2
     - +5.2
     - +121.7
     - +10.7
   * - hold slack at FF, worst mode (ps)
     - +13.5
     - +13.5
     - +8.7
     - +8.7
   * - flat SS setup / FF hold, worst mode (ns, as reported)
     - 0.1187 / 0.0087
     - 0.0077 / 0.0087
     - (flat: both levels)
     - (flat: both levels)
   * - static drop at 1.25 x peak, worst rail
     - 0.24%
     - 0.26%
     - 0.94% (VDD_SW; VSS 0.83%, VDD 0.47%)
     - 1.01% (VDD_SW; VSS 0.89%, VDD 0.52%)
   * - power at the workload (mW)
     - 48.9
     - 52.5
     - 398.2
     - 428.0
   * - coverage: lines / branches
     - 100% / 99.5%
     - 100% / 99.5%
     - 99.8% / 99.3%
     - 99.8% / 99.3%
   * - mutants: all / control
     - 30 of 30 / 20 of 20
     - 30 of 30 / 20 of 20
     - 28 of 30 / 20 of 20
     - 28 of 30 / 20 of 20
   * - DRC windows / violations / stock markers
     - 36 of 120 / 0 / 14,053
     - 36 of 120 / 0 / 14,053
     - 292 of 1,458 / 0 / 971,569
     - 292 of 1,458 / 0 / 971,569
   * - synthesized / placed cells
     - 26,506 / 29,642
     - 26,506 / 29,642
     - 22,450 / 29,554
     - 22,450 / 29,554
   * - die area (um2)
     - 10,905.1
     - 10,905.1
     - 142,581.2
     - 142,581.2

The flat figures are the worst of the modes of ``make checks``. The clamp
check found 968 of 968 crossings clamped; the power simulation passed in
796 cycles, BIST with and without the faulty memory in 1,807 cycles, and
scan through 35 of 35 chains. The floorplan checks found no cell and no M1
to M7 wire in the keep-out. The two surviving mutants of the top are
survivor 14 (the test pin of slice 4's descriptor clock gate stuck at 1)
and survivor 20 (``clamp_n[4]`` stuck at 1), as in releases 1.0 and 1.1.

Worst paths
-----------

``make report-paths`` timed the final netlist of each level with the
effective SDC and the SPEF of this run's sign-off, and its worst slack
agrees with the sign-off report in every mode of all four configurations.

.. code-block:: text

   morlaix_slice, func, setup at SS (both grades)
   slack  start              end                         levels  buffers  cell         wire      launch  capture
   +5.2   cfg_age_stream[0]  u_config.age_stream[0]/D    4       3        142.1 (99%)  1.8 (1%)  229.8   193.2

   morlaix_slice, func, hold at FF (both grades)
   +13.5  u_store.descriptor_write_data[26]  u_store.pointer_write_address[0]/SI  0  0  0.0 (0%)  0.3 (100%)  121.0  141.3

   morlaix, shift, setup at SS (set_max_delay of the reset; 1.0 GHz: +10.7)
   +121.7  rst_mp_n  l2_ready[5]  20  18  431.3 (88%)  58.0 (12%)

   morlaix, func, setup at SS (1.0 GHz: +36.1)
   +147.1  u_slice0  u_matcher.credit[16]/D  24  5  738.3 (95%)  42.6 (5%)  265.3  428.8

   morlaix, func, shift and off, hold at FF (both grades)
   +8.7   scan_in[34]  u_register_block.shadow[33]/SI  2  2  31.0 (87%)  4.6 (13%)  54.3  63.7

Times are in ps, and register names are shortened (the report gives them in
full with their ``$_SDFF_PP0_`` and similar suffixes).

Further DRC windows
-------------------

The release's layouts got further draws of DRC windows (run drc-seeds-8),
on this run's build after it ended, each with ``signoff run --only drc
--seed N`` and an output folder of its own.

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
     - 14,053 in 11 rules
     -
   * - slice
     - seed 2
     - 36 of 120
     - pass
     - 14,930 in 11 rules
     - 508
   * - slice
     - seed 3
     - 36 of 120
     - pass
     - 15,299 in 11 rules
     - 469
   * - top
     - default (each sign-off run)
     - 292 of 1,458
     - pass
     - 971,569 in 19 rules
     -
   * - top
     - seed 2
     - 292 of 1,458
     - pass
     - 931,649 in 19 rules
     - 3,986
   * - top
     - seed 3
     - 292 of 1,458
     - pass
     - 984,743 in 19 rules
     - 4,189

The four draws ran side by side, the slice's with 3 threads each and the
top's with 4.

A second set of draws (run drc-seeds-9) followed on the same build: the
slice with seeds 4 to 7 on 2 threads each, and the top with seeds 4 and 5
on 5 threads each.

.. list-table::
   :header-rows: 1

   * - level
     - draw
     - windows
     - result
     - markers in rules that stock blocks break too
     - time (s)
   * - slice
     - seed 4
     - 36 of 120
     - pass
     - 13,879 in 10 rules
     - 748
   * - slice
     - seed 5
     - 36 of 120
     - pass
     - 14,522 in 11 rules
     - 739
   * - slice
     - seed 6
     - 36 of 120
     - pass
     - 14,754 in 11 rules
     - 744
   * - slice
     - seed 7
     - 36 of 120
     - pass
     - 13,571 in 11 rules
     - 730
   * - top
     - seed 4
     - 292 of 1,458
     - pass
     - 983,389 in 19 rules
     - 3,463
   * - top
     - seed 5
     - 292 of 1,458
     - pass
     - 1,017,593 in 19 rules
     - 3,435

The draws overlap by an amount that no report gives, so take only each
draw's own sample as checked.

Not run or not checked
----------------------

* The rest of each die, outside the windows that the draws above checked.
* Peak memory was sampled once a minute for the whole machine, so a shorter
  peak may have been missed.

CI
--

Run ci-19: ``.ci/run`` in a clean clone of commit 466652b, the release
commit, with an empty home folder and nothing else running, passed in
319 s.

Run ci-20: the same in a clean clone of commit 07865cf, which adds this
record and document changes only, passed in 324 s with nothing else
running.

Run ci-21: the same in a clean clone of commit 326f192, which adds the
records of run drc-seeds-9, passed in 369 s with nothing else running.

Run ci-22: the same in a clean clone of commit 16c6c87, a change to the
integration notes only, passed in 372 s with nothing else running.
