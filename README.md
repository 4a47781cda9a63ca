# Morlaix-SIL

Morlaix-SIL is the row-locality stream interleaver of one GPU memory
partition. It takes 64-bit requests from eight L2 ports, sorts each port's
requests by DRAM bank and row in a slice of its own, and sends them as
batches of same-row requests to the eight channel controllers of one HBM
stack. The block is built in ASAP7 for 900 MHz at the slow corner, with its
eight request slices (`morlaix_slice`, hardened once and placed eight times)
on a switched supply, VDD_SW, and the top (`morlaix`) on VDD.

![Top level after routing](doc/images/morlaix.png)

The top level after routing (run top-signoff-2): seven slices in the north
row, slice 7 under the north-east keep-out, and the top's logic in the south
band. The slice after routing is in `doc/images/morlaix_slice.png`. Both
pictures are made by `flow/picture.tcl` (make targets `slice-final-picture`
and `top-final-picture`).

## Status

The design is **not signed off**. Both levels are routed and have been
through the whole sign-off command. The slice passes every check except the
record of its figures (run slice-signoff-3); its mutant draw, which failed
there, passes with the extended bench (28 of 30 and 20 of 20, run mutants-3). The top passes setup and hold in every
mode and corner, the clock, electrical, crossing, routing, grid, power, LVS
and equivalence checks, and misses the static-drop limit of its share and
the DRC rule on V6 spacing in its grid's via arrays (run top-signoff-2); it also stays open while the slice is open. The
project's own checks pass on the routed netlists except the clamp check,
which found repair buffers between slice outputs and their clamps (run
checks-final-1). The figures below come from commit 60264b0 unless a row
says otherwise.

| target | limit | measured | run |
|---|---|---|---|
| clk_mp setup at SS, 5% OCV, 30 ps uncertainty | slack >= 0 | slice +0.6 ps; top +88.7 ps; flat across the hierarchy +53 ps | slice-signoff-3, top-signoff-2, checks-final-1 |
| hold at SS, TT and FF, 8 ps uncertainty | slack >= 0 | slice +1.6 ps; top +10.1 ps; flat +3 ps (FF) | slice-signoff-3, top-signoff-2, checks-final-1 |
| modes func, shift, off | all timed | pass in every mode at SS, TT and FF | slice-signoff-3, top-signoff-2 |
| throughput, workload run | at least 90% | 96.4% | bench (workload) |
| slice cells | planned 24,000 | 26,805 synthesized, 30,071 placed (`OPEN_ROWS` = 3) | slice-signoff-3 |
| top cells of its own | planned 14,000 | 22,257 synthesized | place-1 |
| slice utilization | 53% | 55.8% | slice-signoff-3 |
| SLVT share per level | at most 28% | slice 5.8%, top 14.2% | checks-final-1, place-1 |
| channels between slices | at most 12 um | 11.88 um | place-1 |
| north-east keep-out | 50 x 50 um, no cells, no M1 to M7 | no cell and no M1 to M7 wire inside | place-1 |
| static IR drop at 1.25 x peak power | 3% per rail: slice 0.8%, top 1.6% at peak | slice 0.26%; top VDD_SW 3.09%, VSS 2.30% (missed) | slice-signoff-3, top-signoff-2 |
| slice clock skew and clock-pin slew | slew 60 ps at TT | skew 11.9 ps, slew 31.4 ps | slice-signoff-3 |
| DRC and router violations | none | slice 0 and 0; top router 0, DRC 74,848 V6 spacing markers in the grid's vias (missed) | slice-signoff-3, top-signoff-2 |
| power-down simulation on the final netlists | no unknown output, traffic resumes | pass | checks-final-1 |
| BIST from the register port on the final netlists | no fail | pass | checks-final-1 |
| every VDD_SW-to-VDD crossing passes a clamp | 976 of 976 | 544 of 976 reach their clamp first (missed) | checks-final-1 |

The RTL is frozen at commit be78d50 (see *Plan*, section *RTL freeze*); the
only later RTL change adds a simulation-only guard to the slice's
assertions, which a failing gate-level run called for.

Closed: the specification and its review, the protocol models, the RTL of
both levels, the testbench (all twelve runs pass; coverage 100% of lines;
both mutant draws pass),
constraints of every mode, the slice's layout, and the top's timing. Open:
the top's static drop and grid vias, the placement of the clamps
under their slices, and the items in `signoff/pending`.

## Using the repository

The test command, which CI runs, is

    make -k ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks
of both levels, the slice flow through detailed placement with the
equivalence check of the placed netlist against the RTL, the early sign-off
of both levels (which takes the slice through routing for its views), and
the floorplan check. From a clean checkout it took 22 minutes.

| command | what it does |
|---|---|
| `make ci` | the CI run above |
| `make slice`, `make top` | the flow of each level through detailed placement, skipping stages whose inputs are unchanged |
| `make slice-final`, `make top-final` | each level through clock tree, routing, fill, GDS and (for the slice) its LEF and Liberty views |
| `make checks` | the project's own checks on the routed databases (`scripts/README.rst`) |
| `make bench` | the testbench on the RTL, through the sign-off command |
| `make model` | the two protocol models (installs rumur) |
| `make signoff` | both levels from a clean checkout to GDS, then the whole sign-off of each |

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
