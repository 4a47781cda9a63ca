Integration notes
=================

You integrate Morlaix-SIL once for every HBM stack, so the six-stack GPU
contains six copies of the same hardened block (``morlaix``). Each copy
stands between the eight L2 ports of its partition and the eight channel
controllers of its stack, and has its own clocks, resets, register port,
power controls and scan ports. The copies share no state, and the eight
slices inside each copy are already placed and connected.

The ports, the registers and their behaviour are specified in the document
*Interface*. These notes add what you need at the chip level.

Hand-off views
--------------

``make handoff`` builds every view from a clean checkout and writes it to
``build/handoff/``. The build directory is never committed.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - view
     - contents
   * - GDS
     - the merged layout of the top and its eight slices. The kit has no
       layout for the SRAM macro ``fakeregfile_128x64``, so its 40 instances
       are empty cells in the GDS, and your DRC and LVS must treat the
       macro as a black box.
   * - LEF abstract
     - outline, pins, the supply pins on M9, and obstructions over the
       outline on M1 to M9, with M1 to M7 open over the north-east
       keep-out (see *North-east keep-out*)
   * - Liberty
     - timing model of the block at SS (0.63 V, 100 C), TT (0.7 V, 25 C)
       and FF (0.77 V, 0 C). The SRAM has a typical-only model and is
       derated at the other corners, so paths through it are estimates.
   * - netlist
     - Verilog netlist of the top with the slice as a module of its own
   * - SPEF
     - parasitics of the routed top and slice
   * - SDC
     - constraints of the modes ``func``, ``shift`` and ``off``, one file for
       each mode and speed grade
   * - UPF
     - the domains VDD and VDD_SW, the clamps as isolation on VDD, and
       VDD_SW switched outside the die
   * - bump map
     - bump positions and nets on the 50 um grid

The README gives the sign-off status and the measured figures of the
database that made the views, with its run.

Speed grades
------------

From release 1.1, one layout of the block serves two speed grades: 900 MHz
(``clk_mp`` at 1.111 ns) and 1.0 GHz (1.000 ns). Only the ``clk_mp`` period
differs. The GDS, abstract, timing models, netlist, SPEF, UPF and bump map
are the same files for both grades, and only the SDC is written for each
grade. Use the files whose name ends in ``.900mhz.sdc`` for a chip that runs
the block at 900 MHz, and those ending in ``.1ghz.sdc`` at 1.0 GHz. The
timing models carry no period, so they serve both. At 1.0 GHz the block
keeps the same port delays as at 900 MHz (500 ps at the L2 ports, 390 ps at
the channel ports), so the chip's side of each port has 111 ps less. The
README says which grades are signed off.

Hand-off files
--------------

``make handoff`` runs the layout of both levels up to the GDS where it is
out of date, then collects the files below from the final stage
(``6_final``). Each file is written or copied as a stage of its own, which is
skipped while the content of its inputs is unchanged, and a missing input
stops the run with its name. Stage logs are kept in
``build/handoff/stages/logs``.

.. list-table:: ``build/handoff/morlaix/``
   :header-rows: 1
   :widths: 30 70

   * - file
     - contents
   * - ``morlaix.gds``
     - merged layout of the top with the slices' GDS
   * - ``morlaix.lef``
     - abstract with every layer in use closed, except at the pins and,
       below M8, over the north-east keep-out
   * - ``morlaix_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - timing model of each corner, each written in a session of its own
       with the slice's view of the same corner
   * - ``morlaix.v``
     - final netlist without taps and fillers, the slice as a black box
   * - ``morlaix.spef``
     - parasitics of the routed top
   * - ``morlaix.MODE.GRADE.sdc``
     - constraints of each mode (``func``, ``shift``, ``off``) at each speed
       grade (``900mhz``, ``1ghz``), for example ``morlaix.func.1ghz.sdc``
   * - ``morlaix.upf``
     - power intent, as committed in ``upf/``
   * - ``morlaix_bumps.csv``
     - bump map, as committed in ``power/``

