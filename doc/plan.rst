Plan
====

Morlaix-SIL is the row-locality stream interleaver for one memory partition
of the GPU. It stands between the eight L2 request ports of the partition and
the eight channel controllers of one HBM stack. Every L2 port has a slice of
its own. The slice orders the requests it takes by bank and DRAM row and
holds them in SRAM, one linked list per group, until it offers each group of
same-row requests to the top. The top maps each offered group to a channel
by a hash, matches free channels to free slices, and streams every granted
batch to its channel controller through an 8x8 crossbar. A GPU with six HBM
stacks contains six copies of the block.

The target is ASAP7, with ``clk_mp`` at 900 MHz in the SS corner
(0.63 V, 100 C). From release 1.1 the same layout also has a 1.0 GHz speed
grade (see `Speed grades`_). The slices are on a switched supply (VDD_SW) and the top on
VDD. As built, the block holds 270,532 placed cells and 40 SRAMs (run
signoff-clean-4), against about 206,000 cells in the first plan (see
`Size as built`_).

The behaviour at the ports and registers is specified in the document
*Interface*. This plan says how the block is built to meet it.

Levels and names
----------------

.. list-table::
   :header-rows: 1
   :widths: 14 16 18 10 20 22

   * - level
     - module
     - instances
     - supply
     - planned size
     - built (run signoff-clean-4)
   * - top
     - ``morlaix``
     - 1
     - VDD
     - 14,000 cells of its own
     - 22,389 cells synthesized, 29,964 placed
   * - slice (hardened)
     - ``morlaix_slice``
     - ``u_slice0`` to ``u_slice7``
     - VDD_SW
     - 24,000 cells and 5 SRAMs each
     - 26,805 cells synthesized, 30,071 placed, and 5 SRAMs each

The top places one hardened slice eight times, so it instantiates the slice
without parameter overrides. The parameter ``OPEN_ROWS`` sets the open rows
per bank and gets its value inside the slice's own source file. It was
planned at 4, and any value from 2 to 6 gives the same throughput. The first
synthesis counted 20,422 slice cells with 2 open rows, 26,037 with 3 and
31,399 with 4 (run ``synth-open-rows``), so ``OPEN_ROWS`` is 3, the value
nearest the planned 24,000. The frozen RTL synthesizes to 26,805 slice
cells with 3 (run signoff-clean-4), 12% over the plan. A slice never needs an
identity of its own. If one is ever needed it must come from tie-offs in the
top, never from a parameter.

The top has no parameter that sets its size. The batch matcher, with its 64
slots, the refusal records and the reservations (see `Batch matcher`_),
takes 14,482 of the top's 22,389 synthesized cells, so the top is 60% over
the planned 14,000 (run signoff-clean-4, counted by the module names of the
synthesized netlist).

The SRAM is the kit's ``fakeregfile_128x64``. It has one read and one write
port with separate clocks (``rclk``, ``wclk``), a write mask per bit, and a size
of 8.36 x 33.6 um. All its signal pins are on its left edge on M4, and VDD and
VSS run across it as M4 stripes. Its Liberty view covers the typical
corner only. Timing at the other corners applies a 10% derate to it, and any
figure that depends on it is an estimate. The kit's simulation model does not match
the macro's pins, so the project has its own model with the kit's pin names.
The kit has no GDS for the macro, and the GDS merge is allowed to find no
layout for it.

Size as built
~~~~~~~~~~~~~

All figures in this section come from the databases of run signoff-clean-4,
read by ``make report-cells`` (see *Project checks*, section *Reports*). A
synthesized count is the standard cells of a level's synthesized netlist,
without the SRAMs and the slice instances. A placed count is the standard
cells of the final database, tie cells included, without taps, endcaps,
fill and macros. Sign-off's ``synth_cells`` and ``placed_cells`` count the
same way. The block
holds 8 x 30,071 + 29,964 = 270,532 placed cells and 236,829 synthesized.
The first plan gave 8 x 24,000 + 14,000 = 206,000 cells.

The layouts closed at 1.0 GHz (runs grades-1 and grades-2, counted by
sign-off the same way) hold 26,445 synthesized and 29,733 placed cells in
each slice and 22,210 and 30,338 in the top, so 8 x 29,733 + 30,338 =
268,202 placed cells. The tables below are of run signoff-clean-4.

Each level grows in layout by the classes below. A class is known by the
names and masters that the flow's commands give to the cells they add.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - added cells
     - slice
     - top
   * - timing and design repair buffers
     - 1,935
     - 4,934
   * - hold buffers
     - 700
     - 1,229
   * - clock tree buffers
     - 230
     - 153
   * - port buffers
     - 226
     - 1,175
   * - clamp enable buffers
     - 0
     - 83
   * - tie cells
     - 255
     - 4
   * - synthesized cells that repair removed
     - -80
     - -3
   * - growth
     - 3,266 (12%)
     - 7,575 (34%)
   * - taps and endcaps, not counted
     - 1,854
     - 3,128

In the slice, 365 of the hold buffers stand on paths to and from the SRAMs,
as the hold strip beside the SRAM column expects, and 197 on port paths.
379 of the repair buffers form the buffer tree of ``scan_en``. The tie cells
each hold one write-mask pin of the four descriptor SRAMs high, because
repair gives a tie that drives too many pins or too much wire a copy for
each pin.

In the top, the added cells stand as follows.

* 846 hold buffers (828 on ``l2_desc``, 18 on ``l2_valid``) stand on the
  L2 feedthroughs, and 8 more on the ``scan_in`` feedthroughs, where the
  ports lead straight into the slices' input pins. The L2 inputs have a minimum outside delay of 0 against the clock
  latency inside each slice, which these buffers make up. A minimum input
  delay that covers that latency in the integrator's budget would let a
  later power or area job remove most of them.
