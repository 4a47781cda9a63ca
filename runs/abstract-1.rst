abstract-1: the north-east keep-out opened in the top's abstract
=================================================================

The top's hand-off abstract of run signoff-clean-4 closed every layer in use
over the whole outline, the north-east keep-out included, because
``write_abstract_lef -bloat_occupied_layers`` writes one rectangle of the die
on each occupied layer and knows nothing of the keep-out. The chip could
therefore neither place the voltage and thermal monitor in the corner nor
wire it on M1 to M7, which is what the keep-out is for.

The abstract is now written by ``flow/top/write_abstract.tcl``, which the
SS session of the top's views sources (commit b21e68e). It reads the die
and the keep-out from the database, the keep-out being the one full
placement blockage with routing obstructions on the same box, writes the
bloated abstract to a scratch file and replaces its OBS section. Every layer
that the floorplan closes over the keep-out (M1 to M7), and the cells'
implant layers, get the outline less the square as two rectangles. M8 and
M9 keep the whole outline, because the block's grid crosses the square on
both. The pins are copied unchanged.

The SS session of ``flow/top/write_views.tcl`` ran on the routed database of
signoff-clean-4 with the hand-off environment of the top (4 threads). Its
SS Liberty is byte for byte the one of signoff-clean-4, and the abstract
differs from the old one only in its OBS section:

.. code-block:: text

   before                              after
   LAYER M7 ;                          LAYER M7 ;
    RECT  0 0 534.384 267.3 ;           RECT  0 0 534.384 217.3 ;
                                        RECT  0 217.3 484.384 267.3 ;
   LAYER M8 ;                          LAYER M8 ;
    RECT  0 0 534.384 267.3 ;           RECT  0 0 534.384 267.3 ;

The router's LEF reader takes the new file back with 1,213 pin terminals,
two obstructions on each of M1 to M7 and the six implant layers, and one on
each of M8 and M9.

The new check, ``make check-abstract`` (commit 245451d), gave:

.. list-table::
   :header-rows: 1

   * - finding
     - abstract of signoff-clean-4
     - abstract-1
   * - SIZE against the die
     - 534.384 x 267.3 um, equal
     - 534.384 x 267.3 um, equal
   * - M1 to M7, closed area in the keep-out
     - 2,500 um2 of 2,500 (fail)
     - 0 um2 (pass)
   * - M1 to M7, closed area outside it
     - 140,340.843 um2 of 140,340.843
     - 140,340.843 um2 of 140,340.843
   * - implant layers, closed area in the keep-out
     - 2,500 um2 (fail)
     - 0 um2 (pass)
   * - M8 and M9, closed area in the keep-out
     - 2,500 um2 (pass)
     - 2,500 um2 (pass)
   * - pin shapes in the keep-out
     - 0 of 1,380, besides 16 M9 supply straps
     - 0 of 1,380, besides 16 M9 supply straps
   * - result
     - ``abstract check: FAIL (13 failed)``, exit 1
     - ``abstract check: PASS``

The check was also seen to fail on edited copies of the new abstract: an
M3 polygon that covers the keep-out, M8 opened over it, the M6 obstruction
taken out, one L2 pin moved into the square, a ``SPACING`` statement in a
LAYER line (309 lines not understood), a file cut off before its OBS
section, and a missing file. An unreadable database stops the router with an
error and exit 1. The same abstract with the M3 obstruction given as one
L-shaped polygon passes.

The supply straps over the square come from the routed database of
signoff-clean-4. On M9, one VDD strap (x = 509 to 511 um), eight VDD_SW and
seven VSS straps cross it, and these are the block's supply pins. On M8,
nine VDD_SW and eight VSS straps cross it, and a 0.424 um VSS strap enters
its west end; the square holds 72 VDD_SW and 57 VSS vias from M8 to M9 and
no VDD strap on M8. A read of the top's GDS of signoff-clean-4 found inside
the square only M8, V8 and M9 (pins included), the die boundary, and one
shape on layer 31/0 that the GDS writer makes from the placement blockage.
*Integration notes*, section *North-east keep-out*, gives the straps and
what they mean for the monitor's supply.

Not done: ``make handoff`` was not run, so the abstract was written by the
SS session alone, not through its make stage, and no manifest was made. The
TT and FF sessions, which write no abstract, were not run. No chip-level
placement or routing of a monitor into the square was tried, and the
monitor's supply through a V7 via onto the block's M8 VSS straps is
unchecked by any DRC or LVS. The check reads the keep-out from the routed
database, so it needs the database of the same layout as the abstract, and
it requires the obstructions to close the whole outline outside the square,
the pins included, as the router writes them. An abstract that cuts the
pins out of its obstructions would fail it.
