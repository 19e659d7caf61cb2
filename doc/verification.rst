Verification
============

The cache is verified at its ports by one self-checking testbench, ``bnc_tb``,
written from the interface specification alone. It instantiates ``bnc_top``
once as ``dut`` with its default parameters and never looks inside it. The
bench drives the four request lanes, takes the four return ports, plays L2
behind the AXI4 read master, and acts as the AHB-Lite master and the TAP
controller's driver. Each run is selected with ``+test=NAME`` and ends with
``BENCH PASS`` or ``BENCH FAIL``. A watchdog ends a hung run with
``BENCH FAIL``.

Reference model and test inputs
-------------------------------

``model/bnc_model.py`` holds the node encoding, the six decode steps with
outward rounding (interface specification, section Node format and decode),
and a scene generator. The generator builds one hot tree and one cold tree in
each bank, obeying the layout rule that child ``i`` of a node is
``base + 4*i`` in the node's own bank, and asserts for every node that the
decoded boxes contain the exact ones. The hot tree (85 nodes, at most two
lines per set) fits the bank, so a walk over it hits once it is warm. The cold
tree (341 nodes) does not, and supplies misses under load.

``python3 model/gen_cases.py`` writes the bench's inputs to ``tests/cases``:

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``l2_image.hex``
     - nodes 0 to 2047, one 384-bit node a line
   * - ``scene.hex``
     - the scene box in its 108-bit register form
   * - ``trees.hex``
     - hot and cold tree roots of each bank
   * - ``decode_vectors.hex``
     - 61 golden vectors (node, parent box, return fields, own box): tree
       nodes, clamps of ``E`` at 0 and 15, wraps modulo 2\ :sup:`32`, shifts
       up to 31, exact multiples and random words
   * - ``rounding_scenes.hex``
     - the 23 scene boxes of the rounding sweep, after a count
   * - ``rounding_nodes.hex``
     - the sweep's 772 root nodes (scene, node index, node word), after a
       count, in slots 512 and up of each bank

The rounding sweep makes the outward rounding of every child bound matter bit
by bit. For each bank, child, axis and output exponent ``E`` from 0 to 15 it
has a node whose high bound ``C_hi`` has the low ``E`` bits equal to
2\ :sup:`k` for every ``k`` below ``E``, and one whose low ``E`` bits are
zero with bits ``E`` to 14 set. A wrong bit ``k`` of the remainder mask then
changes ``hi`` by one in some return. Exponents 0, 1 and 10 to 15 come from
15 scene boxes with ``E = 0`` and ``hi = 0x8000 | 2^k`` on each axis (rotated
over the axes), using shifts that keep the parent's low bits (``s`` of 24 to
29 wraps the header bound upward). Exponents 2 to 9 come from 8 scene boxes
with ``E - 1`` and ``hi = 0xC001``, where the deltas at small shifts set the
low bits. The generator finds the scale and deltas of each axis by search and
checks the exponent and remainder of every node with the reference decode.

Nodes past the image come from the sweep's file or else from a fixed hash of
their index, so every node has known contents. The bench carries its own SystemVerilog copy of the decode and
checks it against the golden vectors at the start of every run.

Checks in every run
-------------------

.. list-table::
   :header-rows: 1

   * - check
     - rule
   * - return word
     - bits [435:0] equal the bench's decode of the node from its L2 contents
       against the right parent box; zero when ``error`` is set
   * - parent box
     - the box written by the latest request for the parent entry accepted
       before this one (an error writes nothing); root requests use the scene
       box, or either the old or the new box while a copy is on its way
   * - bank, entry, tag, port
     - the return matches a request of that lane in flight for that bank and
       entry, with its tag
   * - order
     - requests for one (bank, entry) return in the order they were accepted
       over all lanes
   * - loss and duplication
     - every return matches exactly one request; every run ends with nothing
       in flight
   * - hit
     - set only for a node that L2 delivered without error since the last
       invalidation (reset, invalidate-all, BIST); required where the test
       knows the line is resident
   * - error
     - set only if L2 answered a read of the node with SLVERR or DECERR;
       required for a request of the error race that was accepted between
       the failing read's address and its last beat
   * - return port
     - a word not taken is held unchanged
   * - AXI
     - ARLEN 1, ARSIZE 5, INCR, address bits [5:0] zero, no ARID reused while
       outstanding, no second read of a line with one outstanding, no read
       that no request asks for, address held until ARREADY
   * - resets
     - request ready, return valid and ARVALID low while ``rst_n`` is
       asserted (after four cycles for the synchronizer); nothing returns for
       a request dropped by the reset
   * - AHB
     - HREADYOUT high and HRESP OKAY in every cycle
   * - TAP
     - TDO low outside Shift-IR and Shift-DR; Capture-IR gives 0001
   * - hit latency
     - a hit that met no conflict returns within 14 cycles; the largest is
       printed as ``FIGURE hit_latency``
   * - throughput
     - the workload's hit window gives at least 1000 x min(1, ENTRIES/14)
       lookups per 1000 cycles in every bank

