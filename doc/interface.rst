Interface
=========

Morlaix-SIL takes 64-bit memory requests from eight L2 ports, sorts the
requests of each port by bank and DRAM row, and sends them as batches of
same-row requests to the eight channel controllers of one HBM stack. This
page gives everything that can be seen at the block's ports and registers,
and the outcome wherever two requests meet on one address or resource. A
testbench can be written from it alone.

All times are in cycles of ``clk_mp`` unless a register-port clock
(``clk_reg``) is named.

Top-level ports
---------------

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - port
     - dir
     - clock
     - function
   * - ``clk_mp``
     - in
     -
     - datapath clock, 900 MHz
   * - ``clk_reg``
     - in
     -
     - register-port clock, 100 MHz, asynchronous to ``clk_mp``
   * - ``rst_mp_n``
     - in
     - async
     - reset of the ``clk_mp`` domain, active low
   * - ``rst_reg_n``
     - in
     - async
     - reset of the ``clk_reg`` domain, active low
   * - ``l2_valid[7:0]``
     - in
     - clk_mp
     - port p offers a request
   * - ``l2_desc[511:0]``
     - in
     - clk_mp
     - request of port p in bits ``[64p+63:64p]``
   * - ``l2_ready[7:0]``
     - out
     - clk_mp
     - port p takes the request in this cycle if ``l2_valid[p]`` is high
   * - ``ch_valid[7:0]``
     - out
     - clk_mp
     - channel c carries a request in this cycle
   * - ``ch_desc[511:0]``
     - out
     - clk_mp
     - request for channel c in bits ``[64c+63:64c]``
   * - ``ch_credit[7:0]``
     - in
     - clk_mp
     - one-cycle pulse: channel c returns one queue entry
   * - ``reg_req``
     - in
     - clk_reg
     - register access request, held until ``reg_ack``
   * - ``reg_write``
     - in
     - clk_reg
     - 1 for a write, 0 for a read
   * - ``reg_addr[7:0]``
     - in
     - clk_reg
     - register number (table below)
   * - ``reg_wdata[31:0]``
     - in
     - clk_reg
     - write data
   * - ``reg_ack``
     - out
     - clk_reg
     - one-cycle pulse that ends the access
   * - ``reg_rdata[31:0]``
     - out
     - clk_reg
     - read data, valid while ``reg_ack`` is high, 0 otherwise
   * - ``pwr_off_req``
     - in
     - clk_reg
     - level: the board asks to remove VDD_SW
   * - ``pwr_sw_good``
     - in
     - clk_reg
     - level: VDD_SW is up and stable
   * - ``pwr_off_ack``
     - out
     - clk_reg
     - level: the slices are drained, clamped and held in reset
   * - ``scan_en``
     - in
     -
     - scan shift enable
   * - ``scan_mode``
     - in
     -
     - scan test mode: bypasses reset synchronizers, holds clamps open
   * - ``scan_in[34:0]``
     - in
     -
     - scan chain inputs
   * - ``scan_out[34:0]``
     - out
     -
     - scan chain outputs

Every input is sampled on the rising edge of its clock and every output comes
from a register clocked by the clock named, except ``scan_out`` in shift.
``l2_ready`` passes one clamp gate and one gate with the ``clk_mp`` reset
after its register, the slice scan outputs one clamp gate, and ``ch_valid``,
``reg_ack``, ``reg_rdata`` and ``pwr_off_ack`` one gate with their domain's
reset.
``scan_en`` and ``scan_mode`` must be 0 in functional operation.

Request format
--------------

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - ``[63]``
     - write flag (1 = write)
   * - ``[62:59]``
     - sector mask
   * - ``[58:40]``
     - tag
   * - ``[39:0]``
     - line address

Within the line address, bits ``[3:0]`` select the 128-byte line within a
2 KB row, bits ``[7:4]`` the bank and bits ``[39:8]`` the row. The *key* of a
request is line address ``[39:4]`` (row and bank, 36 bits, bank in key bits
``[3:0]``). A request leaves on a channel exactly as it arrived: the block
never changes, merges, splits or drops a request.

L2 ports
--------

