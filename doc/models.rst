Protocol models
===============

Two Murphi models check the batch protocol between the slices, the top and
the channel controllers, and the group-table pipeline of one slice. They are
checked with rumur. You run both with::

   make -C model

The target installs rumur if it is missing, writes the checkers to
``build/model/``, compiles them with ``-O2 -mcx16`` and runs them with a
limit of 300 s each. It fails when a checker reports an error, when a cover
point is not reached, and when a run times out or crashes. ``make -C model
seeded`` runs the check on copies with a seeded protocol error and fails
unless each one is caught.

Message model
-------------

``model/messages.m`` has two slices, two channels and a credit count of 2
per channel. Every slice has a pool of 2 descriptor indices, two open rows
(ways) per bank and ``BATCH.max`` = 2. Slice 0 uses three keys: rows 0 and 1
of bank 0, and row 0 of bank 1. Slice 1 uses row 0 of bank 0 only. The
channel of a key is its row, so both slices meet on channel 0, and the two
banks of slice 0 meet on it too, which is the only way a refusal can occur.
Age and drain releases are free choices of the checker in every state.

Each message is a rule: L2 request, placement in a group, offer (with the
top's store or refusal in the same step), grant, answer taken by the slice,
descriptor, and credit. A message that its receiver does not expect stops
the check. The invariants and assertions are:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - property
     - checked as
   * - ownership
     - every index is free, in the skid or in exactly one group list; every
       offered group is held by exactly one answer or top slot; one offered
       group per bank; a stored batch has its group's length and channel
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
       groups of a bank leave in opening order
   * - deadlock
     - from every reachable state a state with no request left is reachable
       (rumur ``liveness``), and no state is stuck

Pipeline model
--------------

``model/pipeline.m`` is one slice, one clock cycle per rule, with the input
register, I1, I2 with its bypass to I1, the two-entry skid buffer, the
``l2_ready`` register, the four release causes, the offer and its answer two
cycles later. It has one bank with two ways, two rows, ``BATCH.max`` = 3 and
5 descriptor indices. The inputs of each cycle are free choices: an L2
request of either row, an age release of one way, a drain of all ways, and
for an offer two cycles old a grant, a refusal or a store, with a later
grant of a stored batch. The sizes are the smallest at which both the full
skid buffer and the empty index pool are reached, and cover points make the
run fail if either one, a stored batch, or a cycle with both a stream and an
I2 write is never reached.

The checks are that no request is lost or duplicated (requests held in the
stages and groups equal those accepted and not yet sent), that indices are
conserved, that a collecting group stays below ``BATCH.max``, that I2 never
holds an append to a group that is no longer collecting, that the skid
buffer never overflows, and that every state can drain.

Results
-------

.. list-table::
   :header-rows: 1

   * - model
     - states
     - rules fired
     - run time
     - result
   * - messages
     - 1,010,376
     - 4,430,788
     - 91 s
     - no error
   * - pipeline
     - 6,455
     - 51,358
     - 1 s
     - no error, all four cover points reached

The times are from a run on two threads. The seeded copies were each
caught:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - seeded error
     - reported
   * - age release not held for an I1 hit
     - invariant "append in flight only to a collecting group" failed
   * - skid buffer of one entry
     - assertion "skid buffer overflow"
   * - top overwrites a full slot instead of refusing
     - invariant "offered group held by exactly one answer or slot" failed

Design rules used by the models
-------------------------------

These rules were decided while modelling. The models pass with them, and the
interface description should state them.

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
#. A bank offers its oldest group that is not yet granted, and only once
   that group is released, so a younger full group waits behind an older
   collecting one until age or drain releases it.
#. The top stores an offer when the slot of its slice and channel is empty,
   and refuses it only when that slot is full. A slot is freed at the grant.
   A stored offer gets no answer two cycles later, and its grant comes when
   the arbiter picks it.
#. The top grants only when the slice's window is free. The first pipeline
   run had no such limit on its inputs and reported a grant to a slice that
   was still streaming, so the rule was added to the model's inputs.
#. ``CREDIT.value`` must be at least ``BATCH.max``, or a stored batch can
   never be granted. The register ranges ensure this. The message model uses
   equal values and does not check smaller ones.

Counterexamples
---------------

Neither model found an error in the protocol as specified. The only trace
found in the first runs was the grant to a streaming slice described above,
which came from the pipeline model's free inputs and not from the design.
No bench test is needed for it, but the rule that the top grants only into
a free slice window is worth a bench assertion.

What the models leave out
-------------------------

* Timing between the grant and the first descriptor (4 cycles) and the
  overlap of windows that it allows. The message model holds a window from
  the grant to the last descriptor, and the pipeline model starts the
  stream in the cycle of the grant.
* Age counters and the stream detector. Age releases are free choices, so
  no age limit is checked, and neither is the bound on waiting time.
* Round-robin fairness. The deadlock check proves only that every state can
  drain, not that every fair run does.
* More than one line per row. Same-line order is checked as same-key order.
* Slice 1 of the message model uses one key only, to keep the run under
  five minutes, and the pipeline model has one bank and no order check.
* ``BATCH.max`` changes under traffic, hash-mask changes, power states,
  resets and memory BIST.
* The offer rules that came after the models were written. Both models
  offer a bank's groups one at a time in opening order; the design now keeps
  order per row, so that several groups of one bank can wait in the top,
  and the top keeps a refusal record per slot and reserves a slice for a
  batch that has waited long. None of these three rules is in the models
  yet, so the models' results speak for the earlier offer rule only.