Latency is counted from the edge that accepts the request to the edge after
which ``retN_valid`` is first high. A hit counts as conflict-free when nothing
else was in flight and no L2 read was open at its acceptance, no request was
accepted before it was seen, its return port was ready throughout and no L2
beat arrived in the 30 cycles before. Every run starts with such a probe in
each bank (one miss, then one hit).

Before the probe, every run gives two return ports their first two words
from two banks in one cycle. Two writer lanes cache the hot roots of all four
banks, then write entry 4 of banks 0 and 1 with root requests accepted at one
edge and entry 4 of banks 2 and 3 at the next. Each of the two other lanes
follows with one request in each bank of one pair (banks 0 and 1, or 2 and
3) whose parent is entry 4. Both requests of a lane wait in their banks for
the same write and then decode in step, so the lane's port is offered both
words in one cycle. Both words must be correct and arrive separately. The
timing rests on the two banks of a pair running the same pipeline from the
same state. A return port whose round-robin pointer has not been reset would
grant both banks at once. The writers' ports see single words first, so the
roles alternate: lanes 2 and 3 write and ports 0 and 1 are checked in
``workload``, ``quarter``, ``idle``, ``miss``, ``order``, ``axi`` and
``reset_all``; lanes 0 and 1 write and ports 2 and 3 are checked in the other
five runs. Every return port is held not ready from the start of the run
until the core reset ends, so the crossbar takes no word from the banks'
power-up state before its registers are reset (from a start with every flop
at one, such a word would otherwise pass port 3's pointer through its reset
branch and hide an unreset pointer).

