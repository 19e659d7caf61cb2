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

Nodes past the image come from a fixed hash of their index, so every node has
known contents. The bench carries its own SystemVerilog copy of the decode and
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
     - set only if L2 answered a read of the node with SLVERR or DECERR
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

Latency is counted from the edge that accepts the request to the edge after
which ``retN_valid`` is first high. A hit counts as conflict-free when nothing
else was in flight and no L2 read was open at its acceptance, no request was
accepted before it was seen, its return port was ready throughout and no L2
beat arrived in the 30 cycles before. Every run starts with such a probe in
each bank (one miss, then one hit).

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
     - R1, R2, R5, S2, S3
   * - ``order``
     - All lanes into one bank (each lane must get at least 15% of the
       returns), then all lanes into all banks, with random return ready; a parent entry written by another lane while a child
       waits on a miss (the writer must return after the child); children
       sent while their parent entry is in flight, with and without
       backpressure; one (bank, entry) from two lanes while the earlier
       request waits in its port behind another entry.
     - S1, ordering rules
   * - ``axi``
     - Random read latency, ARREADY and RVALID stalls, interleaved beats of
       different IDs, out-of-order completion and random error responses
       under walks; 20 erroring lines; four erroring lines in one set, then
       four good lines in that set; a second request timed around an error
       response; 40 misses afterwards and a fresh read of every errored line.
     - S6, AXI rules
   * - ``regs``
     - Every register and its reset value, unmapped offsets, address phases
       that must be ignored (not selected, IDLE, HREADY low), a read right
       behind a write, narrow writes of the scene box and root requests
       against it, counters against the
       bench's own counts (hits, misses, merges, replays, stall cycles, AXI
       errors, parity), ``CTRL.CLEAR``, STATUS and a scene write while an
       invalidate waits for a root request that misses (that request keeps
       the old box), invalidate-all after 1,500 idle cycles (every cached
       node must then miss).
     - S4, register map
   * - ``tap``
     - IDCODE after ``trst_n``, through Pause-DR, after five TMS highs and
       after a ``trst_n`` pulse; BYPASS for 1111 and an unused code; SCAN_CFG write and capture;
       walks with CG_OVERRIDE alone set, which must change nothing; TEST_MODE
       refusing requests for 300 cycles; TEST_MODE with CG_OVERRIDE, then a
       core reset, the scene box written again and walks; MBIST_CTRL and
       MBIST_STATUS before any pass.
     - R7, TAP
   * - ``reset_core``
     - ``rst_n`` alone for 8 cycles in mid-traffic with L2 reads open (the
       bench's L2 drops them), requests offered from the first cycle after
       the reset, the cut lines read again; an idle core reset, after which
       every cached line misses and root requests decode against the scene
       box that only the AHB side kept.
     - R3, R4, S5
   * - ``reset_other``
     - ``hresetn`` alone for 8 cycles in mid-traffic (registers and counters
       restart, traffic goes on, a new scene box is applied); ``trst_n``
       alone for 20 ns in mid-BIST (every line invalid afterwards).
     - R3, R7
   * - ``reset_all``
     - All three resets together at their minimum lengths from random input
       values, applied while every reset is held, as at power-up (the design
       is not required to survive random inputs before its first reset);
       a scene write followed by ``rst_n`` or ``hresetn`` after 0 to
       39 cycles, sweeping the reset across the configuration transfer; hits
       followed by a reset after 0 to 19 cycles, sweeping it across the event
       handover, after which a cleared counter must count exactly the new
       hits; walks afterwards.
     - reset rules, S5
   * - ``mbist``
     - RUN through the TAP, STATUS.BIST, polling DONE, MBIST_STATUS pass,
       RUN cleared; cached lines miss once and then hit. Then RUN set while
       walks are in flight: the offered requests are withdrawn, those
       accepted must complete, the pass must finish and walks resume.
     - R3, BIST

Every run also prints ``FIGURE cycles`` (clk cycles simulated).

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
