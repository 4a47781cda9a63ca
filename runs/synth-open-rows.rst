synth-open-rows: choice of OPEN_ROWS
====================================

The slice was synthesized at the slow corner (SS, 1,111 ps, every threshold
flavour, the SRAM view last) with ``OPEN_ROWS`` set to 2, 3 and 4, with the
synthesis script of the flow, on the RTL of commit 32e271e. Nothing else
changed between the three runs.

.. list-table::
   :header-rows: 1

   * - OPEN_ROWS
     - cells
     - registers
     - area (um2)
     - estimated setup miss (ps)
   * - 2
     - 20,422
     - 4,276
     - 4,166.5
     - 87
   * - 3
     - 26,037
     - 5,412
     - 4,927.4
     - 95
   * - 4
     - 31,399
     - 6,561
     - 5,683
     - not read

The group table (16 banks times ``OPEN_ROWS`` entries of about 70 bits, with
their comparators and age counters) moves the size by about 5,600 cells per
open row. Three open rows come nearest the planned 24,000 cells, so
``OPEN_ROWS`` is 3. The slice is 8% over plan.

The setup figures are synthesis estimates with wires by fan-out and no
placement; they are not timing results. Placed timing is in the placement
runs.
