grade-1: the first layouts closed at 1.0 GHz
============================================

Release 1.0 was closed at 900 MHz. Its routed layouts, timed by the new
configurations ``morlaix_slice-1ghz`` and ``morlaix-1ghz`` at 1.0 ns (run
grade-base, commit bc0aa96, ``--only timing``), miss in both levels:

.. code-block:: text

   morlaix_slice-1ghz, release 1.0 layout
   fail setup/func/SS: -0.027494 ns, u_intake.skid_slot0[5] to u_intake.l2_ready;
        6 of 11627 endpoints miss, by 0.06164 ns in all

   morlaix-1ghz, release 1.0 layout
   fail output_setup/func/SS: -0.005172 ns, u_power_sequencer.clamp_n[5] to l2_ready[5]
   fail setup/func/SS: -0.019532 ns, u_power_sequencer.slice_rst_n[7] to u_slice7/rst_n;
        40 of 7850 endpoints miss, by 0.2065 ns in all
   fail min_period/func/SS: -0.037093 ns, u_slice0/clk_mp; 8 of 8 endpoints miss
   fail output_setup/shift/SS: -0.035825 ns, rst_mp_n to l2_ready[6]
   fail setup/off/SS: -0.019532 ns, u_power_sequencer.slice_rst_n[7] to u_slice7/rst_n

The ``min_period`` misses at the slice clock pins come from the slice's own
worst path, which its timing view carries.

Run grade-1 (commit bc0aa96) rebuilt both levels from synthesis with the
constraints at the 1.0 GHz grade and nothing else changed: the boundary
shares of release 1.0 (150 ps inside the slice for every data pin, 700 ps
for ``rst_n``), the same floorplan, placement regions and repair steps. Every
path that the 1.0 GHz grade named closed in synthesis, placement and repair,
which now aim at 1,000 ps. None needed an RTL change or a timing exception.

.. code-block:: text

   morlaix_slice-1ghz, run grade-1
   PASS  electrical   13 of 13 items passed
   FAIL  slack        34 of 36 items passed
         fail hold/func/FF: -0.001531 ns, cfg_batch_max[4] to u_config.batch_max[4];
              2 of 11627 endpoints miss, by 0.001648 ns in all
         fail hold/shift/FF: -0.001531 ns (the same path)

   morlaix-1ghz, run grade-1
   PASS  electrical   19 of 19 items passed
   PASS  slack        63 of 63 items passed

.. list-table::
   :header-rows: 1

   * - figure at 1.0 GHz
     - release 1.0 layout (grade-base)
     - run grade-1
   * - slice setup at SS, ``func``
     - -27.5 ps (6 endpoints)
     - passes
   * - slice hold at FF
     - passes
     - -1.5 ps (2 endpoints, input ports)
   * - top setup at SS, ``func`` / ``shift`` / ``off``
     - -19.5 / -35.8 / -19.5 ps
     - +32.6 / +5.7 / +32.6 ps
   * - top SLVT share
     - 23.1%
     - 28.5% (8,501 of 29,783 cells), over the 28% limit
   * - slice SLVT share
     - 5.8%
     - 6.5%

Two misses remained, and each led to a change in run grade-2.

The slice's input ports miss hold at FF by 1.5 ps. Each input goes through
an input buffer, a hold delay and the reset gate into its register, and the
150 ps inside share leaves a window of only a few ps between setup at SS and
hold at FF once the clock derates are counted (see the release-1.0 record,
section *Worst paths*). The top meanwhile kept at least 105 ps on its paths
into the slice's data inputs (``scan_in`` of slice 7) and at least 153 ps on
the L2 feedthroughs, and the slice's reset tree used 91 ps less than its
700 ps. *Plan*, section *Slice-top boundary*, derives the new shares from
these figures: 200 ps for each data input and 670 ps for ``rst_n``.

The boundary figures come from the path report (``scripts/paths.tcl``), run
on the sign-off folders of this run. The top's report read the grade-1
slice views from a rebuild of the slice at commit bc0aa96, whose final DEF
has the same SHA-256 as the run's (4f6abd5a...). Setup at SS in ``func``:

.. code-block:: text

   morlaix_slice-1ghz                           morlaix-1ghz
   in   l2_desc*    +1.3  l2_desc[31]          in   l2_desc*   +153.3  to u_slice3/l2_desc[47]
   in   cfg_*       +1.2  cfg_batch_max[1]     in   cfg_*      +166.7  to u_slice7/cfg_batch_max[2]
   in   rst_n      +90.8                       in   rst_n       +32.6  slice_rst_n[7] to u_slice7/rst_n
   in   scan_in*    +2.2  scan_in[3]           in   scan_in*   +105.5  scan_in[30] to u_slice7/scan_in[2]
   out  dsc_*      +28.2  dsc_data[1]          out  bat_key*    +37.8  u_slice0/bat_key[16] to grant_id[44]
   out  l2_ready   +39.1                       out  l2_ready   +233.3

The top's SLVT share rose from 23.1% to 28.5%. Repair on the global routes
read the top's setup at -145.6 ps before repair and -8.6 ps after, where
the extracted layout later read +22.8 ps (router timer) and sign-off
+32.6 ps, so repair bought with SLVT a slack that the routed wires did not
need. Run in a scratch session on the extracted wires of the grade-1 ECO
database, the step described next found that 7,968 of the 8,501 SLVT gates
had at least 40 ps of setup slack at their output, and changing 758 of them
left the worst setup slack as it was (+22.8 ps, router timer). The ECO stage now first gives the
SLVT gates with the most slack their LVT twin, the slackest first and only
where at least 40 ps remain, until at most 26% of the logic cells are SLVT,
and its repair rounds then mend what that costs.

Not run: everything in sign-off but the timing group, and the project's own
checks.
