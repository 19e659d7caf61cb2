Interface of the BVH node cache
===============================

The cache (``bnc_top``) serves four traversal lanes. Each lane sends node
requests on its own request port and receives the decoded node on the return
port of the same number. The cache fetches missing nodes from L2 over an AXI4
read master, has AHB-Lite registers on the fabric clock, and a TAP for test.
This document gives everything that can be seen at these ports. It is the
reference for the testbench and for the Python reference model
(``model/bnc_model.py``).

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``clk``
     - in
     - core clock, 850 MHz (1.176 ns); request, return and AXI ports
   * - ``rst_n``
     - in
     - core reset, active low, asynchronous to ``clk``; also the reset of the AXI link
   * - ``hclk``
     - in
     - fabric clock, 400 MHz (2.5 ns); AHB-Lite ports
   * - ``hresetn``
     - in
     - fabric reset, active low
   * - ``tck``
     - in
     - test clock, 50 MHz (20 ns); TAP ports
   * - ``trst_n``
     - in
     - TAP reset, active low, acts asynchronously

The three clocks are asynchronous to each other. Every reset input enters a
two-stage synchronizer in its own domain, except ``trst_n``, which clears the
TAP asynchronously.

Sign-off times ``clk`` at up to 850 MHz, ``hclk`` at up to 400 MHz and
``tck`` at up to 50 MHz, with ``clk`` and ``hclk`` at 100 MHz in scan shift.
Any clock may run slower, within these ratios:

* ``hclk`` at least 1/20 of the ``clk`` frequency. Event batches are loaded
  at most 12 ``hclk`` plus 9 ``clk`` cycles apart, which is 249 ``clk``
  cycles at that ratio, and an accumulator of 9 bits holds 511 events.
* ``hclk`` at most twice the ``clk`` frequency, so that the core sees the
  configuration request fall during the shortest ``hresetn`` before the
  fabric side loads a new copy.
* ``tck`` at most twice the ``clk`` frequency, so that DONE has fallen in
  MBIST_STATUS before a new pass changes the other bits.

Minimum reset lengths:

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - reason
   * - ``rst_n``
     - 8 ``clk`` cycles
     - two synchronizer stages, one cycle for the bank clock gates to open, one cycle of synchronous reset, and margin for the AXI slave, which must see the same reset
   * - ``hresetn``
     - 8 ``hclk`` cycles
     - two synchronizer stages and the fabric side of both clock-domain handshakes
   * - ``trst_n``
     - 20 ns
     - asynchronous clear of the TAP; TCK may be stopped

No port accepts a transfer while the logic behind it is in reset. The
synchronizer of ``rst_n`` clears asynchronously, so ``reqN_ready`` falls with
``rst_n``, and every request in flight is dropped. A word presented on a return port
when ``rst_n`` falls can still be transferred at the next ``clk`` edge, and it
is a valid result. ``retN_valid`` is low after that edge. After
``rst_n`` rises, ``reqN_ready`` stays low until every bank has cleared its
valid bits and the configuration has been copied again from the fabric
registers, which takes at most 13 ``clk`` cycles plus 4 ``hclk`` cycles while
TEST_MODE and RUN are clear.
``ahb_hreadyout`` is high while ``hresetn`` is low, and the master must drive
IDLE then, as AMBA AHB requires. The AHB registers stay in reset until the
second ``hclk`` edge after ``hresetn`` rises. A transfer whose address phase
ends at the first of these edges gets one wait state and is then carried
out: a write is applied, and a read returns the registers' reset values.

What a reset of one domain alone does:

.. list-table::
   :header-rows: 1

   * - reset
     - effect
   * - ``rst_n`` alone
     - Every request in flight is dropped without a return. All cache lines
       become invalid, the miss table empties, and AXI reads in flight are
       abandoned; the L2 side of the link must be reset by the same signal.
       An event recorded longer before ``rst_n`` falls than the counter lag
       given under "AHB-Lite registers" is counted. A later one can be lost.
       The core copy of the configuration is cleared and is copied
       again from the AHB registers before request ready rises. The AHB
       registers and counters keep their values. With MBIST_CTRL.RUN set,
       the pass restarts once the cache is idle, and requests stay refused
       until RUN is cleared.
   * - ``hresetn`` alone
     - The AHB registers return to their reset values and every counter
       becomes zero. The core keeps serving requests with the configuration
       that it holds, then takes the reset values through the normal
       configuration transfer, which waits for the cache to be idle. Events
       that the core hands over after the reset are counted. A
       CTRL.INVALIDATE that has not been applied when ``hresetn`` asserts
       (STATUS.CFG_BUSY still 1) can be lost. Write it again after the reset.
   * - ``trst_n`` alone
     - The TAP returns to Test-Logic-Reset, the instruction register to
       IDCODE, and ``SCAN_CFG`` and ``MBIST_CTRL`` to zero, as they do when
       TMS takes the TAP to Test-Logic-Reset. A memory BIST in
       progress is aborted, which invalidates every cache line. Functional
       traffic is not otherwise disturbed.