A transfer on port p takes place in every cycle in which ``l2_valid[p]`` and
``l2_ready[p]`` are both high. ``l2_ready[p]`` is a register output and does
not depend on ``l2_valid[p]`` in the same cycle, so the L2 may raise or drop
``l2_valid[p]`` at any time. When ready is high, a request can be taken in
every cycle. Ready is low:

* while ``rst_mp_n`` is asserted, and until the configuration has been loaded
  after a ``clk_mp`` reset (see Resets),
* while the slices are powered down, draining or in power-up,
* while the drain bit of ``CTRL`` is set, during a hash-mask change, and
  while memory BIST runs,
* while the slice cannot be sure of a place for two more requests: a request
  whose bank has all open rows taken by groups that are still collecting
  waits in a two-entry skid buffer, and ready stays low while that buffer
  holds anything or while fewer free descriptor slots remain than requests
  in flight. The skid buffer is first in, first out: a request taken behind
  one that waits there also waits, whatever its bank.

Channel ports
-------------

Each channel carries *batches*. A batch is a run of 1 to 16 requests, at
most ``BATCH.max`` of them unless ``BATCH.max`` was lowered while its group
collected, that share one key, sent on consecutive cycles with ``ch_valid[c]``
high throughout. The next batch on the same channel may start in the next
cycle. Within a batch the requests keep the order in which their port
accepted them. Bits ``[64c+63:64c]`` of ``ch_desc`` are 0 in every cycle in
which ``ch_valid[c]`` is low, except between a fall of ``rst_mp_n`` and the
next ``clk_mp`` edge.

``ch_valid[c]`` is high only when channel c has a free queue entry for the
request. The block holds a credit counter for each channel. It is loaded with
``CREDIT.value`` when the configuration is first loaded after a ``clk_mp``
reset, falls by a batch's length when the batch is granted, and rises by one
for every cycle in which ``ch_credit[c]`` is high. A returned credit can be
used from the cycle after its pulse. A batch is granted only
when the counter holds at least its length, so the whole batch always has
room. The controller must reset its queue together with ``rst_mp_n`` and
must never return more credits than it has received requests; the counter
has room for 127.

Batching and release
--------------------

Each L2 port has a slice of its own, and slice p sorts the requests of port
p only. A slice keeps up to three *groups* per bank open at once (``OPEN_ROWS``), each
collecting requests of one key. An accepted request joins the open,
collecting group of its key, or opens a new group. A group is *released*, and
takes no further requests, when the first of these is true:

* it holds ``BATCH.max`` requests,
* its age, counted in cycles from the cycle in which its first request was
  taken, or left the skid buffer if it waited there, reaches ``AGE.stream``
  if the slice's stream detector saw the group's first request continue a
  sequential stream (its line address one above that of a recent request of
  that port, with no request to its own line since then), or ``AGE.random``
  otherwise. A request of the row taken up to the limit cycles after the
  group's first request still joins it,
* the slice is draining (``CTRL.drain``, a hash-mask change, power-down),
* a request arrives for a bank whose three open rows are all taken by
  collecting groups; the oldest collecting group of that bank is then
  released at once, so the new row can open a group a few cycles later.

A later request to the row of a released group opens a new group, so one row
can have several groups. A released group is offered to the top and sent as
one batch. A group is offered only once every older group of its row has been
granted, so the groups of one row leave in the order in which they opened.
The next group of a row follows 5 cycles after the older one's grant at the
earliest, so one row sends at most ``BATCH.max`` requests in 5 cycles, and
below one request a cycle when ``BATCH.max`` is under 5.
Groups of different rows, in one bank or in several, can be offered and wait
in the top at the same time, in any order. A released group keeps its place in the slice until it is granted, so
a bank never holds more than three groups, whatever their state. A request
for a bank that has no collecting group of its row and no free place waits in
the skid buffer until a group of that bank is granted.

Channel selection
-----------------

Channel number bit k (k = 0, 1, 2) of a batch is the parity of its key ANDed
with the 36-bit mask k (``HASH_MASK_LO[k]``, ``HASH_MASK_HI[k]``). Every
request of a batch therefore goes to one channel. The top keeps, for each
slice and channel, at most one batch waiting, and matches free channels to
free slices in every cycle. A channel serves the slices that wait for it in
round-robin order. A batch is granted only when its channel has the credits
for it, and only when its window on the channel and on its slice starts no
earlier than the previous batch on each ends.