* 525 port buffers stand on the same feedthroughs (512 on ``l2_desc``, 8 on
  ``l2_valid``, 5 on ``scan_in``), in front of the input buffer that each
  slice has of its own. The wire from an L2 pin to its slice is a few
  microns, so these could go too.
* 2,461 repair buffers stand on paths from the slices' outputs through the
  clamps across the band to the matcher and crossbar, and from the grant
  registers back to the slices. They follow from the band's wire lengths
  and go only if the floorplan shortens those wires. 1,082 more stand on
  port paths, 111 on the ``scan_in`` feedthroughs and 183 on the trees of
  ``scan_en`` and ``scan_mode``.
* The 83 clamp enable buffers drive the clamps of each slice from its
  ``clamp_open`` gate, and no cell stands between a slice output and its
  clamp. The clock tree takes 153 buffers and repair added 4 tie cells at
  the reset synchronizers.

A later job could thus remove up to about 1,380 of the top's 7,575 added
cells (the 854 hold buffers and 525 port buffers on feedthroughs), each
only after the budget change that it needs has been timed.

Slice
-----

A request passes through the slice in this order: the stream detector and
the group table on the way in, the descriptor store while it waits, and the
scheduler and the output walk on the way out. The free list serves the
store. Every slice output is driven by a register and every slice input ends in
one, so the timing of the wire between slice and top is left entirely to the
top.

Intake and group table
~~~~~~~~~~~~~~~~~~~~~~

The group table holds ``OPEN_ROWS`` entries for each of the 16 banks. An
entry describes one collecting group: its row, the head and tail index of its
list, its count, its age, its stream flag and its state.

An accepted request is handled in two stages. In I1 its row is compared with
the open entries of its bank. In I2 it is written to the store and either
appended to the group that it hit or used to open a new group. When two
requests to one bank follow each other, the update that I2 makes is bypassed
into the compare of I1, so I1 never works on a stale entry.

I1 counts the append that is in I2 in the same cycle. A group whose count,
with that append, has reached ``cfg_batch_max``, or whose age has reached its
limit, is treated by I1 as closed. A request to the row of a closed group
therefore opens a new group instead of hitting it. Without this rule, hits on
every cycle to one row would hold its group open past ``BATCH.max``.

``l2_ready`` is a register and cannot see the bank of the next request. A
request whose bank has every open entry taken by a collecting group is moved
into a two-entry skid buffer, where it waits until an entry of its bank is
free. ``l2_ready`` is low while the skid buffer holds anything and while
fewer free descriptor slots remain than requests in flight.

Release
~~~~~~~

A released group takes no more requests. A group is released when the first
of these holds:

* its count, with any append in I2, reaches ``cfg_batch_max``,
* its age reaches ``cfg_age_stream`` if its first request belonged to a
  stream, or ``cfg_age_random`` otherwise,
* ``cfg_drain`` is high,
* a request arrives for a row that its bank has no entry for while every
  entry of the bank is collecting (a fifth row with the planned four). The
  oldest collecting group of that bank is then released at once, so that the
  waiting request can open its group a few cycles later instead of holding
  the port until an age limit.

While I2 still holds a request that hit a group, that group stays
unreleased, and its ``bat_len`` includes the request. Because I1 already treats a full or aged
group as closed, this delays a release by at most one cycle.

A released group leaves the table and waits, with its head index, length and
key, in the opening order of its bank. A later request to the same row opens
a new group, so one row can have several groups in flight. The throughput
estimate in `Scheduler and offers`_ assumed room for 16 to 32 released groups
in a slice.

Descriptor store
~~~~~~~~~~~~~~~~

Five SRAMs hold the requests of a slice. Descriptor index ``i`` (0 to 511)
is stored in SRAM ``i[8:7]`` at row ``i[6:0]``. The fifth SRAM holds the next
pointers. Each of its rows has four 16-bit fields, and index ``i`` uses row
``i[8:2]``, field ``i[1:0]``. An append writes the request at its new index and, in the
same cycle, writes that index into the next-pointer field of the old tail
through the write mask.

A batch is sent by walking its list at one request a cycle. The read data of
the pointer SRAM, with its field selected, is the read address of the next
cycle, so this pointer chase is a one-cycle path inside the slice (see
`Timing budgets`_). Every index is returned to the free list once it has
been read.

The design never relies on reading a row that is being written in the same
cycle, except for distinct fields of the pointer SRAM. A walk and an append
never touch the same list, because a released group takes no appends, so
this case can only meet a neighbouring field. The simulation model returns
the old row.

Free list
~~~~~~~~~

The free list keeps one bit per index (512 bits). A pipelined find-first
search keeps a four-entry queue of free indices filled. It allocates one index and takes one back
in every cycle. Its registered count of free indices includes those in the
queue, and intake compares it with the requests in flight.

Stream detector
~~~~~~~~~~~~~~~

The stream detector has 16 entries, each holding the next line address that
a sequential stream of the port is expected to use. A request that matches
an entry belongs to a stream, and every entry that matches moves on by one line. A request
that matches nothing replaces the least recently used entry. A group takes
its stream flag, and with it its age limit, from its first request.

Scheduler and offers
~~~~~~~~~~~~~~~~~~~~

The slice offers each released group once, with a one-cycle ``bat_req`` and
the group's number, key and length. The top answers every offer with a grant,
with a refusal, or by keeping it as the waiting batch of that slice and
channel and granting it later. The cycle-by-cycle timing is given in
*Interface*, section *Offer, grant and refusal*. A refused group is offered
again later.

