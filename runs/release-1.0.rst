release-1.0: make release from a clean checkout
===============================================

``make release`` ran in one piece in a fresh clone of commit 9ace648, with an
empty build folder and nothing else running on the machine. It rebuilt both
levels from synthesis to GDS, ran the sign-off of each level with
``--release``, then ``make checks``, wrote the hand-off views, read the top's
abstract back, and wrote the worst-path and cell-class reports. Every step
passed. The run took 1 h 56 min of wall time, and the largest process held
17.3 GB.

.. code-block:: text

   PASS make slice-final (166 s)
   SIGNOFF PASS morlaix_slice: 29 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults
   PASS make signoff-release RELEASE_LEVEL=morlaix_slice (1260 s)
   PASS make top-final (351 s)
   SIGNOFF PASS morlaix: 30 passed; not applicable: frozen, antenna, rebuilt,
   faults
   PASS make signoff-release RELEASE_LEVEL=morlaix (4371 s)
   PASS make checks (264 s)
   PASS make handoff HANDOFF_RUN=release-1.0 (103 s)
   PASS make check-abstract (1 s)
   PASS make report-paths (408 s)
   PASS make report-cells (7 s)
   RELEASE PASS release-1.0

The release bars left nothing open: ``signoff/pending`` is empty, and both
reports say ``release: true``. The die-area goals of the locked limits apply
from this commit on, so the slice's goals check now runs (29 checks passed
against 28 in signoff-clean-4). The slice's die is 10,930.6 um2 against at
most 10,935, and the top's 142,840.8 um2 against at most 142,850.

Own checks
----------

.. code-block:: text

   upf check slice: PASS
   upf check top: PASS
   clamp check: PASS
   power sim: PASS, 796 cycles
   bist sim: PASS, 1807 cycles
   bist_fault sim: PASS, 1807 cycles
   scan sim: PASS, 35 chains
   FIGURE flat SS func setup_ns 0.061 hold_ns 0.032 parasitics yes
   FIGURE flat FF func setup_ns 0.293 hold_ns 0.009 parasitics yes
   PASS channels: widest channel 11.88 um (at most 12 um)
   PASS slvt_share: 1739 of 29814 cells SLVT, 5.8% (at most 28%)
   PASS slvt_share: 6932 of 29960 cells SLVT, 23.1% (at most 28%)
   targets: PASS
   abstract check: PASS

The abstract check read the hand-off LEF back and found M1 to M7 and the
implant layers open over the keep-out from (484.384, 217.3) to
(534.384, 267.3) um and closed over the rest of the outline, M8 and M9
closed over all of it, and none of the 1,380 pin shapes inside the
keep-out. The supply pins over the keep-out are the M9 straps that
*Integration notes*, section *North-east keep-out*, lists.

Figures against signoff-clean-4
-------------------------------

Every figure is the same as in signoff-clean-4 (commit bb9d42a). The commits
between the two change documents, records, the hand-off's labels and
abstract, and reports, and not the RTL, the constraints or the layout
scripts. The pictures are byte for byte those in ``doc/images``, and the
sign-off's record check passed without a new record, so
``runs/signoff.csv`` is unchanged.

.. list-table::
   :header-rows: 1

   * - figure
     - slice, signoff-clean-4
     - slice, release-1.0
     - top, signoff-clean-4
     - top, release-1.0
   * - setup slack, SS (ps)
     - +0.56
     - +0.56
     - +75.2
     - +75.2
   * - hold slack (ps)
     - +1.64
     - +1.64
     - +7.6
     - +7.6
   * - flat timing, SS setup / FF hold (ps)
     - \+61 / +9
     - \+61 / +9
     -
     -
   * - static drop at 1.25 x peak (worst rail)
     - 0.26%
     - 0.26%
     - 0.92% (VDD_SW)
     - 0.92% (VDD_SW)
   * - power at the workload (mW)
     - 49.1
     - 49.1
     - 399.8
     - 399.8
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
     - 36 of 120 / 0 / 14,200
     - 36 of 120 / 0 / 14,200
     - 292 of 1,458 / 0 / 969,327
     - 292 of 1,458 / 0 / 969,327
   * - synthesized / placed cells
     - 26,805 / 30,071
     - 26,805 / 30,071
     - 22,389 / 29,964
     - 22,389 / 29,964
   * - utilization (final)
     - 55.8%
     - 55.8%
     - 64.8%
     - 64.8%