A batch that has waited 49 to 64 cycles in the top reserves its slice for its
channel: no other channel may grant that slice, and the channel grants only
batches that end by the time the slice is free. Two channels that keep one
slice busy in turn therefore cannot hold a batch off. When credits return in
the cycle after each request, a stored batch is granted within 433 cycles, and
within 88 cycles when no other reservation stands in its way.

When the top refuses an offer because the slot is full, it records the
refused group's number for that slot. Until that group is stored or granted,
the slot takes no other group, and every other offer for it is refused, even
while the slot is empty.

Uncontended, the first request of a batch leaves on ``ch_desc`` 7 cycles
after its group is released and 5 cycles after the slice offers it. A group
that is released by its age limit alone is released in the cycle in which its
age reaches the limit, so a lone request with nothing ahead of it leaves
between limit + 8 and limit + 12 cycles after the cycle in which its port
took it, and never earlier.

Ordering
--------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - requests that meet
     - outcome
   * - two requests to one line address from one port
     - leave on one channel, in the order in which the port accepted them
       (as long as no hash-mask change falls between them: a change first
       empties the block, so the order holds across it too)
   * - two requests to one row from one port, in one group
     - consecutive in one batch, in arrival order
   * - two requests to one row from one port, in two groups
     - the older group's batch leaves first, on the same channel
   * - requests of two banks from one port
     - order free
   * - requests from two ports, even to one line address
     - order free: each port has its own slice and groups
   * - two slices waiting for one channel
     - served in round-robin order, one whole batch at a time; the batches
       never interleave
   * - one slice with batches for two channels
     - one batch at a time leaves the slice; the order between its channels
       is free

No request waits without bound. When every channel returns each credit in
the cycle after its request, every accepted request leaves within its
group's age limit plus 118,865 cycles at any load, counted from the cycle in
which its port took it, a wait in the skid buffer included. With
N = ``OPEN_ROWS`` (3) and E = 16 N group-table entries, the bound adds up
as follows:

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - step
     - cycles, at most
   * - a batch stored in the top is granted (see *Channel selection*)
     - 433
   * - a refused group is offered again
     - E + 4 = 52
   * - the slot of its slice and channel takes at most E - 1 other groups
       before it, each within 433 + E + 4 cycles, so a group is granted
       after it becomes offerable within W = 256 N\ :sup:`2` + 7,008 N + 437
     - 23,765
   * - a group waits for at most N - 1 older groups of its row, so it is
       granted after its release within N W + 3 (N - 1)
     - 71,301
   * - its last request leaves after the grant
     - 20
   * - a request waits in the two-entry skid buffer, 2 W + 14
     - 47,544

These are worst cases of the design, far above what the testbench's traffic
reaches. The specification gives no tighter bound for lighter loads. A
channel loaded beyond its capacity fills the slices that feed it, and their
L2 ports then slow to the channel's rate.

Register port
-------------

An access starts when ``reg_req`` is high with ``reg_write``, ``reg_addr``
and ``reg_wdata`` stable. The block answers with a one-cycle ``reg_ack``; a
read returns its data in ``reg_rdata`` in the same cycle. The master holds
the request until it sees ``reg_ack`` and must change or drop it in the next
cycle: a request that is still high in the cycle after ``reg_ack`` is a new
access. A read is answered in the third cycle of the request. A write to a
configuration register is answered once the ``clk_mp`` side has taken the new
configuration, about 7 ``clk_reg`` cycles; while ``rst_mp_n`` is asserted it
waits until the ``clk_mp`` side has left reset. Reads are answered while
``rst_mp_n`` is asserted; only a configuration write waits for the
``clk_mp`` side. ``reg_ack`` stays low while
``rst_reg_n`` is asserted and while the register block reloads its copy after
its own reset.

A write to an unlisted or read-only register is acknowledged and has no
effect. A read of an unlisted register returns 0. Fields marked *refused*
ignore a write whose value is out of range: the register keeps its old
value, and the access is acknowledged as usual. Bits that the table does
not list read 0, and writes to them have no effect.

