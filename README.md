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

The top level after routing (run release-1.1, commit 918a497): seven slices in the north
row, slice 7 under the north-east keep-out, and the top's logic in the south
band. The slice after routing is in `doc/images/morlaix_slice.png`. Both
pictures are made by `flow/picture.tcl` (make targets `slice-final-picture`
and `top-final-picture`).

## Status

Release 1.1 is commit 918a497 (tag `release-1.1`). Run release-1.1
(`runs/release-1.1.rst`) rebuilt both levels from a clean checkout of that
commit, with an empty build folder and nothing else running, and signed
off one layout of each level at both speed grades:

    SIGNOFF PASS morlaix_slice: 29 passed
    SIGNOFF PASS morlaix_slice-1ghz: 29 passed
    SIGNOFF PASS morlaix: 30 passed
    SIGNOFF PASS morlaix-1ghz: 30 passed
    RELEASE PASS release-1.1

Each configuration ran with its release bars (`--release`), and `make
checks` at both grades, the hand-off, both read-back checks and both reports
passed in the same run. The figures below are from run release-1.1 (commit
918a497) where the table names no other run.

Release 1.0 is commit 9ace648 (tag `release-1.0`), signed off at 900 MHz by
run release-1.0 (`runs/release-1.0.rst`). It stays buildable from its tag.

| target | limit | 900 MHz | 1.0 GHz | met |
|---|---|---|---|---|
| clk_mp setup at SS, every mode, 5% OCV, 30 ps uncertainty | slack >= 0 | slice +15.4 ps; top +115.3 ps | slice +15.4 ps; top +4.3 ps | yes |
| hold at FF, every mode, 8 ps uncertainty | slack >= 0 | slice +10.9 ps; top +10.1 ps | slice +10.9 ps; top +10.1 ps | yes |
| flat timing across the hierarchy, SS setup / FF hold, worst mode | slack >= 0 | setup +0.116 ns; hold 0.000 ns | setup +0.005 ns; hold 0.000 ns | yes, hold with no margin at the report's 1 ps resolution |
| static IR drop at peak power | slice 0.8%, top 1.6% per rail (3% at 1.25 times peak) | slice 0.27%; top VDD_SW 0.92%, VSS 0.82%, VDD 0.48% | slice 0.30%; top VDD_SW 0.98%, VSS 0.88%, VDD 0.53% | yes (SRAM power an estimate) |
| power at the workload | no limit (estimate) | slice 49.0 mW; whole block 398.7 mW | slice 52.6 mW; whole block 428.5 mW | not a target |
| run (commit) | | release-1.1 (918a497) | release-1.1 (918a497) | |