Request ports
-------------

There are four request ports, ``req0`` to ``req3``, each a valid/ready pair
with a 48-bit payload. A transfer happens on a rising edge of ``clk`` with
``reqN_valid`` and ``reqN_ready`` both high. A request may be held valid
while ready is low, and may be withdrawn; the payload is sampled only on the
transfer edge.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
   * - ``reqN_valid``
     - in
     - 1
   * - ``reqN_ready``
     - out
     - 1
   * - ``reqN_data``
     - in
     - 48

.. list-table:: Request word
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - [33:0]
     - ``node``
     - node index; the node is at L2 byte address ``node * 64``
   * - [38:34]
     - ``parent``
     - parent-box entry holding the parent's decoded box; ignored when ``root`` is set
   * - [43:39]
     - ``entry``
     - entry that receives this node's decoded box; names the request while it is in flight
   * - [44]
     - ``root``
     - decode against the scene box instead of an entry
   * - [47:45]
     - ``tag``
     - returned unchanged

The node lives in bank ``node[1:0]``, set ``node[7:2]``, with tag
``node[33:8]``. Each bank has ``ENTRIES`` entries (12); ``entry`` and
``parent`` must be below ``ENTRIES``. A node's children lie in its own bank:
child ``i`` is node ``base + 4*i``. Entries belong to the traversal. The
cache holds at most one request for a given (bank, entry) at a time, over all
four lanes. After power-up or a core reset, an entry must be written by a
request before a request names it as ``parent``. Entries are kept through
BIST, CTRL.INVALIDATE and TEST_MODE without CG_OVERRIDE.

Ordering rules at the request ports. A request is unfinished from the edge
at which its port accepts it until its result is taken at its return port.
Two requests of one bank conflict when they have the same ``entry``, or when
one of them has ``root`` clear and names the other's ``entry`` as its
``parent``.

* A request stays in its port register while a conflicting request that was
  accepted at an earlier edge still waits in a port register, head or skid
  entry, of another lane. ``reqN_ready`` of its port falls once the register
  and its skid entry are full.
* A request also stays in its port register while a request for its (bank,
  ``entry``) is in flight, or while an in-flight request of its bank with
  ``root`` clear names its ``entry`` as ``parent``. It is forwarded once that
  request has been taken at its return port. An entry's box is therefore
  never overwritten while a child accepted before the writer still has to
  read it.
* A request with ``root`` clear whose ``parent`` entry has a request in
  flight is forwarded, waits inside the bank until that request has written
  its box, and then decodes against the new box.
* Requests accepted at one edge are not ordered against each other. The
  first forwarded goes first, and the rules above then hold the other, so two
  requests that name each other's entries as parents both finish.

A child therefore decodes against the box written by the last request for
its ``parent`` entry that was accepted at an earlier edge and returned without
``error``. This holds wherever a writer and a reader of one entry meet, for
example when a child is accepted while one writer of its parent entry is in
flight and a later writer still waits: the child waits for the later writer,
which waits for the earlier one. For a writer and a child accepted at one
edge, the child gets the box from before the writer or the writer's box,
whichever is forwarded first. A request whose ``parent`` equals its own
``entry`` decodes against the entry's old box.

Requests for one (bank, entry) are never reordered. Requests for different
entries may return in any order. Each bank has one round-robin arbiter over
the four ports. When two ports name one bank in one cycle, both are forwarded
in turn, and which goes first is free.

Return ports
------------

There are four return ports, ``ret0`` to ``ret3``. Port ``N`` returns the
results of requests that arrived on request port ``N``. A transfer happens on
a rising edge of ``clk`` with ``retN_valid`` and ``retN_ready`` high. The
port holds its word while ready is low and never withdraws it.
``retN_ready`` must not wait for a transfer on any request port.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
   * - ``retN_valid``
     - out
     - 1
   * - ``retN_ready``
     - in
     - 1
   * - ``retN_data``
     - out
     - 448

