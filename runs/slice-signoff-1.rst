slice-signoff-1: first whole sign-off of the slice
==================================================

The slice was taken from detailed placement through the clock tree, setup and
hold repair at the slow and fast corners, global and detailed routing, fill
and the GDS merge, and the whole sign-off command then ran on it (RTL of
commit cb013de, flow of the working tree at 18:00). Verdict: SIGNOFF FAIL,
17 checks passed.

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
   * - clock tree and repair
     - -1.7
     - -4.0
     - -5.5
     -
     -
   * - global route
     - -2.3
     -
     - -9.3
     - 0
     -
   * - detailed route, extracted
     - +5.0
     - 0
     - -9.6 (fast)
     -
     - 0
   * - sign-off, extracted
     - +4.6
     - 0
     - -10.5 (FF)
     -
     - 0

Passed: lock, placement, grid, macros, size, design, crossings, bench,
coverage, parasitics, corners, exceptions, constrained, sdc, routing, drc and
lvs. From the report:

.. code-block:: text

   FAIL  equiv   fail macros: 2 of 730 macro inputs differ from the synthesised
                 netlist: u_store.gen_descriptor[0].u_sram.u_macro/rclk, .../wclk
   FAIL  gatesim fail final/test=workload,seed=1: fails from seed1, seed2, seed3,
                 ones: BENCH FAIL (16546 errors)
   FAIL  slack   fail hold/func/FF: -0.010491 ns, scan_in[1] to
                 u_group_table.gen_entry[0].age[7]$_SDFF_PP0_/SI
   FAIL  clocks  fail slew/func/TT: 108.83 ps (at most 60); 153 of 5572 pins over
   FAIL  electrical  fail port_buffers: 26 ports meet logic with no buffer
   FAIL  mutants fail all: 60 % (at least 85), 18 of 30 caught

Diagnosis. The clock-tree stage takes the SRAMs' clock pins off the tree and
hangs them afterwards on the nearest leaf. For SRAM 0 the nearest leaf was
the output of a free-list clock gate, so that SRAM is clocked only when the
gate is open. The final netlist therefore stores wrong descriptors: the
equivalence and RTL checks find the SRAM's clock pins changed, every
gate-level run fails, and without a passing workload there is no power or
drop figure. The fix is to hang SRAM clock pins only on leaves of the
ungated clock tree. The hold misses lie on scan-input paths at the fast
corner, the clock slew follows from leaf clusters sized for skew alone, and
26 input ports still meet logic directly. The mutant score is the slice's own
draw; the bench gets better tests next.

Not judged in this run: power and drop (no passing workload), record (no
row yet), levels, goals and faults (nothing listed for the slice).
