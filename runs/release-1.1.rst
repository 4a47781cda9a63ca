release-1.1: make release of commit 9ef7678 (RELEASE FAIL)
==========================================================

``make release`` ran in one piece in a fresh clone of commit 9ef7678, with an
empty build folder and nothing else running on the machine. Both levels were
rebuilt from synthesis to GDS, and all four sign-off configurations passed
their release bars, as did ``make checks``, the hand-off and both read-back
checks. Two of the project's own reports failed, so the release target
ended ``RELEASE FAIL`` and the commit is not tagged ``release-1.1``.

.. code-block:: text

   PASS make slice-final (177 s)
   SIGNOFF PASS morlaix_slice: 29 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults
   PASS make signoff-release RELEASE_LEVEL=morlaix_slice (1069 s)
   SIGNOFF PASS morlaix_slice-1ghz: 29 passed; not applicable: frozen,
   antenna, rebuilt, levels, faults
   PASS make signoff-release RELEASE_LEVEL=morlaix_slice-1ghz (953 s)
   PASS make top-final (336 s)
   SIGNOFF PASS morlaix: 30 passed; not applicable: frozen, antenna,
   rebuilt, faults
   PASS make signoff-release RELEASE_LEVEL=morlaix (3597 s)
   SIGNOFF PASS morlaix-1ghz: 30 passed; not applicable: frozen, antenna,
   rebuilt, faults
   PASS make signoff-release RELEASE_LEVEL=morlaix-1ghz (3196 s)
   PASS make checks (470 s)
   PASS make handoff HANDOFF_RUN=release-1.1 (151 s)
   PASS make check-abstract (1 s)
   PASS make check-gds (15 s)
   FAIL make report-paths (42 s)
   FAIL make report-cells (12 s)
   RELEASE FAIL release-1.1

Every report says ``release: true``, and each run's record check passed
against ``runs/signoff.csv``.

The two failures
----------------

* ``make report-paths`` stopped at the slice's group table with ``no slice
  pin matches bist_[df]*``: the timer reads the brackets of that pattern as
  a bus index, so the pattern names no pin. The pattern came in with a
  change of the group list after the last run of the report.
* ``make report-cells`` found 514 top cells that no class names, the hold
  buffers ``block_hold_*`` that the top's ECO puts at the slices' inputs
  since the flat hold fix. The balance check stops on an unclassified cell.

The next commit names the two BIST outputs one by one in the path report
and counts ``block_hold_*`` as hold buffers. Neither script touches the
layout, so ``make report-cells`` was run again with the fixed script on this
run's build folder: it passed, with 8,644 cells added and 2 removed at the
top, 1,463 of them hold buffers. ``make report-paths`` run again in the same
way got past the group table and then failed at the next step: in the
slice's ``shift`` mode at FF it found a worst hold slack of +13.2 ps where
the sign-off report gives +10.9 ps, more than the 0.5 ps it allows, so it
stopped (``worst hold slack differs from sign-off by more than 0.5 ps``).
The slice's ``func`` mode agreed at SS and FF, and the slice's ``shift``
mode at SS. The cause is not found yet: the report and the sign-off time
the same netlist and SPEF, so the difference lies in the constraints or
the path search of the report in ``shift``. This miss stays in, and a
release of a fixed commit, rebuilt from a clean checkout, is the next step.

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
   * - DRC windows / violations / stock markers
     - 36 of 120 / 0 / 14,212
     - 36 of 120 / 0 / 14,212
     - 292 of 1,458 / 0 / 974,237
     - 292 of 1,458 / 0 / 974,237
   * - placed cells / die area (um2)
     - 29,733 / 10,915.8
     - 29,733 / 10,915.8
     - 30,852 / 142,840.8
     - 30,852 / 142,840.8

The flat figures are the worst of the modes of ``make checks``; flat hold at
FF is 0.000 ns at the report's resolution of 1 ps in every mode at both
grades, a pass with no margin to speak of. SLVT: slice 1,699 of 29,476
cells (5.8%), top 7,887 of 30,848 (25.6%). The clamp check found 968 of 968
crossings clamped; power sim passed in 796 cycles, BIST with and without
the faulty memory in 1,807 cycles, and scan through 35 of 35 chains. The
GDS read-back found no shape in the keep-out on any of the 39 layers below
M8.

Not run or not checked
----------------------

* No DRC draw with a further ``--seed`` ran on this run's layouts; each
  configuration's own draw is the only one (36 of 120 slice windows, 292 of
  1,458 top windows).
* Wall time of the whole run was about 3 h 20 min; peak memory was not
  recorded.

CI
--

Run ci-13: ``.ci/run`` in a clean clone of commit d5ce3ff, with an empty
home folder and nothing else running, passed in 487 s.