.. list-table:: Return word
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - [96i+95:96i]
     - child ``i`` box
     - axis ``a`` (x, y, z = 0, 1, 2) at bits [96i+32a+31:96i+32a] as {hi[15:0], lo[15:0]}
   * - [395:384]
     - exponents
     - E of axis ``a`` at [384+4a+3:384+4a]
   * - [403:396]
     - ``kinds``
     - child ``i`` kind at [396+2i+1:396+2i], copied from the node
   * - [435:404]
     - ``base``
     - child base index bits [33:2]; bits [1:0] equal ``bank``
   * - [436]
     - ``error``
     - L2 answered the line's read with SLVERR or DECERR
   * - [437]
     - ``hit``
     - the node was found on the first lookup
   * - [439:438]
     - ``bank``
     - the request's bank
   * - [444:440]
     - ``entry``
     - the request's entry
   * - [447:445]
     - ``tag``
     - the request's tag

When ``error`` is set, bits [435:0] are zero and no entry is written.

Hit latency: a request that hits, and meets no conflict on the way (no other
request for its bank in the same cycle, no busy parent, return port ready),
is presented on its return port 12 cycles after the edge that accepted it.
The specification allows 14.

Node format and decode
----------------------

A node is 48 bytes (384 bits), stored in the first 48 bytes of its 64-byte L2
slot, byte 0 at bits [7:0]. All coordinates are unsigned integers on a grid
below 2\ :sup:`30`; arithmetic below is modulo 2\ :sup:`32`.

.. list-table:: Node word
   :header-rows: 1

   * - bits
     - field
   * - [48i+16a+7:48i+16a]
     - child ``i``, axis ``a``: low delta ``c_lo``
   * - [48i+16a+15:48i+16a+8]
     - child ``i``, axis ``a``: high delta ``c_hi``
   * - [192+16a+7:192+16a]
     - header, axis ``a``: low delta ``h_lo``
   * - [192+16a+15:192+16a+8]
     - header, axis ``a``: high delta ``h_hi``
   * - [240+5a+4:240+5a]
     - scale exponent ``s`` of axis ``a``
   * - [287:256]
     - child base index bits [33:2]
   * - [295:288]
     - child kinds, 2 bits each
   * - [255], [383:296]
     - reserved, ignored

A decoded box has, for each axis, a 4-bit exponent ``E`` and 16-bit
mantissas ``lo`` and ``hi``. It covers ``[lo * 2^E, hi * 2^E]``. The scene
box and the parent-box entries hold boxes in this form; in registers they
are packed into 108 bits, axis ``a`` at [32a+31:32a] as {hi, lo} and ``E``
of axis ``a`` at [96+4a+3:96+4a].

Decode, for each axis ``a`` with parent box (``Ep``, ``lo_p``, ``hi_p``):

1. ``P_lo = lo_p << Ep`` and ``P_hi = hi_p << Ep``.
2. Header: ``H_lo = P_lo + (h_lo << s)`` and ``H_hi = P_hi - (h_hi << s)``.
3. Children: ``C_lo[i] = H_lo + (c_lo[i] << s)`` and ``C_hi[i] = H_hi - (c_hi[i] << s)``.
4. Output exponent: ``E = min(15, max(0, bitlen(H_hi) - 15))``, where
   ``bitlen(v)`` is the number of bits of ``v`` (0 for 0).
5. Outward rounding: ``lo = (C_lo >> E)`` and
   ``hi = (C_hi >> E) + (C_hi mod 2^E != 0)``, both taken to 16 bits.
6. The node's own box, written to its ``entry``, is the header rounded the
   same way: ``lo = H_lo >> E``, ``hi = ceil(H_hi / 2^E)``, exponent ``E``.

A well-formed node (header inside the parent, children inside the header,
coordinates below 2\ :sup:`30`) therefore returns boxes that contain the
exact child boxes. For any other node the same arithmetic applies, and the
result is not conservative.

AXI4 read master
----------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - value or use
   * - ``m_axi_arvalid``, ``m_axi_arready``
     - out, in
     - 1, 1
     - address handshake
   * - ``m_axi_araddr``
     - out
     - 40
     - ``node * 64``; bits [5:0] are zero
   * - ``m_axi_arid``
     - out
     - 4
     - miss-table slot
   * - ``m_axi_arlen``
     - out
     - 8
     - 1 (two beats)
   * - ``m_axi_arsize``
     - out
     - 3
     - 5 (32 bytes a beat)
   * - ``m_axi_arburst``
     - out
     - 2
     - 1 (INCR)
   * - ``m_axi_rvalid``, ``m_axi_rready``
     - in, out
     - 1, 1
     - read data handshake
   * - ``m_axi_rdata``
     - in
     - 256
     - beat 0 holds bytes 0 to 31 of the slot, beat 1 bytes 32 to 63
   * - ``m_axi_rid``
     - in
     - 4
     - slot of the read
   * - ``m_axi_rresp``
     - in
     - 2
     - OKAY or EXOKAY install the line; SLVERR or DECERR return error
   * - ``m_axi_rlast``
     - in
     - 1
     - marks beat 1