.. list-table:: ``build/handoff/morlaix_slice/``
   :header-rows: 1
   :widths: 30 70

   * - file
     - contents
   * - ``morlaix_slice.gds``
     - layout of the slice
   * - ``morlaix_slice.lef``
     - the abstract that the top was built with
   * - ``morlaix_slice_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - the timing views that the top was built with
   * - ``morlaix_slice.v``
     - final netlist without taps and fillers
   * - ``morlaix_slice.spef``
     - parasitics of the routed slice
   * - ``morlaix_slice.MODE.GRADE.sdc``
     - constraints of each mode (``func``, ``shift``) at each speed grade
   * - ``morlaix_slice.upf``
     - power intent, as committed in ``upf/``

``build/handoff/MANIFEST.txt`` names the release and the run, and gives the
SHA-256 of every file above and the commit that ``make handoff`` ran on.
Every file but the GDS and the bump map also carries that label in a
comment on its first line (for example ``# Morlaix-SIL release 1.0, run
release-1.0, commit ...``). The GDS and the CSV take no comment that every
reader skips, so for them the manifest alone gives the run. A hand-off made
outside a named run says ``run unnamed``. If the work tree held changed or new
files against that commit, it lists them, so check that list before you use
the files. The run stops if either folder holds a file that is not in the
tables, for example one left by an older hand-off.

The SPEF is extracted with the platform's extraction rules, which hold a
single process model. Each level therefore has one SPEF, and it serves the
SS, TT and FF timing alike. The run stops if the rules ever hold more than
one model.

The SDC files are written from the routed database at SS with propagated
clocks, and they source no other file. Port delays refer to the clock pin of
the register that stands at the mean clock arrival of the tree
(``-reference_pin``), which is how the block was closed. The top's timing
models are written from a copy of its SDC without ``set_driving_cell``,
because a driving cell on the clock port would be counted into every arc.
The models leave out the exceptions that name a ``-to`` or ``-through``
point, which are the reset and clock-crossing bounds of the top, so arcs
from ``rst_mp_n`` and ``rst_reg_n`` can read tighter in the model than in the
block's own timing.

Each timing model is written in a session that loads its corner alone,
because with several corners loaded every model gets the slow corner's
clock-to-output delays, which would hide hold misses at the level above.
The slice's models show each corner's own delays: from ``clk_mp`` to a
rising ``dsc_valid``, at the sharpest clock edge and the smallest load, they
give 259 ps at SS, 194 ps at TT and 157 ps at FF (run signoff-clean-4).

Release 1.0
-----------

Release 1.0 is the hand-off of run release-1.0, which ``make release``
rebuilt from a clean checkout of commit 9ace648 (tag ``release-1.0``). The
README gives its figures. Its routed layouts are those of run
signoff-clean-4, so the figures below that name that run hold for it too.
It leaves the following open, and you should plan for each at chip level.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - item
     - what it means for you
   * - DRC on sampled windows
     - The sign-off's DRC checks the die in windows of 10 x 10 um and draws a
       sample of them in each run: 36 of the slice's 120 windows and 292 of
       the top's 1,458 (runs signoff-clean-4 and release-1.0). Further
       draws with other seeds on the same layouts (runs drc-seeds-4 and
       drc-seeds-5) each checked a sample of the same size, and every window
       checked was free of markers beyond those that the kit's stock blocks
       show. The draws overlap, and no report counts the windows that they
       checked together, so take only each draw's own sample as checked. The
       rest of each die was never checked, so run your chip DRC over the
       whole block and not only at its boundary.
   * - two mutants of the top survive
     - The testbench does not catch the clamp enable of slice 4 stuck open
       (the RTL slice drives its reset values while it is off, so an open
       clamp shows nothing in simulation), nor the test enable of slice 4's
       descriptor clock gate stuck at 1, which changes no output as far as
       it was analysed but is not proved. The clamp check on the routed
       database shows every clamp connected and its enable able to close,
       so the first is a gap of the bench, not of the layout.
   * - SRAM figures are estimates
     - The kit's SRAM has a typical-only timing view, derated by 10% at the
       other corners, and no layout. Paths through the SRAM and the SRAM's
       part of power and IR drop are estimates.
   * - latency bound
     - The latency bound of *Interface* is checked only on the traffic that
       the testbench drives.

