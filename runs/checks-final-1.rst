checks-final-1: the project's own checks on the routed databases
=================================================================

The project's own checks ran on the ``6_final`` databases and netlists of
both levels (slice of run slice-signoff-3, top of the first top routing), with
the scripts of commit "List the top's clock-domain crossings and mend three
faults of the own checks".

.. list-table::
   :header-rows: 1

   * - check
     - result
     - figures
   * - UPF
     - pass
     - two domains, 8 of 8 isolation strategies at the parent on VDD, states
       on and off, no switch
   * - power-down simulation
     - pass
     - 796 cycles, 257 of 257 requests delivered, no unknown block output,
       the request held during power-up taken once ``l2_ready`` rose
   * - BIST from the register port
     - pass
     - ``STATUS`` 0x0700FFFF, no fail; with a stuck bit planted in a copy of
       the SRAM model every slice reports a fail
   * - scan shift through every chain
     - pass
     - 35 chains: slice chains 1,393 long, top chains 1,597, 1,598 and 291
   * - flat timing across the hierarchy
     - pass
     - SS: setup +53 ps, hold +24 ps (func); FF: setup +260 ps, hold +3 ps;
       every mode with each level's extracted parasitics
   * - clamps
     - fail
     - 976 crossings (8 x 122); 432 reach a buffer before their clamp and
       245 clamps were resized to another threshold flavour
   * - targets
     - fail
     - the floorplan check stops on the routed slice (an odb wire iterator
       that this release lacks) and counts fill cells in the utilization
       (88.7%); on the placed databases it passed (run place-1)

The first runs of scan, flat timing and the SPEF search failed on faults of
the scripts themselves, which were mended: the chain table was written where
it was not read, the top was linked without its hierarchy, the constraints
were read as before the clock tree (which made the port paths 367 ps short),
and the SPEF search matched the folder's name. The clamp check's failure is
a real fault of the top's layout: repair buffered the long nets from the
slices' offer pins to clamps that stand beside the matcher. The fix is to
place each slice's clamps under that slice, now that each slice has its own
clamp-enable register, and to keep the clamps and the nets that reach them
out of repair.