The bench takes ``ENTRIES`` from the shared package, so the contexts of the
workload, the entries of the directed cases and the warm-up walks (enough to
reach all 64 deepest hot nodes) follow the bank's size. It has been run at
16 and at 12.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 12 58 30

   * - run
     - what it does
     - covers
   * - ``workload``
     - Lane ``p`` feeds bank ``p`` only, 16 contexts a bank, each walking the
       hot tree in its own entry with ``parent = entry`` and one cycle of lane
       turnaround. A planned warm-up visits every hot node. Then 2,400 cycles
       in which every lookup must hit give ``FIGURE lookups_per_kcycle`` (the
       least over banks) and ``FIGURE entries``. Then 2,400 cycles of full
       load (walks into the cold tree and roots of never-seen nodes mixed in,
       so fills run with hits) between ``full_load_start_ns`` and
       ``full_load_end_ns``.
     - throughput and power activity; R6, R11, R12
   * - ``quarter``
     - The same mix with each lane offering one request every four cycles,
       between ``quarter_start_ns`` and ``quarter_end_ns``.
     - quarter-load power; R8
   * - ``idle``
     - Warm-up, then 2,400 cycles with no requests between ``idle_start_ns``
       and ``idle_end_ns``, then one request into each idle bank, which must
       hit.
     - idle power; R6
   * - ``miss``
     - Six requests from four lanes waiting on one line (one read); six lines
       of one set with return port 1 held, while the other banks' misses must
       complete; a second request to a line at 12 offsets per lane around its
       fill, each line read exactly once and then hitting; hits on a line while
       six more lines of its set are filled; two and three lanes naming one
       (bank, entry) while the first misses; the table filled with four lines
       per bank, a fifth line and four second misses per bank (nine entries).
       Then stalled hits, the set sweep (part 0) and one round of the error
       race.
     - R1, R2, R5, S2, S3; set decode, victim choice, node FIFO credit
   * - ``order``
     - All lanes into one bank (each lane must get at least 15% of the
       returns), then all lanes into all banks, with random return ready; a parent entry written by another lane while a child
       waits on a miss (the writer must return after the child); children
       sent while their parent entry is in flight, with and without
       backpressure; one (bank, entry) from two lanes while the earlier
       request waits in its port behind another entry. Then the parent wait
       over every pair of entries: in each bank, a root request that misses
       writes one entry while all the other entries hold a child that names
       it and would hit at once, for every entry in turn (each child must
       decode against the new box). Then the parent hold
       from every lane for every child entry (a root request for the parent
       entry of a child that waits on a miss must return after the child),
       the rounding sweep and two rounds of the error race. Before the parent
       hold, the acceptance-order sweep: for every ordered pair of lanes
       (m, l), lane m holds a request for entry 8 of a bank in its skid
       register behind a head that waits for an entry with a slow miss in
       flight, then lane l takes a request for the same (bank, entry) into its
       head; lane m's must return first. Last, the parent-box order
       (``parent_box``, also a run of its own): a child waits in its
       port's head behind a miss on its own entry while a root request for
       its parent entry arrives on another lane 5 to 25 cycles later, with
       L2 answering after 300 cycles; a child waits in a skid entry behind a
       head for another bank while a root or non-root writer of its parent
       entry arrives; two non-root requests that name each other's entries
       are accepted -7 to +12 cycles apart, seven pairs at one edge. A later
       conflicting request must not return first, each child must decode
       against the box its order allows, and nothing may hang. A root
       request whose ignored parent field names an entry must not hold a
       later request for that entry on any other lane, which returns at hit
       latency.
     - S1, ordering rules; rounding
   * - ``axi``
     - Random read latency, ARREADY and RVALID stalls, interleaved beats of
       different IDs, out-of-order completion and random error responses
       under walks; 20 erroring lines; four erroring lines in one set, then
       four good lines in that set; a second request timed around an error
       response; 40 misses afterwards and a fresh read of every errored line.
       Then the rounding sweep and three rounds of the error race.
     - S6, AXI rules; rounding
   * - ``regs``
     - Every register and its reset value, unmapped offsets, address phases
       that must be ignored (not selected, IDLE, HREADY low), a read right
       behind a write, narrow writes of the scene box and root requests
       against it, counters against the
       bench's own counts (hits, misses, merges, replays, stall cycles, AXI
       errors, parity), no stall cycle counted while every port took every
       word, ``CTRL.CLEAR``, hits after the stall cycles and a clear (only
       the hits counter may move), STATUS and a scene write while an
       invalidate waits for a root request that misses (that request keeps
       the old box), invalidate-all after 1,500 idle cycles (every cached
       node must then miss). Then stalled hits and the set sweep (part 1).
       Last, the stall counter at stalled ports (``stall_count``, also a
       run of its own): one result of bank 0 held at port 0 for 100 cycles,
       three and six results queued there, two ports held in overlapping
       windows, and a port full of bank 1's words ahead of bank 0's. Each
       bank's counter 4 must grow by exactly the cycles in which a port
       held one of its words with ready low, once a cycle.
     - S4, register map; set decode, victim choice
   * - ``tap``
     - IDCODE after ``trst_n``, through Pause-DR, after five TMS highs and
       after a ``trst_n`` pulse; BYPASS for 1111 and an unused code; BYPASS
       and IDCODE selected by IR scans that leave Capture-IR through
       Exit1-IR, Pause-IR and Exit2-IR and stop in Pause-IR after two bits;
       SCAN_CFG write and capture;
       walks with CG_OVERRIDE alone set, which must change nothing; TEST_MODE
       refusing requests for 300 cycles; TEST_MODE with CG_OVERRIDE, then a
       core reset, the scene box written again and walks; MBIST_CTRL and
       MBIST_STATUS before any pass. Then the set sweep (part 2).
     - R7, TAP; set decode
   * - ``reset_core``
     - ``rst_n`` alone for 8 cycles in mid-traffic with L2 reads open (the
       bench's L2 drops them), requests offered from the first cycle after
       the reset, the cut lines read again; an idle core reset, after which
       every cached line misses and root requests decode against the scene
       box that only the AHB side kept. Then stalled hits.
     - R3, R4, S5; node FIFO credit
   * - ``reset_other``
     - ``hresetn`` alone for 8 cycles in mid-traffic, the master idle
       (registers and counters restart, traffic goes on, a new scene box is
       applied); ``trst_n``
       alone for 20 ns in mid-BIST (every line invalid afterwards). Then the
       rounding sweep.
     - R3, R7; rounding
   * - ``reset_all``
     - All three resets together at their minimum lengths from random input
       values, applied while every reset is held, as at power-up (the design
       is not required to survive random inputs before its first reset);
       a scene write followed by ``rst_n`` or ``hresetn`` after 0 to
       39 cycles, sweeping the reset across the configuration transfer; hits
       followed by a reset after 0 to 19 cycles, sweeping it across the event
       handover, after which a cleared counter must count exactly the new
       hits; walks afterwards. In every test each reset pin rises and falls
       again within the first 0.1 ns, before any clock edge, because
       Verilator clears an asynchronously reset flop only on the pin's
       falling edge, while silicon clears it for as long as the pin is low.
       Last, the first AHB transfers after ``hresetn`` (``ahb_first``, also
       a run of its own): ``hresetn`` released at four points of the
       ``hclk`` cycle, then back to back a SCENE_X write, ID, SCENE_X and
       STATUS reads (or ID first), with the address phase ending at the
       first or the second edge after the release and the master holding
       each transfer through wait states. The write must be applied, ID and
       CFG_BUSY must read back, and root requests must decode against the
       written box.
     - reset rules, S5
   * - ``mbist``
     - RUN through the TAP, STATUS.BIST, polling DONE, MBIST_STATUS pass,
       RUN cleared; cached lines miss once and then hit. Then RUN set while
       walks are in flight: the offered requests are withdrawn, those
       accepted must complete, the pass must finish and walks resume. Then
       the set sweep (part 3).
     - R3, BIST; set decode

Every run also prints ``FIGURE cycles`` (clk cycles simulated).

Shared directed cases
---------------------

Four cases are run from several of the runs above, so that each is seen under
more than one history.

* Rounding sweep. For each of the 23 scene boxes the bench writes the scene,
  sends that scene's root nodes in every bank and follows each with a request
  that decodes against the node's entry (so the node's own box is checked
  too), then restores the scene box of ``scene.hex``.