Release 1.1
-----------

Release 1.1 is the hand-off of run release-1.1, which ``make release``
rebuilt from a clean checkout of commit 918a497 (tag ``release-1.1``). It
adds the 1.0 GHz grade (see *Speed grades*) on new layouts of both levels,
signed off by all four configurations, and the README gives its figures.
The figures in these notes that name a run of release 1.0 describe the
older layouts. What release 1.0 leaves open holds for release 1.1 as well,
with the changes below.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - item
     - what it means for you
   * - DRC on sampled windows
     - Each sign-off run of release-1.1 drew 36 of the slice's 120 windows
       and 292 of the top's 1,458 with the default seed. Further draws on
       the same layouts (run drc-seeds-7) checked samples of the same size,
       the slice's and the top's each with seeds 2 and 3. Every window checked was free of
       markers beyond those that the kit's stock blocks show. Take only each
       draw's own sample as checked, and run your chip DRC over the whole
       block.
   * - flat hold at FF
     - Flat timing across the hierarchy passes hold at FF with +0.1 ps at
       900 MHz (run flat-4, judged on the unrounded slack). The top keeps
       extra hold delay at every slice input for it, but almost nothing is
       left over, so time the block flat (both netlists and both SPEF
       files) in your chip hold analysis rather than from the block's timing
       model alone.
   * - grades
     - The layout flow closes at 1.0 GHz. At 900 MHz every path but the
       slice's own boundary ports has more setup slack than at 1.0 GHz,
       because the inside share of the slice-top boundary is fixed in
       picoseconds.

After release 1.1
-----------------

The RTL of releases 1.0 and 1.1 has four faults that later commits mend
(*Design review*, rows D1 to D4). With either release, avoid them as
follows:

* Clear ``CTRL.drain`` and ``CTRL.bist_start`` before a power-up or a
  ``clk_mp`` reset, because the L2 ports can open for one cycle as the
  slices leave reset with either set.
* After a ``clk_mp`` reset, hold the L2 requests off until
  ``STATUS.masks_active`` and ``STATUS.configured`` are both 1, because
  requests can be taken under the reset masks for a cycle.
* Read ``STATUS`` again after ``bist_done`` is first seen, and take
  ``bist_fail`` from the second read.
* Expect refused groups of one slice and channel to wait far longer than
  the released specification's bound under heavy traffic to one channel,
  and a slice to stop sending to that channel in rare cases.

Release 1.2 mends all four.

Release 1.2
-----------

Release 1.2 is the hand-off of run release-1.2, which ``make release``
rebuilt from a clean checkout of commit 466652b (tag ``release-1.2``). It
carries the mended RTL on new layouts of both levels, signed off by all
four configurations with the release bars, and the README gives its
figures. Its ports, registers and timing views keep the names of release
1.1, and *Interface* states the mended behaviour. What release 1.1 leaves
open holds for release 1.2 as well, with the changes below.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - item
     - what it means for you
   * - DRC on sampled windows
     - Each sign-off run of release-1.2 drew 36 of the slice's 120 windows
       and 292 of the top's 1,458 with the default seed. Further draws on
       the same layouts checked samples of the same size: the slice's with
       seeds 2 to 7 and the top's with seeds 2 to 5 (runs drc-seeds-8 and
       drc-seeds-9). Every window checked was free of markers beyond
       those that the kit's stock blocks show. Take only each draw's own
       sample as checked, and run your chip DRC over the whole block.
   * - flat hold at FF
     - Flat timing across the hierarchy passes hold at FF with +8.7 ps at
       both grades (run release-1.2), the same as the top's own worst hold,
       so the near-zero margin of release 1.1 is gone. Time the block flat
       (both netlists and both SPEF files) in your chip hold analysis where
       you can.

Floorplan at chip level
-----------------------

The block's outline is a 2:1 rectangle with a 50 x 50 um square removed at
its north-east corner for the voltage and thermal monitor. The block's
signals use M1 to M7 and M8 and M9 carry its power grid, so leave no chip
routing over the block outside that square.

