# Morlaix-SIL

Morlaix-SIL is the row-locality stream interleaver of one GPU memory
partition. It takes 64-bit requests from eight L2 ports, sorts each port's
requests by DRAM bank and row in a slice of its own, and sends them as
batches of same-row requests to the eight channel controllers of one HBM
stack. The block is built in ASAP7 for 900 MHz at the slow corner, with its
eight request slices (`morlaix_slice`, hardened once and placed eight times)
on a switched supply, VDD_SW, and the top (`morlaix`) on VDD.

![Top level after routing](doc/images/morlaix.png)

The top level after routing (run release-1.0): seven slices in the north
row, slice 7 under the north-east keep-out, and the top's logic in the south
band. The slice after routing is in `doc/images/morlaix_slice.png`. Both
pictures are made by `flow/picture.tcl` (make targets `slice-final-picture`
and `top-final-picture`).

## Status

Release 1.0 is commit 9ace648 (tag `release-1.0`). `make release`, run in
one piece from a clean checkout of that commit with an empty build folder
and nothing else running (run release-1.0, 1 h 56 min), rebuilt both levels
to GDS, gave `SIGNOFF PASS` at the release bars for the slice (29 checks)
and for the top (30 checks), passed every one of the project's own checks,
read the top's abstract back, and wrote the hand-off views of release 1.0.
Every figure in the table below comes from that run, but for the slice's
utilization at the floorplan, and each is the same as in the earlier clean
run signoff-clean-4 (commit bb9d42a), whose routed
layouts are the same. The worst paths of each level and what limits them
are in the run's record, `runs/release-1.0.rst`.

| target | limit | measured | met | run (commit) |
|---|---|---|---|---|
| clk_mp setup at SS, 5% OCV, 30 ps uncertainty | slack >= 0 | slice +0.6 ps; top +75.2 ps; flat across the hierarchy +61 ps | yes | release-1.0 (9ace648) |
| hold at SS, TT and FF, 8 ps uncertainty | slack >= 0 | slice +1.6 ps; top +7.6 ps; flat +9 ps (FF) | yes | release-1.0 (9ace648) |
| modes func, shift, off | all timed | pass in every mode at SS, TT and FF | yes | release-1.0 (9ace648) |
| throughput, workload run | at least 90% | 96.4% | yes | release-1.0 (9ace648) |
| die area at RTL freeze | slice at most 10,935 um2; top at most 142,850 um2 | slice 10,931 um2 (55.08 x 198.45 um); top 142,840 um2 (534.38 x 267.30 um) | yes | release-1.0 (9ace648) |
| slice cells | planned 24,000; ceiling 48,000 | 26,805 synthesized, 30,071 placed (`OPEN_ROWS` = 3) | under the ceiling, 12% over the plan (*Plan*, section *Size as built*) | release-1.0 (9ace648) |
| top cells of its own | planned 14,000; ceiling 28,000 | 22,389 synthesized, 29,964 placed | under the ceiling, 60% over the plan (*Plan*, section *Size as built*) | release-1.0 (9ace648) |
| slice utilization (*Plan*, section *Utilization*) | 53% at the floorplan | 53.1% at the floorplan, 55.8% final | yes, at the floorplan | floorplan: signoff-clean-4 (bb9d42a); final: release-1.0 (9ace648) |
| SLVT share per level | at most 28% | slice 5.8%, top 23.1% | yes | release-1.0 (9ace648) |
| channels between slices | at most 12 um | 11.88 um | yes | release-1.0 (9ace648) |
| north-east keep-out | 50 x 50 um, no cells, no M1 to M7 | no cell and no M1 to M7 wire inside | yes | release-1.0 (9ace648) |
| keep-out in the hand-off abstract | open on M1 to M7 | open on M1 to M7 and the implant layers, closed on M8 and M9 (`make check-abstract`) | yes | release-1.0 (9ace648) |
| static IR drop at 1.25 x peak power | 3% per rail: slice 0.8%, top 1.6% at peak | slice 0.26%; top VDD_SW 0.92%, VSS 0.83%, VDD 0.49% | yes (SRAM power an estimate) | release-1.0 (9ace648) |
| clock skew and clock-pin slew | port skew 55 ps, slew 60 ps at TT | slice skew 11.9 ps, slew 31.4 ps; top port skew 16.1 ps, slew 44.0 ps | yes | release-1.0 (9ace648) |
| DRC and router violations | none | slice 0 and 0; top 0 and 0 | yes, on the windows that DRC drew; the rest of each die is unchecked | release-1.0 (9ace648) |
| power at the workload | no limit (estimate) | slice 49.1 mW; whole block 399.8 mW | not a target | release-1.0 (9ace648) |
| power-down simulation on the final netlists | no unknown output, traffic resumes | pass | yes | release-1.0 (9ace648) |
| BIST from the register port on the final netlists | no fail | pass | yes | release-1.0 (9ace648) |
| every VDD_SW-to-VDD crossing passes a clamp | every crossing | 968 of 968 (8 unread outputs reach no cell) | yes | release-1.0 (9ace648) |
| scan shift through every chain | every chain | 35 of 35 | yes | release-1.0 (9ace648) |
| mutants caught by the bench | 26 of 30, and 14 of 20 in control logic | slice 30 of 30 and 20 of 20; top 28 of 30 and 20 of 20 | yes; two top survivors listed below | release-1.0 (9ace648) |

The RTL is frozen at commit be78d50 (see *Plan*, section *RTL freeze*, which
lists the two later changes and their reasons). The testbench changed after
that, and the RTL did not.

Closed: the specification and its review, the protocol models (run
model-2), the RTL of both levels, the testbench (all twelve runs pass;
coverage and both mutant draws pass), the constraints of every mode, both
layouts with their hand-off views, sign-off at both levels, and release 1.0.
`signoff/pending` is empty, because no check fails.

Open in release 1.0, each with its reason:

- Two mutants of the top survive the bench: the clamp enable of slice 4
  stuck open, because the RTL slice drives its reset values while it is off
  and the bench may not force values inside the design, and the test pin of
  slice 4's descriptor clock gate stuck at 1, which changes no output by
  reasoning but is not proved (see *Testbench failures*).
- DRC is judged on sampled windows of 10 um. Sign-off checks 36 of the
  slice's 120 windows and 292 of the top's 1,458 in each draw, and further
  draws with other seeds on the same layouts (runs drc-seeds-4 and
  drc-seeds-5) passed too. The draws overlap by an amount that no report
  gives, so part of each die was never checked.
- The SRAM figures are estimates, because the kit's SRAM has a typical-only
  timing view and no layout.
- The latency bound of *Interface* is checked only for the traffic that the
  bench drives.
- The weaknesses listed in *Testbench failures*, among them the power-control
  filter that simulation can't exercise, races aimed only at some ports, and
  scan that the RTL bench does not shift.

## Using the repository

The test command, which CI runs, is

    make -k ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks
of both levels, the slice flow through detailed placement with the
equivalence check of the placed netlist against the RTL, the early sign-off
of both levels (which takes the slice through routing for its views), and
the floorplan check. It runs these targets in one make with three jobs,
and prints each target's output in one piece when it ends. From a clean
checkout of commit d54e6cd, with an empty home folder, it took 8 minutes
and passed (run ci-10), with nothing else running.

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
| `make release` | from a clean checkout and an empty build folder: both levels to GDS, the release bars of each level, `make checks`, the hand-off of release 1.0, the abstract check and both reports (about 2 hours) |
| `make report-paths` | the three worst setup and hold paths of every mode of both levels, after a sign-off |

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
