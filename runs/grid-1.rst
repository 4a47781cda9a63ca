grid-1: the top's grid and bump map for the static drop
========================================================

Run top-signoff-2 missed the top's share of the static drop (1.6%) with
3.09% on VDD_SW at slice 7 and 2.30% on VSS at slice 4. Its current files
showed why: sign-off draws each slice's whole current at one node on the
centre line of the slice's M6 pin stripes (about 20 mA through the single
M6-to-M7 connection at slice 2's centre), and the slices whose centres lay
under a VDD_SW bump column dropped 1.3 to 1.9% while the others dropped 2.8
to 3.1%. The average drop on VDD_SW was already 1.79%, so the grid as a
whole was too resistive as well.

The flow's own drop analysis (``make top-supply-drop``) was first made to
read what sign-off reads: the same feed points, 0.7 V, 0.4 ohm a square on
M7 to M9, and each slice's current drawn at its centre line. On the routed
top of top-signoff-2 it then read 2.91% on VDD_SW and 2.38% on VSS (sign-off
3.09% and 2.30%); the old script had read 6.05% and 2.17%.

The grid was then changed where the current converges (commit 3726a96):

* Over the slices M7, M8 and M9 carry only VDD_SW and VSS. VDD reaches the
  strip of ``l2_ready`` clamps above the slices through the channels.
* Each slice has M7 strap pairs every 1.28 um, one pair right beside its
  centre line, and M8 strap pairs along its pin stripe pairs.
* M9 straps stand 3.125 um apart, five under every bump column.
* The bump columns start 10 um in from the west edge, so that no slice
  centre lies more than 25 um from one. Bumps over the slices are VDD_SW
  and those over the south band VDD, with VSS between (22 VDD_SW, 11 VDD,
  32 VSS), and each bump is fed on every strap of its net under its pad.

.. list-table::
   :header-rows: 1

   * - net
     - old grid, flow analysis
     - old grid, sign-off (top-signoff-2)
     - new grid, flow analysis (grid-1)
     - new grid, sign-off (top-signoff-3)
   * - VDD_SW
     - 2.91%
     - 3.09%
     - 1.05%
     - 0.92%
   * - VSS
     - 2.38%
     - 2.30%
     - 0.93%
     - 0.83%
   * - VDD
     - 1.00%
     - 0.52%
     - 0.85%
     - 0.48%

The router finished the new grid with no violations, and the top's timing
did not change (setup +84 ps, hold +11 ps in the flow's analysis). A first
version of the map made the bump row just under the slices VDD_SW, because
its pads reach 3 um over them; it read 0.96% on VDD_SW, but put VDD_SW
bumps over the south band, so the rule now goes by the bump's centre.
