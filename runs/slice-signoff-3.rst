slice-signoff-3: slice sign-off after the clock-tree and port fixes
===================================================================

After slice-signoff-1, the clock-tree stage was changed to hang the SRAMs'
clock pins only on leaves of the ungated tree, the tree's leaf clusters were
sized for the 60 ps clock-slew limit, every switching input port got a
buffer, and hold repair covered the scan inputs. The whole sign-off command
then ran again (RTL of commit cb013de). Every check passed except mutants
and record, and the rows of the other checks in the pending list had to go.

.. list-table::
   :header-rows: 1

   * - figure
     - slice-signoff-1
     - slice-signoff-3
   * - setup slack, SS (ps)
     - +4.6
     - +0.6
   * - hold slack, FF (ps)
     - -10.5
     - +1.6
   * - clock-pin slew at TT (ps)
     - 108.8
     - 31.4
   * - clock skew / latency (ps)
     -
     - 11.9 / 206.5
   * - port skew (ps)
     -
     - 7.7
   * - gate-level runs passing
     - 12 of 24
     - 24 of 24
   * - power (mW)
     - no workload
     - 49.1
   * - static IR drop
     - no workload
     - 0.26% (limit 0.8%)
   * - router violations / DRC
     - 0 / 0
     - 0 / 0
   * - placed cells / utilization
     -
     - 30,071 / 55.8%

Coverage passed at 100% of lines and 99.5% of branches. The mutant check,
which draws its own mutants for the slice, caught 19 of 30 over all modules
(at least 26 needed) and 17 of 20 in control logic; that run used the bench
before its latest extension, and a run with the extended bench follows.
Setup slack is positive by less than a picosecond at SS, so any change to the
slice must be checked against it again.