The L2 ports are on the north edge, each above its slice, and the channel
ports on the south edge, channel c under slice c. The register, power,
clock, reset and scan ports are on the west edge. The L2 pins of port 7 are
on the north edge just west of the keep-out. Place the channel controllers
against the south edge, because the channel port budget assumes that they
abut.

North-east keep-out
~~~~~~~~~~~~~~~~~~~

The keep-out spans x = 484.384 to 534.384 um and y = 217.300 to 267.300 um
in block coordinates, with the origin at the block's south-west corner, so
it meets the block's north and east edges (run signoff-clean-4). The block has no cell, no pin and
no shape on M1 to M7 or on their vias inside it. In the abstract, the
obstructions on M1 to M7 and on the implant layers cover the outline less
this square, so you can place the monitor there and wire it on M1 to M7
from outside the block, across its north or east edge. M8 and M9 stay
closed over the whole outline, the square included, because the block's
grid crosses it on both.

.. list-table:: Supply straps over the keep-out (run signoff-clean-4)
   :header-rows: 1
   :widths: 12 12 76

   * - layer
     - net
     - straps, in um
   * - M9
     - VDD
     - x = 509.000 to 511.000
   * - M9
     - VDD_SW
     - eight straps 2 um wide, from x = 484.000 to 486.000 (partly west of
       the square) up to x = 530.875 to 532.875
   * - M9
     - VSS
     - seven straps 2 um wide, from x = 487.125 to 489.125 up to x =
       527.750 to 529.750
   * - M8
     - VDD_SW
     - nine straps 1.7 um high, 5.4 um apart, from y = 217.205 to
       218.905 up to y = 260.405 to 262.105, ending at x = 532.875
   * - M8
     - VSS
     - eight straps 1.7 um high, 5.4 um apart, from y = 219.905 to
       221.605 up to y = 257.705 to 259.405, ending at x = 529.750, and a
       0.424 um strap at y = 264.704 to 265.128 that ends at x = 489.125

The M9 straps run from y = 1.071 to 266.229 um and are the block's supply
pins in the abstract, so they cover the square. The M8 straps are not pins
and appear in the abstract only as the M8 obstruction.

The monitor can't take its supply from these straps through the abstract.
VDD_SW is switched off in power-down. VDD crosses the square only on M9 and
has no M8 strap there, so a via stack down to M7 would need an M8 shape of
yours between the block's M8 straps, which are 1 um apart, in an area that
the abstract closes. VSS runs on M8, and a V7 via from your M7 onto a VSS
strap would connect it, but your router will not make that connection from
the abstract, and your DRC and LVS on the merged GDS must then check it.
Feed the monitor's VDD and VSS from your own grid, on M7 or below, across
the block's north or east edge.

In the block's GDS the square holds no shape on any layer but M8, V8 and
M9, except the die outline on 235/0, which is one box over the whole block.
The GDS holds only the kit's layers, because the floorplan's placement
blockage and placement regions stay in the routed database and are not
streamed. ``make check-gds`` reads the hand-off GDS back and shows both,
and ``CHECK_GDS`` points it at another copy, such as the one that you
merge.

The GDS of release 1.0 was streamed with them. It holds the keep-out as
one shape on 31/0 over the square, the slices' placement blockages on
31/0 and the top's placement regions on 32/0 (run release-1.0). Neither
layer belongs to the kit, so delete 31/0 and 32/0 when you merge that GDS.
The slice's own GDS of release 1.0 holds its blockages on 31/0 as well.

Supplies and bumps
------------------

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - supply
     - use
   * - VDD
     - the top, always on while the block is used
   * - VDD_SW
     - the eight slices, switched by the board regulator. The die has no
       power switch, and all eight slices share the one supply.
   * - VSS
     - common ground of both