Order is kept between the groups of one row, and only there. When a group
opens, I1 has already compared its row with every way of the bank, and the
new entry records, one bit per way, which ways hold an older group of the
same row. A grant clears the matching bit in every entry of the bank. A
released group may be offered once its bits are all clear, so the groups of
one row leave in opening order whatever their ages, while groups of other
rows of the same bank can be offered and wait in the top at the same time.
Each group has at most one offer outstanding, and the slice makes at most one
offer per cycle. It takes the offerable groups in turn, in the cyclic order
of their group numbers (one round robin over the 16 x ``OPEN_ROWS`` entries of
the group table). The turn moves on past the group just offered, and waits
only where it comes round again to a group whose offer is still unanswered,
rather than pass it. A refused group is therefore
offered again after every other offerable group has been offered once, at
most 16 x ``OPEN_ROWS`` + 4 cycles later.

The top's refusal record turns this order into a bound. After the top stores
a group in an empty slot, the next group of that slice and channel that it
refuses becomes the only group that the slot takes. The groups that one slot
takes from a slice therefore follow each other in cyclic order of group
number and never pass an offerable group of that channel, so a refused group
is stored after at most 16 x ``OPEN_ROWS`` - 1 others of its slice and
channel.

Released groups keep their entry until they are granted, so a bank never
holds more than ``OPEN_ROWS`` groups in any state. A request for a bank with
no collecting group of its row and no free way waits in the skid buffer.

Because the top keeps a waiting batch for every slice and channel, a slice
with work for several channels can have a batch queued on each of them at
once. A behavioural model of eight slices streaming 16-request batches to
random channels delivered an estimated 62% of the channel capacity when a
slice could offer only one batch at a time, and 93% to 95% with a waiting
batch per slice and channel and 16 to 32 released groups per slice. These
figures come from a throughput model in Python outside the project, not from
this design. The bench's ``random_hash`` run measures the design itself.

Output walk
~~~~~~~~~~~

A grant starts the walk in the cycle in which the slice's registered
``bat_grant`` is seen. In that cycle the head index goes to the read ports,
the SRAM data arrives in the next cycle, and ``dsc_valid`` rises in the cycle
after that, four cycles after the top's arbitration cycle. The rest of the
batch follows at one request a cycle with no gap. The top never grants a
slice's next batch before the current one ends, so the next walk starts at
the earliest in the cycle after the last read of the current one, and the
batches of a slice leave back to back.

Memory BIST
~~~~~~~~~~~

BIST runs March C- on all five SRAMs of a slice in parallel. It starts when
``bist_start`` is high and the slice is empty, holds the L2 port closed while
it runs, and reports ``bist_done`` and ``bist_fail`` until ``bist_start``
falls. It overwrites every stored request. You start it from the register
port as described in *Interface*, section *Configuration changes under
traffic*.

Top
---

Clamps
~~~~~~

Every slice output bit passes a clamp, which is a two-input AND cell on VDD
whose other input is that slice's ``clamp_open``. ``clamp_open[s]`` is the OR
of ``scan_mode`` and the slice's own clamp-enable register (``clamp_n[s]``),
so shift never clamps a chain. Each slice has its own clamp-enable register,
loaded alike from the power sequencer, so that the register stands beside its
clamps. A slice has 122 outputs, so the top contains 976 clamps. The clamps
of each slice, with its clamp-enable register, stand in a strip right under
the slice's south pins, so that every slice output reaches its clamp over a
few microns of wire and never through a buffer. The ``l2_ready`` clamps are
placed at the north edge beside the L2 pins to keep that port path short.

A ``clk_mp`` reset closes the clamps one cycle after it is asserted, when the
clamp-enable registers take their reset value. Only ``l2_ready`` must fall at
once, so the clamped ``l2_ready`` passes one more gate with the synchronized
reset on its way to the port. An earlier version put the reset into
``clamp_open`` itself. With the clamps under their slices that reset had to
travel from the synchronizer out to each slice and back into the matcher in
one cycle, which missed by 75 ps (run clamps-1).

Channel hash
~~~~~~~~~~~~

One hash per slice computes the channel of the clamped offer in the cycle of
the offer. Channel bit k is the parity of ``bat_key`` ANDed with mask k. The
hash is combinational and feeds the matcher directly.

Batch matcher
~~~~~~~~~~~~~

The matcher holds a slot for every slice and channel (64 slots), each with a
valid bit, a group number and a length. In every cycle each channel collects
its candidates. A slice is a candidate for channel c if its slot for c is
valid, or if it offers a group that hashes to c and that slot is empty. A
candidate is eligible if its slice and the channel are both free and the
channel holds credits for the whole batch.

Each channel picks one eligible slice in round-robin order, and each slice
that several channels picked accepts one of them in round-robin order. An
accepted pair loads the slice's grant register (``bat_grant``,
``bat_grant_id``) and clears the slot. An offer that is not accepted is kept
in its slot if the slot is empty, or refused through the slice's
``bat_refuse`` register if the slot already holds a batch.

The matcher counts a window for every slice and every channel. A grant of
length L in cycle t keeps both busy until cycle t+L, so the next grant to
either comes in t+L or later. Each channel has a 7-bit credit counter. It is
loaded with ``CREDIT.value`` when the configuration first arrives after a
``clk_mp`` reset, falls by L at a grant and rises by one for every
``ch_credit`` pulse. A channel's round-robin pointer stays on a candidate that
lacks credits, so shorter batches from other slices cannot starve it.

Two rules keep every stored batch moving. First, a batch that has waited 49 to
64 cycles in its slot (four ticks of a shared 16-cycle timer) makes its
channel reserve its slice. No other channel may then grant that slice, and
the reserving channel grants only stored batches that end by the time the
slice is free. Each channel and each slice holds at most one reservation.
Without this, two channels that keep one slice busy in turn, out of phase,
could hold a third batch of that slice off for ever. With credits returned in
the cycle after each request, a reserved batch is granted within 88 cycles of
being stored, and within 433 cycles behind every other reservation of its
channel and slice. Second, a refusal records the refused group's number in
the slot. Until that group is stored or granted, the slot takes no other
group, so younger groups of the slice cannot take the slot in turn while the
older one is refused each time.

