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

Hand-off views
--------------

``make handoff`` then ran in the same clone on these layouts and wrote the
22 files of its manifest in 2 minutes.
