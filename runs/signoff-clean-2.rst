signoff-clean-2: make signoff from a clean checkout
===================================================

``make signoff`` ran twice in one piece, each time in a fresh clone with an
empty build folder: every stage of both levels from synthesis to GDS, the
whole sign-off of the slice and then of the top, and then ``make checks``.
Both runs ended with ``SIGNOFF PASS`` at both levels and every check of the
project passing.

* signoff-clean-1 ran commit 18b57aa. It took 1 h 48 min of wall time, and
  the largest process held 17.3 GB.
* The clamp, floorplan and targets checks then moved from the viewer to the
  router (commit 3a3d2f3), which reads the same DEFs. The router draws no
  pictures, so the viewer keeps only those (``tools/README.rst``).
* signoff-clean-2 ran commit 46a05f7 with that change. It took 1 h 47 min,
  and the largest process held 16.7 GB.

The two runs wrote byte-identical final DEFs and netlists of both levels.
Their GDS files have the same records, apart from the write times in the
library and cell headers. The sign-off figures of both runs equal those of
slice-signoff-6 and top-signoff-5, which ran step by step on older build
folders.

.. code-block:: text

   SIGNOFF PASS morlaix_slice: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, goals, faults
   SIGNOFF PASS morlaix: 30 passed; not applicable: frozen, antenna, rebuilt,
   faults
   clamp check: PASS
   power sim: PASS, 796 cycles
   bist sim: PASS, 1807 cycles
   scan sim: PASS, 35 chains
   FIGURE flat SS func setup_ns 0.061 hold_ns 0.032 parasitics yes
   FIGURE flat FF func setup_ns 0.293 hold_ns 0.009 parasitics yes
   targets: PASS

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
     - 28 of 30 / 20 of 20
     - 26 of 30 / 20 of 20
   * - DRC / router violations
     - 0 / 0
     - 0 / 0
   * - synthesized cells
     - 26,805
     - 22,389

Wall time, by part (signoff-clean-2, from the files' write times): the flow
of both levels to GDS and pictures took 8 minutes, the slice's sign-off 21,
the top's 73 (its DRC check ended last), and ``make checks`` 5.

Further DRC windows
-------------------

The DRC check samples windows of the die: 36 of the slice's 120 and 292 of
the top's 1,458. Each level's check also ran alone with ``--seed 2``, which
draws other windows, on the layouts of signoff-clean-1 (run drc-seed-2).
The slice's run:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 806 s
           note: the deck ran on 36 of the die's 120 windows; --seed draws others
           note: 15082 markers lie in 12 rules that stock blocks break too, and are not judged

The top's run, on 4 cores beside the sign-off of signoff-clean-2:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 8941 s
           note: the deck ran on 292 of the die's 1458 windows; --seed draws others
           note: 941003 markers lie in 19 rules that stock blocks break too, and are not judged

The two draws may overlap, so at least 48 of the slice's windows and 874 of
the top's were drawn by neither and were not checked.

Hand-off views
--------------

``make handoff`` then ran in the clone of signoff-clean-2 on its layouts. It
wrote the 22 files of its manifest in 2 minutes.

Continuous integration
----------------------

``.ci/run`` then ran in a fresh clone of commit c83035d with an empty home
folder (run ci-4). It passed in 21 minutes, a minute over the aim, and its
floorplan check ran in the router:

.. code-block:: text

   equivalence: morlaix_slice PASS
   floorplan check: all passed
   ci: done
