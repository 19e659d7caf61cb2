Protocol models
===============

A request can pass the bank pipeline several times before it returns: it
misses, waits in a table slot, is replayed after the fill, or is bounced and
tried again. The four banks share the 16 table slots, and each set's ways are
reserved by the top for fills that arrive much later. We check the ordering
and replay rules of this miss path with two Murphi models, checked by rumur.
The rules themselves are in the microarchitecture specification (sections
Bank pipeline, Bank ports, Top miss path and Top fabric) and in the interface
specification (Request ports, AXI4 read master).

``make model`` runs both models and fails on any violation, on a cover point
that is never reached, or when a model runs past five minutes.
``make model-planted`` copies each model with one bug planted in it, under
``build/murphi/planted/``, and fails unless every copy is reported. Neither
target runs in CI.

Running
-------

* rumur v2025.02.02 (Debian package ``rumur``), generated with
  ``--threads 4 --deadlock-detection stuck``.
* The generated C is compiled with ``cc -O2 -mcx16 -pthread``.
* Each verifier runs under ``timeout 300``. Its log is in
  ``build/murphi/``.
* Lines, ways and the message model's entries and slots are scalarsets, so
  states that differ only by a renaming are stored once. Every field that
  has no meaning in a state (an idle slot's node, a free table slot, an
  empty FIFO entry) is undefined, so that it does not multiply the states.

Message model
-------------

``murphi/messages.m`` treats one bank and the top as two agents that work
at any relative speed. They are joined by two ordered channels: the miss
FIFO, which carries misses and ack tokens up, and one channel down, which
carries replays, bounces, ``inv``, fill beats, ``done`` and ``slot_freed`` in
the order in which the top sends them. The bank has its request slots
(WAIT, REPLAY, BOUNCED, ISSUED), the valid flag, tag and two halves of each
line of the set, and the recorded ``done`` messages. The top has the table
slots with their waiting lists, error flag and ``late`` flag (see the first
counterexample), one AXI read per ARID with a response for each beat, and
the bank's fill credit. An issue in the bank reads the tags, compares and
reads the line in one step. A message that its receiver does not expect in
its present state fails an assertion.

Size: 3 entries, 3 lines in one set, 2 ways, 2 table slots, a miss FIFO of
5 and a down channel of 10.

.. list-table::
   :header-rows: 1

   * - check
     - how
   * - one line is never in two ways
     - invariant over the valid ways, and an assertion on a multi-way hit
   * - a replayed request hits
     - assertion at the issue of every replay without the error flag
   * - a request returns once, with its own node
     - a hit asserts that both halves of the line hold the request's node;
       an invariant counts the places that name each request (miss FIFO,
       down channel, waiting lists) and requires exactly one while it is at
       the top
   * - slots, ways and reads are released after errors
     - invariant: when no request is in flight and no message is on its
       way, every slot is free and no read is outstanding
   * - no message out of turn
     - assertions on replays for requests not at the top, acks for slots
       not filled, beats for free slots, fills into valid ways, a second
       ``done`` before the ack, and ARID reuse
   * - no deadlock, every request completes
     - no state without a successor, and from every state a state is
       reachable in which every entry is idle and the table is empty

The cover points reach a merge, a miss meeting a FILLED slot, a bounce with
a full table while a merge waits behind it, a wake-up by ``slot_freed``, an
``inv`` that evicts a valid line, a second ``done``, error returns, and a
read whose beat 0 fails and beat 1 answers OKAY.

The model leaves out:

* other banks: the round robin of the lookups, the shared fill bus and the
  broadcast of ``slot_freed``. One bank's own misses fill both slots, which
  is the collision that matters for the table;
* cycle timing, parent boxes, the return port and its stall (all in the
  pipeline model);
* invalidate-all, BIST, resets and tag parity errors;
* a bounce for want of a way while a slot is free. With as many slots as
  ways in the one set, no free way always means a full table, so that
  outcome is not reached separately. The bank handles both bounces alike.

Pipeline model
--------------

``murphi/pipeline.m`` steps one bank, the request crossbar's bookkeeping
for that bank and the miss table through the same clock edges. All state is
registers, and one rule computes the next edge from the present one and the
inputs of the cycle, which are free: a request forwarded by the crossbar, an
R beat of any outstanding read with an OKAY or error response, whether the
return port takes its head, and the way an allocating lookup chooses. The
model has:

* request slots with states and ``pending`` bits, the parent-box versions,
  and the issue arbiter with its decision registered one cycle ahead (fill
  slot, then REPLAY, then an ack token once no slot is in REPLAY, then WAIT
  whose parent is not pending, round robin) and its node FIFO room rule;
* the tag read at issue, the compare one cycle later against the valid
  flops, and the line read two cycles after issue;
* fills: every beat skips one issue, beat 1 writes the tag and sets the
  valid bit in that cycle, and the line macros are written two cycles
  later, after which ``fill_free`` returns the credit;
* ``inv`` clearing a valid bit, the miss FIFO in order with ack tokens,
  stages 6 to 9 with the registered hold, and the output queue;
