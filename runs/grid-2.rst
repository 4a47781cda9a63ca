grid-2: the rows beside the slice's SRAM column
===============================================

The 900 MHz sign-off of the grade-3 slice (commit 2c4da7d, full run) passed,
but with almost none of the slice's share of the static drop left:

.. code-block:: text

   PASS  ir   2 of 2 items passed
   drop/VDD  0.79757 % (at most 0.8), 5.58 mV at
             clkbuf_sram_u_store_gen_descriptor_0__u_sram_u_macro2804 (44.01, 187.65)
   drop/VSS  0.23571 % (at most 0.8), 1.65 mV

The release 1.0 slice read 0.26% on the same grid. The 1.0 GHz workload draws
about 7% more, so the 1.0 GHz grade would have missed.

The voltage file of the check (``ir/VDD.voltage.csv``) showed the whole drop
on one row. Every row beside the SRAM column ends at x = 44.604 um, short of
the column's halo, while the core grid's M5 straps stood every 5.4 um from
x = 0.3 um, so the last strap pair west of the SRAMs was at 39.37 um and the
next at 44.77 um, beyond the rows' end. The last 5.2 um of each of those
rows therefore hung from a via 5 um away on a 18 nm rail. The rows around
it read 0.6994 V and this one 0.6944 V at its end, where the placer had put
the clock buffer of the top SRAM. In release 1.0 that buffer stood in a full
row above the SRAM column, so the same gap held only weak cells.

The fix (commit 92c8026) changes the grid, not the placement: the M5 straps
keep their 5.4 um pitch but start from the rows' end, found by query from
the rows and the SRAMs, so that a VDD and VSS pair stands 0.4 um inside the
east end of every row beside the column. The floorplan, the SRAM grid and
the M6 pins are unchanged.

.. list-table::
   :header-rows: 1

   * - static drop at 1.25 x peak, slice
     - grade-3 (old grid)
     - new grid
   * - 900 MHz, VDD / VSS
     - 0.798% / 0.236%
     - 0.270% / 0.259% (run grades-1)
   * - 1.0 GHz, VDD / VSS
     - not run
     - 0.299% / 0.288% (52.6 mW, run power-1ghz-1)

Run power-1ghz-1 is a sign-off run of ``morlaix_slice-1ghz`` with ``--only
power,ir`` on the new layout (commit 70d5ae6), made after the full run of
that configuration had refused the way its workload was named.