* Set sweep. After an invalidate-all, four lines in every set of every bank
  miss, then all 1,024 lines must hit. In a quarter of the sets (set number
  modulo 4 equal to the part) each bank then takes two new lines of the set
  one after the other, each only after the previous one has returned, and a
  burst of lookups of all six lines follows: the two new lines must hit and
  exactly two of the first four. Before that, each of these sets takes four
  new lines in a row whose reads answer a good beat 0 and an error on beat 1,
  each followed by lookups of the four resident lines. Each erroring read has
  reserved a victim, lost its line and may have written beat 0 into it, so
  exactly one of the four lines must miss (and is read again into the same
  way), every returned word must be right, and over the four reads each of
  the four lines must miss once. The banks run in parallel.
* Error race, 16 rounds in each of its runs. A node whose first read
  answers an error is requested once, and once its read address is seen,
  requests for it follow from all four lanes on eleven entries, one every two
  cycles around the read's last beat. Each of these must return the error if
  it was accepted between the read's address and its last beat, since its
  miss then merges into the failing read or meets the slot filled with the
  error. In every round at least one such request must be accepted in the
  last seven cycles before the last beat, which is when the miss meets the
  filled slot. Round ``r`` first holds ``r mod 16`` table slots with slow
  reads (160 cycles) of nodes in the other banks, so that over the 16 rounds
  the failing read passes through every table slot. This rests on the table
  taking its lowest free slot, which the interface leaves open; with another
  choice the race still runs but may miss some slots.
* Stalled hits. With the node's line cached, every entry of each bank sends a
  hit while its return port is held for 120 cycles, then while the port is
  ready only one cycle in 2, 3, 4, 5 or 6. Every hit must return with the
  right word. The node FIFO is full with a hit waiting to issue. Then, one
  bank at a time, replays meet a full node FIFO: return port ``b`` is held
  and first takes words of another bank, eight hits of bank ``b`` (entries 0
  to 7) fill the bank behind it, and entries 8 and 9 wait for a slow read
  that answers an error while entries 10 and 11 wait for a slow good read.
  The four replays arrive while the FIFO is full and must wait for credit,
  the two error replays together, and every word must be right once the
  port is released.

