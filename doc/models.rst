Protocol models
===============

Two Murphi models check the batch protocol between the slices, the top and
the channel controllers, and the group-table pipeline of one slice. They are
checked with rumur. You run both with::

   make -C model

The target installs rumur if it is missing, writes the checkers to
``build/model/``, compiles them with ``-O2 -mcx16`` and runs each on two
threads with a limit of 300 s. It fails when a checker reports an error, when
a cover point is not reached, and when a run times out or crashes. ``make -C
model seeded`` runs the check on copies with a seeded protocol error. Each
copy must fail with the message of the property that the error breaks, so a
copy that times out, crashes or fails for another reason counts as a miss.

Both models follow the offer rules of *Interface*, sections *Batching and
release*, *Channel selection* and *Offer, grant and refusal*. The groups of
one row are offered in opening order, while groups of other rows, in one bank
or in several, can be offered and wait in the top at the same time.

Message model
-------------

``model/messages.m`` has two slices, two channels and a credit count of 2
per channel. Every slice has two open rows (ways) per bank and
``BATCH.max`` = 2. Slice 0 has a pool of 2 descriptor indices and uses three
keys: rows 0 and 1 of bank 0, and row 0 of bank 1. Slice 1 has a pool of one
index and uses rows 0 and 1 of bank 0. The channel of a key is its row, so
both slices meet on both channels, and the two banks of slice 0 meet on
channel 0, which is how a refusal occurs. Age and drain releases are free
choices of the checker in every state.

Each message is a rule: L2 request, placement in a group, offer (with the
top's store or refusal in the same step), refusal taken by the slice, grant,
grant taken by the slice, descriptor, and credit. A message that its
receiver does not expect stops the check. The top's side holds, for every
slice and channel, the waiting batch, the refusal record and the
reservation:

* A slice offers a released group once every older group of its row has
  been granted. After a refusal, the bank's next offer goes to another ready
  group if it has one.
* The top refuses an offer when the slot is full or when the slot's refusal
  record names another group. The first such refusal sets the record, and
  storing or granting the recorded group clears it.
* A stored batch may reserve its slice for its channel at any time, because
  the waiting time is not counted. While the reservation stands, no other
  channel grants the slice, and the reserving channel grants another slice
  only a batch that is no longer than what the reserved slice still has to
  send.

The invariants and assertions are:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - property
     - checked as
   * - ownership
     - every index is free, in the skid, in exactly one group list or in the
       walk; every offered group is held by exactly one grant, refusal or top
       slot; a stored batch has its group's length and channel; a slice has
       at most one grant in flight
   * - credits
     - credits, controller queue and granted-but-unsent descriptors add up
       to the credit count; no credit returns beyond it
   * - windows
     - a descriptor passes only inside its channel window and within the
       granted length; a slice holds at most one window
   * - data
     - every accepted request arrives exactly once, on the channel of its key
   * - order
     - no request overtakes an older request of its line from the same port;
       no group is granted while an older group of its row waits
   * - refusal record
     - the record names a group of its slice that hashes to that channel and
       is released or has its refusal in flight; while a record stands, at
       most one batch of that slot is granted ahead of the refused group
   * - reservation
     - at most one reservation per channel and per slice, each on a stored
       batch; no grant to a reserved slice from another channel; no grant by
       a reserving channel that outlasts the reserved slice's window
   * - deadlock
     - from every reachable state a state with no request left is reachable
       (rumur ``liveness``), and no state is stuck

Cover points make the run fail unless two groups of one bank are stored at
once, a bank holds two groups of one row, a refused group is passed over for
another ready group, a refusal record stands on an empty slot, a reserved
slice streams on the other channel, a reservation holds off the other
channel, and a reserving channel can serve a shorter batch of the other
slice.

Pipeline model
--------------

``model/pipeline.m`` is one slice, one clock cycle per rule, with the input
register, I1, I2 with its bypass to I1, the two-entry skid buffer, the
``l2_ready`` register, the four release causes, the offer and its answer two
cycles later, and the walk that sends a granted batch. It has one bank with
two ways, two rows, ``BATCH.max`` = 3 and 5 descriptor indices.

Each table entry carries the order bits of *Plan*, section *Scheduler and
offers*: one bit per way that holds an older group of the same row. I1
forms them when it opens a group, a grant clears its way's bit in every
entry, and a released group is offered once its bits are clear. A grant
frees the entry at once, so a new group can open in that way while the old
batch is still sent.

The inputs of each cycle are free choices: an L2 request of either row, an
age release of one way or a drain of all ways, which ready group the slice
offers, the top's answer to the offer of two cycles earlier (grant, refusal
or store), and a grant of one stored batch. A grant is only given when the
walk is idle or sends its last request in that cycle, and at most one grant
reaches the slice per cycle. A grant of a stored batch and a refusal can
arrive in the same cycle.

