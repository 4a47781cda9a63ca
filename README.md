# Morlaix-SIL

Morlaix-SIL is the row-locality stream interleaver of one GPU memory
partition. It takes 64-bit requests from eight L2 ports, sorts each port's
requests by DRAM bank and row in a slice of its own, and sends them as
batches of same-row requests to the eight channel controllers of one HBM
stack. The block is built in ASAP7 for 900 MHz at the slow corner, with its
eight request slices (`morlaix_slice`, hardened once and placed eight times)
on a switched supply, VDD_SW, and the top (`morlaix`) on VDD.

![Top level after detailed placement](doc/images/morlaix.png)

The top level after detailed placement (run place-1): seven slices in the
north row, slice 7 under the north-east keep-out, and the top's logic in the
south band.

## Status

The design is **not signed off**. The slice has been through the whole
sign-off command: every check passes except the mutant score of its own draw
(19 of 30 caught, 26 needed) and the record of its figures, which follows a
passing run (run slice-signoff-3). The top is placed on its floorplan and
meets setup at the slow corner with ideal clocks (run place-1); its clock
tree, routing and whole sign-off run are the next work. The figures below
come from commit dd72d49 unless a row says otherwise.

| target | limit | measured | run |
|---|---|---|---|
| clk_mp setup at SS, 5% OCV, 30 ps uncertainty | slack >= 0 | slice +0.6 ps (routed, extracted); top +28.3 ps (placed, ideal clocks) | slice-signoff-3, place-1 |
| hold at SS, TT and FF, 8 ps uncertainty | slack >= 0 | slice +1.6 ps at FF; top not yet measured | slice-signoff-3 |
| throughput, workload run | at least 90% | 96.4% | bench (workload) |
| slice cells | planned 24,000 | 26,805 synthesized, 30,071 placed (`OPEN_ROWS` = 3) | slice-signoff-3 |
| top cells of its own | planned 14,000 | 22,257 synthesized | place-1 |
| slice utilization | 53% | 55.8% | slice-signoff-3 |
| SLVT share per level | at most 28% | slice 3.2%, top 14.2% | place-1 |
| channels between slices | at most 12 um | 11.88 um | place-1 |
| north-east keep-out | 50 x 50 um, no cells, no M1 to M7 | placement and routing blockages in place, no cell or wire inside | place-1 |
| static IR drop at 1.25 x peak power | 3% per rail (slice 0.8%, top 1.6% at peak) | slice 0.26%; top not yet measured | slice-signoff-3 |
| slice clock skew and clock-pin slew | 60 ps slew at TT | skew 11.9 ps, slew 31.4 ps | slice-signoff-3 |
| DRC and router violations | none | slice 0 and 0 | slice-signoff-3 |
| power-down simulation, clamp check, BIST on the final netlist | pass | on placed netlists: BIST, scan and power-down pass; the clamp check fails (buffers between slice outputs and clamps) | scripts/README.rst |

The RTL is frozen at commit be78d50 (see *Plan*, section *RTL freeze*).

Closed: the specification and its review, the protocol models, the RTL of
both levels, the testbench (all twelve runs pass; coverage 100% of lines),
constraints of every mode, placement of both levels, and every sign-off
check of the slice but two. Open: the slice's mutant score, the top's clock
tree, routing, GDS and whole sign-off run, the project's own checks on the
final netlists, and the items in `signoff/pending`.

## Using the repository

The test command, which CI runs, is

    make -k ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks, the slice flow
through detailed placement with the equivalence check of the placed netlist
against the RTL, the early sign-off of both levels, and the floorplan check.

| command | what it does |
|---|---|
| `make ci` | the CI run above |
| `make slice`, `make top` | the flow of each level through detailed placement, skipping stages whose inputs are unchanged |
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