.. list-table:: Registers
   :header-rows: 1
   :widths: 8 16 8 12 56

   * - addr
     - name
     - access
     - reset
     - fields
   * - 0x00
     - ``ID``
     - RO
     - 0x4D4C5801
     - block identifier
   * - 0x01
     - ``CTRL``
     - RW
     - 0
     - [0] ``drain``: close every L2 port and release every group.
       [1] ``bist_start``: run memory BIST in each powered slice.
   * - 0x02
     - ``AGE``
     - RW
     - 0x00400100
     - [9:0] ``stream``: age limit of a stream group, default 256.
       [25:16] ``random``: age limit of other groups, default 64.
       Each field is refused separately if 0.
   * - 0x03
     - ``BATCH``
     - RW
     - 0x10
     - [4:0] ``max``: requests per batch, 1 to 16, refused otherwise
   * - 0x04
     - ``CREDIT``
     - RW
     - 0x20
     - [6:0] ``value``: credits of each channel after a ``clk_mp`` reset,
       16 to 127, refused below 16
   * - 0x08, 0x0A, 0x0C
     - ``HASH_MASK_LO[k]``
     - RW
     - see below
     - mask k, key bits [31:0] (k = 0, 1, 2)
   * - 0x09, 0x0B, 0x0D
     - ``HASH_MASK_HI[k]``
     - RW
     - see below
     - mask k, key bits [35:32] in [3:0]
   * - 0x10
     - ``STATUS``
     - RO
     -
     - [7:0] ``idle``: slice s is drained and empty (0 while BIST runs
       and while the slices are off, and it can show 1 for one ``clk_mp``
       cycle as the slices leave reset).
       [15:8] ``bist_done``. [23:16] ``bist_fail``.
       [24] ``masks_active``: no mask change is pending.
       [25] ``powered``: the slices are out of reset and unclamped.
       [26] ``configured``: the ``clk_mp`` side holds a configuration.

The default masks are mask k = key bits k, k + 4 and k + 8
(``HASH_MASK_LO`` = 0x111, 0x222, 0x444; ``HASH_MASK_HI`` = 0). Channel bit k
is then line address bit 4+k XOR bit 8+k XOR bit 12+k.

Configuration changes under traffic
-----------------------------------

Every write to a configuration register sends the whole configuration to the
``clk_mp`` side, where it takes effect as follows.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - field
     - takes effect
   * - ``CTRL.drain``
     - within 8 cycles after ``reg_ack``; ``STATUS.idle`` then shows when each
       slice is empty
   * - ``AGE``, ``BATCH``
     - within 8 cycles after ``reg_ack``, for groups open or opened from then
       on; a group already past a new, lower limit is released at once. A
       group past a new, lower ``BATCH.max`` is released with all its
       requests, so a batch released by the change can be longer than the
       new ``BATCH.max``.
   * - ``CREDIT``
     - at the next ``clk_mp`` reset only
   * - hash masks
     - at a safe point: the ``clk_mp`` side closes every L2 port, waits until
       every slice is empty or powered down and no batch is on a channel,
       loads the masks and reopens the ports. ``STATUS.masks_active`` is 0
       from ``reg_ack`` until then, and after a ``clk_mp`` reset until masks
       that differ from the reset values are loaded. Masks can also be
       changed while the slices are held in reset (off or in power-up);
       they are then loaded at once.
   * - ``CTRL.bist_start``
     - a rising value starts BIST in each powered slice once it is empty.
       Software must set ``CTRL.drain`` first and wait for ``STATUS.idle``.
       BIST runs March C- over every word of the five memories of each
       slice, which takes 1,284 ``clk_mp`` cycles from its start.
       ``STATUS.bist_done`` rises when BIST ends, and ``bist_fail`` is valid
       in any read that shows ``bist_done``. Both clear when ``bist_start``
       is cleared. BIST overwrites every stored
       request, and L2 ports stay closed while it runs. A ``bist_start``
       still set when the slices leave reset starts BIST again once they
       are idle. Clearing ``bist_start`` while BIST runs lets it run to its
       end without a result, and the L2 ports stay closed until then.

Power states
------------