The victim check rests on a reading of the victim rule of the miss table
(microarchitecture, section Top miss path): an invalid way of the reported
valid mask is taken first, and otherwise the round robin of the bank moves on
after each choice, so that two victims of one set with no other allocation in
that bank between them are two different ways. The specification does not
say whether the pointer is kept per bank, per set or for the whole table, its
reset value, or whether a choice of an invalid way moves it. With those three
facts stated, the bench could predict every victim and check every lookup's
``hit`` bit, not just the two that follow two victims. The erroring reads of
the set sweep rest on the same reading and on the allocation step (an
allocated victim's valid bit is cleared when the way is reserved): whichever
way the pointer stands on, four erroring reads into a full set, each followed
by the refill of its victim into that same invalid way, take four different
ways.

Mutant runs
-----------

The mutant check was run at both levels with the draws of seed 1 and
seed 2 (``signoff run ... --only lock,design,bench,mutants``, with
``--seed 2`` for the second draw). The bank's mutants are simulated through
this bench, in all four bank instances. Counts are caught over drawn, for all
modules and for control logic; the bars are 26 of 30 and 14 of 20.

.. list-table::
   :header-rows: 1

   * - level
     - draw
     - all modules
     - control logic
     - survivors
   * - top
     - seed 1
     - 28 of 30
     - 20 of 20
     - 5, 9
   * - top
     - seed 2
     - 27 of 30
     - 19 of 20
     - 3, 13, 18, 105
   * - bank
     - seed 1
     - 28 of 30
     - 17 of 20
     - 0, 16, 96, 100, 109
   * - bank
     - seed 2
     - 28 of 30 (26 before the stalled replays)
     - 19 of 20 (18 before the stall counter check)
     - 17, 25, 103

The seed 1 draws were repeated on the RTL of run route-3 (return owner
register, three-entry output queue), which adds mutation sites, so their
numbers moved up by one; the surviving mutants are the same. The top's
seed 1 draw was run once more on the RTL with the request ports' bank flags
(review case L5). It drew a new mutant 11 that survived until the ``regs``
run got the hits after the stall cycles. With that check the draw gives
28 of 30 and 20 of 20 again, with survivors 5 and 9. The seed 2 draws are
from the RTL of run route-2 and were not repeated.

Every survivor in the table is explained below: one has a test still to be
built, and the others change nothing at the ports or only an order that the
interface leaves free.

Eight survivors of these draws got tests:

* ``bnc_req_xbar.sv`` (top, seed 1 on the RTL with the parent-box order,
  control survivor 92): the root qualifier of a waiting head's parent field
  stuck at 1, so a root request's ignored parent field held a later request
  for that entry behind it. Only a latency changes, and no case had a root
  request wait with its parent field naming another lane's entry. The
  ``parent_box`` case for it, over every ordered pair of lanes, fails with
  the fault on a copy of the RTL (the later request took 345 cycles), and
  the draw then gives 28 of 30 and 20 of 20 again, with survivors 5 and 9.

* ``bnc_slots.sv`` (bank, seed 1, survivor 18): the parent check of slot 2
  lost its compare with entry 8, so a child in entry 2 whose parent entry 8
  was still being written issued at once and decoded against the old box. No
  earlier case had that pair of entries. The parent wait over every pair of
  entries in the ``order`` run catches it.
* ``bnc_tag_stage.sv`` (bank, seed 1, survivor 26): the ``inv`` of one way of
  set 46 no longer cleared its valid bit. The old line then stays valid until
  the fill writes the tag. With a good fill the old line is exposed only in
  the few cycles between beat 0's line write and beat 1's tag write, and no
  case aimed a lookup there. A read whose beat 1 answers an error writes
  beat 0 and never the tag, so the old line then hits on a half overwritten
  slot for as long as it stays. The erroring reads of the set sweep catch it (``tap``
  run, set 46 being in part 2).
* ``bnc_ret_xbar.sv`` (top, seed 2, survivor 2): ``~rst_n`` inverted in the
  enable of port 3's pointer gate. The first-words step now covers every port
  and holds the return ports not ready through reset, and the ``regs``,
  ``tap``, ``reset_core``, ``reset_other`` and ``mbist`` runs catch it with
  two banks' words merged on port 3.
* ``bnc_slots.sv`` (bank, seed 2, survivor 3): bit 9 of the priority chain
  that picks the lowest error replay stuck at 0, so entry 9 was granted
  together with a lower entry. Error replays issue as soon as they arrive
  unless the node FIFO is full, so two of them had never waited together.
  In the stalled replays, entries 8 and 9 wait for credit behind the full
  FIFO; with the fault both are granted at once and one result is lost or
  returned with the other's tag (``miss``, ``regs`` and ``reset_core``).
  Entries 8 and 9 catch the fault at every stage of the chain.
* ``bnc_slots.sv`` (bank, seed 2, survivor 28): ``lookup_credit`` stuck at 1
  for replays, so a replay issued into a full node FIFO. No case had a
  replay arrive while the FIFO was full. The stalled replays lose results
  with it and the drain times out.
* ``bnc_bank.sv`` (bank, seed 2, control survivor 93): ``ret_take`` inverted
  in the stall event, so the counter counted words taken instead of words
  held. The counter check only bounded the count by the port stall cycles,
  which a count of taken words also met. The ``regs`` run now also requires
  a stall counter of zero after traffic in which every port took every word.
* ``bnc_event_cdc.sv`` (top, seed 1 on the RTL with the bank flags, survivor
  11): ``restart[0]`` stuck at 0 as the restart condition of bank 0's
  accumulator for counter 4 (stall cycles). That accumulator was then never
  emptied after a core reset, and every later batch of bank 0 handed all its
  stall cycles over again. The stall count of a bank is only bounded by the
  port stall cycles, which the inflated count still met, and no check read
  the counters after further batches of a bank that had stalled. The ``regs``
  run now clears the counters after the stall cycles, sends four hits into
  every bank with every port ready, and requires the hits counter to equal
  the bench's count and every other counter to read zero. With the fault
  alone (bank 0, counter 4) on a copy of the RTL, the run fails with 272
  stall cycles counted after the four hits, and the ``regs`` run catches
  mutant 11 in the draw.

The first six were each seen to fail on a copy of the RTL with the fault in
all four banks, built with assertions off. The real RTL passes every run.

Mutants that no port shows
--------------------------

The following survivors change nothing at the ports, so no test is written
for them. Numbers are those of the draw named.

* ``bnc_tag_stage.sv``, ``s3_set == 6'(s)`` stuck at 1 for one set (top,
  seed 1, survivor 5). The compare only qualifies the parity clear of the
  valid bits, ``parity_fail[w] && s3_set == s``. ``parity_fail`` needs a valid
  way whose stored word has wrong parity. Every word that enters a tag macro
  has good parity: a fill writes ``tag_word``, whose two parity bits are
  computed from the same buffered tag, and BIST writes all-zero or all-one
  words, which have good parity with 13 bits a half. A valid bit is set only
  by the fill that writes the word of that way and set in the same edge, and
  BIST and invalidate-all clear every valid bit. So ``parity_fail`` is zero in
  every reachable state and the mutant has nothing to act on. It would show
  only with a flipped bit in a macro (a soft error), which the macro models
  have no way to inject.