ARLOCK, ARCACHE, ARPROT, ARQOS and ARREGION are not driven; integration ties
them. At most 16 reads are outstanding, one for each ARID. Read data of
different IDs may interleave; the beats of one ID arrive in order. Bytes 48 to
63 of each slot are read and ignored. If any beat of a read answers SLVERR or
DECERR, the line is not installed, and every request waiting for it returns
with ``error`` set. A later request for the same node reads L2 again.
``m_axi_rready`` is low while two beats wait in the block and the first
waits for its bank to finish writing an earlier beat. It is never low for more
than 5 ``clk`` cycles in a row.

AHB-Lite registers
------------------

The slave is on ``hclk``, with zero wait states except the one after
``hresetn`` (see "Clocks and resets"). ``ahb_hresp`` is always OKAY. Only word transfers are supported; a
narrower write writes the whole word.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
   * - ``ahb_hsel``
     - in
     - 1
   * - ``ahb_haddr``
     - in
     - 12
   * - ``ahb_htrans``
     - in
     - 2
   * - ``ahb_hwrite``
     - in
     - 1
   * - ``ahb_hsize``
     - in
     - 3
   * - ``ahb_hwdata``
     - in
     - 32
   * - ``ahb_hready``
     - in
     - 1
   * - ``ahb_hrdata``
     - out
     - 32
   * - ``ahb_hreadyout``
     - out
     - 1
   * - ``ahb_hresp``
     - out
     - 1

.. list-table:: Register map
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - description
   * - 0x000
     - ``ID``
     - RO
     - 0x424E4301
     - block identifier and version
   * - 0x004
     - ``CTRL``
     - WO
     - 0
     - bit 0 INVALIDATE: invalidate every line; bit 1 CLEAR: clear every counter; reads 0
   * - 0x008
     - ``STATUS``
     - RO
     - CFG_BUSY reads 1 until the reset values have been applied in the core. READY and BIST follow the core.
     - bit 0 READY: the core accepts requests; bit 1 CFG_BUSY: a configuration or invalidate has not yet been applied; bit 2 BIST: memory BIST owns the macros
   * - 0x010
     - ``SCENE_X``
     - RW
     - 0
     - scene box, x axis: {hi[15:0], lo[15:0]}
   * - 0x014
     - ``SCENE_Y``
     - RW
     - 0
     - y axis
   * - 0x018
     - ``SCENE_Z``
     - RW
     - 0
     - z axis
   * - 0x01C
     - ``SCENE_EXP``
     - RW
     - 0
     - exponents: x at [3:0], y at [7:4], z at [11:8]. Bits [31:12] read 0.
   * - 0x100 + 0x20*b + 4*k
     - ``COUNT``
     - RO
     - 0
     - event counter ``k`` of bank ``b`` (32 bits, wraps)

Counters, for each bank: 0 hits (requests found on their first lookup, as
the return's ``hit`` bit), 1 misses (lookups that miss, and a miss that is
sent back for want of a free miss-table slot or way counts again at each
retry that misses), 2 merges (misses that joined an
outstanding read), 3 replays (requests sent back into their slot once their
line was filled or failed, not counting those sent back for want of a slot
or way), 4 stall cycles (``clk`` cycles in which a result of the bank is in a return
port's registers, presented or one of the two behind the presented one,
while that port presents a word with ``retN_ready`` low; one count a cycle
however many results wait, and none for a result that waits in the bank for
the return crossbar), 5 AXI errors (reads answered with an error),
6 tag parity errors. Other offsets read 0 and ignore writes.

Configuration transfer: a write to a ``SCENE_*`` register or to
``CTRL.INVALIDATE`` marks the configuration changed, and STATUS.CFG_BUSY
reads 1 from the read whose address phase is the write's data phase. The
whole configuration is then copied to the core, which holds every
``reqN_ready`` low until no request is in flight, applies the new scene box,
carries out the invalidate if one was asked for, and then accepts requests
again. STATUS.CFG_BUSY falls when the core has applied the copy. Writes made
while a copy is on its way are sent in a second copy. A request accepted
before the write is decoded with the old scene box; one accepted after
CFG_BUSY has fallen uses the new one. Between the two, the order is free.

