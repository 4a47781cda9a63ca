mutants-1: first mutant run of the top-level bench
==================================================

The mutant check of the top configuration ran on the RTL of commit cb013de
with the bench of commit a3f9e9f, in which all twelve runs pass. It caught 22
of 30 mutants over all modules (the bar is 26) and 16 of 20 in control logic
(the bar is 14), in 878 s.

The survivors point at behaviour that no run pins down closely: the stream
flag and the age counters (a lone request's release time is not checked
exactly), hash and row bits that no mask uses, the reset synchronizer's
bypass (reset release two cycles early), the BIST flush (its duration is not
checked), a same-cycle grant that clears a same-row wait bit, and a clock
gate's test pin. The interface now states a lone request's release window and
the BIST duration, so that the bench can check them, and the bench is being
extended from the specification.

mutants-2
---------

With the bench of commit 16557e6, which checks each lone group's release
window, uses every key bit in the hash masks and opens same-row groups while
older ones are granted, the top's draw caught 26 of 30 mutants over all
modules and 20 of 20 in control logic, and the check passed. The slice's own
draw caught 19 of 30 (run slice-signoff-3); its survivors are in the group
table's oldest-group choice, the stream detector's replacement order, the
refusal deferral, the free list after a reset, and BIST faults that need a
faulty memory, which the bench cannot make.

mutants-3
---------

The bench was extended for the slice's own draw: the age run checks that a
seventeenth stream head replaces the least recently used stream, that stream
groups in all 48 places keep the stream limit, and that a fourth row releases
the bank's oldest collecting group in each way position; the order run
checks that a younger group of a bank leaves while an older one is refused
behind a frozen channel; the mp_reset run fills slice 0's 512 places before
and after a clk_mp reset. The slice's draw then caught 28 of 30 over all
modules and 20 of 20 in control logic, and the top's stayed at 26 of 30 and
20 of 20. The two slice survivors change only how BIST behaves on a faulty
memory, which the bench cannot make from the block's ports.

mutants-4
---------

Run signoff-clean-2 left four survivors in the top's draw and two in the
slice's. Three of them change only what BIST reports on a faulty memory,
and one bypasses the ``clk_mp`` reset synchronizer:

.. code-block:: text

   survivor 6 (slice):  rtl/slice_bist.v:137: u_store.u_bist.bist_fail stuck at 0
   survivor 20 (slice): rtl/slice_bist.v:79: bit 2 of the value after 'end else if (element != 3'd5) begin' stuck at 0
   survivor 29 (top):   rtl/slice_bist.v:90: u_slice0.u_store.u_bist.flush_left[1] stuck at 0 in 'flush_left == 2'd0'
   survivor 16 (top):   rtl/cell_reset_sync.v:31: u_reset_sync_mp.scan_mode stuck at 1

The SRAM model now takes two coupling faults by plusarg, on a pad bit of the
pointer memory that traffic never sets, and the ``bist`` run expects a fail
from exactly the faulty slices. ``mp_reset`` gives one of its resets as a
0.5 ns pulse of ``rst_mp_n`` between two clock edges, which a bypassed
synchronizer misses, and ``reg_reset`` does the same with a 2 ns pulse of
``rst_reg_n``. The bench also checks that ``ch_desc`` is 0 without
``ch_valid``, as the interface specification now states. The RTL is
unchanged.

With the rise fault first in slice 1, a new survivor appeared: the pointer
pad bits of slice 1 written as 1 during BIST, which made slice 1 fail where
a fail was expected anyway. With the rise fault in slice 7 (commit
3a1a29d) the top's draw caught 28 of 30 and the slice's 30 of 30, each with
20 of 20 in control logic, and the gate-level runs of both levels passed.

mutants-5
---------

An RTL fault that made BIST of a faulty slice fail by itself was still
hidden. The ``bist`` run now runs BIST twice, first on fault-free memories,
where every slice must pass, and again once the faults have appeared
(``+sram_fault_from_ns``). The bench also checks that ``pwr_off_ack`` stays
0 in normal operation. A copy of the RTL that writes the pad bits of slice 0
as 1 during BIST now fails the first BIST, and one whose ``pwr_off_ack``
register loads 1 fails every run.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - draw
     - signoff-clean-2
     - mutants-5 (commit 5f0f0a1)
   * - top, all modules
     - 26 of 30
     - 28 of 30
   * - top, control logic
     - 20 of 20
     - 20 of 20
   * - slice, all modules
     - 28 of 30
     - 30 of 30
   * - slice, control logic
     - 20 of 20
     - 20 of 20

The two survivors of the top are the clamp enable of slice 4 stuck open and
the test pin of slice 4's descriptor clock gate stuck at 1, for the reasons
in *Testbench failures*. The bench's twelve runs took 16.6 s of the 40 s
allowed, and the gate-level runs passed on both netlists of both levels.

ci-5
----

CI now runs its targets in one make with three jobs, so the two benches
and the slice's flow overlap. From a clean clone of commit e6da950 with an
empty home folder it passed in 10 min 31 s, against 21 min for ci-4, while
a bench run shared the machine.

ci-6
----

At commit 43c20f2, with the bench of run mutants-5, CI passed from a clean
clone with an empty home folder in 11 min 23 s, while a ``make signoff`` run
of the same RTL shared the machine. The top's bench, coverage and mutant
checks took the longest (mutants 621 s), and the slice's flow, equivalence
check, early sign-off and floorplan check ran beside them.

ci-7
----

At commit ceb0e15, on a new machine, CI passed from a clean clone with an
empty home folder in 13 min 31 s, while DRC runs on 12 threads shared the
machine. Its mutant checks took 421 s for the slice and 722 s for the top,
and its equivalence check of the placed slice passed.

ci-8
----

CI now installs grep, sed and findutils too, since the make rules call them.
At commit e04ad6d, CI passed from a clean clone with an empty home folder in
11 min 0 s, with nothing else running on the machine. Its mutant checks took
308 s for the slice and 577 s for the top.

ci-9
----

At commit 6051354, the record of release 1.0, CI passed from a clean clone
with an empty home folder in 8 min 0 s, with nothing else running on the
machine. Its lock check read the locked limits with the die-area goals.
Its mutant checks took 266 s for the slice and 465 s for the top.

ci-10
-----

At commit d54e6cd, after the records of release 1.0 and its further DRC
draws, CI passed from a clean clone with an empty home folder in 8 min 12 s,
with nothing else running on the machine.