* ``bnc_event_cdc.sv``, bit 7 of counter 6's accumulator of bank 0 stuck at 0
  on the adder input (top, seed 2, survivor 18). Counter 6 counts tag parity
  errors, which cannot occur, as shown above. The accumulator of counter 6
  therefore stays zero, and a stuck-at-0 on one of its bits has nothing to
  act on.
* ``bnc_bank.sv``, ``bist_clear_q`` stuck at 0 (bank, seed 1, control
  survivor 109). The registered clear only resets the collars' sticky
  ``fail`` bits and helps open the BIST gate. A ``fail`` bit rises only on a
  read that differs from the word the pass wrote. The macro models are
  fault-free, and nothing else writes a macro during a pass: requests are
  refused from the moment RUN is seen, the pass starts only when the cache is
  idle, and no read is issued to L2 while BIST owns the macros. So every
  ``fail`` bit stays zero and clearing it changes nothing. Like the parity
  survivors, it would need a faulty macro.
* ``bnc_bank.sv``, ``u_bist_gate.enable`` stuck at 1 (top, seed 1, survivor
  9). The gate clocks the BIST collars and the bank's ``bist_fail`` and
  ``bist_fail_now`` registers. Its enable holds while reset, ``bist_active``,
  ``bist_clear``, the three-cycle drain after the last operation or a
  ``bist_fail_now`` bit is high. When all are low, every register behind the
  gate loads its own value: ``expect_valid`` and ``fail_now`` load zero and
  already are zero (the drain covers the two cycles from the last operation
  to them), ``fail`` loads ``fail | mismatch`` with ``mismatch`` zero, the
  bank's registers copy unchanged collar outputs, and ``expect_data`` is only
  read in the cycle after a read operation, when the gate is open in both
  designs. A gate held open therefore costs only clock power.
