signoff-clean-4: make signoff on a new machine
==============================================

``make signoff`` ran in one piece in a fresh clone of commit bb9d42a, with
an empty build folder on a machine that held no earlier results. It rebuilt
both levels from synthesis to GDS, ran the whole sign-off of the slice and
then of the top, and then ``make checks``. Both levels gave ``SIGNOFF PASS``,
and every check of the project passed.

.. code-block:: text

   SIGNOFF PASS morlaix_slice: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, goals, faults
   SIGNOFF PASS morlaix: 30 passed; not applicable: frozen, antenna, rebuilt,
   faults
   clamp check: PASS
   power sim: PASS, 796 cycles
   bist sim: PASS, 1807 cycles
   bist_fault sim: PASS, 1807 cycles
   scan sim: PASS, 35 chains
   FIGURE flat SS func setup_ns 0.061 hold_ns 0.032 parasitics yes
   FIGURE flat FF func setup_ns 0.293 hold_ns 0.009 parasitics yes
   targets: PASS

The commit differs from that of signoff-clean-2 (46a05f7) in the testbench,
the records and the documents, and not in the RTL, the constraints or the
layout scripts. The run drew pictures of both levels that are byte for byte
those in ``doc/images``, and the sign-off command left ``runs/signoff.csv``
unchanged, so its recorded figures are those of signoff-clean-2. The
testbench's changes show in the mutant draws and not in the layout.

.. list-table::
   :header-rows: 1

   * - figure
     - slice
     - top
   * - setup slack, SS (ps)
     - +0.56
     - +75.2
   * - hold slack (ps)
     - +1.64
     - +7.6
   * - flat timing across the hierarchy, SS / FF setup, hold (ps)
     - \+61 / +293, +32 / +9
     -
   * - static drop at 1.25 x peak
     - 0.26% (limit 0.8%)
     - VDD_SW 0.92%, VSS 0.83%, VDD 0.49% (limit 1.6%)
   * - power at the workload (mW)
     - 49.1
     - 399.8 (whole block)
   * - coverage: lines / branches
     - 100% / 99.6%
     - 99.8% / 99.3%
   * - mutants: all / control
     - 30 of 30 / 20 of 20
     - 28 of 30 / 20 of 20
   * - DRC / router violations
     - 0 / 0
     - 0 / 0
   * - synthesized / placed cells
     - 26,805 / 30,071
     - 22,389 / 29,964

The two mutants of the top that survive are those of *Testbench failures*:

.. code-block:: text

   note: survivor 14 (all): rtl/cell_clock_gate.v:10: ... stuck at 1 at pin SE
         of u_slice4.u_store.u_walker.u_dsc_gate.u_icg
   note: survivor 20 (all): rtl/morlaix.v:124: u_power_sequencer.clamp_n[4]
         stuck at 1 in 'clamp_n | {8{scan_mode}}'

The run took 2 h 08 min of wall time, and the largest process held 17.6 GB.
By the files' write times, the flow of both levels to GDS and pictures took
5 minutes, the slice's sign-off 19, the top's 99 and ``make checks`` 6. The
top's sign-off took 26 minutes longer than in signoff-clean-2 because the
further DRC draws of both levels ran on 8 more threads beside it.

Further DRC windows
-------------------

The DRC check samples windows of 10 um: 36 of the slice's 120 and 292 of the
top's 1,458. On this run's layouts, the slice's check also ran alone with
``--seed`` 2, 3, 4 and 5, and the top's with ``--seed`` 3, 4, 5 and 6, each
drawing other windows (run drc-seeds-4). Every draw passed.

.. list-table::
   :header-rows: 1

   * - level
     - draw
     - windows
     - result
     - markers in rules that stock blocks break too
     - time (s)
   * - slice
     - sign-off (seed 0)
     - 36 of 120
     - pass
     - 14,200 in 11 rules
     - 609
   * - slice
     - seed 2
     - 36 of 120
     - pass
     - 15,082 in 12 rules
     - 1,968
   * - slice
     - seed 3
     - 36 of 120
     - pass
     - 15,564 in 10 rules
     - 1,916
   * - slice
     - seed 4
     - 36 of 120
     - pass
     - 14,527 in 12 rules
     - 1,854
   * - slice
     - seed 5
     - 36 of 120
     - pass
     - 14,885 in 12 rules
     - 1,833
   * - top
     - sign-off (seed 0)
     - 292 of 1,458
     - pass
     - 969,327 in 19 rules
     - 5,916
   * - top
     - seed 3
     - 292 of 1,458
     - pass
     - 984,068 in 19 rules
     - 11,026
   * - top
     - seed 4
     - 292 of 1,458
     - pass
     - 985,103 in 19 rules
     - 11,191
   * - top
     - seed 5
     - 292 of 1,458
     - pass
     - 1,020,644 in 19 rules
     - 5,806
   * - top
     - seed 6
     - 292 of 1,458
     - pass
     - 993,342 in 19 rules
     - 6,043

Each slice draw ran on 2 threads, the top's seeds 3 and 4 on 4 threads
beside the sign-off, and seeds 5 and 6 on 7 threads each after it, so the
times are longer than alone. The slice's seed 2 draw gave the
same 15,082 markers as its draw on the layouts of signoff-clean-1.

Windows of two draws may coincide. This record gave a count of the distinct
windows, made by a one-off script that is not kept in the repository. The
count is withdrawn, because ``make`` can't repeat it: what each draw checked
is its own sample above, and no report says how far the samples overlap.

Hand-off views
--------------

``make handoff`` then ran in the same clone on these layouts and wrote the
22 files of its manifest in 2 minutes.
