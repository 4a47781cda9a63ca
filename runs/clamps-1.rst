clamps-1 and clamps-2: the clamps under their slices
=====================================================

The clamp check of run checks-final-1 found 432 of the 976 slice outputs
passing a repair buffer before their clamp, because the offer and scan
clamps stood beside the matcher and at the west end, some 250 um from the
slice pins, and 245 clamps resized to other threshold flavours. Both top
runs below rebuilt the top from synthesis to ``6_final`` with every clamp
of a slice, and the slice's clamp-enable register, in a 4 um strip right
under the slice, and with the nets from the slice pins to the clamps and the
clamps themselves kept out of repair (``dont_touch``). The slice was not
changed.

clamps-1 (flow of commit 9531f14 with the new regions) missed setup on one
family of paths. The reset term in ``clamp_open`` came from the synchronizer
beside the matcher, went out to the clamps of slice 7 at the east end and
came back through the offer clamps into the matcher's arbitration logic, all
in one cycle:

.. code-block:: text

   Startpoint: u_reset_sync_mp.u_second (clk_mp)
   Endpoint: u_matcher.channel_free[0]$_DFF_P_
     ...  377.35 rebuffer4074/Y              (enable tree at slice 7)
          423.67 u_clamp7.g_clamp[40].u_clamp.u_and/Y
          533.18 rebuffer5958/Y              (back at the matcher)
         1161.55 u_matcher.channel_free[0]$_DFF_P_/D
          -75.78 slack (VIOLATED)            (the same from rst_mp_n)

Only ``l2_ready`` must fall in the cycle in which ``rst_mp_n`` falls; the
other clamped outputs feed registers that the reset clears anyway. Commit
c1d3b0d therefore takes the reset out of ``clamp_open``, so the clamps close
through their registers one cycle after a reset, and gates the clamped
``l2_ready`` with the synchronized reset, as ``ch_valid`` already was. The
twelve bench runs pass on the changed RTL (``random_hash`` reads 77.0%
against 77.3% before).

.. list-table::
   :header-rows: 1

   * - figure (flow's own analysis, ``6_final``)
     - clamps-1
     - clamps-2
   * - setup WNS (ps)
     - -75.8
     - +84.0
   * - setup TNS (ps)
     - -14,144
     - 0
   * - hold WNS (ps)
     - +8.3
     - +11.4
   * - clamp check: crossings through a buffer
     - not run
     - 0
   * - clamp check: clamps off the UPF's cell
     - not run
     - 0

The clamp check on clamps-2 still failed once, on 8 outputs that reach no
cell at all: synthesis removes the clamp of ``bat_len[4]``, because the
matcher reads the length less one in four bits, so that slice pin drives
nothing. Such a pin crosses nothing, and the check now lists it instead of
failing on it. The top's grid in clamps-2 was a working copy of the power
grid rework, so its layout is not the one that the sign-off of the top
reads.
