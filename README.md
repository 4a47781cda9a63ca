# Morlaix-SIL

Morlaix-SIL is the row-locality stream interleaver of one GPU memory
partition. It takes 64-bit requests from eight L2 ports, sorts each port's
requests by DRAM bank and row in a slice of its own, and sends them as
batches of same-row requests to the eight channel controllers of one HBM
stack. The block is built in ASAP7 for 900 MHz at the slow corner, with its
eight request slices (`morlaix_slice`, hardened once and placed eight times)
on a switched supply, VDD_SW, and the top (`morlaix`) on VDD.

![Top level after routing](doc/images/morlaix.png)

The top level after routing (run signoff-clean-4): seven slices in the north
row, slice 7 under the north-east keep-out, and the top's logic in the south
band. The slice after routing is in `doc/images/morlaix_slice.png`. Both
pictures are made by `flow/picture.tcl` (make targets `slice-final-picture`
and `top-final-picture`).

## Status

The design is signed off at both levels. `make signoff`, run in one piece
from a clean checkout of commit bb9d42a on a machine with no earlier results
(run signoff-clean-4, 2 h 08 min), rebuilt both levels to GDS, gave
`SIGNOFF PASS` for the slice and for the top, and passed every one of the
project's own checks. Every figure in the table below comes from that run
and its `make checks`. Runs signoff-clean-1 and signoff-clean-2, at earlier
commits with the same RTL and layout scripts, gave the same figures, and
signoff-clean-2 drew the same pictures. CI passed on commit e04ad6d in
11 minutes (run ci-8).

| target | limit | measured | met | run (commit) |
|---|---|---|---|---|
| clk_mp setup at SS, 5% OCV, 30 ps uncertainty | slack >= 0 | slice +0.6 ps; top +75.2 ps; flat across the hierarchy +61 ps | yes | signoff-clean-4 (bb9d42a) |
| hold at SS, TT and FF, 8 ps uncertainty | slack >= 0 | slice +1.6 ps; top +7.6 ps; flat +9 ps (FF) | yes | signoff-clean-4 (bb9d42a) |
| modes func, shift, off | all timed | pass in every mode at SS, TT and FF | yes | signoff-clean-4 (bb9d42a) |
| throughput, workload run | at least 90% | 96.4% | yes | signoff-clean-4 (bb9d42a) |
| die area at RTL freeze | slice at most 10,935 um2; top at most 142,850 um2 | slice 10,931 um2 (55.08 x 198.45 um); top 142,840 um2 (534.38 x 267.30 um) | yes | signoff-clean-4 (bb9d42a) |
| slice cells | planned 24,000; ceiling 48,000 | 26,805 synthesized, 30,071 placed (`OPEN_ROWS` = 3) | under the ceiling, 12% over the plan (*Plan*, section *Size as built*) | signoff-clean-4 (bb9d42a) |
| top cells of its own | planned 14,000; ceiling 28,000 | 22,389 synthesized, 29,964 placed | under the ceiling, 60% over the plan (*Plan*, section *Size as built*) | signoff-clean-4 (bb9d42a) |
| slice utilization (*Plan*, section *Utilization*) | 53% at the floorplan | 53.1% at the floorplan, 55.8% final | yes, at the floorplan | signoff-clean-4 (bb9d42a) |
| SLVT share per level | at most 28% | slice 5.8%, top 23.1% | yes | signoff-clean-4 (bb9d42a) |
| channels between slices | at most 12 um | 11.88 um | yes | signoff-clean-4 (bb9d42a) |
| north-east keep-out | 50 x 50 um, no cells, no M1 to M7 | no cell and no M1 to M7 wire inside | yes | signoff-clean-4 (bb9d42a) |
| static IR drop at 1.25 x peak power | 3% per rail: slice 0.8%, top 1.6% at peak | slice 0.26%; top VDD_SW 0.92%, VSS 0.83%, VDD 0.49% | yes (SRAM power an estimate) | signoff-clean-4 (bb9d42a) |
| clock skew and clock-pin slew | port skew 55 ps, slew 60 ps at TT | slice skew 11.9 ps, slew 31.4 ps; top port skew 16.1 ps, slew 44.0 ps | yes | signoff-clean-4 (bb9d42a) |
| DRC and router violations | none | slice 0 and 0; top 0 and 0 | yes, on the windows that DRC drew; the rest of each die is unchecked | signoff-clean-4 (bb9d42a) |
| power at the workload | no limit (estimate) | slice 49.1 mW; whole block 399.8 mW | not a target | signoff-clean-4 (bb9d42a) |
| power-down simulation on the final netlists | no unknown output, traffic resumes | pass | yes | signoff-clean-4 (bb9d42a) |
| BIST from the register port on the final netlists | no fail | pass | yes | signoff-clean-4 (bb9d42a) |
| every VDD_SW-to-VDD crossing passes a clamp | every crossing | 968 of 968 (8 unread outputs reach no cell) | yes | signoff-clean-4 (bb9d42a) |
| scan shift through every chain | every chain | 35 of 35 | yes | signoff-clean-4 (bb9d42a) |
| mutants caught by the bench | 26 of 30, and 14 of 20 in control logic | slice 30 of 30 and 20 of 20; top 28 of 30 and 20 of 20 | yes; two top survivors listed below | signoff-clean-4 (bb9d42a) |