The checks are that no request is lost or duplicated (requests held in the
stages, groups and walk equal those accepted and not yet sent), that indices
are conserved, that a collecting group stays below ``BATCH.max``, that I2
never holds an append to a group that is no longer collecting, that the skid
buffer never overflows, that no group is offered or granted while an older
group of its row is still in the table, and that every state can drain.
Cover points make the run fail unless the skid buffer fills, the index pool
empties, a batch is stored by the top, a stream and an I2 write meet in one
cycle, two groups of one row are in the table, both ways are offered or
stored at once, a refused group is passed over for another, and a new group
of a row opens while that row's older batch is sent.

Results
-------

These figures come from run model-2, on two threads of a shared machine.

.. list-table::
   :header-rows: 1

   * - model
     - states
     - rules fired
     - run time
     - result
   * - messages
     - 582,288
     - 2,556,708
     - 64 s
     - no error, all seven cover points reached
   * - pipeline
     - 9,997
     - 175,812
     - 3 s
     - no error, all eight cover points reached

A first attempt in run model-2 gave slice 1 of the message model two
indices and one key. It explored 2,617,216 states in 333 s, past the limit
of five minutes, so slice 1 was cut to one index and given a second key.

Every seeded copy was caught in run model-2:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - seeded error
     - reported
   * - age release not held for an I1 hit
     - invariant "append in flight only to a collecting group" failed
   * - skid buffer of one entry
     - assertion "skid buffer overflow"
   * - slice ignores the order bits of its table
     - assertion "group offered before an older group of its row is granted"
   * - a grant's clear misses the bits that I1 forms in the same cycle
     - deadlock
   * - a grant's clear misses the entry that I2 writes in the same cycle
     - deadlock
   * - top overwrites a full slot instead of refusing
     - invariant "offered group held by exactly one answer or slot" failed
   * - slice offers a group before an older group of its row is granted
     - assertion "group granted before an older group of its row"
   * - top stores another group in an empty slot while a refusal record
       stands
     - assertion "refused group passed by a second batch of its slot"
   * - another channel grants a reserved slice
     - error "grant to a slice reserved by another channel"
   * - reserving channel grants a batch that outlasts the reserved slice
     - assertion "reserving channel grants a batch that outlasts the reserved
       slice"

Design rules used by the models
-------------------------------

These rules were decided while modelling, where the specification is silent.
The models pass with them, and the interface description or the plan should
state them.

#. A request that finds no hit and no free way stays in I1 and compares
   again in every cycle. The skid buffer holds the requests behind it. A
   skid that took the stalled request itself would need three entries,
   because the input register and the port can each deliver one more request
   after ``l2_ready`` falls (found by reasoning, not checked).
#. While the skid buffer holds anything, I1 takes its oldest entry before
   the input register, so a request never passes an older one.
#. ``l2_ready`` for the next cycle is high only when the skid buffer will be
   empty and the free indices are at least the requests without an index
   (input register, I1, skid, I2) plus one.
#. I1 compares against the table as I2 leaves it in the same cycle. A full
   release in I2 counts the I2 append, and I1 then sees the group as
   released.
#. An age or drain release of a group is held for one cycle while the
   request in I1 hits that group. It is then released with the append
   counted.
#. The no-free-way release applies whenever a request finds no hit and no
   free way, even when some ways hold released groups. It releases the
   oldest collecting group of the bank, if there is one.
#. A group's place in the table is freed when the slice sees its grant, not
   when its last request has been sent. "Granted" in the row-order rule
   likewise means that the slice has seen the grant, so a younger group of a
   row can be offered while the older batch is still sent.
#. A grant that the slice sees in a cycle clears its way's order bit in the
   bits that I1 forms in that cycle and in the entry that I2 writes in that
   cycle, as well as in every entry already in the table. Without this the
   slice deadlocks (see Counterexamples).
#. After a refusal, the bank remembers only the refused group, and only
   until its next offer. If no other group of the bank is ready, the refused
   group may be offered again at once. Among ready groups the choice is free
   in both models, which includes the oldest-first choice of the plan.
#. The top stores an offer when the slot of its slice and channel is empty
   and no refusal record names another group. It refuses otherwise. A
   refusal sets the record only when none stands, so a second refused group
   leaves the first one's record in place. A stored offer gets no answer two
   cycles later, and its grant comes when the arbiter picks it. The message
   model treats a grant at the offer as a store followed at once by a grant.
#. A batch reserves its slice only when neither its channel nor its slice
   already holds a reservation (each holds at most one, as in *Plan*,
   section *Batch matcher*). A batch that could not reserve keeps trying,
   and the order between such batches is free. The reservation ends when its
   batch is granted. A reserving channel grants nothing else while the
   reserved slice is idle, even when it lacks the credits for the reserved
   batch.
#. The top grants only when the slice's window is free. The first pipeline
   run had no such limit on its inputs and reported a grant to a slice that
   was still streaming, so the rule was added to the model's inputs.
#. ``CREDIT.value`` must be at least ``BATCH.max``, or a stored batch can
   never be granted. The register ranges ensure this. The message model uses
   equal values and does not check smaller ones.

Counterexamples
---------------

