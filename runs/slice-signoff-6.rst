slice-signoff-6: the slice signs off
====================================

The slice's layout is the one of slice-signoff-3 (the stage stamps showed the
same final DEF after a rebuild at the fixed thread count). Its whole
sign-off ran three more times:

* slice-signoff-4 (commit 5874de8) passed every check but record. The
  layout folders were rewritten by another build at a different thread count
  while it ran, so its result was not kept.
* slice-signoff-5 (commit c2eca64, ``--record``) passed every check and
  wrote its 16 figures to ``runs/signoff.csv``. Its record check failed
  only because the pending list still held a row for it.
* slice-signoff-6 (commit 4e50a0b), with that row removed, compared the
  figures with the recorded ones and ended with ``SIGNOFF PASS
  morlaix_slice: 28 passed``.

The bench of these runs is the top's bench with the top RTL of commit
c1d3b0d, whose clamp change (run clamps-1) leaves the slice unchanged.

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  mutants      2 of 2 items passed
           note: survivor 6 (all): rtl/slice_bist.v:137: u_store.u_bist.bist_fail stuck at 0
   PASS  ir           2 of 2 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF PASS morlaix_slice: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, goals, faults

.. list-table::
   :header-rows: 1

   * - figure
     - slice-signoff-6
   * - setup slack, SS (ps)
     - +0.56
   * - hold slack, FF (ps)
     - +1.64
   * - clock skew / latency (ps)
     - 11.9 / 206.5
   * - power (mW) / static drop
     - 49.1 / 0.26% (limit 0.8%)
   * - coverage: lines / branches
     - 100% / 99.6%
   * - mutants: all / control
     - 93.3% / 100%
   * - DRC / router violations
     - 0 (14,200 markers in rules that stock blocks break too) / 0
   * - synthesized / placed cells, utilization
     - 26,805 / 30,071, 55.8%

The two surviving mutants need a faulty memory to be seen; the bench's
``bist`` run uses a fault-free SRAM model, and the project's own BIST check
plants a stuck bit in a copy of the model instead (run checks-final-1).
