Microarchitecture
=================

This note fixes the units, their files and the signals between them. The
ports of the block are in ``doc/interface.rst`` and the plan, with its
budgets, in ``doc/plan.rst``. All RTL is SystemVerilog, one module per file.
Every control flop has a synchronous reset, except those of the
synchronizers and the TAP, and the AHB slave's address-phase and read-data
flops (see "Top fabric").
``rst_n`` inside the design is the synchronized core reset, active low.

Files
-----

.. list-table::
   :header-rows: 1

   * - file
     - module
     - role
   * - ``rtl/lib/bnc_pkg.sv``
     - ``bnc_pkg``
     - shared sizes (``ENTRIES``) and word layouts; imported by bank and top
   * - ``rtl/lib/bnc_icg.sv``
     - ``bnc_icg``
     - clock gate wrapper (``ICGx1_ASAP7_75t_R``)
   * - ``rtl/lib/bnc_sync2.sv``
     - ``bnc_sync2``
     - two-stage level synchronizer
   * - ``rtl/lib/bnc_reset_sync.sv``
     - ``bnc_reset_sync``
     - reset synchronizer
   * - ``rtl/lib/bnc_sram_tag.sv``, ``_line``, ``_wait``
     - ``bnc_sram_*``
     - macro wrappers (chip_enable, write_enable, address, write_data, read_data)
   * - ``rtl/bank/bnc_bank.sv``
     - ``bnc_bank``
     - bank partition
   * - ``rtl/bank/bnc_slots.sv``
     - ``bnc_slots``
     - request slots, issue arbiter, ack tokens
   * - ``rtl/bank/bnc_tag_stage.sv``
     - ``bnc_tag_stage``
     - tag macros, valid flops, compare, fills, reservations
   * - ``rtl/bank/bnc_line_stage.sv``
     - ``bnc_line_stage``
     - line macros and node FIFO
   * - ``rtl/bank/bnc_miss_fifo.sv``
     - ``bnc_miss_fifo``
     - misses and acks toward the top
   * - ``rtl/bank/bnc_decode.sv``
     - ``bnc_decode``
     - stages 7 and 8 and the stage 9 logic
   * - ``rtl/bank/bnc_hdr_decode.sv``, ``bnc_child_decode.sv``, ``bnc_round.sv``
     - 
     - decode arithmetic
   * - ``rtl/bank/bnc_pbox_table.sv``
     - ``bnc_pbox_table``
     - parent-box entries
   * - ``rtl/bank/bnc_ret_queue.sv``
     - ``bnc_ret_queue``
     - three-entry output queue with the lane of each result
   * - ``rtl/bank/bnc_bank_clock.sv``
     - ``bnc_bank_clock``
     - root gate with its enable flop
   * - ``rtl/lib/bnc_bist_collar.sv``
     - ``bnc_bist_collar``
     - BIST collar for one macro group
   * - ``rtl/top/bnc_top.sv``
     - ``bnc_top``
     - top level
   * - ``rtl/top/bnc_req_port.sv``
     - ``bnc_req_port``
     - two-entry request port register
   * - ``rtl/top/bnc_req_xbar.sv``
     - ``bnc_req_xbar``
     - request crossbar, in-flight and parent tracking, wake flags
   * - ``rtl/top/bnc_ret_xbar.sv``
     - ``bnc_ret_xbar``
     - return crossbar and return port registers
   * - ``rtl/top/bnc_miss_table.sv``
     - ``bnc_miss_table``
     - miss-merging table
   * - ``rtl/top/bnc_wait_store.sv``
     - ``bnc_wait_store``
     - waiting requests in two macros
   * - ``rtl/top/bnc_axi_read.sv``
     - ``bnc_axi_read``
     - AXI4 read master and fill steering
   * - ``rtl/top/bnc_core_ctrl.sv``
     - ``bnc_core_ctrl``
     - core side of configuration, idle detection, ready gating
   * - ``rtl/top/bnc_ahb_regs.sv``
     - ``bnc_ahb_regs``
     - AHB-Lite slave, registers, counters
   * - ``rtl/top/bnc_fabric.sv``
     - ``bnc_fabric``
     - fabric-clock unit: AHB slave, counters, both handshakes
   * - ``rtl/top/bnc_cfg_cdc.sv``, ``bnc_event_cdc.sv``
     - 
     - configuration and event handshakes
   * - ``rtl/top/bnc_miss_path.sv``
     - ``bnc_miss_path``
     - miss table, waiting store and AXI read master together
   * - ``rtl/top/bnc_tap.sv``
     - ``bnc_tap``
     - TAP controller and data registers
   * - ``rtl/top/bnc_mbist.sv``
     - ``bnc_mbist``
     - March C- engine

