# Morlaix-SIL

Morlaix-SIL is the row-locality stream interleaver of one GPU memory
partition. It takes 64-bit requests from eight L2 ports, sorts each port's
requests by DRAM bank and row in a slice of its own, and sends them as
batches of same-row requests to the eight channel controllers of one HBM
stack. The block is built in ASAP7 and signed off at the slow corner at
900 MHz and, from release 1.1, at 1.0 GHz on the same layout, with its
eight request slices (`morlaix_slice`, hardened once and placed eight times)
on a switched supply, VDD_SW, and the top (`morlaix`) on VDD.

![Top level after routing](doc/images/morlaix.png)

The top level after routing (run signoff-mend-3, commit 2e20eeb): seven
slices in the north row, slice 7 under the north-east keep-out, and the
top's logic in the south band. The slice after routing is in
`doc/images/morlaix_slice.png`. Both pictures are made by
`flow/picture.tcl` (make targets `slice-final-picture` and
`top-final-picture`).

## Status

Release 1.2 is commit 466652b (tag `release-1.2`). Run release-1.2
(`make release` from a clean checkout and an empty build folder, nothing
else running, `runs/release-1.2.rst`) rebuilt both levels, signed them off
with the release bars at both speed grades, passed the project's own
checks, and wrote and read back the labelled hand-off:

    SIGNOFF PASS morlaix_slice: 29 passed
    SIGNOFF PASS morlaix_slice-1ghz: 29 passed
    SIGNOFF PASS morlaix: 30 passed
    SIGNOFF PASS morlaix-1ghz: 30 passed
    check-flat-timing: PASS at 900mhz 1ghz
    RELEASE PASS release-1.2

Release 1.2 carries the RTL mends made after release 1.1: the L2 ports no
longer open for a cycle when the slices leave reset with the drain bit set
or before the written hash masks are loaded after a `clk_mp` reset, a
refused group is offered again in a round robin over group numbers with a
stated bound on its wait, and `STATUS` never shows `bist_done` without the
final `bist_fail` (*Plan*, section *RTL freeze*, and `runs/mend-1.rst`).

The figures below are from run signoff-mend-3 (`make signoff` of commit
2e20eeb), and run release-1.2 gave the same figures on commit 466652b,
which differs from 2e20eeb only in documents and the release number. Later
commits change documents and run records only.

Release 1.1 is commit 918a497 (tag `release-1.1`, run release-1.1) and
release 1.0 is commit 9ace648 (tag `release-1.0`). Both stay buildable from
their tags and carry the RTL faults mended since.

| target | limit | 900 MHz | 1.0 GHz | met |
|---|---|---|---|---|
| clk_mp setup at SS, every mode, 5% OCV, 30 ps uncertainty | slack >= 0 | slice +5.2 ps; top +121.7 ps | slice +5.2 ps; top +10.7 ps | yes |
| hold at FF, every mode, 8 ps uncertainty | slack >= 0 | slice +13.5 ps; top +8.7 ps | slice +13.5 ps; top +8.7 ps | yes |
| flat timing across the hierarchy, SS setup / FF hold, worst mode | slack >= 0, judged unrounded | setup +118.7 ps; hold +8.7 ps | setup +7.7 ps; hold +8.7 ps | yes |
| static IR drop at peak power | slice 0.8%, top 1.6% per rail (3% at 1.25 times peak) | slice 0.24%; top VDD_SW 0.94%, VSS 0.83%, VDD 0.47% | slice 0.26%; top VDD_SW 1.01%, VSS 0.89%, VDD 0.52% | yes (SRAM power an estimate) |
| power at the workload | no limit (estimate) | slice 48.9 mW; whole block 398.2 mW | slice 52.5 mW; whole block 428.0 mW | not a target |
| run (commit) | | signoff-mend-3 (2e20eeb) | signoff-mend-3 (2e20eeb) | |

| target | limit | measured, both grades | met | run (commit) |
|---|---|---|---|---|
| modes func, shift, off | all timed | pass in every mode at SS, TT and FF | yes | signoff-mend-3 (2e20eeb) |
| throughput, workload run | at least 90% | 95.9% (a bench figure in cycles, the same at both grades) | yes | signoff-mend-3 (2e20eeb) |
| die area | slice at most 10,935 um2; top at most 142,850 um2 | slice 10,905.1 um2; top 142,581 um2 (less the 50 x 50 um keep-out) | yes | signoff-mend-3 (2e20eeb) |
| slice cells | planned 24,000; ceiling 48,000 | 26,506 synthesized, 29,642 placed (`OPEN_ROWS` = 3) | under the ceiling, 10% over the plan | signoff-mend-3 (2e20eeb) |
| top cells of its own | planned 14,000; ceiling 28,000 | 22,450 synthesized, 29,554 placed | under the ceiling (*Plan*, section *Size as built*) | signoff-mend-3 (2e20eeb) |
| slice utilization (*Plan*, section *Utilization*) | 53% at the floorplan | 53% at the scan swap (5,502 um2 of cells in a 10,355.9 um2 core); 55.3% final | yes, at the floorplan | signoff-mend-3 (2e20eeb) |
| SLVT share per level | at most 28% | slice 8.4% (2,480 of 29,385), top 25.7% (7,608 of 29,550) | yes | signoff-mend-3 (2e20eeb) |
| channels between slices | at most 12 um | 11.93 um | yes | signoff-mend-3 (2e20eeb) |
| north-east keep-out | 50 x 50 um, no cells, no M1 to M7 | no cell and no M1 to M7 wire inside | yes | signoff-mend-3 (2e20eeb) |
| clock skew and clock-pin slew | port skew 5% of the period (55.6 or 50 ps), slew 60 ps at TT | slice port skew 7.6 ps, slew 39.5 ps; top port skew 11.4 ps, slew 48.9 ps | yes | signoff-mend-3 (2e20eeb) |
| DRC and router violations | none | slice 0 and 0; top 0 and 0 | yes, on the windows that DRC drew (36 of 120 and 292 of 1,458); the rest of each die is unchecked | signoff-mend-3 (2e20eeb) |
| power-down simulation on the final netlists | no unknown output, traffic resumes | pass (796 cycles) | yes | signoff-mend-3 (2e20eeb) |
| BIST from the register port on the final netlists | no fail | pass, and the faulty memory is caught | yes | signoff-mend-3 (2e20eeb) |
| every VDD_SW-to-VDD crossing passes a clamp | every crossing | 968 of 968 (8 unread outputs reach no cell) | yes | signoff-mend-3 (2e20eeb) |
| scan shift through every chain | every chain | 35 of 35 | yes | signoff-mend-3 (2e20eeb) |
| mutants caught by the bench | 26 of 30, and 14 of 20 in control logic | slice 30 of 30 (2 more proved equivalent) and 20 of 20; top 28 of 30 and 20 of 20 | yes; two top survivors listed below | signoff-mend-3 (2e20eeb) |