The routed DEFs of both levels are those of signoff-clean-4 line for line,
but for their header lines. The DRC check drew as many windows as in
signoff-clean-4 and found the same stock markers, as expected of the same
layouts and an unchanged draw, so the further draws of
run drc-seeds-4 hold for these layouts too. The two surviving mutants of
the top are those of signoff-clean-4, survivors 14 (the test pin of slice
4's descriptor clock gate stuck at 1) and 20 (``clamp_n[4]`` stuck at 1).

Worst paths
-----------

``make report-paths`` timed the final netlist of each level with the
effective SDC and the SPEF of this run's sign-off, and its worst slack
agrees with the sign-off report in every mode. Cell and wire give each
path's data delay as cell arcs and as wires. A port start is launched at
the reference pin of its input delay.

.. code-block:: text

   morlaix_slice, func and shift, setup at SS
   slack  start             end                          levels  buffers  cell        wire      launch  capture
   +0.6   cfg_batch_max[0]  u_config.batch_max[0]/D      3       2        83.2 (98%)  2.1 (2%)  222.8   188.9
   +0.9   cfg_drain         u_config.drain/D             3       2        98.8 (98%)  1.6 (2%)  222.8   189.3
   +2.1   l2_desc[42]       u_intake.l2_desc_q[42]/D     3       2        95.9 (98%)  2.2 (2%)  222.8   189.5
   (shift: the third is scan_in[3] to u_group_table.gen_entry[21].age[5]/SI, +2.2)

   morlaix_slice, func and shift, hold at FF
   +1.6   l2_valid          u_intake.l2_valid_q/D        3       2        34.0 (95%)  2.0 (5%)  117.5   136.7
   +2.3   l2_desc[26]       u_intake.l2_desc_q[26]/D     2       1        27.5 (90%)  3.2 (10%) 117.5   132.8
   +2.7   scan_in[2]        u_group_table.gen_entry[26].age[3]/SI  2  2   36.6 (96%)  1.6 (4%)  117.5   135.9
   (shift: the third is scan_in[1] to u_scheduler.bat_key[21]/SI, +3.2)

   morlaix, func and off, setup at SS
   +91.5  u_power_sequencer.slice_rst_n[7]  u_slice7/rst_n            3   3   145.9 (60%)  97.6 (40%)  498.8  230.3
   +92.2  u_config.masks[60]                u_matcher.grant_id[41]/D  27  6   779.3 (94%)  51.6 (6%)   500.6  443.2
   +96.9  u_config.masks[11]                u_matcher.grant_id[28]/D  29  10  812.9 (97%)  23.8 (3%)   498.5  436.7
   (off: the second and third are u_matcher.reserved[31] to u_matcher.slice_count[24]
   and to u_matcher.grant_id[28], +105.1 and +105.8, 25 and 26 levels)

   morlaix, shift, setup at SS (set_max_delay of the reset, no clock)
   +75.2  rst_mp_n  l2_ready[6]  18  16  447.3 (83%)  88.5 (17%)
   +78.6  rst_mp_n  l2_ready[5]  18  16  448.5 (84%)  83.9 (16%)
   +86.3  rst_mp_n  l2_ready[4]  18  16  450.7 (86%)  74.0 (14%)

   morlaix, func, shift and off, hold at FF
   +7.6   scan_in[34]   u_register_block.shadow[23]/SI     2  2  30.8 (87%)  4.6 (13%)  47.5  58.1
   +11.4  pwr_sw_good   u_register_block.switch_good/D     2  1  30.5 (89%)  3.9 (11%)  47.5  54.6
   +13.8  reg_wdata[2]  u_register_block.access_data[2]/D  2  1  32.2 (91%)  3.1 (9%)   47.5  54.2

Times are in ps, and register names are shortened (the report gives them in
full with their ``$_SDFF_PP0_`` suffixes).

**Slice.** Every worst setup path of the slice is an input port into its
port register, through an input buffer, a hold buffer and the synchronous
reset gate. Logic depth, wire and the SRAMs play no part: 98% of each path
is cell delay and none of the slice's SRAM paths is among the worst. What
limits them is the 150 ps input budget of *Plan*, section *Timing budgets*.
The input delay refers to the clock pin at the mean clock arrival, 222.8 ps
late at SS with the 5% derate, while the port registers capture at about
189 ps, early, and the register's setup time of a rising input is 28 to
30 ps. The same ports are held to a minimum outside delay of 0 at FF, which
is why repair put a hold buffer (33.5 ps at SS) on them, and they pass hold
by only 1.6 ps. Setup and hold slack of these paths add up to about 2 ps,
so moving the port registers' clock only trades one for the other.

To win setup margin in the slice, the first thing to try is a larger input
share for the slice at the slice-top boundary, taken from the top. The
top's paths into slice pins have at least 86 ps of setup slack in every mode, so
moving, say, 40 ps of the boundary from the top to the slice would widen the
window of the port paths by as much without touching the hold side. It
changes the port budgets in both levels' constraints and the slice's timing
views, and both levels would have to be closed again, so it was not done
for this release. The next thing would be a shorter clock tree to the port
registers, since these paths get no reconvergence credit and the derate
acts on the whole latency of about 200 ps.

**Top.** In ``func`` and ``off`` the worst path is the reset of slice 7, the
farthest slice, from the power sequencer at the west end of the band: three
buffers and 97.6 ps of wire, 40% of the path. The next paths are in the
batch matcher, from the hash masks to the grant registers, 25 to 29 levels
deep with at most 6% wire, so logic depth limits them. In ``shift`` the worst
path is the bound of the clk_mp reset from ``rst_mp_n`` to ``l2_ready``, which
the constraints hold to one period with ``set_max_delay``: 16 of its 18
levels are the reset's buffer tree. The worst hold paths are the west-edge
ports into the register block, two cells each, with 7.6 to 13.8 ps.

Cell growth
-----------

``make report-cells`` gave the same classes as on the layouts of
signoff-clean-4, which *Plan*, section *Size as built*, lists: the slice
grows by 3,266 cells (12%) and the top by 7,575 (34%), and no added cell
fell outside a class.

Hand-off
--------

``make handoff HANDOFF_RUN=release-1.0`` wrote the 22 files of its manifest.
Each file but the GDS and the bump map begins with the label
``Morlaix-SIL release 1.0, run release-1.0, commit 9ace648...``, and the
manifest gives the same label and the SHA-256 of every file. The work tree
was clean, so the manifest lists no changed file.

Further DRC windows
-------------------

After the release, the DRC check ran alone on the release's layouts with
other draws of windows (run drc-seeds-5): the slice with ``--seed`` 6 (one
thread, beside the top's draws), 7 and 8 (6 threads each), and the top with
``--seed`` 7 and 8 (7 threads each, side by side). Every draw passed.

.. list-table::
   :header-rows: 1

   * - level
     - draw
     - windows
     - result
     - markers in rules that stock blocks break too
     - time (s)
   * - slice
     - seed 6
     - 36 of 120
     - pass
     - 14,856 in 11 rules
     - 2,874
   * - slice
     - seed 7
     - 36 of 120
     - pass
     - 14,454 in 10 rules
     - 487
   * - slice
     - seed 8
     - 36 of 120
     - pass
     - 14,390 in 12 rules
     - 511
   * - top
     - seed 7
     - 292 of 1,458
     - pass
     - 990,858 in 19 rules
     - 5,243
   * - top
     - seed 8
     - 292 of 1,458
     - pass
     - 982,473 in 19 rules
     - 5,365

The release's layouts are those of signoff-clean-4 (same DEFs, and GDS files
that differ only in their dates), so the draws of run drc-seeds-4 count for
them too. This record gave a count of the distinct windows of all these
draws, made by a one-off script that is not kept in the repository. The
count is withdrawn, because ``make`` can't repeat it: what each draw checked
is its own sample in the table above.

Not run or not checked
----------------------

* Each DRC draw covers 36 of the slice's 120 windows and 292 of the top's
  1,458. The draws overlap by an amount that no report gives, so part of
  each die was never checked.
* The worst-path report lists three paths a mode. Only its worst slack is
  compared with the sign-off report; the other slacks in the tables were
  not.
* The SRAM's timing and power remain estimates, from its typical-only
  Liberty view.