* ``bnc_tag_stage.sv``, the input of ``tag_gate_q`` stuck at 1 (bank, seed 1,
  control survivor 96), so the tag macros' clock gate is always open, in
  reset as well. A tag macro's chip enable is high only for a lookup, a tag
  write or a BIST operation, and in each of those cycles the gate is open in
  the design too. The extra edges come with the chip enable low, where the
  macro keeps its words and its read register. In reset the macros may also
  be read or written from the pipeline's unreset registers, but the same
  reset clears every valid bit, and a way's word is compared only after a
  fill has written it and set its valid bit. Only clock power changes.
* ``bnc_sram_line.sv``, chip enable of line macro 0 stuck at 1 (bank, seed 1,
  survivor 16). The line macros' clock runs only in the cycle of a line read,
  a fill write or a BIST operation. A line read and a fill write of beat 0
  enable macro 0 anyway, and in BIST the collar enables every line macro at
  every operation (their depth covers every address). What remains is a read
  of macro 0 at the fill address while beat 1 writes macro 2. Its data lands
  in the macro's read register, which the node FIFO takes only in the cycle
  after a line read, or after an error replay, whose word is forced to zero.
  So no output sees the extra read.
* ``bnc_core_ctrl.sv``, ``inval_q`` inverted in ``cfg_wake`` (top, seed 2,
  survivor 13). ``cfg_wake`` only feeds the registered wake flags of the
  banks, and a wake flag only feeds the enable flop of the bank's root clock
  gate, together with ``busy``, ``cfg_inval`` and ``bist_active``. With the
  mutant, ``cfg_wake`` is high in every cycle outside the invalidate state and
  low inside it. Inside it ``cfg_inval`` is the same ``inval_q`` and holds the
  root gates open, and on entry the registered wake is still high from the
  drain state, where both versions give 1. So the root gates are open in
  every cycle where they are open in the design, and also while the banks are
  idle. In those cycles a bank has nothing queued, in flight, filling or
  invalidating, so its registers keep their values; the ``idle`` run relies
  on the same fact with the gates closed. The mutant costs clock power only,
  and all twelve runs pass with it.
* The test pin of a clock gate stuck at 0: the gate of parent-box entry 3
  (bank, seed 1, survivor 0) and the stage 7 gate of the decoder (bank,
  seed 1, control survivor 100). A gate's test pin is ``scan_en`` or
  CG_OVERRIDE. ``scan_en`` is held low outside scan, and CG_OVERRIDE acts
  only while TEST_MODE is set. TEST_MODE refuses every request, the
  interface does not keep register contents through TEST_MODE with
  CG_OVERRIDE, and a core reset must follow before traffic. With the mutant
  the registers behind the gate keep their old value instead of taking
  whatever their inputs carry while the gate is forced open. After the core
  reset neither value is used: an entry's box is read only after a request
  has written it, and the stage 7 register only under its valid bit, which
  the reset clears.

* ``bnc_bank_clock.sv``, ``enable_q`` stuck at 1 (bank, seed 2, survivor
  17), so the bank's root gate is always open. Its reset value is already 1.
  In the design the gate closes only after a cycle in which the bank had
  nothing queued, in flight, filling, replaying, invalidating or in BIST
  and the top's wake flag was low, and the wake flag rises a cycle ahead of
  every request, fill, replay and configuration action. The bank's busy
  term is built from every source of a register change at the next edge.
  In the cycles where only the mutant clocks the bank, its registers
  therefore load the values they hold, as for ``inval_q`` in ``cfg_wake``
  above, and all twelve runs pass with it.
* ``bnc_tag_stage.sv``, ``parity_ok`` of way 1 stuck at 1 in
  ``parity_fail`` (bank, seed 2, survivor 25), and ``|parity_fail`` inverted
  in the enable of the valid bits' gate (bank, seed 2, control survivor
  103). Both act only through ``parity_fail``, which is zero in every
  reachable state, as shown for the top's survivor 4 of seed 1. The second
  then holds the valid gate open in every cycle, and every valid bit changes
  only under a condition that already opens the gate, so the extra edges
  load the same value.

One control survivor changes only an order that the interface leaves free.

* ``bnc_slots.sv`` of bank 3, ``select_wait`` stuck at 0 as the condition of
  the ``round_mask`` update (top, seed 2, control survivor 105), so the issue
  arbiter takes the lowest waiting entry instead of going round. An entry
  could only starve if lower entries kept waiting at every issue. With
  ``ENTRIES`` of 12, the requests that have issued and not yet left the
  return port (node FIFO credit of four, stages 7 and 8, the output queue,
  the crossbar and port registers) already take about 11 of the 12 entries,
  so the backlog never lasts. A trial with every entry walking while each
  return port took one word in four gave every entry exactly 32 of its bank's
  384 returns, with and without the fault. What remains is the order of
  returns for different entries, which is free, so the trial was not kept as
  a check.