The matcher tells the power sequencer and the mask-change logic when no slot
is valid and no window is active (``windows_idle``).

The offer path, from the slice's ``bat_req`` register through clamp, hash,
eligibility and both round-robin levels to the grant register, is the
deepest one-cycle path of the top. Its budget is given in
`Timing budgets`_.

Crossbar
~~~~~~~~

A grant of slice s to channel c in arbitration cycle t means that the clamped
``dsc_valid`` and ``dsc_data`` of slice s are valid in cycles t+4 to t+3+L.
A three-stage pipeline per channel delays the grant to set the 8:1 select in
time, and the channel output register drives ``ch_valid[c]`` and
``ch_desc[c]`` in cycles t+5 to t+4+L. Assertions in the RTL check that the
owner of a window shows ``dsc_valid`` in every cycle of it and that no slice
shows ``dsc_valid`` outside a window.

Register block
~~~~~~~~~~~~~~

The register block runs on ``clk_reg``. It implements the register map of
*Interface*, section *Register port*, and keeps a shadow of the whole
configuration. It talks to the ``clk_mp`` side through two four-phase
handshakes, each with an idle reset state, so that a reset of either domain
alone never sends anything.

The configuration send carries the shadow to the ``clk_mp`` side. The
register block holds the whole configuration stable and raises a request.
The ``clk_mp`` side sees the request through a synchronizer, captures the
held data and acknowledges. The register block sees the acknowledge through a
synchronizer and drops its request, and the ``clk_mp`` side then drops the
acknowledge. A configuration write is acknowledged on ``reg_ack`` only after
the capture. A send starts after every configuration write and whenever the
``clk_mp`` side asks for the configuration, which it does after its own
reset.

The load-back runs after ``rst_reg_n`` alone. The register block raises its
request, the ``clk_mp`` side holds its target configuration (including a
pending mask change) stable and acknowledges, and the register block copies
it into the shadow. ``reg_ack`` stays low until the copy is done. If the
``clk_mp`` side asks for the configuration instead, both domains were reset,
and the register block sends its defaults.

Each status bit crosses into ``clk_reg`` through a synchronizer of its own.
Where one bit qualifies others in a read, the ``clk_mp`` register that feeds
the synchronizers keeps them two cycles apart. ``bist_done`` rises only once
``bist_fail`` has held its final value for two cycles, and ``bist_fail`` holds
while ``bist_done`` is high and for two cycles after it falls, in a
``clk_mp`` reset too. ``configured`` follows the capture by two cycles, so
that ``masks_active`` has crossed first. The constraints hold each crossing
path to one ``clk_mp`` period, so two cycles cover the skew between any two.

Configuration on clk_mp
~~~~~~~~~~~~~~~~~~~~~~~

The ``clk_mp`` side keeps the target configuration written by the last send,
the active hash masks, and the registers that drive the slices' ``cfg_*``
and ``bist_start`` inputs.

New masks are loaded only at a safe point. When a send brings masks that
differ from the active ones, the change is marked pending and drain is forced
into every slice. The logic ignores ``sts_idle`` for 4 cycles, because an
idle flag from before the drain may still be on its way. It then waits until
every slice shows ``sts_idle`` (or the slices are off) and ``windows_idle``
is high, loads the masks, clears the pending mark and releases the drain.

``cfg_drain`` to the slices is high when ``CTRL.drain`` is set, from the
capture of a mask change until its masks are loaded, while the power sequencer drains, and after a ``clk_mp`` reset until
the configuration has arrived.

Power sequencer
~~~~~~~~~~~~~~~

The power sequencer runs on ``clk_mp``. ``pwr_off_req`` and ``pwr_sw_good``
are registered on ``clk_reg`` at the ports (reset value 0) and reach it
through synchronizers. The sequencer acts on a power-up condition or a
power-down request only after it has held for 4 cycles, because the two
synchronizers can resolve a cycle apart when a ``clk_reg`` reset moves both
port registers on one edge. ``pwr_off_ack`` comes from a ``clk_reg`` register
fed from the sequencer's state through a synchronizer. Each slice has its own
reset register (``slice_rst_n[s]``) and clamp-enable register
(``clamp_n[s]``), all loaded alike from the sequencer's state.

.. list-table::
   :header-rows: 1
   :widths: 20 16 14 10 40

   * - state
     - clamps
     - slice reset
     - ack
     - leaves when
   * - power-up, waiting
     - closed
     - asserted
     - 1
     - ``pwr_sw_good`` = 1 and ``pwr_off_req`` = 0. A ``clk_mp`` reset
       starts here.
   * - power-up, reset hold
     - open in the last 4 cycles
     - asserted
     - 1
     - 16 cycles have passed, then slice reset is released
   * - on
     - open
     - released
     - 0
     - ``pwr_off_req`` = 1
   * - draining
     - open
     - released
     - 0
     - ``sts_idle`` is ignored for 4 cycles, then every slice shows it and
       ``windows_idle`` is high
   * - clamp
     - closed
     - released
     - 0
     - next cycle
   * - reset
     - closed
     - asserted
     - 0
     - next cycle
   * - off
     - closed
     - asserted
     - 1
     - ``pwr_sw_good`` = 1 and ``pwr_off_req`` = 0, then power-up

The ack column gives the value that ``pwr_off_ack`` follows, two or three
``clk_reg`` cycles later. ``cfg_drain`` is forced while draining. Because the
clamps open only once the slice registers are at their reset values, and
slice reset ends after that, no slice can accept an L2 request that its
clamped ``l2_ready`` hides from the port.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 14 18 68

   * - clock
     - period
     - domain
   * - ``clk_mp``
     - 1.111 ns, or 1.000 ns at the 1.0 GHz grade
     - slices, matcher, crossbar, configuration on ``clk_mp``, power
       sequencer
   * - ``clk_reg``
     - 10 ns
     - register block, shadow and the ``pwr_*`` port registers, asynchronous
       to ``clk_mp``