Bank pipeline
-------------

Edges are counted from the edge that accepts the request at the port (edge 0).

.. list-table::
   :header-rows: 1

   * - edge
     - what is registered
   * - 2
     - request written into its slot (``bnc_slots``)
   * - 3
     - issue: tag address into all four tag macros; issue register with the one-hot grant
   * - 4
     - compare register: hit, hit way, valid mask of the set
   * - 5
     - line address {set, way} into the three line macros; a miss or ack enters the miss FIFO
   * - 6
     - node FIFO entry: 384-bit node, parent box read from ``bnc_pbox_table`` (or the scene box), request fields
   * - 7
     - header decode register
   * - 8
     - child decode register
   * - 9
     - rounding and packing into the return word, output queue, parent-box write, slot released
   * - 10
     - return owner register at the elbow (top): the bank chosen for each return port
   * - 11
     - return crossbar output register at the elbow (top)
   * - 12
     - return port register (top)

The issue arbiter picks, in this order: a fill slot (no issue, the tag macros
are written), a slot in state REPLAY, an ack token, a slot in state WAIT
whose parent is not pending (round robin). It issues only while the node
FIFO has room for everything already issued, so that stages 3 to 6, which
read macros, never stall. This decision is registered one cycle ahead of the
issue. Stages 7 and 8 hold while the output queue is full; the hold is a
register.

The parent box is read when a request enters the node FIFO (edge 6), not at
issue. This is safe because the crossbar never forwards a request for an
entry that an unfinished request names as its parent, and it keeps the
arbiter, the parent mux and the table read out of one cycle.

Slot states: IDLE, WAIT (queued), REPLAY (sent back by the top, re-issue
first), BOUNCED (the top had no slot or way; wait for ``slot_freed``, then
WAIT), ISSUED (in stages 3 to 9, or at L2). ``pending[e]`` is set when a
request for entry ``e`` arrives and cleared when its result is written at
edge 9. A WAIT request with ``parent != entry``, ``root`` clear and
``pending[parent]`` set is not issued.

Bank ports
----------

