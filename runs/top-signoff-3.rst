top-signoff-3: the top with its clamps under the slices and the new grid
=========================================================================

The whole sign-off of the top ran on the layout of commit 76ff085: the
clamps under their slices with the reset taken out of ``clamp_open`` (runs
clamps-1 and clamps-2), the reworked grid and bump map (run grid-1), and the
slice of run slice-signoff-6. Every check that top-signoff-2 failed on
layout now passes, and two new faults showed.

.. code-block:: text

   PASS  ir           3 of 3 items passed
   PASS  drc          3 of 3 items passed
           note: 982494 markers lie in 19 rules that stock blocks break too, and are not judged
   PASS  levels       1 of 1 items passed
   FAIL  electrical   12 of 19 items passed
           fail capacitance/func/SS: 4 pins over; worst u_clamp7.g_clamp[118].u_clamp.u_and/Y
                103.1 fF (at most 92.16)
           fail port_buffers: 32 ports meet logic with no buffer or pad between: scan_out[0], ...
   FAIL  mutants      1 of 2 items passed
           fail all: 83.333 % (at least 85), 25 of 30 caught
           note: survivor 22 (all): rtl/slice_group_table.v:292: '~other_granted' stuck at 1
   SIGNOFF FAIL morlaix (not signed off): 27 passed; failed: mutants, electrical

.. list-table::
   :header-rows: 1

   * - figure
     - top-signoff-2
     - top-signoff-3
   * - setup slack, every mode and corner (ps)
     - +88.7
     - +69.8
   * - hold slack, every mode and corner (ps)
     - +10.1
     - +7.6
   * - static drop VDD_SW / VSS / VDD
     - 3.09% / 2.30% / 0.52%
     - 0.92% / 0.83% / 0.48%
   * - DRC (judged rules)
     - 74,848 V6 spacing
     - 0
   * - power (mW)
     - 399.6
     - 399.8
   * - mutants caught, all / control
     - 26 of 30 / 20 of 20
     - 25 of 30 / 20 of 20

The capacitance and port-buffer faults have one cause. The clamps of the
slices' scan outputs now stand under their slices and are kept out of
repair, and the flow's port buffering passes over a port whose driver is
under ``dont_touch``. So each clamp drove its ``scan_out`` port on the west
edge over a long wire with no buffer, and repair left that net alone. The
top's clock tree stage now gives every output port a buffer of its own,
releasing the clamp for the insertion only (commit cb23df9); the rebuilt
top has setup +87 ps and hold +11 ps in the flow's own analysis.

The mutant draw changed with the RTL of commit c1d3b0d. Two survivors are
new: the same-row wait of the group table (survivor 22), which the protocol
model had pointed at, and slice 4's clamp enable stuck open. The grant sweep
added to the bench's ``order`` run catches the first (commit 9fdc888); the
second is listed in *Testbench failures* with its reason.

top-signoff-4
-------------

The whole sign-off ran again on commit a60056d: the output ports buffered
and the bench with the grant sweep. Mutants (26 of 30 and 20 of 20), slack,
power, IR drop and LVS passed, and the two faults of top-signoff-3 were
gone, but one more electrical fault showed:

.. code-block:: text

   FAIL  electrical   13 of 19 items passed
           fail slew/func/SS: 6 pins over; worst load_slew6723/A 0.4933 ns (at most 0.32),
                _3991_/A 0.493 ns (at most 0.32)

The net is driven by an ``INVx1`` of ``scan_mode`` and reaches five gates
120 um apart. Every mode holds ``scan_mode`` constant, and the timer gives
a constant net no slew, so none of the flow's repairs had seen it; the
rebuilt placement of this run made the net longer than before. The top's
clock tree stage and its routed ECO now free ``scan_en`` and ``scan_mode``
for one round of slew and capacitance repair (commit 1367235), which left
no slew or capacitance miss with the constants off on the extracted wires,
and setup +76 ps and hold +11 ps in the flow's own analysis. The run was
stopped during DRC, since its layout was already replaced.

top-signoff-5: the top signs off
--------------------------------

The whole sign-off ran with ``--record`` on commit 1367235, with the scan
control nets repaired. Every check passed, and its figures are recorded in
``runs/signoff.csv``.

.. code-block:: text

   PASS  mutants      2 of 2 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        63 of 63 items passed
   PASS  ir           3 of 3 items passed
   PASS  drc          3 of 3 items passed
           note: 969327 markers lie in 19 rules that stock blocks break too, and are not judged
   PASS  levels       1 of 1 items passed
   SIGNOFF PASS morlaix: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - top-signoff-5
   * - setup / hold slack, every mode and corner (ps)
     - +75.2 / +7.6
   * - static drop VDD_SW / VSS / VDD
     - 0.92% / 0.83% / 0.49%
   * - port skew / clock-pin slew / latency (ps)
     - 16.1 / 44.0 / 466.8
   * - power at the workload, whole block (mW)
     - 399.8
   * - coverage: lines / branches
     - 99.8% / 99.3%
   * - mutants: all / control
     - 26 of 30 / 20 of 20
   * - top cells: synthesized / placed, utilization
     - 22,389 / 29,964, 64.8%
   * - cells of both levels (synthesized)
     - 236,776

The four surviving mutants are the descriptor clock gate's test enable
stuck at 1, the ``clk_mp`` reset synchronizer's bypass stuck on, slice 4's
clamp enable stuck open, and an early end of the BIST flush. Each is listed
with its reason in *Testbench failures*. The drop is a static figure from
the sign-off's workload power; the SRAMs' power is their Liberty's, so it
and the drop are estimates.