In shift mode both clock ports run at 10 ns. Every mode uses a clock
uncertainty of 30 ps for setup and 8 ps for hold and an OCV derate of 5%, and
hold is also checked at the FF corner. The two clocks only meet at synchronizers and at the held
configuration data, which is captured after its request has passed a
synchronizer and is stable for the whole handshake.

.. list-table::
   :header-rows: 1
   :widths: 12 10 10 68

   * - mode
     - top
     - slice
     - settings
   * - func
     - yes
     - yes
     - ``scan_en`` = 0, ``scan_mode`` = 0, clamps open
   * - shift
     - yes
     - yes
     - both clocks at 10 ns, ``scan_en`` = 1, ``scan_mode`` = 1, slices
       powered, clamps open
   * - off
     - yes
     - no
     - both clocks at speed, clamps closed by case analysis, slices
       unpowered

``rst_mp_n`` and ``rst_reg_n`` are the active-low resets of the two
domains. Each passes a reset synchronizer, which asserts asynchronously and releases
after two flip-flops, and which ``scan_mode`` bypasses so that the resets
come straight from the pins. Because the ASAP7 scan
flip-flops lack an asynchronous reset, all other registers reset
synchronously. A synchronous reset would let a port complete one more
transfer in the cycle in which its reset pin falls, so the asynchronously
asserted synchronizer output also gates ``l2_ready`` (after its clamp),
``ch_valid``, ``reg_ack``, ``reg_rdata`` and ``pwr_off_ack``. The slices' single reset input ``rst_n`` comes from a
register in the power sequencer.

A ``clk_mp`` reset alone empties the datapath, clears the credit counters
and sends the sequencer to its wait state. The ``clk_mp`` side then asks for
the whole configuration, loads the credit counters, and powers the slices
up. A ``clk_reg`` reset alone leaves the traffic alone and is followed by
the load-back. The port behaviour of both is specified in *Interface*,
section *Resets*.

Speed grades
~~~~~~~~~~~~

One layout of each level is signed off at two speed grades, 900 MHz and
1.0 GHz. Only the ``clk_mp`` period differs between them. ``clk_reg``, scan
shift, the port delays, corners, derates, uncertainty, outline and every
other limit are the same. The constraints of each level take the period from
the grade (``SPEED_GRADE``, ``900mhz`` or ``1ghz``), and each grade has a
sign-off configuration of its own for each level: ``morlaix`` and
``morlaix_slice`` at 900 MHz, ``morlaix-1ghz`` and ``morlaix_slice-1ghz`` at
1.0 GHz. The layout flow closes at 1.0 GHz, which leaves the 900 MHz grade
111 ps more on every path but those inside the slice's boundary shares,
which are fixed in picoseconds (see `Slice-top boundary`_).

Timing budgets
--------------

One ``clk_mp`` cycle is 1,111 ps at the 900 MHz grade and 1,000 ps at the
1.0 GHz grade. Take away the 30 ps uncertainty, the 5% derate on the part of
the clock tree that launch and capture do not have in common (about 35 ps),
and the flip-flop setup time (about 33 ps), and 1,013 ps or 902 ps remain.
The 5% derate on data divides this by 1.05, which leaves about 965 ps or
859 ps for logic and wire on any register-to-register path.

A port budget is measured from the average clock arrival at the port's
registers. It starts from the period less the outside delay and the
uncertainty, and the clock skew to those registers and the 5% derate then
come off what is left.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - path
     - 900 MHz
     - 1.0 GHz
   * - slice pin to its input register, inside the slice
     - 200 ps
     - 200 ps
   * - slice output register to its pin, inside the slice
     - 150 ps
     - 150 ps
   * - slice ``rst_n`` pin to every slice register, inside the slice
     - 670 ps
     - 670 ps
   * - slice ``bat_req`` to clamp, hash and matcher to the grant and refusal
       registers
     - one cycle, with the wire held to about 260 um by placing the
       matcher mid-band
     - the same
   * - grant and refusal registers to the slice's input registers
     - one cycle
     - one cycle
   * - pointer SRAM read data (about 240 ps with the derate) to field select
       to the next read address
     - one cycle, inside the slice
     - the same
   * - slice ``dsc_data`` to clamp and crossbar to the channel register
     - one cycle, with wires of up to about 500 um
     - the same
   * - L2 ports (500 ps outside) to and from the slice registers
     - 1,111 - 500 - 30 = 581 ps, about 553 ps after derate, less skew
     - 1,000 - 500 - 30 = 470 ps, about 448 ps after derate, less skew
   * - channel ports (390 ps outside) to and from the channel registers and
       credit counters
     - 1,111 - 390 - 30 = 691 ps, about 658 ps after derate, less skew
     - 1,000 - 390 - 30 = 580 ps, about 552 ps after derate, less skew
   * - register and power ports (4.0 ns outside, ``clk_reg``)
     - 10,000 - 4,000 - 30 = 5,970 ps, about 5,686 ps after derate, less skew
     - the same

Slice-top boundary
~~~~~~~~~~~~~~~~~~

Every slice pin goes straight to or comes straight from a slice register, so
a path across the boundary has one part inside the slice and one in the top.
The slice's constraints give the top's part as an outside delay: the period
less 30 ps of uncertainty and the slice's inside share. One slice layout
serves both grades, so the inside shares are the same number of picoseconds
at both, and the top's part is 111 ps shorter at 1.0 GHz. Hold is held as
strictly as before: every minimum outside delay is 0.