All bank outputs are registered, except where noted.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk``, ``rst_n``
     - in
     - 1
     - core clock; synchronized reset
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 2, 2
     - scan; ``scan_out`` is tied low in RTL and driven after insertion
   * - ``cg_override``
     - in
     - 1
     - hold every clock gate open (ORed with ``scan_en`` at each gate)
   * - ``wake``
     - in
     - 1
     - the top has a delivery for this bank next cycle or later
   * - ``req_valid``, ``req_data``
     - in
     - 1, 48
     - new request (from the request crossbar register); the slot is free
   * - ``rpl_valid``, ``rpl_data``, ``rpl_error``, ``rpl_bounce``
     - in
     - 1, 48, 1, 1
     - request sent back into its slot: REPLAY, or BOUNCED when ``rpl_bounce``; with ``rpl_error`` it returns an error without a lookup
   * - ``inv_valid``, ``inv_set``, ``inv_way``
     - in
     - 1, 6, 2
     - a way is reserved for a fill: clear its valid bit
   * - ``fill_valid``, ``fill_last``, ``fill_tag_write``, ``fill_set``, ``fill_way``, ``fill_tag``, ``fill_data``
     - in
     - 1, 1, 1, 6, 2, 26, 256
     - one fill beat; ``fill_last`` is beat 1; ``fill_tag_write`` writes the tag and sets the valid bit with beat 1
   * - ``fill_free``
     - out
     - 1
     - pulse: the fill buffer is free again (one credit, initially held by the top)
   * - ``done_valid``, ``done_slot``
     - in
     - 1, 4
     - every replay of table slot ``done_slot`` has been sent
   * - ``slot_freed``
     - in
     - 1
     - a table slot was freed
   * - ``miss_valid``, ``miss_ready``
     - out, in
     - 1, 1
     - head of the miss FIFO
   * - ``miss_ack``, ``miss_slot``, ``miss_data``, ``miss_vmask``
     - out
     - 1, 4, 48, 4
     - an ack of slot ``miss_slot``, or a miss of ``miss_data`` with the set's valid bits at compare
   * - ``req_lane``
     - in
     - 2
     - lane of the request on ``req_valid``, kept per entry for its return
   * - ``ret_valid``, ``ret_data``, ``ret_lane``
     - out
     - 1, 448, 2
     - head of the output queue and its lane
   * - ``ret_next_valid``, ``ret_next_lane``
     - out
     - 1, 2
     - the entry behind the head and its lane
   * - ``ret_take``
     - in
     - 1
     - the top takes the head this cycle (two gates after the top's owner registers)
   * - ``scene_box``
     - in
     - 108
     - scene box, static while requests are in flight
   * - ``cfg_inval``, ``inval_done``
     - in, out
     - 1, 1
     - level: clear all valid bits; ``inval_done`` high once cleared while ``cfg_inval`` is high
   * - ``reset_done``, ``busy``
     - out
     - 1, 1
     - valid bits cleared after reset; anything pending or in flight
   * - ``ev_hit``, ``ev_miss``, ``ev_replay``, ``ev_stall``, ``ev_parity``
     - out
     - 1 each
     - event pulses
   * - ``bist_active``, ``bist_clear``, ``bist_valid``, ``bist_write``, ``bist_addr``, ``bist_data``
     - in
     - 1, 1, 1, 1, 8, 1
     - BIST owns the macros; clear results; one operation on every macro (a macro of depth D ignores addresses at or above D)
   * - ``bist_fail``, ``bist_fail_now``
     - out
     - 7, 7
     - sticky fail per macro since ``bist_clear`` (tag ways 0 to 3, line macros 0 to 2); a compare failed in this cycle

Fills: the top sends a beat only while it holds the bank's fill credit. The
bank writes the beat within four cycles: it skips one issue (the tag macros
are free in that cycle for the tag write), and writes the line macros two
cycles later, when no line read can be scheduled. Beat 0 writes line macros
0 and 1, beat 1 writes line macro 2 with bits [127:0] of the beat.

Acks: when ``done_valid`` arrives, the bank records the slot. Once no slot
is in REPLAY, it issues an ack token, which passes stages 3 and 4 without
reading a macro and enters the miss FIFO behind every miss issued before it.

Tag word: {parity of tag[25:13], parity of tag[12:0], tag[25:0]}. A way whose
stored parity is wrong never hits; its valid bit is cleared and
``ev_parity`` pulses.

Top miss path
-------------

``bnc_miss_table`` takes one miss-FIFO head per cycle, round robin over the
banks, and looks up its node in 16 slots. Slot states: FREE, PENDING (read
issued or waiting for AR), FILLED (beats sent, replays going out, waiting for
the ack), with an error flag. Outcomes:

.. list-table::
   :header-rows: 1

   * - head
     - table
     - action
   * - miss
     - PENDING slot for the node
     - merge: append the request to the slot's waiting list
   * - miss
     - FILLED slot for the node
     - send the request back at once (REPLAY, with the slot's error flag)
   * - miss
     - no slot; a free slot and a free way in (bank, set)
     - allocate: choose the way (an invalid way of ``miss_vmask`` first, else round robin), send ``inv`` to the bank, append the request, queue the AR
   * - miss
     - no slot; no free slot or no free way
     - send back BOUNCED
   * - ack
     - FILLED slot ``miss_slot``
     - free the slot and pulse ``slot_freed``

A way is free when no occupied slot names the same bank, set and way, so a
reserved or filled way is never chosen again until its ack. The ``inv``
message is sent before the slot's AR is issued. The slot becomes FILLED when
the beat with RLAST has been accepted. An error on any beat only sets the
slot's error flag; no later beat of that read is forwarded to the bank and no
tag is written, and the ARID is not reused before its RLAST. Once FILLED, the
waiting list is replayed, one request a cycle, to the bank's replay port, then
``done`` is sent.

A request sent back at once from a FILLED slot can still be on its way to the
bank when the slot's ack arrives, since the bank may have issued the ack token
before that replay reached it. The slot therefore has a ``late`` flag, set
when a miss meets it FILLED and is sent back. An ack that finds ``late`` set
clears it and sends ``done`` again instead of freeing the slot, so the bank
acks once more after the late replay has read its tags. The slot is freed by
an ack that finds ``late`` clear. A slot whose read failed does not set
``late``, since its replays return the error without reading a tag.

The lookup takes two stages. The compare stage registers the node and set
compared against every slot; the decide stage combines that with the slot
states of its own cycle, so earlier acks and beats are always seen, and the
slot that it allocates in a cycle is forwarded to the compare of the next
miss. A miss granted in cycle t sends its ``rpl``, ``inv``, ``slot_freed``
and ``ev_merge`` at edge t+3; the AR leaves at least one cycle after the
``inv``.

The AXI address register loads only while it is empty, so ``m_axi_arready``
feeds no flop but ``arvalid`` and an address is offered at most every other
cycle. Each address brings two read-data beats, so this matches the R
channel's rate. In run ``place-3`` the earlier form, which reloaded in the
cycle of ``arready``, was the top's worst path (-52 ps at placement, from
``m_axi_arready`` through the slot choice).

Ordering that the protocol relies on:

* Every message from the top to one bank arrives in send order with equal
  latency. In particular ``slot_freed`` never overtakes a bounce sent earlier
  to the same bank; a bounce and ``slot_freed`` in one cycle make the slot
  WAIT at once.
* Valid bits are read at compare, one cycle after the tag read.
* Every fill beat, not only beat 1, takes one skipped issue.
* The miss FIFO holds every entry's miss plus the pending ack tokens; ack
  tokens need no node FIFO room.
* A replay with the error flag goes down the pipeline without reading a
  macro and writes no parent box; a child of that entry, if any, decodes
  against the entry's old box. A miss that meets a FILLED slot with the error
  flag returns the error.
* Among REPLAY slots, error replays go first, then the lowest entry. When a
lookup and the replay walk target the same bank in one cycle, the lookup
waits.

Waiting records live at address {bank, entry} (6 bits) of the waiting store;
macro ``entry[0]`` holds entries of that parity, so a write and a read can
happen in one cycle when they go to different macros. A record holds the
48-bit request. The lists are linked by next pointers in flops.

Top fabric
----------

``bnc_req_port`` is a two-entry register per lane; ``reqN_ready`` is its
registered not-full. ``bnc_req_xbar`` keeps ``inflight[b][e]``, ``lane[b][e]``
and ``parent[b][e]`` for every bank and entry, set when it forwards a request
and cleared when the result leaves its return port. Clearing at the port, not
at ``ret_take``, keeps two results for one entry from showing on two ports out
of order. An age matrix over the eight port-register slots records which slot was
accepted at an earlier edge. A port head is forwardable when its entry is not
in flight, is not the parent of an in-flight non-root request of its bank,
and no older slot of another lane holds a conflicting request of its bank:
one with the same entry, a non-root one whose parent is the head's entry, or,
for a non-root head, one whose entry is the head's parent. Slots accepted at
one edge are unordered, so no two heads wait for each other. Each bank takes at most one request a
cycle, round robin over the lanes. ``wake[b]`` is high while some port
register holds a request for bank ``b`` and for one cycle after, taken from
the port registers' own flops, and while a configuration action is pending or
the miss table holds a slot of bank ``b`` (both registered).

``bnc_ret_xbar`` chooses the bank of each return port one cycle ahead, into
an owner register (edge 10). The choice is round robin among the banks whose
head in the next cycle is for the port: a bank's second entry when its head
is taken in this cycle, else its head. The bank's lane comes with each
result from the bank's own register, since the bank keeps the lane of every
entry from its request. In the next cycle the owner register selects the
word into the crossbar output register (edge 11) and, if that register is
free, takes it from the bank. The grant, ``ret_take`` and the word select
therefore start at registers, and no bank's take depends on another bank's
outputs. The word then goes to a two-entry port register (edge 12) that
drives ``retN_valid``/``retN_data``. Counter 4 of each bank is counted
here: a registered event in every cycle in which a port presents a word with
its ready low and one of its three registers holds a word of the bank. The
bank's own ``ev_stall`` is left unconnected.

The output queue holds three results. In a steady stream a bank holds two
(the head being taken and the one behind it, which the top has already
chosen), so the third entry keeps the decode hold, which is registered,
from stalling the stream.

``bnc_core_ctrl`` holds the core copy of the configuration, gates request
ready (reset, configuration pending, BIST, TEST_MODE) and drives
``cfg_inval``.

``bnc_ahb_regs`` is reset by the synchronized fabric reset, which rises at
the second ``hclk`` edge after ``hresetn``. Its address-phase flops
(``write_valid``, the write word, ``read_valid``) and ``ahb_hrdata`` have no
reset, so that a transfer whose address phase ends at the first edge is
captured. A master drives IDLE during ``hresetn``, which clears them at the
first edge of a reset. ``reset_wait`` marks such a transfer and holds
``ahb_hreadyout`` low until the fabric reset has risen, so a write is
applied once the registers are out of reset and read data, taken from the
registers in reset, are held through the wait state.

BIST timing
-----------

The engine launches one operation on every macro at an edge ``t`` (its
registers drive ``bist_valid``, ``bist_write``, ``bist_addr``,
``bist_data``). A bank registers the operation at its input (``t+1``), the
collar drives the macro (captured at ``t+2``), compares the read word with
the expected all-zero or all-one word into a register (``t+3``), and the
bank's output register shows the result (``t+4``). So a failing read
launched at edge ``t`` shows on ``bist_fail_now`` during the cycle that
starts at edge ``t+4``. The waiting store uses the same latency.
``bist_active`` also clears every valid bit of a bank, so both the end and
an abort of BIST leave every line invalid.

.. code-block:: systemverilog

   module bnc_bist_collar #(
     parameter int ADDR_BITS = 6,
     parameter int WIDTH     = 28
   ) (
     input  logic                 clk,
     input  logic                 rst_n,
     input  logic                 bist_active,       // registered BIST operation, one cycle after the engine
     input  logic                 bist_clear,
     input  logic                 bist_valid,
     input  logic                 bist_write,
     input  logic [7:0]           bist_addr,
     input  logic                 bist_data,
     input  logic                 func_chip_enable,
     input  logic                 func_write_enable,
     input  logic [ADDR_BITS-1:0] func_address,
     input  logic [WIDTH-1:0]     func_write_data,
     output logic                 mem_chip_enable,
     output logic                 mem_write_enable,
     output logic [ADDR_BITS-1:0] mem_address,
     output logic [WIDTH-1:0]     mem_write_data,
     input  logic [WIDTH-1:0]     mem_read_data,
     output logic                 fail,              // sticky since bist_clear
     output logic                 fail_now           // registered compare result of the read one cycle earlier
   );