The RTL is frozen at commit be78d50 (see *Plan*, section *RTL freeze*, which
lists the two later changes and their reasons). The testbench changed after
that, and the RTL did not.

Closed: the specification and its review, the protocol models (run
model-2), the RTL of both levels, the testbench (all twelve runs pass;
coverage and both mutant draws pass), the constraints of every mode, both
layouts with their hand-off views (`make handoff`), and sign-off at both
levels. Open, and listed here rather than in `signoff/pending` because no
check fails on them: two mutants of the top survive the bench, the clamp
enable of slice 4 stuck open and the test pin of slice 4's descriptor clock
gate stuck at 1 (see *Testbench failures*), the latency bound of *Interface*
is checked only for the traffic that the bench drives, the SRAM figures are
estimates, because the kit's SRAM has a typical-only timing view and no
layout, and DRC is judged on sampled windows of each die. Sign-off checks 36
of the slice's 120 windows and 292 of the top's 1,458, and further draws on
the layouts of signoff-clean-4 (run drc-seeds-4) raise this to about 87 of
the slice's and 720 of the top's, so part of each die was not checked.

## Using the repository

The test command, which CI runs, is

    make -k ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks
of both levels, the slice flow through detailed placement with the
equivalence check of the placed netlist against the RTL, the early sign-off
of both levels (which takes the slice through routing for its views), and
the floorplan check. It runs these targets in one make with three jobs,
and prints each target's output in one piece when it ends. From a clean
checkout of commit e04ad6d, with an empty home folder, it took 11 minutes
and passed (run ci-8), with nothing else running.

| command | what it does |
|---|---|
| `make ci` | the CI run above |
| `make slice`, `make top` | the flow of each level through detailed placement, skipping stages whose inputs are unchanged |
| `make slice-final`, `make top-final` | each level through clock tree, routing, fill, GDS and (for the slice) its LEF and Liberty views |
| `make handoff` | the hand-off views of both levels in `build/handoff/` (see *Integration notes*) |
| `make top-supply-drop` | the flow's own static drop analysis of the top from its bumps |
| `make checks` | the project's own checks on the routed databases (`scripts/README.rst`) |
| `make report-cells` | the growth of each level from synthesized to placed cells, by class |
| `make check-abstract` | the read-back check of the top's hand-off abstract against its keep-out, after `make handoff` |
| `make bench` | the testbench on the RTL, through the sign-off command |
| `make model` | the two protocol models (installs rumur) |
| `make signoff` | both levels from a clean checkout to GDS, the whole sign-off of each, then `make checks` (about 2 hours, up to 18 GB) |

The project needs the installed `signoff` command, which is its sign-off:
only `SIGNOFF PASS` at every level counts as signed off. The tools that each
step uses, and their versions, are listed in `tools/README.rst`; the layout
scripts in `flow/` keep to OpenROAD's commands. `build/` holds every result
and is never committed.

## Documents

| document | contents |
|---|---|
| `doc/interface.rst` | ports, registers, ordering, resets and power states |
| `doc/plan.rst` | the design, its budgets, floorplan and clocking |
| `doc/integration.rst` | what the chip integrator needs |
| `doc/design_review.rst` | review findings and their fixes |
| `doc/models.rst` | the protocol models |
| `tb/README.rst` | the testbench and its runs |
| `runs/` | the run table and a record of each run that decided something |
