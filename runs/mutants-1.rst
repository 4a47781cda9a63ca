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