One survivor can change the ports, but has no test yet.

* ``bnc_miss_table.sv``, ``!matched_error`` stuck at 0 in ``late_slot`` (top,
  seed 2, survivor 3), so no slot ever sets its ``late`` flag and a slot is
  freed on the first ack even when a request sent back from the filled slot
  has not yet read its tags. This shows only if that late replay is kept from
  issuing while a miss of another line of the same set, queued behind the
  ack token, takes the freed way and its ``inv`` clears the valid bit first.
  The replay then misses and the line is read from L2 a second time, which
  a check like the fill race's (each line read exactly once) would report.
  The late case itself is common (the fill
  race's offsets produce it), but a replay sent back from a filled slot
  issues within a cycle or two of its arrival, before the next miss of its
  bank reaches the table. Holding it needs the bank's node FIFO full from
  just after the other line's lookup has issued until that miss has been
  allocated. A likely sequence holds one return port, fills its port and
  crossbar registers with words from another bank, and then times about
  eight hits in the bank against the fill, the ack token and the other miss.
  It was not built; its timing would have to be found by a sweep, as in the
  fill race. The other miss returns its credit when its compare shows the
  miss, so one more hit must issue in that cycle, before the late replay
  arrives, and the eight words, the late request, the other miss and that
  hit take at least eleven of the bank's twelve entries. The freed way can
  then not be forced by holding the set's other ways with slow reads, which
  would need three more entries. It has to come from the way pointer instead, for
  example by repeating the sequence with zero to three other allocations of
  the bank in between.

Checking the checks
-------------------

Each check above was seen to fail once. A copy of the bench was built with 29
numbered faults, each selected by a plusarg, and the run that exercises it was
repeated with that fault alone: a wrong rounding step (the golden vectors
fail), a flipped expected bit, a wrong tag, every hit treated as illegal,
every lookup required to hit, one corrupted L2 beat, a counter expected one
too high, a wrong IDCODE and ID, a wrong ARLEN, a return dropped by the bench,
a latency limit of 10, the wrong parent box, a wrong scene box, HREADYOUT
expected low, TDO expected high, MBIST FAIL expected, requests required to be
refused, error status never legal, a second read expected in the fill race,
the wrong request matched to a return, the held return word and read address
compared against flipped copies, the event-handover count, STATUS during a
waiting invalidate, the parent-rule order, ignored AHB address phases made
real and IDCODE through Pause-DR. Every one ended in ``BENCH FAIL`` with a
message naming the check.

The shared directed cases were seen to fail on copies of the RTL with one
fault each, in every instance of the module, and built with assertions off
where an RTL assertion would otherwise have stopped the run first:

.. list-table::
   :header-rows: 1

   * - fault
     - runs that fail, and how
   * - bit 1 of the rounding remainder mask inverted
     - ``order``, ``axi``, ``reset_other``: a sweep node's return word
   * - bit 3 of bank 1's valid mask dropped on its way to the victim choice
     - ``miss``, ``regs``, ``tap``, ``mbist``: a line that must hit after two
       victims misses
   * - error flag of a miss that meets a filled slot dropped, in every slot
       and in slot 11 alone
     - ``miss``, ``order``, ``axi``: error-race requests never return
   * - node FIFO credit taken with the hold inverted
     - ``miss``, ``regs``, ``reset_core``: stalled hits are lost;
       ``workload``: 800 lookups per 1000 cycles
   * - parent check of the request crossbar removed
     - ``order``: a child decodes against its parent entry's new box
   * - one bit of the request crossbar's age matrix (lane 1's head older than
       lane 2's skid) stuck at 1
     - ``order``: the acceptance-order sweep deadlocks and drain times out
   * - pointer gate of the return crossbar open on ``rst_n`` instead of its
       inverse in every port, flops starting at all ones
     - every run but ``reset_all``: port 0's first word is two banks' words
       merged
   * - Shift-IR with TMS high going to Exit2-IR
     - ``tap``: Capture-IR through Pause-IR reads 1101
   * - Capture-IR with TMS high going to Exit2-IR
     - ``tap``: TDO high where the TAP should be in Pause-IR