Events counted in the core are handed to the fabric counters in batches.
None is lost at the clock ratios allowed under "Clocks and resets". Counter
``k`` shows an event at most 11 ``clk`` cycles plus 17 + ``k`` ``hclk``
cycles after the ``clk`` cycle in which the core records it, at any allowed
ratio (at most 60 ``clk`` cycles at the nominal clocks). The core records a
hit, miss, merge, replay or parity error before the request's return is
presented, a stall in the stall cycle itself, and an AXI error within 6
``clk`` cycles of the transfer of the read's last beat. Events recorded
longer ago than this when ``rst_n`` asserts are counted. ``CTRL.CLEAR``
clears the counters. Events in a batch that arrives after the clear are
counted.

TAP
---

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``tms``
     - in
     - sampled on the rising edge of ``tck``
   * - ``tdi``
     - in
     - sampled on the rising edge of ``tck``
   * - ``tdo``
     - out
     - changes on the falling edge of ``tck``; low when not shifting

The TAP follows the IEEE 1149.1 state machine. The instruction register is 4
bits; Capture-IR loads 0b0001. There is no boundary register.

.. list-table::
   :header-rows: 1

   * - instruction
     - code
     - data register
     - length
   * - IDCODE
     - 0001
     - device identifier 0x0B4C0001 (selected after reset)
     - 32
   * - SCAN_CFG
     - 0010
     - bit 0 TEST_MODE, bit 1 CG_OVERRIDE
     - 2
   * - MBIST_CTRL
     - 0011
     - bit 0 RUN
     - 1
   * - MBIST_STATUS
     - 0100
     - BIST result, read only
     - 45
   * - BYPASS
     - 1111 and every other code
     - bypass bit, captures 0
     - 1

``SCAN_CFG`` and ``MBIST_CTRL`` take the shifted value on the falling edge
of TCK in Update-DR, as the instruction register does in Update-IR, and
capture their current value on Capture-DR. Test-Logic-Reset, whether
reached by ``trst_n`` or by TMS, clears SCAN_CFG and MBIST_CTRL. TEST_MODE
keeps every ``reqN_ready`` and ``m_axi_arvalid`` low. CG_OVERRIDE holds every clock
gate open, but only while TEST_MODE is also set, because most registers take
their enable from their clock gate alone. With TEST_MODE clear it has no
effect. Register and cache contents are not kept through TEST_MODE with
CG_OVERRIDE; a core reset is needed before traffic.

Memory BIST: setting RUN starts one March C- pass over all 30 macros, once
the cache is idle; requests are refused from the moment RUN is seen.
The pass writes and reads every word of every macro: {w0} up; {r0, w1} up;
{r1, w0} up; {r0, w1} down; {r1, w0} down; {r0} up, with all-zero and
all-one words. With no request in flight, DONE is set at most 2,573 ``clk``
cycles after the Update-DR that sets RUN. Clearing RUN after the pass has begun
ends or aborts it and invalidates every line before requests are accepted
again. Clearing it before then leaves the lines as they are.

.. list-table:: MBIST_STATUS
   :header-rows: 1

   * - bits
     - field
   * - [0]
     - DONE: the pass has finished
   * - [1]
     - FAIL: some macro failed
   * - [31:2]
     - failing macros, one bit each
   * - [36:32]
     - first failing macro
   * - [44:37]
     - first failing address

Every bit of MBIST_STATUS reads 0 while DONE is 0, which is the case after a
core reset, from a new RUN until its pass finishes, and after an aborted pass.
The results of a finished pass can still be read after RUN is cleared.

Macro numbers: bank ``b`` has tag ways 0 to 3 as ``7b`` to ``7b+3`` and line
macros 0 to 2 as ``7b+4`` to ``7b+6``; the waiting store's two macros are 28
and 29.

Scan
----

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - description
   * - ``scan_en``
     - in
     - 1
     - shift enable; also the test enable of every clock gate
   * - ``scan_in``
     - in
     - 11
     - chain inputs
   * - ``scan_out``
     - out
     - 11
     - chain outputs, low while ``scan_en`` is low

Chains 0 to 7 run inside the banks (bank ``b`` has chains ``2b`` and
``2b+1``, on ``clk``), chains 8 and 9 through the top's ``clk`` flops and
chain 10 through its ``hclk`` flops. The TAP's flops and the first stage of
every synchronizer are on no chain. ASAP7 scan flops have only an inverted
output, so a chain inverts at every stage; ``doc/plan.rst`` gives the chain
lengths after insertion. Scan shift runs at 100 MHz.
