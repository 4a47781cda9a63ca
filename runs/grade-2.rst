grade-2 and grade-3: new boundary shares, the SLVT limit, and the scan enable
============================================================================

Run grade-2 (commit 90a76cd) rebuilt both levels with the boundary shares
of *Plan*, section *Slice-top boundary* (200 ps inside the slice for each
data input, 150 ps for each output, 670 ps for ``rst_n``, the same at both
grades) and the ECO's SLVT limit of run grade-1. Each level was timed by
both grades' configurations (``--only timing``).

.. code-block:: text

   morlaix_slice and morlaix_slice-1ghz, run grade-2
   FAIL  electrical   11 of 13 items passed
         fail slew/func/SS: 17 pins over; worst rebuffer218/A 0.3342 ns (at most 0.32)
         fail slew/shift/SS: 17 pins over (the same pins)
   PASS  slack        36 of 36 items passed

   morlaix and morlaix-1ghz, run grade-2
   PASS  electrical   19 of 19 items passed
   PASS  slack        63 of 63 items passed

The input ports' hold miss is gone: with 50 ps more inside, the ECO's hold
padding has room beside setup. The 17 slew misses sit on one branch of the
slice's ``scan_en`` tree (a BUFx2 driving 16 buffers). ``scan_en`` is held
constant in both modes of the slice, and the timer gives a constant net no
slew, so no repair step saw the branch. The top has had one more repair
round in its ECO with its scan controls free since release 1.0; run grade-3
(commit 2c4da7d) gives the slice the same round for ``scan_en``. That
changed the slice's ECO and later stages only, and its timing views came
out the same, so the top's layout is that of run grade-2.

.. code-block:: text

   morlaix_slice-1ghz, run grade-3
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed

.. list-table::
   :header-rows: 1

   * - figure
     - grade-1
     - grade-2 / grade-3
   * - slice worst slack at 1.0 GHz, setup SS / hold FF
     - passes / -1.5 ps
     - +3.1 / +12.3 ps (grade-3)
   * - slice slew misses (``scan_en`` tree)
     - none
     - 17 (grade-2), none (grade-3)
   * - top worst slack at 1.0 GHz, setup SS ``func`` / ``shift`` / ``off``
     - +32.6 / +5.7 / +32.6 ps
     - +21.4 / +23.5 / +54.2 ps
   * - top worst slack at 900 MHz, setup SS ``func``
     -
     - +132.4 ps
   * - top worst hold at FF
     - +9.9 ps
     - +12.5 ps
   * - top SLVT share
     - 28.5%
     - 26.0% (7,548 of 29,029 cells); the ECO found 7,700 SLVT gates, 7,285 of
       them with 40 ps to spare, and changed 153 to LVT
   * - slice SLVT share
     - 6.5%
     - 7.4%

Not run in these runs: everything in sign-off but the timing group, and the
project's own checks.
