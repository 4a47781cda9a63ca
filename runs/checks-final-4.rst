checks-final-4: the project's own checks on the final databases
================================================================

The project's own checks (``make checks``) ran on the ``6_final`` databases
and netlists of both levels at commit 1367235: the slice of run
slice-signoff-6 and the top of run top-signoff-5. Flat timing read the
extracted parasitics of those two sign-off runs. Every check passed.

.. list-table::
   :header-rows: 1

   * - check
     - checks-final-1
     - checks-final-4
   * - UPF of both levels
     - pass
     - pass
   * - power-down simulation
     - pass
     - pass: 796 cycles, no unknown block output while the slices are off,
       the request held during power-up taken once ``l2_ready`` rose
   * - BIST from the register port
     - pass
     - pass: ``STATUS`` 0x0700FFFF; the copy with a stuck bit fails
   * - scan shift through every chain
     - pass
     - pass: 35 chains
   * - clamps
     - fail: 432 buffered crossings, 245 resized clamps
     - pass: 968 crossings, each through one clamp of the UPF's cell;
       8 outputs (``bat_len[4]``) reach no cell
   * - flat timing, SS (setup / hold)
     - +53 / +24 ps
     - +61 / +32 ps
   * - flat timing, FF (setup / hold)
     - +260 / +3 ps
     - +293 / +9 ps
   * - floorplan and targets
     - fail: the script stopped on the routed slice
     - pass: utilization 55.3% (slice) and 64.7% (top) of the core without
       fill, SLVT 5.8% and 23.1%, widest channel 11.88 um, keep-out clear,
       every pin on its side, 35 of 35 scan chains traced

Three script faults were mended on the way, each seen on a real input:
flat timing read the top's SPEF of an older layout without noticing (2,002
pins and nodes that the netlist lacked; it now fails on them), the targets
check looked for a skew table that the slice's clock tree stage never prints
(the slice's figures now come from its sign-off report, which measures
them), and the floorplan check's chain search stopped 8 cells deep, short of
the port buffers of the far slices' scan outputs.

Clock figures: the slice's registers see 206.5 ps of latency and 11.9 ps of
skew (sign-off); across the hierarchy the top's tree reaches its registers
and the slices' registers within 102.5 ps at the clock tree stage, and flat
timing meets setup and hold with it.