* the top's lookup, one miss FIFO head a cycle and none while the walk
  sends a replay to the bank, the walk and ``done``, AR one cycle after
  ``inv``, and every top output registered.

Size: 2 entries, 3 lines in one set, 2 ways, 1 table slot, a node FIFO of
1, an output queue of 1 and a miss FIFO of 3.

.. list-table::
   :header-rows: 1

   * - check
     - how
   * - ownership
     - a request reaches the bank only when its slot is idle; an invariant
       finds each request in exactly one place (its slot, one pipeline
       register, the miss FIFO, the replay port, a waiting list or the
       output queue); the return port takes only results of requests in
       flight
   * - data
     - the line read asserts that both halves of the hit way hold the
       node whose tag matched, and that no line write falls in that cycle.
       An invariant keeps each line in one way, and a multi-way hit fails
       an assertion
   * - order and the parent rule
     - a result asserts that the request read the parent box it was sent
       against; the parent-box write asserts that no unfinished child still
       needs the old box
   * - replay
     - a replay without the error flag must hit at compare
   * - deadlock
     - no state without a successor, and from every state each entry can
       return and the table can empty

The cover points reach a merge, a miss meeting a FILLED slot, a bounce, a
read error, an ``inv`` that evicts a valid line, decode held by a full
output queue, a replayed request that hits, and a hit whose line is read
while a fill is in the bank.

The model was cut to fit five minutes, and leaves out:

* a second table slot. With two slots the state count passed 2.8 million
  at the time limit. Two reads with interleaved beats, the fill credit
  shared between them, and a walk of one slot that delays the lookup of
  another slot's misses are therefore only in the message model;
* depth: the output queue has one entry instead of two, so that two
  entries can fill it and hold decode, and the node FIFO has one;
* the port registers and the two crossbar edges. A forwarded request is
  written into its slot at the next edge, and its entry is free again in
  the cycle in which the bank's result is taken. The crossbar frees it later
  (when the result leaves its return port), so the model allows more orders
  than the design;
* a request whose parent is its own entry. It reads its box at issue and
  never waits, and leaving it out brings the run from about 280 s to under
  100 s;
* liveness is checked per entry and for the table, not as one joint
  property, because rumur's final liveness pass runs on one thread.

Results
-------

Run on the shared build machine with 4 threads. Times vary with its load.

.. list-table::
   :header-rows: 1

   * - model
     - size
     - states
     - rules fired
     - time
     - result
   * - ``messages.m``
     - 3 entries, 3 lines, 2 ways, 2 slots
     - 2,350,483
     - 8,539,175
     - 106 s
     - no error, every cover point reached
   * - ``pipeline.m``
     - 2 entries, 3 lines, 2 ways, 1 slot
     - 156,276
     - 1,426,434
     - 97 s, most of it in the liveness pass
     - no error, every cover point reached

What the models had to settle
-----------------------------

The contract left these points open. The models take the choice given
here. The first two are now stated in the Top miss path section, and the
rest should be stated where they are not.

* Every message from the top to one bank leaves in the order in which the
  top decided it, with the same latency on every port, and the bank acts on
  inputs of one cycle in a fixed order. In particular ``slot_freed`` must
  never overtake a bounce sent earlier, or the bounced request waits for a
  slot that has already been freed.
* A slot becomes FILLED when the beat with RLAST has been accepted. An
  error on an earlier beat only sets the error flag, and no later beat of
  that read is sent to the bank (second counterexample).
* A request that misses against a FILLED slot with the error flag returns
  the error, even though it read the tags after the read failed.
* After a request was sent back at once, the slot needs a second
  ``done`` and ack before it is freed (first counterexample).
* The victim is a free way that ``miss_vmask`` shows invalid, else any
  free way. The mask may be stale. The round-robin position is left free
  in both models.
* Valid bits are read by the compare, one cycle after the tag read, so an
  ``inv`` that lands at the issue edge already turns the lookup into a miss.
* Every fill beat, not only beat 1, skips one issue, so that its line write
  two cycles later never meets a line read.
* The miss FIFO holds ``ENTRIES`` misses and up to 16 ack tokens, one for
  each table slot. Ack tokens need no node FIFO room.
* A replay with ``rpl_error`` is issued like any replay, reads no macro,
  takes node FIFO room, clears ``pending`` at edge 9 and writes no parent
  box. A child that waited for that parent then decodes against the old box.
* A child forwarded while its parent's request is in flight decodes
  against the box that request writes. The crossbar holds the parent's next
  request until every such child has returned.
* Among several REPLAY slots the lowest entry goes first. The WAIT round
  robin starts after the last WAIT issued.
* The output queue hold is a register taken from the queue count, so a
  take in the same cycle does not release it.
* ``done`` follows the last replay of the walk by one cycle, and AR
  follows ``inv`` by one cycle. L2 answers any number of cycles later.

Counterexamples
---------------