The top is timed against the slice's timing views, which carry the slice's
own delays from pin to register. The split therefore moves no slack at the
top. It sets what the slice's own sign-off holds the slice's side to, and it
was chosen so that the worst path of each kind keeps a comparable slack on
both sides. The shares come from the first layouts of both levels closed at
1.0 GHz (run grade-1), which still had the release 1.0 shares of 150 ps for
every data pin and 700 ps for ``rst_n``. Slacks are at SS in ``func``, in ps,
from the path report (``scripts/paths.tcl``) on that run's sign-off folders.

.. list-table::
   :header-rows: 1
   :widths: 22 20 20 16 22

   * - pins
     - slice side, run grade-1
     - top side, run grade-1
     - new inside share
     - effect
   * - data inputs
     - +1.2 (``cfg_batch_max``), and hold at FF -1.5
     - +105.5 (``scan_in`` of slice 7), +153.3 (``l2_desc``)
     - 200 (was 150)
     - 50 ps more for the slice, which needs room beside the hold delay on
       each input; at least 55 ps stay with the top
   * - data outputs
     - +28.2 (``dsc_data``)
     - +37.8 (``bat_key`` to the matcher's grant registers)
     - 150 (unchanged)
     - already comparable
   * - ``rst_n``
     - +90.8
     - +32.6 (slice 7, the furthest from the sequencer)
     - 670 (was 700)
     - 30 ps more for the top, about 61 ps on each side

At 900 MHz the same shares leave the top 111 ps more on every boundary path:
881 ps outside for a data input, 931 ps for an output and 411 ps for
``rst_n``.

While the netlist is a trial, a long path is repaired in the RTL rather
than in the flow. The aim
for placed timing at SS is a worst slack within 5% of the period, with scan
flip-flops, clock gates, OCV and uncertainty included.

Floorplan
---------

Data flows from north to south. The L2 ports are on the north edge and the
channel ports on the south edge. The register, power, clock, reset and scan
ports are on the west edge.

Slice
~~~~~

The five SRAMs (168 um of macros) form one column on the east side of the
slice, with the pointer SRAM in the middle because its read data feeds the
next read address of the walk. They are placed in R0, so their pins, on the
macro's left edge, face the logic. The L2 pins are on the slice's north edge,
within its west 8 um, and every other signal pin is on its south edge. The
slice is sized for 53% utilization at the floorplan (see `Utilization`_)
and routes on M1 to M6.

The first size estimate assumes about 5,750 flip-flops of 0.36 um2 each
(the scan flip-flop) and about 18,000 further cells of 0.08 um2, which is about 3,550 um2 of
cells. With the SRAMs' 1,405 um2 this comes to about 4,960 um2. At a
utilization of 53% the slice needs about 9,360 um2, or about 49 x 192 um in
a first cut. The top then fixes the
slice's shape (see below). The first synthesis replaces these estimates, and
the measured figures are in the README with the run that made them.

Top
~~~

The die is a 2:1 rectangle with a 50 x 50 um square taken out at its
north-east corner, where the voltage and thermal monitor goes. Neither cells
nor wires on M1 to M7 may enter that keep-out, so the floorplan puts a
placement blockage and a routing blockage on each of those layers over it.

Slices 0 to 6 form a row under the north edge, each below its L2 pins and no
more than 12 um from its neighbour. Slice 7 is pushed
out of the row by the keep-out and placed at the east end, 4 um below it,
with a band of at least 15 um under it for its clamps and hash. Its L2 pins
stand on the north edge at the same x as its own, west of the keep-out, and
its wire to the matcher is the longest. Every slice is placed in R0.

The die is eight slices and seven 12 um channels wide, with 5 um margins,
and half as high. For a slice w wide and h high this gives a die width of
8w + 94 um and a height of (8w + 94) / 2 = h + 69 um, so h = 4w - 22. With
the estimated 9,360 um2 the slice comes to about 51 x 183 um and the die to
about 505 x 252 um. The south band under the row of seven is then about
64 um high.

The first synthesis replaced the estimate. The slice's cells take 4,054 um2
at scan flip-flop size, plus 1% for taps and 1,404.5 um2 of SRAM, so 53%
utilization needs a core of 10,375 um2. With h = 4w - 22 the slice core is
52.92 x 196.29 um and its die 55.08 x 198.45 um, and the top's die is
534.38 x 267.30 um (142,840 um2) with 11.88 um channels, a south band of
63.7 um and a band of 14.9 um under slice 7 (run place-1). Slice 7's L2 pins
are confined to the west 8 um of its north edge, which lies clear of the
keep-out at this slice width.

The south band contains, from west to east, the register block and the power
sequencer, then the matcher in the middle, with the clamp banks in a strip
right under each slice. The channel pins of channel c stand under slice c,
with the crossbar's output registers for that channel. The ``l2_ready``
clamps are placed at the north edge. The top's clock tree is balanced against the
insertion delay that each slice's timing view reports at its clock pin.

The final outline is added to the specification's limits when the RTL is
frozen.

Utilization
~~~~~~~~~~~

The utilization of a level is the area of its standard cells, taps and
endcaps included and fill left out, plus the LEF area of its macros, over
its core area. The core is the die less the 1.08 um core margin on each
side, and the SRAM column with its blockages is not taken off it. The
figure is read from the final database, as sign-off reads it. The slice's
target of 53% applies at the floorplan, with the flops counted at the size
of their scan twin.

The slice of run signoff-clean-4 grows through the flow as follows. Its core
is 10,387.7 um2, its SRAMs take 1,404.5 um2 and its taps and endcaps
54.1 um2 throughout. The last column is the floorplan check run on each
stage's DEF. It leaves the taps and endcaps out, and their 54.1 um2 add
0.52 points to it.

.. list-table::
   :header-rows: 1
   :widths: 34 16 18 16 16

   * - stage
     - standard cells
     - cell area (um2)
     - utilization
     - floorplan check
   * - floorplan, plain flops
     - 26,805
     - 3,647.6
     - 49.2%
     - 48.6%
   * - scan swap
     - 26,805
     - 4,053.8
     - 53.1%
     - 52.5%
   * - detailed placement
     - 29,021
     - 4,236.1
     - 54.8%
     - 54.3%
   * - clock tree
     - 29,479
     - 4,301.5
     - 55.5%
     - 54.9%
   * - repair
     - 30,052
     - 4,342.8
     - 55.8%
     - 55.3%
   * - final
     - 30,071
     - 4,338.5
     - 55.8%
     - 55.3%

The slice closed at 1.0 GHz (run grades-1) has a core of 10,373.4 um2, and
the floorplan check reads 52.6% after the scan swap, 54.3% after detailed
placement and 55.3% final. Sign-off reads 55.9%.

In run signoff-clean-4 the final figure is 55.8%. Sign-off's placement check reports
``core_area_um2`` 10,387.7, ``cell_area_um2`` 4,338.5 and
``macro_area_um2`` 1,404.5, and ``utilisation_pct`` 55.8. Its cell area
thus leaves out the SRAMs and the taps, while its utilization counts both:
(4,338.5 + 54.1 + 1,404.5) / 10,387.7 = 55.8%. The taps came to 1.3% of the
cell area rather than the 1% that the floorplan assumes, which is why the
scan swap reads 53.1%.

The floorplan check accepts 50% to 58% on the slice, by its own count
without taps. The floorplan gives 52.5% on that count, and the flow then
adds 1.8 points by detailed placement, where CI runs the check, and 2.7
points by the final database. The upper bound is the floorplan's 52.5%
plus twice the final growth, so a netlist whose layout adds up to twice as
many cells as this one still passes. The lower bound lies 2.5 points under
the floorplan's reading, which only a core sized well under the target
gives. Rounding the core to whole rows and sites moves the reading by at
most 0.25 points.

Power
-----

The top runs on VDD, which stays on. Every slice runs on VDD_SW through a
grid of its own (rails on M1, straps on M5 and M6, power pins on M6), and
both domains share VSS. VDD_SW is switched by the board regulator, because
the die has no power switch. The clamps serve as the slices' isolation
cells, sitting on VDD in the parent. The UPF declares the two domains, puts
the isolation at the parent, and marks VDD_SW as switched off the die.

In the top, M1 rails and M7 straps feed the top's own cells, and straps on M8
and M9 bring the supply in from the bumps. Every slice instance has its
supply pins tied to VDD_SW. Over the slices the grid carries VDD_SW and VSS
only. Sign-off draws each slice's whole current at the centre line of its M6
pin stripes, so every slice has M7 straps of its own, VDD_SW and VSS in turn,
with one of each right beside that line. The M8 straps run in pairs along the
pin stripe pairs. The M9 straps stand 3.125 um apart, VDD_SW and VSS in turn,
with a VDD strap under the middle of every bump column. The top's own cells
reach VDD through the south band and the channels.

The bumps stand on a 50 um grid, supply and VSS in turn along rows and
columns, with the first column 10 um in from the west edge. A supply bump
whose centre lies over a slice or level with the row of slices is VDD_SW,
and one over the south band is VDD: 22 VDD_SW, 11 VDD and 32 VSS bumps. Each
bump lies over the M9 straps of its own net under its pad (two VDD_SW or VSS
straps, one VDD strap). The bump map is kept in the project as a table, and
sign-off feeds each net at points along those straps. The flow's own drop
analysis (``make top-supply-drop``), which draws each slice's current at its
centre line as sign-off does, reads 1.05% on VDD_SW, 0.93% on VSS and 0.85%
on VDD for the routed top of run grid-1; the grid before it read 2.91% and
2.38%, where sign-off read 3.09% and 2.30% (run top-signoff-2).

Peak power is taken with all eight ports sending writes at full rate,
counting 3.0 mW per SRAM (120 mW for the 40 SRAMs). On each rail the static
drop may reach at most 3% at 1.25 times the peak power. As static drop is
proportional to current, that is 2.4% at peak power. The drops of the two levels add, so the slice gets
0.8% and the top 1.6%.

Each slice draws 49.1 mW (run slice-signoff-3), about 70 mA at 0.7 V. The
top's share of 1.6% (11.2 mV) therefore allows 0.16 ohm from a slice's
centre line to its bumps on each of VDD_SW and VSS.

Scan and test
-------------

The scan style is mux-D. After the floorplan the flip-flops are swapped to the kit's
``SDFH`` scan flip-flops, and after the first global placement they are
stitched in placement order, because the placer has no scan commands of its
own. The RTL declares the scan ports and ties their outputs low.

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - chains
     - clock
     - registers
   * - 0 to 31
     - ``clk_mp``
     - slice s has chains 4s to 4s+3
   * - 32, 33
     - ``clk_mp``
     - top
   * - 34
     - ``clk_reg``
     - top

No chain mixes the two clocks, and no chain ends on the first stage of a
synchronizer. ``SDFH`` has only an inverted output, so a chain may invert the
shifted data, and the scan report of the netlist gives the inversion of each
chain.

Software starts memory BIST through the register port and reads done and
fail for each slice in ``STATUS``.

Verification
------------

The testbench (``tb/``) is self-checking. A scoreboard compares every
request that leaves on a channel with a reference model written from
*Interface*, and checks the order rules and the bound on waiting of
*Interface*, section *Ordering* (left out while the channels are
throttled). Each run
is selected with ``+test=NAME``.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - run
     - what it drives and checks
   * - ``workload``
     - all eight ports send sequential writes at full rate, and every
       channel returns its credits. It prints ``FIGURE throughput_pct`` over a
       steady-state window, gives the activity for power, and fails below
       the goal of 90%.
   * - ``random``
     - random reads and writes over a few rows and banks, with dropped
       requests, then credit back-pressure, then small batches and short
       age limits
   * - ``order``
     - ports sharing a few lines, and one row paced around the age limit
       so that it forms several groups
   * - ``age``
     - sparse traffic that only the age limits release, then a lower
       ``AGE`` written while old groups are open
   * - ``mp_reset``
     - a ``clk_mp`` reset alone in mid-traffic, with a configuration write
       during it
   * - ``reg_reset``
     - a ``clk_reg`` reset alone in mid-traffic, and one during a pending
       mask change
   * - ``power``
     - a power cycle in the middle of a stream, register and mask writes
       with the slices off, a ``clk_reg`` reset while off, and a power-down with
       writes arriving as the drain starts
   * - ``masks``
     - a mask change under traffic, then memory BIST
   * - ``five_rows``
     - every port interleaves five streams in one bank. It prints
       ``FIGURE five_rows_rate_pct`` and fails below 10% of port cycles.
   * - ``random_hash``
     - masks that send the batches of each stream to unrelated channels. It
       prints ``FIGURE random_channel_throughput_pct`` and fails only below
       40%, which catches a stalled matcher.
   * - ``limits``
     - refused register values, ``CREDIT`` taking effect at the next
       ``clk_mp`` reset, and back-to-back writes to one row at a batch limit
       of 16 with 16 credits

Every run ends with a drain and a credit balance. The channels then hold
their credits, and each must take exactly ``CREDIT.value`` requests. The
crossbar's window assertions are active in every run.

The message protocol (requests, offers, slots, refusals, grants,
descriptors and credits) has a small model in ``model/``, and the group-table
pipeline, with its bypass, gets a second one. ``make model`` checks them
outside CI. The document *Protocol models* describes them, what they leave
out and what they found.

The sign-off command runs the bench on the RTL and the netlists, coverage,
mutants, equivalence, clock-domain crossings, timing, the physical checks and
IR drop. The project's own scripts cover the rest:

* a scan shift simulation of all 35 chains,
* a four-state simulation of the final netlist through power-down and
  power-up,
* timing of the flattened hierarchy,
* a check, from the routed database and the UPF, that every VDD_SW-to-VDD
  crossing passes a clamp,
* the SLVT share, at most 28% of the cells of each level,
* the floorplan check in CI (utilization, channels, keep-out, pin sides,
  macro orientation, chains and routing layers).

RTL freeze
----------

The RTL of both levels is frozen at commit be78d50. Every bench run passes on
it, and the benches reach 100% of its lines at both levels. From here on an
RTL change needs a reason from a report, a review or a failing test, and the
coverage check runs in CI with the bench. These changes followed, each with
its reason:

.. list-table::
   :header-rows: 1
   :widths: 15 45 40

   * - commit
     - change
     - reason
   * - f5d9cd1
     - the slice's assertions wait until its reset has been seen
       (simulation only, no change to the netlist)
     - the top's gate-level runs failed on assertions that fired before
       the first reset
   * - c1d3b0d
     - ``clamp_open`` no longer holds the ``clk_mp`` reset, and the clamped
       ``l2_ready`` passes a gate with the synchronized reset
     - with the clamps under their slices, as the clamp check requires, the
       reset path through the clamps into the matcher missed setup by
       75 ps (run clamps-1)
   * - ec69e88
     - the slice's registered drain and BIST request reset to their closed
       value
     - the L2 ports opened for one cycle as the slices left reset with
       ``CTRL.drain`` or ``bist_start`` set (``power``, ``mp_reset``)
   * - 847c102
     - ``cfg_drain`` is held while a hash-mask change is pending
     - after a ``clk_mp`` reset with written masks, the ports opened for one
       cycle before the masks were loaded, and requests left on the channel
       of the reset masks (``mp_reset``)
   * - 7ce1186
     - the slice offers its groups in one round robin over group numbers,
       and an unanswered offer holds the turn
     - three refused groups of one bank were offered in turns of two, so a
       slot whose refusal record named the third stayed empty, and with two
       groups a bank the record could miss one group for tens of thousands
       of cycles (``random``, ``random_hash``)
   * - 1485e6e, 185da6b
     - the register that feeds the status synchronizers spaces
       ``bist_done`` two cycles from ``bist_fail``, in a ``clk_mp`` reset
       too, and ``configured`` two cycles after the capture
     - a ``STATUS`` read could show ``bist_done`` with a faulty memory's
       ``bist_fail`` still 0 (an assertion in the configuration block
       fires in the ``bist`` run on the earlier register)

Open points
-----------

These were found by reading this plan against *Interface* and are not yet
settled by a run:

* The latency bound of *Interface*, section *Ordering*, is a worst case
  built on the top's 433-cycle grant bound for each group that a slot takes
  ahead of a refused one. The scoreboard checks it only for the traffic
  that the runs drive, which stays far below it.
* A slot with a refusal record stays empty until the slice offers the
  recorded group again, up to 16 x ``OPEN_ROWS`` + 4 cycles, so one slice feeds one busy
  channel at most one batch per round of its offers.
* A slice picked by two channels in one cycle accepts one of them, and the
  other channel grants nothing in that cycle. Whether the behavioural
  estimate includes this loss is not recorded.
* ``random_hash`` measures 77.3% of the channel capacity with random
  channels at full offered load, against the behavioural estimate of 93 to
  95%. The gap has not been traced; refusals, reservations and one offer per
  slice per cycle all cost some of it.
* A port that interleaves more rows of one bank than ``OPEN_ROWS`` takes
  about one request in 7.5 cycles (``five_rows``: 13.3%), because a new row
  waits until a group of the bank is granted and frees its entry.