The slices are on VDD_SW, which the board switches; the rest of the block is
on VDD. The block answers the register port in every power state.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - state
     - behaviour
   * - on
     - normal operation; ``STATUS.powered`` = 1, ``pwr_off_ack`` = 0
   * - draining
     - entered when ``pwr_off_req`` is 1. L2 ports close, every group is
       released and sent. The block waits until every slice reports that it
       is empty and no batch is on a channel.
   * - off
     - slice outputs are clamped (no ready, no request, no valid) and slice
       reset is held. ``pwr_off_ack`` = 1 and ``STATUS.powered`` = 0. The
       board may now remove VDD_SW. ``l2_ready`` and ``ch_valid`` stay 0.
   * - power-up
     - entered when ``pwr_sw_good`` = 1 and ``pwr_off_req`` = 0. Slice reset
       is held for 16 cycles, and the clamps open 4 cycles before its end.
       ``pwr_off_ack`` follows the power state 2 or 3 ``clk_reg`` cycles
       later, so the L2 ports open before it falls.

The block acts on a change of ``pwr_off_req`` or ``pwr_sw_good`` only once
the new value has been stable for 4 ``clk_mp`` cycles.

Every accepted request is sent before ``pwr_off_ack`` rises. A
``pwr_off_req`` that rises during the 16-cycle reset hold of power-up is
acted on when the hold ends, so the L2 ports can open for a few cycles
first. ``pwr_off_req`` must stay high until ``pwr_off_ack``
has risen, and the board must not remove VDD_SW before that. ``pwr_sw_good``
must stay 1 while the slices are on. After a ``clk_mp`` reset the block starts in power-up, and waits
for ``pwr_sw_good`` = 1 and ``pwr_off_req`` = 0, with ``pwr_off_ack`` = 1
because the slices are clamped and held in reset.

Resets
------

Each domain has its own reset, which may be asserted at any time, alone or
with the other. Both are asserted asynchronously and released through a
synchronizer, so the domain leaves reset 2 or 3 of its own cycles after the
pin rises. ``l2_ready`` and ``ch_valid`` fall as soon as ``rst_mp_n`` falls,
and ``reg_ack`` and ``pwr_off_ack`` as soon as ``rst_reg_n`` falls, so no
port completes a transfer in the cycle in which its reset is asserted.
A pulse that contains no edge of its domain's clock still resets the whole
domain, and the shortest pulse that the block takes is 0.5 ns on
``rst_mp_n`` and 2 ns on ``rst_reg_n``.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - reset
     - effect
   * - ``rst_mp_n``
     - Every stored request, group and batch is discarded, every output
       register of the domain clears (``l2_ready``, ``ch_valid`` = 0) and the
       credit counters clear. The channel controllers must be reset with it.
       After release the ``clk_mp`` side asks the register block for the whole
       configuration, loads the credit counters, and runs power-up; L2 ports
       open once both are done and any hash-mask change that the
       configuration brings has been loaded. The register block keeps its values.
   * - ``rst_reg_n``
     - Traffic is not disturbed: the power state and the active
       configuration are held on the ``clk_mp`` side. The register block
       clears, then loads its copy back from the ``clk_mp`` side, including
       any hash-mask change still pending there, and only then answers
       ``reg_req``. Nothing is sent to the ``clk_mp`` side by the reset.
       ``pwr_off_ack`` reads 0 while ``rst_reg_n`` is asserted.
   * - both
     - Every register takes its reset value. A ``rst_mp_n`` asserted before
       the load-back after ``rst_reg_n`` has copied the configuration acts
       as both resets.

An access in the first cycle after a reset ends is allowed on every port: the
port either takes it or shows not-ready.

Scan
----

``scan_mode`` = 1 bypasses both reset synchronizers, so that resets come
straight from the pins, and holds every clamp open. ``scan_en`` = 1 shifts
every chain one bit per clock. Chains 0 to 31 run through the slices (slice
s has chains 4s to 4s+3), chains 32 and 33 through the ``clk_mp`` registers of
the top, and chain 34 through its ``clk_reg`` registers. Chains start at
``scan_in[i]`` and end at ``scan_out[i]``. The scan flip-flops have only an
inverted output, so a chain may invert the shifted data: the inversion of
each chain is given in the scan report of the netlist.

Slice ports
-----------

