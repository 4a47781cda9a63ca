place-1: both levels through detailed placement
===============================================

The slice and then the top were taken from synthesis through floorplan,
power grid, scan swap, a first global placement, scan stitching, timing-driven
global placement and detailed placement, with the flow of commit 96f1ba7 on
the slice RTL of commit cb013de (``OPEN_ROWS`` = 3) and the top RTL of commit
a431b2e. Timing is at SS in ``func`` with 5% OCV, 30 ps setup and 8 ps hold
uncertainty, the SRAM derated 10%, scan flip-flops and clock gates in, and
ideal clocks (no tree yet).

.. list-table::
   :header-rows: 1

   * - level
     - cells (synthesis)
     - outline (um)
     - utilization
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - SLVT
   * - slice
     - 26,810
     - core 52.92 x 196.29
     - 54.9%
     - +26.1
     - 0
     - -9.3
     - 3.2%
   * - top
     - 22,257 of its own
     - die 534.38 x 267.30
     - (no target)
     - +28.3
     - 0
     - -6.7
     - 14.2%

The slice's worst paths are its offer outputs (``bat_id[3]``, ``bat_key[15]``
and ``bat_key[32]``, +26 to +27 ps against the 150 ps inside budget); its
internal paths have more margin. The top's worst path runs from a matcher
slot to the mask-change register in the configuration (+28.3 ps). The
matcher's centre is 265 um from slice 0's offer pins and 253 um from slice
7's, against the aim of about 260 um.

One deviation from the floorplan of the plan came out of an earlier try: with
the offer clamps under their slices, the single clamp-enable register's
buffer tree reached them late and the offer path missed by 141 ps. The offer
clamps then moved beside the matcher, and the RTL change that gives each
slice its own clamp-enable and reset register followed.

Hold is negative only because the clocks are ideal; hold repair comes after
the clock tree. Both levels pass the floorplan check and the early sign-off
constraint checks (``sdc``, ``constrained``, ``exceptions``, taps), and the
placed slice netlist is proved equal to the RTL. Not yet run: clock tree,
routing, FF corner, power and drop.
