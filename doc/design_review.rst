Design review
=============

The plan was reviewed against the requirements before design work began,
by working concrete cases through it and recomputing its budgets. No flow or
simulation was run for the review. Where a model or script named in the last
column is not yet in the project, its row stays open until it is. A second reading of the plan found six
more cases (S1 to S6). Tests written from *Interface* after release 1.1
found four faults of the RTL (D1 to D4), and the changes that mend them were
reviewed in the same way, from the requirements and the changed plan alone
(V1 to V7). Every fix below is in the document *Plan* or in
*Interface*. The last column names the test or run that checks the fix
(bench runs by their ``+test`` name). Their results are recorded with the
runs, not here.

.. list-table::
   :header-rows: 1
   :widths: 6 32 8 32 22

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - test or run
   * - R1
     - A slice held its batch request until it saw the answer two cycles
       later, so one arbiter could grant it twice. The second grant wasted
       a window and lost credits for good. A late grant to a withdrawn
       request could also overlap the slice's current window.
     - high
     - Moot with the offer protocol. A slice raises ``bat_req`` for one
       cycle per offer, and the top clears its own slot in the cycle in
       which it grants, so an offer yields at most one grant. The top's
       window count per slice keeps the windows of a slice apart. The
       withdrawal and the early-offer rule are gone.
     - the crossbar's window assertions and the final credit balance, in
       every bench run
   * - R2
     - A request hit a group in I1 in the cycle in which the group reached
       its age limit. The group was offered with the old length, so the
       request appended in I2 was never sent and its index leaked.
     - high
     - A group stays unreleased while I2 holds a request that hit it, its
       ``bat_len`` includes that request, and a released group takes no
       appends. S1 completes the fix.
     - ``order`` (one row paced around the age limit) and ``age``, and the
       group-table pipeline model
   * - R3
     - With every open row of a bank waiting, or with no free index left, a
       request taken while the registered ``l2_ready`` was high had nowhere
       to go and was lost with the one behind it.
     - high
     - A two-entry skid buffer at I1. ``l2_ready`` is low while it holds
       anything and while the free indices number fewer than the requests
       in flight.
     - ``five_rows`` and ``random`` (credit back-pressure). No run fills all
       512 descriptor slots, so the free-slot part of the fix is not
       exercised.
   * - R4
     - A reset of one domain alone toggled the configuration crossing and
       loaded default masks under traffic, or left the ``clk_mp`` copy at
       defaults (such as a credit value) that the registers no longer
       showed.
     - high
     - Two four-phase handshakes with an idle reset state. A ``clk_mp``
       reset is followed by a full send of the configuration before the
       ports open, and a ``clk_reg`` reset by a load-back of the shadow.
     - ``mp_reset``, ``reg_reset``
   * - R5
     - The mask-change guard looked at slice idle flags on ``clk_reg``. The
       ports stayed open for tens of cycles before the masks arrived, so a
       write and a later read of one line could take two channels and
       reach DRAM out of order. With the slices off, the clamped idle flags
       blocked every change.
     - high
     - The ``clk_mp`` side loads new masks only with the ports closed,
       every slice empty or off and no slot or window active.
       ``STATUS.masks_active`` shows when that has happened.
     - ``masks`` (under traffic), ``power`` (masks written while off)
   * - R6
     - With ``clamp_n_q`` on a chain, the shifted data clamped every
       slice's ``scan_out``. During power-up the slice came out of reset
       before the clamps opened, so it could take a held L2 request several times
       while its ``l2_ready`` was clamped.
     - high
     - ``scan_mode`` holds every clamp open. The clamps open in the last 4
       of the 16 reset cycles, and the reset is released after them.
     - scan shift simulation of all chains, four-state simulation of a
       power cycle, and ``power``
   * - R7
     - Slice 7's ``l2_ready`` went down to a clamp in the south band and up
       again to its north pin, about 440 um, against about 581 ps less the clock
       arrival.
     - high
     - The ``l2_ready`` clamps are placed at the north edge. Port budgets
       are now given after uncertainty, skew and derate.
     - sign-off timing of the top, modes ``func`` and ``off``
   * - R8
     - The slice estimate left about 0.055 um2 for each cell other than a
       flip-flop, smaller than any gate. With 0.08 um2 per cell, eight
       slices and 12 um channels did not fit the die, and slice 7's L2
       wires had no free stretch of the north edge.
     - medium
     - The slice is estimated at about 9,360 um2, and its shape is set so
       that slice 7 fits under the keep-out with a band below it. The die
       comes to about 505 x 252 um. The first synthesis replaces the
       estimate.
     - utilization and outline of the first placement, and the floorplan
       check in CI
   * - R9
     - The cycle budget left out the derate on data and on the unshared
       clock path, and the setup time, so it was about 55 ps too large. The
       arbitration loop with about 450 um of wire then missed by up to
       about 127 ps.
     - medium
     - The budget is about 965 ps, the request wire is held to about
       260 um, and the matcher is placed in the middle of the band. The
       offer protocol keeps this one-cycle path.
     - timing of the placed trial netlist, and flat timing at sign-off
   * - R10
     - All SRAM pins are on the macro's left edge, so an R0 column at the
       west side of the slice turned them toward the slice boundary.
     - low
     - The column stands on the east side in R0, pins toward the logic.
     - the CI floorplan check (macro orientation)
   * - S1
     - Hits on one row in every cycle always left a request of that group
       in I2, so the rule of R2 never let the group go. It was never
       released and grew past ``BATCH.max``.
     - high
     - I1 counts the append in I2 and treats a full or aged group as
       closed, so the next request to that row starts a new group.
     - ``limits`` (back-to-back writes to one row at a batch limit of 16),
       and the group-table pipeline model
   * - S2
     - Once the age counters saturated, two released groups of one row
       looked equally old, and the slice could send the younger first, so
       a read could pass a write to the same line.
     - high
     - Each bank keeps its groups in opening order, and a group of a row is
       offered only once every older group of that row has been granted
       (row O8 keeps this order per row, and row D3 sets the order of
       offers between rows).
     - ``order``, and the message model
   * - S3
     - At power-down the sequencer took an ``sts_idle`` that was set before
       the slice saw ``cfg_drain``. A write accepted in that cycle was
       still in the pipeline when the clamps closed, and was lost.
     - high
     - ``sts_idle`` is 1 only when ``cfg_drain`` has been registered,
       ``l2_ready`` is low and the slice is empty. The sequencer and the
       mask-change logic ignore ``sts_idle`` for 4 cycles after raising
       the drain.
     - ``power`` (writes arriving as the drain starts), and the four-state
       power simulation
   * - S4
     - With one offer at a time, a slice whose offer waited for a busy
       channel blocked its work for every other channel. A behavioural
       model of eight slices sending 16-request batches to random channels
       reached about 62% of the channel capacity, below the 90% goal.
     - high
     - The offer protocol. The top keeps a waiting batch for every slice
       and channel and matches free channels to free slices in every
       cycle. The same model gave an estimated 93 to 95%.
     - ``random_hash`` measures the design but fails only below 40%.
       ``workload`` holds the 90% goal.
   * - S5
     - A ``clk_reg`` reset while a mask change was pending loaded back the
       active masks. The change then completed, so the registers showed
       the old masks while the datapath used the new ones, and the next
       configuration write sent the old masks back.
     - high
     - The ``clk_mp`` side completes the pending change, and the load-back
       returns its target configuration. ``reg_ack`` stays low until the
       load-back is done.
     - ``reg_reset`` (reset during a pending mask change)
   * - S6
     - A request for a fifth row in a bank whose four rows were collecting
       waited in the skid buffer, with the port closed, until the oldest
       group reached its age limit (256 cycles for a stream group by
       default).
     - medium
     - The bank's oldest collecting group is released at once.
     - ``five_rows``
   * - A1
     - The offer protocol itself (one-cycle offers, a waiting batch per
       slice and channel in the top, per-cycle matching, grants and
       refusals, windows tracked in the top) replaced the held batch
       request after the review above.
     - high
     - Reviewed in the same way as the plan, from the requirements and
       the changed plan alone. The findings are O1 to O9 below.
     - the rows below
   * - O1
     - Slot (0,c) holds a batch. Slice 0 streams 16-request groups to
       channel d and slice 1 streams to c, eight cycles out of phase. When
       c is free slice 0 is busy, and when slice 0 is free c is busy, so
       both channels run at full rate and the stored batch is never
       granted.
     - high
     - A batch that has waited 49 to 64 cycles reserves its slice for its
       channel. No other channel may grant the slice, and the channel
       grants only batches that end by the time the slice is free. A
       stored batch is then granted within 88 cycles, 433 behind other
       reservations.
     - ``random_hash`` (two channels keep slice 0 busy out of phase) and
       the matcher's reservation assertions
   * - O2
     - Slot (0,c) is granted every 48 cycles and the oldest group Y is
       offered again every 3 cycles. In the cycle after the slot empties a
       younger group of another bank is offered first and stored, and
       48 is a multiple of 3, so Y is refused for ever.
     - high
     - A refusal records the group's number in the slot. Until that group
       is stored or granted, the slot takes no other group.
     - ``order`` (repeated refusal) and the matcher's record assertions
   * - O3
     - With every mask 0, all ports stream to channel 0, each slice fills
       its 512 descriptors, and a request waits about 4,000 cycles, far
       beyond the stated age limit plus 600.
     - medium
     - *Interface* states two bounds: age limit plus 600 cycles when no
       channel is offered more than 75% of its cycles, and age limit plus
       4,500 at any load, derived from the store size and round-robin
       service.
     - the scoreboard's latency check in every run, with the bound that
       the run's load calls for
   * - O4
     - In the off state, with ``pwr_off_req`` and ``pwr_sw_good`` both 1, a
       ``clk_reg`` reset moves both port registers on one edge. Their two
       synchronizers can resolve a cycle apart, so the sequencer sees the
       power-up condition for one cycle and opens the clamps while the
       board removes VDD_SW.
     - medium
     - The sequencer acts on a power level only after 4 stable cycles.
     - ``power`` (``clk_reg`` reset while off); the bench cannot make the two
       synchronizers resolve a cycle apart, so the filter itself is
       untested
   * - O5
     - ``rst_mp_n`` falls just after a clock edge. ``l2_ready`` is a
       synchronously reset register, so it stays high until the next edge
       and a transfer completes in a cycle in which reset is asserted.
       ``ch_valid``, ``reg_ack`` and ``pwr_off_ack`` behave alike.
     - medium
     - The asynchronously asserted synchronizer output gates the clamps,
       ``ch_valid``, ``reg_ack``, ``reg_rdata`` and ``pwr_off_ack``.
     - ``mp_reset`` and ``reg_reset`` (reset pin falling mid-cycle)
   * - O6
     - Nothing bounds the number of released groups a slice holds, or says
       what a release does when the store is full.
     - medium
     - Released groups keep their group-table entry until granted, so a
       bank holds at most ``OPEN_ROWS`` groups in any state, and a request
       for a full bank waits in the skid buffer. Stated in *Interface*.
     - ``random`` and ``five_rows``
   * - O7
     - *Interface* gave three open rows while the plan still gave four, so
       a bench written from one mispredicts batches.
     - low
     - ``OPEN_ROWS`` is 3 after the first synthesis, and both documents
       say so.
     - ``five_rows``
   * - O8
     - One channel withholds credits. Every bank whose oldest released
       group hashes to it is refused for the whole stall, and with one
       offer per bank all 16 banks are blocked after about 128 groups, so
       the slice stops serving the other seven channels.
     - low
     - Order is kept per row, not per bank: a group is offered once every
       older group of its row is granted, so one bank can have groups
       waiting for several channels.
     - ``random`` (one channel's credits frozen)
   * - O9
     - Slice 7's L2 pins must lie west of the keep-out, and at the
       estimated slice width only 6 um of its north edge is clear.
     - low
     - Slice 7's L2 pins are confined to the west 8 um of its north edge,
       and the die rule leaves that span clear.
     - the floorplan check (pin sides and keep-out)
   * - L1
     - Found in layout, not by review. With the offer clamps beside the
       matcher, the router buffered 432 slice outputs before their clamps
       (run checks-final-1). With the clamps under their slices, the reset
       term in ``clamp_open`` had to reach every slice's clamps and come
       back into the matcher in one cycle, which missed by 75 ps (run
       clamps-1).
     - high
     - The clamps and each slice's clamp-enable register stand right under
       the slice, and the nets from the slice pins to the clamps are kept
       out of repair. ``clamp_open`` no longer holds the reset. The clamps
       close one cycle after a ``clk_mp`` reset through their registers,
       and ``l2_ready`` alone passes a gate with the synchronized reset, as
       ``ch_valid`` does.
     - the clamp check, ``mp_reset``, sign-off timing of the top
   * - D1
     - With ``CTRL.drain`` set, the slices leave reset after a power-up or a
       ``clk_mp`` reset, and ``l2_ready`` is high for one cycle, because the
       slice's copy of the drain reset to open. ``bist_request`` had the
       same fault.
     - high
     - Both registers reset to their closed value.
     - ``power`` and ``mp_reset`` (drained power-up and reset)
   * - D2
     - After a ``clk_mp`` reset with written masks, the capture set
       ``pending`` while ``cfg_drain`` still followed the idle mask state,
       so the ports opened for a cycle and requests left on the channel of
       the reset masks.
     - high
     - ``cfg_drain`` is held while a change is pending.
     - ``mp_reset`` (nine resets over one ``clk_reg`` period)
   * - D3
     - Three refused groups of one bank and channel were offered in turns
       of two, and a slot whose record named the third stayed empty for
       good. With two groups a bank, the bank order and the record kept a
       fixed phase, and one group waited over 6,000 cycles.
     - high
     - One round robin over group numbers, in which an unanswered offer
       holds the turn. The groups that a slot takes then advance in group
       order and never pass a refused group, which bounds its wait
       (*Interface*, section *Ordering*).
     - ``random`` (refused rows on one channel) and ``random_hash``
       (full-rate rows on one channel)
   * - D4
     - ``bist_done`` and ``bist_fail`` crossed to ``clk_reg`` on separate
       paths from one edge, so a read could show a faulty memory as passed.
     - high
     - ``bist_fail`` is final two cycles before ``bist_done`` rises and holds
       two cycles after it falls.
     - an assertion in the configuration block, in every run
   * - V1
     - A slot with a refusal record refills only when the slice offers the
       recorded group again, once per round of its offers. With
       ``OPEN_ROWS`` = 6 and 96 groups of one slice for one busy channel,
       the last request leaves about 9,100 cycles after its release, and
       one slice feeds a busy channel one batch per round.
     - high
     - None in this change, which adds no feature. The bound of
       *Interface* allows for it, and the workload still measures 95.9%.
       Moving the recorded group into the slot in the top would need the
       group's length in the record and a change to the slice protocol.
     - ``workload`` (throughput); listed as open in the README
   * - V2
     - A ``clk_mp`` reset cleared ``bist_done`` and ``bist_fail`` of the
       crossing register on one edge, and ``STATUS`` may be read during
       that reset.
     - medium
     - The reset clears ``bist_fail`` two cycles after ``bist_done``.
     - the assertion of D4, which now also judges resets
   * - V3
     - *Interface* still said that ``bist_done`` rises with ``bist_fail``,
       that the ports open after a reset once the configuration is loaded,
       and that ``masks_active`` is 0 only from ``reg_ack``.
     - medium
     - *Interface* states the spacing, the wait for a mask load after a
       reset, and ``masks_active`` after a reset.
     - ``mp_reset``, ``bist``
   * - V4
     - "Does not pass a group whose offer is unanswered" could be read as
       holding the turn at the group just offered.
     - low
     - *Plan* says that the turn moves past the group just offered and
       waits only when it comes round to an unanswered one.
     - ``random_hash``
   * - V5
     - "While the slices are off" left open whether power-up counts, so a
       mask change after a reset with VDD_SW off could wait for ever.
     - low
     - Masks load at once while the slice reset is held, which covers off
       and power-up; *Interface* says so.
     - ``masks`` (masks written with the slices off)
   * - V6
     - The two-cycle spacing of status bits needs a bound on the skew
       between crossing paths.
     - low
     - Each crossing path is held to one ``clk_mp`` period by the
       constraints (*Plan*, section *Register block*).
     - sign-off timing of the top
   * - V7
     - With ``bist_start`` cleared and set again while BIST runs, the second
       run starts only after the first ends, so ``bist_done`` comes later
       than 1,287 cycles after the second rise.
     - low
     - The 1,287 cycles count from the rise that starts the run.
     - ``bist``