The slice, ``morlaix_slice``, is hardened once and placed eight times. Every
output comes from a register and every input goes straight into one, except
``clk_mp``, ``rst_n``, ``scan_en``, ``scan_mode`` and ``scan_in``.

.. list-table::
   :header-rows: 1
   :widths: 30 8 62

   * - port
     - dir
     - function
   * - ``clk_mp``, ``rst_n``
     - in
     - clock; synchronous reset, active low
   * - ``l2_valid``, ``l2_desc[63:0]``
     - in
     - L2 request
   * - ``l2_ready``
     - out
     - L2 ready
   * - ``bat_req``
     - out
     - one-cycle offer of a released group
   * - ``bat_id[6:0]``
     - out
     - group number of the offer
   * - ``bat_key[35:0]``
     - out
     - key of the offered group
   * - ``bat_len[4:0]``
     - out
     - number of requests in the offered group, 1 to 16
   * - ``bat_grant``
     - in
     - grant of an offered group
   * - ``bat_grant_id[6:0]``
     - in
     - group number of the grant
   * - ``bat_refuse``
     - in
     - the offer of the previous cycle was refused
   * - ``dsc_valid``, ``dsc_data[63:0]``
     - out
     - request of the batch being sent
   * - ``cfg_age_stream[9:0]``, ``cfg_age_random[9:0]``
     - in
     - age limits
   * - ``cfg_batch_max[4:0]``
     - in
     - batch size, 1 to 16
   * - ``cfg_drain``
     - in
     - close the L2 port and release every group
   * - ``bist_start``
     - in
     - level: run memory BIST once empty
   * - ``bist_done``, ``bist_fail``
     - out
     - BIST result, held until ``bist_start`` falls
   * - ``sts_idle``
     - out
     - drained and empty (below)
   * - ``scan_en``, ``scan_mode``, ``scan_in[3:0]``
     - in
     - scan
   * - ``scan_out[3:0]``
     - out
     - scan

Offer, grant and refusal
~~~~~~~~~~~~~~~~~~~~~~~~

The slice offers each released group once by a one-cycle ``bat_req`` with
its number, key and length. In the same cycle the top hashes the key and
either grants the offer, stores it as the waiting batch of that slice and
channel, or refuses it because that slot already holds a batch. The grant
register of the top and the grant and refusal registers of the slice each
take one cycle, so for an offer in cycle t:

.. list-table::
   :header-rows: 1

   * - cycle
     - event
   * - t
     - ``bat_req`` high; the top arbitrates
   * - t+1
     - the top's grant or refusal register is set
   * - t+2
     - the slice sees ``bat_grant`` with the group number, or ``bat_refuse``
   * - t+3
     - the slice reads the head request from its store
   * - t+4
     - ``dsc_valid`` high with the first request; the rest follow one a cycle

A stored offer is granted later in the same way, and ``dsc_valid`` rises 4
cycles after the top's arbitration cycle. When the top grants a batch of
length L to a slice in arbitration cycle t, it grants that slice's next batch
in cycle t+L or later, so the windows of one slice follow each other without
overlap and may abut. The same holds for the batches of one channel. A
refused group is offered again later. A grant of a stored batch and the
refusal of a new offer can arrive in the same cycle. The slice offers at most
one group per cycle, a group has at most one offer outstanding, and a group is
offered only once every older group of its row has been granted, so several
groups of one bank can be offered at once. The slice offers its offerable
groups in turn, in the cyclic order of their group numbers. The turn moves on
past the group just offered and waits where it comes round again to a group
whose offer is still unanswered, so a refused group is offered again
within 16 x ``OPEN_ROWS`` + 4 cycles (52 with ``OPEN_ROWS`` = 3).

``sts_idle`` is 1 when ``cfg_drain`` has been registered, ``l2_ready`` is
low, and the slice holds no request, group, offered batch or batch in flight.
It is also 1 for one cycle after the first clock edge at which ``rst_n`` is
high, whatever ``cfg_drain`` is, because the slice leaves reset closed.
It falls 5 cycles after ``bist_start`` rises and stays 0 while BIST runs,
and ``bist_done`` rises 1,287 cycles after the rise of ``bist_start`` that
starts the run. It is a register output and falls
in the cycle after a request is taken.
