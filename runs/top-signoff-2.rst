top-signoff-2: whole sign-off of the top after the grid rework
===============================================================

The top was routed on the slice's views of run slice-signoff-3 (RTL of
commit be78d50, flow of commit "Rework the top's supply grid"), and the whole
sign-off command ran on it. A first run (top-signoff-1) had shown the
drop far over the limit at slice 7 and at slice 4's centre, where sign-off
draws each slice's current, with an unbuffered reset port and with every
crossing unlisted; its log was replaced by this run's.

.. list-table::
   :header-rows: 1

   * - figure
     - top-signoff-1
     - top-signoff-2
   * - static drop VDD_SW
     - 9.33%
     - 3.09%
   * - static drop VSS
     - 10.76%
     - 2.30%
   * - static drop VDD
     - 1.18%
     - within the limit
   * - ports without a buffer
     - 1 (``rst_reg_n``)
     - 0
   * - unlisted crossings
     - 3,931
     - 0
   * - worst setup slack, every mode and corner (ps)
     -
     - +88.7
   * - worst hold slack, every mode and corner (ps)
     -
     - +10.1

Passed in top-signoff-2: lock, size, structure, design, equivalence, rtl,
crossings, placement, grid, macros, parasitics, electrical, slack (63 items:
every mode at SS, TT and FF), corners, clocks, power, lvs, exceptions,
constrained, sdc and routing.

.. code-block:: text

   FAIL  ir  fail drop/VDD_SW: 3.0874 % (at most 1.6), 21.6 mV at u_slice7 (501.444, 114.027)
             fail drop/VSS: 2.3046 % (at most 1.6), 16.1 mV at u_slice4 (300.564, 162.513)

The grid rework put M7 straps every 5.4 um, M8 strap pairs every 25 um with a
VDD_SW strap over the slices' centre row, and M9 strap sets every 50 um fed
from the bumps. The drop is still about twice the top's share. Sign-off draws
a whole slice's current at the slice's centre, so the drop gathers where the
slices' own M6 pins meet the top's straps, and slice 7, below the keep-out,
has the fewest VDD_SW bumps over it. The next attempt is more VDD_SW and VSS
bumps over slice 7 and wider M8 straps over the slice centres.

This run read the testbench of the working tree while it was being extended,
and one run of it (``age``) failed there, so bench, gatesim, coverage and
mutants of this run do not judge the committed bench; the committed bench
passes all twelve runs and the top's mutant bars (run mutants-2).

.. code-block:: text

   FAIL  drc     fail rule/V6.S.1-2-3: 74848 of 'Min. spacing between V6 : 45nm'
                 at (239.01, 24.84) in morlaix ... stock blocks have none
   FAIL  levels  fail morlaix_slice: build/signoff/morlaix_slice/report.json says
                 FAIL, but changed since: rtl/slice_free_list.v, ...

The V6 markers lie in the grid's via arrays between the new M6 and M7
straps, whose cuts stand closer than the deck allows; the grid's M6 to M7
connection needs the wider cut pitch. ``levels`` fails because the slice's
RTL changed after its run (the simulation-only assertion guard) and because
the slice itself is still open.