The RTL froze at commit be78d50, and *Plan*, section *RTL freeze*, lists
every later change with its reason. The testbench was locked from release
1.0 to release 1.1. Its sources were then opened for the phases that test
the mends and for two better tests of slice mutants, and every earlier run
and check is kept.

Closed: the specification and its review, the protocol models (run
model-2), the RTL of both levels with the four mends and their review
(*Design review*, rows D1 to D4 and V1 to V7), the testbench (all twelve
runs pass; coverage and both mutant draws pass), the stream testbench,
which the top's coverage and mutant checks also run (run bench-stream), the
constraints of every
mode at both grades, both layouts closed at 1.0 GHz and signed off at both
grades, and releases 1.0, 1.1 and 1.2. `signoff/pending` is empty, because no
check fails on these layouts.

Open, each with its reason:

- The latency bound of *Interface*, section *Ordering* (the age limit plus
  118,865 cycles at any load), is a worst case derived from the design, and
  the bench checks it only for the traffic that it drives, far below it.
  One slice feeds a busy channel at most one batch per round of its offers
  (*Design review*, row V1), which the mends left as it was.
- Two mutants of the top survive the bench: the clamp enable of slice 4
  stuck open, because the RTL slice drives its reset values while it is off
  and the bench may not force values inside the design, and the test pin of
  slice 4's descriptor clock gate stuck at 1, which changes no output by
  reasoning but is not proved (see *Testbench failures*).
- DRC is judged on sampled windows of 10 um: 36 of the slice's 120 windows
  and 292 of the top's 1,458 in each draw. The slice of release 1.2 got
  seven draws and the top five (runs release-1.2, drc-seeds-8 and
  drc-seeds-9), all passing. The draws overlap, and no report counts the
  windows that they checked together, so only each draw's own sample is
  checked.
- The SRAM figures are estimates, because the kit's SRAM has a typical-only
  timing view and no layout.
- The weaknesses listed in *Testbench failures*, among them the power-control
  filter that simulation can't exercise, races aimed only at some ports,
  scan that the RTL bench does not shift, the row-order test that reaches
  one pair of places only, and the `age` and `power` runs, which assume
  three open rows.

## Using the repository

The test command, which CI runs, is

    make -k ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks
of both levels at 900 MHz (the top's coverage and mutant checks also run the
stream testbench, `tests/morlaix_stream_tb.sv`, which sends streams at the
top of the line address range), the lock check of the two 1.0 GHz configurations,
the slice flow through detailed placement with the equivalence check of the
placed netlist against the RTL, the early sign-off of both levels at
1.0 GHz, the grade that the flow closes at (which takes the slice through
routing for its views), and the floorplan check. It runs these targets in
one make with three jobs, and prints each target's output in one piece when
it ends. From a clean
checkout of commit ec990ba, with an empty home folder and nothing else
running, it took 8 min 2 s and passed (run ci-24).

| command | what it does |
|---|---|
| `make ci` | the CI run above |
| `make slice`, `make top` | the flow of each level through detailed placement, skipping stages whose inputs are unchanged |
| `make slice-final`, `make top-final` | each level through clock tree, routing, fill, GDS and (for the slice) its LEF and Liberty views |
| `make handoff` | the hand-off views of both levels in `build/handoff/`, with an SDC for each mode and grade (see *Integration notes*) |
| `make top-supply-drop` | the flow's own static drop analysis of the top from its bumps |
| `make checks` | the project's own checks on the routed databases, flat timing at both grades (`scripts/README.rst`) |
| `make report-cells` | the growth of each level from synthesized to placed cells, by class |
| `make check-abstract`, `make check-gds` | the read-back checks of the top's hand-off abstract and GDS against the keep-out, after `make handoff` |
| `make bench` | the testbench on the RTL, through the sign-off command |
| `make model` | the two protocol models (installs rumur) |
| `make signoff` | both levels from a clean checkout to GDS, the whole sign-off of all four configurations, then `make checks` (48 minutes in run signoff-mend-2) |
| `make release` | from a clean checkout and an empty build folder: both levels to GDS, the release bars of all four configurations, `make checks`, the hand-off of the release that the Makefile names, both read-back checks and both reports (1 h 29 min in run release-1.2) |
| `make report-paths` | the three worst setup and hold paths of every mode of all four configurations, and the worst slack of each group of slice pins, after a sign-off |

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