**A late replay can miss.** With the contract as written (``RESEND_DONE``
false in the message model) the model fails with "replayed request
missed". Entries 1 and 2 ask for line A. Entry 1 misses and takes slot 0
with way 0, and entry 2 reads the tags after the ``inv`` and misses too.
Entry 0 asks for line B and misses. A's read returns, the tag is written,
the walk replays entry 1, which hits and returns, and the bank records
``done`` and queues the ack token while no slot is in REPLAY. Entry 1 then
asks for line C, so the miss FIFO holds entry 2 (A), entry 0 (B), the ack
and entry 1 (C). Entry 2 meets slot 0 FILLED and is sent back at once. B
takes slot 1 and way 1. The ack frees slot 0, and C takes it with way 0,
the only free way. The ``inv`` for way 0 reaches the bank before entry 2's
replay issues, so the replay misses. The ack had left the bank before the
replay arrived, so nothing ordered the replay's tag read before the slot
was freed. In the real pipeline the replay only has to wait a few cycles,
behind fills or other replays, while the top frees the slot and allocates
the way. The pipeline model does not reach this at its size, because a
REPLAY outranks every WAIT and the lookup of the late miss is never
delayed; the failing order needs that lookup to wait behind another slot's
walk, so it needs two slots and more entries. The fix, now in the Top
miss path section and checked by both models: the slot keeps a ``late``
flag, set when a miss meets it FILLED and is sent back. An ack that finds the flag set clears it and sends
``done`` again instead of freeing the slot. The bank answers that ``done``
once no slot is in REPLAY, which is after the late replay has read its
tags.

**A slot freed before its read ends.** If a slot becomes FILLED at an
error beat, the model fails with "read data for a free slot". Entry 1
misses line B and takes slot 1. Beat 0 of the read answers SLVERR, so the
slot is FILLED with the error, the walk returns entry 1 with the error, and
``done`` and the ack free the slot. Beat 1 of the same read then arrives
for a slot that is free, or that a new miss has taken under the same ARID.
The Top miss path section now states that the slot becomes FILLED once the
beat with RLAST has been accepted.

**A miss with no slot must not wait at the FIFO head.** If a miss that
finds no free slot stays at the head of the miss FIFO, the model deadlocks.
Both slots are FILLED and their walks are done. Entry 1 asks for a third
line and its miss reaches the head of the FIFO. Behind it are two misses
for a line that has a slot, and the two ack tokens that would free both
slots. Nothing can move. The bounce (BOUNCED until ``slot_freed``) removes
this, and the model with the bounce has no deadlock.

The pipeline model found no counterexample against the contract. Its
first two failures were faults of the model itself (an assertion that
forbade an ``inv`` of another way in the cycle of a tag write, and a child
that arrives in the cycle in which its parent returns an error), and were
fixed in the model.

Each counterexample is also a directed testbench case:

* the late replay: two requests for one line, the second reading its tags
  in the cycle before the line's tag write; the other ways of the set
  reserved by reads that L2 holds, so that the line's way is the only free
  one; a miss to a third line of the set right behind the ack; and a walk of
  another slot of the same bank with several waiters, so that the late
  miss is looked up after the ack token was queued and its replay is
  delayed in the bank. The late request must return the first line's node,
  and no replay may miss;
* the error beat: beat 0 answered with SLVERR and beat 1 delayed by
  50 cycles while other misses keep the table busy. Every waiting request
  returns with ``error``, no tag is written, no ARID is reused before its
  RLAST, and a later request for the node reads L2 again;
* the full table: every slot outstanding, then in one bank a miss to a new
  line followed by misses to lines that have slots. The merges must
  complete and the new line must be fetched once a slot frees.

Planted bugs
------------

``make model-planted`` plants each bug below in a copy of its model and
checks the report.

.. list-table::
   :header-rows: 1

   * - model
     - planted bug
     - report
   * - messages
     - the slot is freed when ``done`` is sent, without waiting for the ack
     - replayed request missed
   * - messages
     - ``inv`` does not clear the valid bit at reservation
     - invariant "a reserved way is invalid until its fill" failed
   * - messages
     - no ``slot_freed``
     - deadlock
   * - messages
     - a miss without a slot waits at the FIFO head
     - deadlock
   * - messages
     - the ack token does not wait while a slot is in REPLAY
     - replayed request missed
   * - messages
     - no second ``done`` after a late replay (the contract as written)
     - replayed request missed
   * - messages
     - the slot is FILLED at the error beat
     - read data for a free slot
   * - pipeline
     - the crossbar forwards a request whose entry is the parent of an
       unfinished child
     - box overwritten while a child still needs it
   * - pipeline
     - a WAIT request issues while its parent is pending
     - decoded against the wrong parent box
   * - pipeline
     - ``inv`` does not clear the valid bit
     - hit reads a line other than the one that matched
   * - pipeline
     - the line write comes one cycle after the skipped issue
     - line read and line write in one cycle

Two planted bugs are not reported by the pipeline model at its size, and
are not in the list. An ack token that does not wait for REPLAY slots is
harmless there, because a REPLAY outranks the WAIT request whose miss would
take the way (the message model reports it). Issue without node FIFO room
cannot overflow the FIFO with two entries.