The bumps have a 50 um pitch, with supply and VSS bumps in turn along every
row and column. The supply bumps over the slices are VDD_SW and those over
the top's south band VDD (22 VDD_SW, 11 VDD and 32 VSS). The bump map in the
hand-off views gives every bump. The block keeps its static drop within 2.4% of each
supply at peak power (3% at 1.25 times peak), measured from its bumps, so
the drop in the package and the bumps themselves is yours. The peak load
counts 3.0 mW for each of the 40 SRAMs.

Power-down and power-up
-----------------------

The board regulator controls VDD_SW through three signals on ``clk_reg``.
The power states are specified in *Interface*, section *Power states*. Use
this sequence.

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - step
     - board
     - block
   * - 1
     - raises ``pwr_off_req`` and holds it high
     - closes the L2 ports, sends every accepted request, clamps the slice
       outputs and holds the slices in reset
   * - 2
     -
     - raises ``pwr_off_ack``
   * - 3
     - drops VDD_SW, and drops ``pwr_sw_good`` while VDD_SW is not good
     - answers the register port and holds ``l2_ready`` and ``ch_valid``
       low
   * - 4
     - restores VDD_SW, raises ``pwr_sw_good`` once it is stable, and
       drops ``pwr_off_req``
     - keeps the slices in reset for 16 ``clk_mp`` cycles, opening the
       clamps during the final 4, and then lets them out of reset
   * - 5
     -
     - drops ``pwr_off_ack`` 2 or 3 ``clk_reg`` cycles after the slices
       leave reset, so the L2 ports open before it falls.

Never drop VDD_SW before ``pwr_off_ack`` is high. The clamps close only
through this sequence, so a slice that loses its supply with the clamps open
drives unknown values into the top.

Read ``pwr_off_ack`` as an answer only while ``pwr_off_req`` is high. After
a ``clk_mp`` reset the block starts in power-up, so ``pwr_off_ack`` is high
until the slices leave reset. While ``rst_reg_n`` is asserted it reads 0,
and the regulator must keep its state through a ``clk_reg`` reset.

Channel controllers
-------------------

Reset every channel controller together with ``rst_mp_n``. That reset clears
the block's credit counters, which reload ``CREDIT.value`` once the
configuration has arrived. A controller must never return more credits than
the requests it has received, and ``CREDIT.value`` must not exceed its queue
depth. A credit returned in excess or a queue reset without ``rst_mp_n``
breaks the credit balance for good.

Clocks and resets
-----------------

Both clocks enter at the west edge. ``clk_mp`` runs at 900 MHz and
``clk_reg`` at 100 MHz. ``clk_reg`` needs no phase relation to ``clk_mp``,
because the block synchronizes every crossing. ``rst_mp_n`` and
``rst_reg_n`` may be asserted at any time, alone or together. Both are
asserted asynchronously and released through synchronizers inside the
block.

Port timing
-----------

The block is closed against these outside delays, counted from the clock at
the block's pins. Your paths outside the block must fit in them.

.. list-table::
   :header-rows: 1
   :widths: 26 14 14 46

   * - ports
     - edge
     - clock
     - input and output delay
   * - ``l2_*``
     - north
     - ``clk_mp``
     - 500 ps (the L2 is on the far side of the die)
   * - ``ch_*``
     - south
     - ``clk_mp``
     - 390 ps (the controllers abut)
   * - ``reg_*``, ``pwr_*``
     - west
     - ``clk_reg``
     - 4.0 ns

Every output comes from a register, so the block adds no combinational path
between its ports.

Scan
----

The block has 35 mux-D scan chains, shifted at 100 MHz on both clock ports
with ``scan_en`` = 1 and ``scan_mode`` = 1. Chains 0 to 31 run through the
slices, chains 32 and 33 through the ``clk_mp`` registers of the top, and
chain 34 through its ``clk_reg`` registers. In scan mode the reset
synchronizers are bypassed and every clamp is held open, so VDD_SW must be up
for the whole test.

The scan flip-flops have only an inverted output, so a chain may invert the
shifted data. Take the inversion of each chain from the scan report of the
netlist when you generate patterns. Tie ``scan_en`` and ``scan_mode`` to 0 in
functional operation.

Memory BIST is run from the register port, as described in *Interface*,
section *Configuration changes under traffic*.