| target | limit | measured, both grades | met | run (commit) |
|---|---|---|---|---|
| modes func, shift, off | all timed | pass in every mode at SS, TT and FF | yes | release-1.1 (918a497) |
| throughput, workload run | at least 90% | 96.4% (a bench figure in cycles, the same at both grades) | yes | release-1.1 |
| die area | slice at most 10,935 um2; top at most 142,850 um2 | slice 10,915.8 um2 (55.08 x 198.18 um); top 142,840.8 um2 (534.38 x 267.30 um, less the 50 x 50 um keep-out) | yes | release-1.1 |
| slice cells | planned 24,000; ceiling 48,000 | 26,445 synthesized, 29,733 placed (`OPEN_ROWS` = 3) | under the ceiling, 10% over the plan | release-1.1 |
| top cells of its own | planned 14,000; ceiling 28,000 | 22,210 synthesized, 30,852 placed | under the ceiling (*Plan*, section *Size as built*) | release-1.1 |
| slice utilization (*Plan*, section *Utilization*) | 53% at the floorplan | 52.6% at the scan swap by the floorplan check (53.1% with taps); 55.9% final | yes, at the floorplan | grades-1 (92c8026) for the floorplan figure; release-1.1 final |
| SLVT share per level | at most 28% | slice 5.8% (1,699 of 29,476), top 25.6% (7,887 of 30,848) | yes | release-1.1 |
| channels between slices | at most 12 um | 11.88 um | yes | release-1.1 |
| north-east keep-out | 50 x 50 um, no cells, no M1 to M7 | no cell and no M1 to M7 wire inside; the top's GDS empty on all 39 layers below M8 there (`make check-gds`) | yes | release-1.1 |
| clock skew and clock-pin slew | port skew 5% of the period (55.6 or 50 ps), slew 60 ps at TT | slice port skew 9.4 ps, slew 38.6 ps; top port skew 18.7 ps, slew 51.9 ps | yes | release-1.1 |
| DRC and router violations | none | slice 0 and 0; top 0 and 0 | yes, on the windows that DRC drew; the rest of each die is unchecked | release-1.1, drc-seeds-7 |
| power-down simulation on the final netlists | no unknown output, traffic resumes | pass (796 cycles) | yes | release-1.1 |
| BIST from the register port on the final netlists | no fail | pass, and the faulty memory is caught | yes | release-1.1 |
| every VDD_SW-to-VDD crossing passes a clamp | every crossing | 968 of 968 (8 unread outputs reach no cell) | yes | release-1.1 |
| scan shift through every chain | every chain | 35 of 35 | yes | release-1.1 |
| mutants caught by the bench | 26 of 30, and 14 of 20 in control logic | slice 30 of 30 and 20 of 20; top 28 of 30 and 20 of 20 | yes; two top survivors listed below | release-1.1 |

The RTL is frozen at commit be78d50 (see *Plan*, section *RTL freeze*, which
lists the two later changes and their reasons), and the 1.0 GHz grade
changed no RTL and added no timing exception. The testbench is locked from
release 1.0 on.

Closed: the specification and its review, the protocol models (run
model-2), the RTL of both levels, the testbench (all twelve runs pass;
coverage and both mutant draws pass), the constraints of every mode at both
grades, both layouts closed at 1.0 GHz, release 1.0 and release 1.1.
`signoff/pending` is empty, because no check fails on the release 1.1
layouts.

Open, each with its reason:

- Flat hold across the hierarchy at FF reads 0.000 ns at the report's
  resolution of 1 ps in every mode at both grades (run release-1.1), a pass
  with no margin to speak of. Flat timing refers the block's inputs to its
  mean clock arrival, 243 ps at FF (run flat-3), while the slices' port registers are
  clocked near 300 ps, so the top keeps extra hold delay at every slice
  input, where setup has over 100 ps to spare.
- Two mutants of the top survive the bench: the clamp enable of slice 4
  stuck open, because the RTL slice drives its reset values while it is off
  and the bench may not force values inside the design, and the test pin of
  slice 4's descriptor clock gate stuck at 1, which changes no output by
  reasoning but is not proved (see *Testbench failures*).
- DRC is judged on sampled windows of 10 um: 36 of the slice's 120 windows
  and 292 of the top's 1,458 in each draw. The release 1.1 layouts have
  the draw of each sign-off run and the further draws of run drc-seeds-7
  (`runs/release-1.1.rst`). The draws overlap by an amount that no report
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
of both levels at 900 MHz, the lock check of the two 1.0 GHz configurations,
the slice flow through detailed placement with the equivalence check of the
placed netlist against the RTL, the early sign-off of both levels at
1.0 GHz, the grade that the flow closes at (which takes the slice through
routing for its views), and the floorplan check. It runs these targets in
one make with three jobs, and prints each target's output in one piece when
it ends. From a clean
checkout of commit 8dc0de0, with an empty home folder and nothing else
running, it took 7 min 51 s and passed (run ci-16).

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
| `make signoff` | both levels from a clean checkout to GDS, the whole sign-off of all four configurations, then `make checks` (about four hours) |
| `make release` | from a clean checkout and an empty build folder: both levels to GDS, the release bars of all four configurations, `make checks`, the hand-off of release 1.1, both read-back checks and both reports (about four hours) |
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