The message model found no error in the offer rules as specified. The
pipeline model found one in the order bits, when the plan is read literally.
Neither *Interface* nor *Plan*, section *Scheduler and offers*, says what
happens when a grant arrives in the cycle in which I1 forms the bits of a new
group, or in which I2 writes them. If the clear misses those bits, a bit
stays set for a group that has already left. Rule 8 above closes both cases,
and the two seeded copies without it must deadlock, so ``make -C model
seeded`` shows the trace again. A bench run should check the RTL for both.

The first trace (seeded copy with the clear missing in I1) uses rows A and B
of one bank, ``BATCH.max`` = 3, and requests on consecutive cycles unless a
gap is given. A request that the port takes in cycle n is compared in I1 in
cycle n+2 and written by I2 in cycle n+3. The offer in cycle t is answered
to the slice in cycle t+2.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - cycle
     - event
   * - 1 to 3
     - the port takes A1, A2 and A3
   * - 4
     - group G0 opens in way 0 with A1
   * - 6
     - A3 fills G0, which is released and offered. The port takes A4.
   * - 8
     - the slice sees the grant of G0, which leaves the table and starts its
       walk. In the same cycle I1 compares A4, finds no collecting group of
       row A and opens G1 in way 1 with the bit of way 0 set. The port takes
       A5.
   * - 9
     - I2 writes G1 with the bit of way 0, which no group holds any more. An
       age or drain release closes G1, which is not offered.
   * - 10
     - I1 opens G2 for A5 in way 0, with the bit of way 1 (G1) set. The port
       takes B1.
   * - 11
     - I2 writes G2. The port takes B2.
   * - 12
     - I1 finds no way for B1 and releases G2. B2 goes to the skid buffer
       and ``l2_ready`` falls.

From then on G1 waits for way 0 and G2 for way 1, neither is offered, no way
is freed and ``l2_ready`` stays low. The second trace (clear missing in I2)
is the same deadlock with the grant one cycle later. G0 (row A) is released
by age in cycle 5 and granted in cycle 7. G1 (row B) is offered in cycle 6
and stored by the top. The request B2 opens G2 in the freed way 0 in cycle 8
with the bit of G1's way set, and the slice sees the grant of the stored G1
in cycle 9, the cycle in which I2 writes G2. B3 then opens G3 in way 1 with
the bit of way 0 set, and G2 and G3 wait for each other.

The bench test for these traces uses one port, ``BATCH.max`` = 3 and a short
``AGE.random``. It sends three requests of row A back to back and a fourth
request of row A after a gap, and repeats this with every gap from 0 to 8
cycles, so that the fourth request opens a new group in each cycle around the
grant of the first group. For the second case it holds the channel's credits
back so that the first group is stored, and returns them so that its grant
comes at each of these cycles. After each step it sends only requests of row
A, spaced beyond the age limit. With a stale bit, every later group of row A
waits behind the blocked one, the three open rows fill and the port stops.
The test passes when every request leaves within its age limit plus 600
cycles and the final drain completes. The pipeline numbers above are those
of the model, whose pipeline depth the RTL may not match exactly, which is
why the gap is swept.

In the RTL the bits of a new group are formed at the clock edge that opens
the group, from the state of each way in that cycle and with the grant of
that cycle masked, and a granted group's way turns free at the same edge.
There is no later cycle in which the bits are written, so the second trace
has no counterpart, and the first is closed by the mask. This was read from
the RTL, not simulated; the bench run ``order`` carries the sweep described
above (see *Testbench*).

The first pipeline run also reported a grant to a slice that was still
streaming (rule 12). It came from the model's free inputs, not from the
design. The rule that the top grants only into a free slice window is worth
a bench assertion.

What the models leave out
-------------------------

* Timing between the grant and the first descriptor (4 cycles) and the
  overlap of windows that it allows. The message model holds a window from
  the grant to the last descriptor, and the pipeline model starts the walk
  in the cycle after the grant. In the message model the descriptors of two
  windows do not advance in step, so "ends by the time the slice is free" is
  checked as a length against the reserved slice's unsent descriptors, and a
  reserving channel can still be busy when that slice becomes free.
* Age counters and the stream detector. Age releases and the reservation
  are free choices, so no age limit is checked, nor the waiting-time bounds
  of *Interface*, section *Ordering*, nor the 88 and 433 cycles within which
  a stored batch is granted.
* Round-robin fairness. The deadlock check proves only that every state can
  drain, not that every fair run does. That a reservation stops two channels
  from holding a batch off for ever is such a fairness property, and it
  needs a third channel, so it is not checked. The models check only the
  two limits that the reservation places on grants. The channel's
  round-robin pointer is not held on a candidate that lacks credits.
* More than one line per row. Same-line order is checked as same-key order.
* Slice 1 of the message model has one index, so its batches hold one
  request and it never has two batches waiting at once. This keeps the run
  under five minutes.
* The pipeline model has one bank and one slice, and the top's answers are
  free. The refusal record and the reservation only narrow the answers that
  a slice sees, so they are checked in the message model only, and the
  slice's round-robin choice between banks is not modelled.
* ``BATCH.max`` changes under traffic, hash-mask changes, power states,
  resets and memory BIST.