Top unit ports
--------------

Bank-indexed buses are packed arrays, ``[3:0]`` by bank.

.. code-block:: systemverilog

   module bnc_miss_path (
     input  logic              clk,
     input  logic              rst_n,
     input  logic              scan_en,
     input  logic              cg_override,
     input  logic [3:0]        miss_valid,
     output logic [3:0]        miss_ready,        // combinational grant to the bank's FIFO head
     input  logic [3:0]        miss_ack,
     input  logic [3:0][3:0]   miss_slot,
     input  logic [3:0][47:0]  miss_data,
     input  logic [3:0][3:0]   miss_vmask,
     output logic [3:0]        rpl_valid,
     output logic [3:0][47:0]  rpl_data,
     output logic [3:0]        rpl_error,
     output logic [3:0]        rpl_bounce,
     output logic [3:0]        inv_valid,
     output logic [5:0]        inv_set,
     output logic [1:0]        inv_way,
     output logic [3:0]        fill_valid,
     output logic              fill_last,
     output logic              fill_tag_write,
     output logic [5:0]        fill_set,
     output logic [1:0]        fill_way,
     output logic [25:0]       fill_tag,
     output logic [255:0]      fill_data,
     input  logic [3:0]        fill_free,
     output logic [3:0]        done_valid,
     output logic [3:0]        done_slot,
     output logic              slot_freed,
     output logic [3:0]        bank_active,       // the table holds a slot of this bank
     output logic              idle,              // no slot occupied and no read outstanding
     input  logic              allow_ar,          // low: issue no new read (test mode, BIST)
     output logic [3:0]        ev_merge,
     output logic [3:0]        ev_axi_error,
     output logic              m_axi_arvalid,
     input  logic              m_axi_arready,
     output logic [39:0]       m_axi_araddr,
     output logic [3:0]        m_axi_arid,
     output logic [7:0]        m_axi_arlen,
     output logic [2:0]        m_axi_arsize,
     output logic [1:0]        m_axi_arburst,
     input  logic              m_axi_rvalid,
     output logic              m_axi_rready,
     input  logic [255:0]      m_axi_rdata,
     input  logic [3:0]        m_axi_rid,
     input  logic [1:0]        m_axi_rresp,
     input  logic              m_axi_rlast,
     input  logic              bist_active,
     input  logic              bist_clear,
     input  logic              bist_valid,
     input  logic              bist_write,
     input  logic [7:0]        bist_addr,
     input  logic              bist_data,
     output logic [1:0]        bist_fail,
     output logic [1:0]        bist_fail_now
   );

   module bnc_fabric (
     input  logic              hclk,
     input  logic              hresetn,           // synchronized fabric reset
     input  logic              clk,
     input  logic              rst_n,             // synchronized core reset
     input  logic              scan_en,
     input  logic              cg_override_hclk,  // synchronized into hclk
     input  logic              cg_override,       // synchronized into clk
     input  logic              ahb_hsel,
     input  logic [11:0]       ahb_haddr,
     input  logic [1:0]        ahb_htrans,
     input  logic              ahb_hwrite,
     input  logic [2:0]        ahb_hsize,
     input  logic [31:0]       ahb_hwdata,
     input  logic              ahb_hready,
     output logic [31:0]       ahb_hrdata,
     output logic              ahb_hreadyout,
     output logic              ahb_hresp,
     output logic              cfg_req,           // clk domain: a copy is on cfg_scene and cfg_inval
     output logic [107:0]      cfg_scene,         // held stable while cfg_req is high
     output logic              cfg_inval,
     input  logic              cfg_ack,           // clk domain: raised once applied, dropped after cfg_req falls
     input  logic              cfg_need,          // clk domain: the core holds no copy since its reset
     input  logic [3:0][6:0]   events,            // clk domain pulses: hit, miss, merge, replay, stall, AXI error, parity
     input  logic              core_ready,        // clk domain level, for STATUS.READY
     input  logic              bist_busy          // clk domain level, for STATUS.BIST
   );

   module bnc_tap (
     input  logic              tck,
     input  logic              trst_n,
     input  logic              tms,
     input  logic              tdi,
     output logic              tdo,
     output logic              test_mode,         // SCAN_CFG bit 0, tck domain
     output logic              cg_override,       // SCAN_CFG bit 1, tck domain
     output logic              mbist_run,         // MBIST_CTRL bit 0, tck domain
     input  logic [44:0]       mbist_status       // clk domain; bits other than DONE are stable while DONE is high
   );

   module bnc_mbist (
     input  logic              clk,
     input  logic              rst_n,
     input  logic              run_async,         // MBIST_CTRL.RUN from the tck domain
     input  logic              cache_idle,        // from bnc_core_ctrl
     output logic              bist_request,      // RUN seen: the core must stop accepting requests
     output logic              bist_active,
     output logic              bist_clear,
     output logic              bist_valid,
     output logic              bist_write,
     output logic [7:0]        bist_addr,
     output logic              bist_data,
     input  logic [29:0]       fail,              // sticky, by macro number
     input  logic [29:0]       fail_now,
     output logic [44:0]       status
   );
