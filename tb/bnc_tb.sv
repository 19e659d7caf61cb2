`timescale 1ns/1ps

module bnc_tb;

  // CLOCKS

  real  clk_period = 1.176;
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic tck = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    trace = $test$plusargs("trace");
    #0.37;
    forever #(clk_period / 2.0) clk = ~clk;
  end

  initial begin
    #0.91;
    forever #1.25 hclk = ~hclk;
  end

  initial begin
    #3.3;
    forever #10.0 tck = ~tck;
  end

  // PORTS

  logic         rst_n;
  logic         hresetn;
  logic         trst_n;

  logic         req_valid [4];
  logic         req_ready [4];
  logic [47:0]  req_data  [4];
  logic         ret_valid [4];
  logic         ret_ready [4];
  logic [447:0] ret_data  [4];

  logic         m_axi_arvalid;
  logic         m_axi_arready;
  logic [39:0]  m_axi_araddr;
  logic [3:0]   m_axi_arid;
  logic [7:0]   m_axi_arlen;
  logic [2:0]   m_axi_arsize;
  logic [1:0]   m_axi_arburst;
  logic         m_axi_rvalid;
  logic         m_axi_rready;
  logic [255:0] m_axi_rdata;
  logic [3:0]   m_axi_rid;
  logic [1:0]   m_axi_rresp;
  logic         m_axi_rlast;

  logic         ahb_hsel;
  logic [11:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;

  logic         tms;
  logic         tdi;
  logic         tdo;

  logic         scan_en;
  logic [10:0]  scan_in;
  logic [10:0]  scan_out;

  bnc_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .hclk           (hclk),
    .hresetn        (hresetn),
    .tck            (tck),
    .trst_n         (trst_n),
    .req0_valid     (req_valid[0]),
    .req0_ready     (req_ready[0]),
    .req0_data      (req_data[0]),
    .req1_valid     (req_valid[1]),
    .req1_ready     (req_ready[1]),
    .req1_data      (req_data[1]),
    .req2_valid     (req_valid[2]),
    .req2_ready     (req_ready[2]),
    .req2_data      (req_data[2]),
    .req3_valid     (req_valid[3]),
    .req3_ready     (req_ready[3]),
    .req3_data      (req_data[3]),
    .ret0_valid     (ret_valid[0]),
    .ret0_ready     (ret_ready[0]),
    .ret0_data      (ret_data[0]),
    .ret1_valid     (ret_valid[1]),
    .ret1_ready     (ret_ready[1]),
    .ret1_data      (ret_data[1]),
    .ret2_valid     (ret_valid[2]),
    .ret2_ready     (ret_ready[2]),
    .ret2_data      (ret_data[2]),
    .ret3_valid     (ret_valid[3]),
    .ret3_ready     (ret_ready[3]),
    .ret3_data      (ret_data[3]),
    .m_axi_arvalid  (m_axi_arvalid),
    .m_axi_arready  (m_axi_arready),
    .m_axi_araddr   (m_axi_araddr),
    .m_axi_arid     (m_axi_arid),
    .m_axi_arlen    (m_axi_arlen),
    .m_axi_arsize   (m_axi_arsize),
    .m_axi_arburst  (m_axi_arburst),
    .m_axi_rvalid   (m_axi_rvalid),
    .m_axi_rready   (m_axi_rready),
    .m_axi_rdata    (m_axi_rdata),
    .m_axi_rid      (m_axi_rid),
    .m_axi_rresp    (m_axi_rresp),
    .m_axi_rlast    (m_axi_rlast),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hready),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .tms            (tms),
    .tdi            (tdi),
    .tdo            (tdo),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // FAILURE AND WATCHDOG

  string  test_name = "workload";
  int     failures = 0;
  bit     trace = 1'b0;
  longint cycle = 0;

  task automatic fail(input string message);
    if (failures == 0) begin
      $display("BENCH FAIL at %0.3f ns, cycle %0d: %s", $realtime, cycle, message);
      $display("BENCH FAIL");
    end
    failures++;
    $finish;
  endtask

  // Shared by the engine, the sequencer and the include files.
  logic [107:0] scene_now;                  // scene box the core must use
  logic [107:0] scene_other;                // second candidate while a copy is on its way
  bit           scene_window = 1'b0;
  bit           ahb_waits = 1'b0;           // the master honours HREADYOUT low

  `include "bnc_tb_decode.svh"
  `include "bnc_tb_host.svh"

  real watchdog_ns = 200000.0;

  initial begin
    #(watchdog_ns);
    fail("watchdog: run did not finish");
  end

  // ENGINE STATE

  localparam int MAXREQ = 65536;
  localparam int GRACE = 4;                 // clk cycles before a reset reaches the core logic

  typedef struct packed {
    logic [33:0]  node;
    logic [4:0]   parent;
    logic [4:0]   entry;
    logic         root;
    logic         must_hit;
    logic         strict_error;             // must return error if accepted while its node's read is failing
    logic [15:0]  context_id;               // 16'hFFFF: directed request
  } pend_t;

  typedef struct packed {
    logic [1:0]   lane;
    logic [1:0]   bank;
    logic [4:0]   entry;
    logic [4:0]   parent;
    logic         root;
    logic [33:0]  node;
    logic [2:0]   tag;
    logic         must_hit;
    logic         strict_error;
    logic [15:0]  context_id;
    longint       accept_edge;
    longint       return_edge;
    longint       seen_edge;
    int           prev_writer;
    int           parent_writer;
    int           parent_other;             // writer of the other order, for a conflict accepted at one edge
    logic         other_order;
    int           box_writer;               // writer whose box the return matched
    logic [107:0] scene_a;
    logic [107:0] scene_b;
    logic         returned;
    logic         resolved;                 // the box it wrote (or not) is known
    logic         ok;
    logic         hit;
    logic         dropped;
    logic         quiet;                    // nothing else in flight at acceptance
    logic [107:0] box;
    logic [447:0] word;
  } req_t;

  req_t   rq [MAXREQ];
  int     next_id = 0;
  int     last_writer [4][32];
  int     inflight [4][32][$];
  int     deferred [$];
  int     outstanding = 0;
  int     lane_open [4];
  int     node_waiting [longint];

  pend_t  lane_q [4][$];
  bit     lane_presenting [4];
  bit     lane_committed  [4];
  pend_t  lane_head [4];
  logic [2:0] lane_tag [4];
  bit     withdraw_requests = 1'b0;          // offered requests are taken back and no new ones offered
  int     lane_period = 1;                  // a lane offers a new request every lane_period cycles
  longint lane_last_offer [4];

  bit     ret_hold   [4];
  int     ret_period [4];                   // ready only in every ret_period-th cycle when above 1
  int     ret_random_pct = 0;               // chance that ready is low in a cycle
  longint ret_last_low [4];
  bit     ret_pending [4];
  logic [447:0] ret_held [4];
  longint ret_first_seen [4];
  longint port_stall_cycles [4];
  longint bank_stall_cycles [4];            // cycles in which some port holds a word of the bank unready

  bit     expect_all_hits = 1'b0;
  bit     conflict_checks = 1'b0;           // a later conflicting request must return after the earlier one
  longint inval_edge = 0;
  longint fill_ok_edge [longint];
  longint error_edge [longint];             // RLAST of the latest read that answered an error
  longint error_ar_edge [longint];          // its address edge

  int     max_hit_latency = -1;
  int     isolated_hits = 0;

  longint returns_per_bank [4];
  longint lane_returns [4];
  longint hit_returns [4];
  longint miss_returns [4];
  longint error_returns [4];
  longint reads_per_bank [4];
  longint error_reads_per_bank [4];

  longint accept_edges [$];
  longint beat_history [4][$];             // by bank

  bit     core_in_reset = 1'b0;
  longint reset_fall_edge = 0;
  bit     reset_flushed = 1'b0;
  bit     random_start = 1'b0;              // inputs are random and outputs are not judged
  bit     bench_checks = 1'b0;
  bit     core_outputs_ignored = 1'b0;       // core outputs carry no meaning (scan state)

  // CONTEXTS

  localparam int MAXCTX = 80;
  localparam int WALK_HOT = 0;
  localparam int WALK_MIXED = 1;

  int     context_count = 0;
  int     ctx_lane  [MAXCTX];
  int     ctx_bank  [MAXCTX];
  int     ctx_entry [MAXCTX];
  bit     ctx_active [MAXCTX];
  bit     ctx_busy  [MAXCTX];
  bit     ctx_at_root [MAXCTX];
  bit     ctx_end_walk [MAXCTX];
  longint ctx_node  [MAXCTX];
  int     ctx_plan  [MAXCTX];               // planned walks left (warm-up)
  int     ctx_path  [MAXCTX];
  int     ctx_depth [MAXCTX];
  longint ctx_walks [MAXCTX];
  int     ctx_rr [4];
  int     walk_mode = WALK_HOT;
  int     cold_pct = 20;
  int     fresh_pct = 10;

  longint hot_root [4];
  longint cold_root [4];
  logic [71:0]  trees [4];
  logic [107:0] scene_file [1];

  // L2 MODEL

  typedef struct packed {
    logic [3:0]   id;
    logic [33:0]  node;
    longint       ar_edge;
    longint       ready_edge;
    logic         beat;
    logic [1:0]   error_beats;              // which beats answer an error
    logic [1:0]   error_code;
  } read_t;

  read_t  reads [$];
  bit     r_presenting = 1'b0;
  bit     r_committed = 1'b0;
  int     r_index;
  int     l2_latency_min = 12;
  int     l2_latency_spread = 12;
  int     ar_stall_pct = 0;
  int     r_stall_pct = 0;
  int     error_pct = 0;
  int     error_next [longint];             // reads of this node that answer an error
  int     error_second [longint];           // reads of this node whose beat 0 is good and beat 1 answers an error
  int     slow_node [longint];              // read latency of this node instead of the drawn one
  int     reads_of_node [longint];
  longint ar_count = 0;
  bit     ar_pending = 1'b0;
  logic [43:0] ar_held;

  // HELPERS

  function automatic int pick_index(input int count);
    return (count <= 1) ? 0 : int'($urandom_range(count - 1, 0));
  endfunction

  function automatic bit chance(input int percent);
    return int'($urandom_range(99, 0)) < percent;
  endfunction

  function automatic longint node_in(input int bank, input int slot);
    return 64'(4 * slot + bank);
  endfunction

  // Latest box of an entry as seen through its writers; 0 pending, 1 known, -1 undefined.
  function automatic int box_of(input int id, output logic [107:0] box);
    box = '0;
    while (id >= 0) begin
      if (!rq[id].resolved) begin
        return 0;
      end
      if (rq[id].ok) begin
        box = rq[id].box;
        return 1;
      end
      id = rq[id].prev_writer;
    end
    return -1;
  endfunction

  // Every variable is set here, so the bench does not depend on its start values.
  task automatic clear_bench_state();
    for (int l = 0; l < 4; l++) begin
      lane_open[l] = 0;
      lane_presenting[l] = 1'b0;
      lane_committed[l] = 1'b0;
      lane_head[l] = '0;
      lane_tag[l] = '0;
      lane_last_offer[l] = 0;
      ret_hold[l] = 1'b0;
      ret_period[l] = 0;
      ret_last_low[l] = 0;
      ret_pending[l] = 1'b0;
      ret_first_seen[l] = 0;
      ret_held[l] = '0;
      port_stall_cycles[l] = 0;
      lane_returns[l] = 0;
      ctx_rr[l] = 0;
    end
    for (int b = 0; b < 4; b++) begin
      returns_per_bank[b] = 0;
      bank_stall_cycles[b] = 0;
      hit_returns[b] = 0;
      miss_returns[b] = 0;
      error_returns[b] = 0;
      reads_per_bank[b] = 0;
      error_reads_per_bank[b] = 0;
      for (int e = 0; e < 32; e++) begin
        last_writer[b][e] = -1;
      end
    end
    for (int c = 0; c < MAXCTX; c++) begin
      ctx_active[c] = 1'b0;
      ctx_busy[c] = 1'b0;
      ctx_plan[c] = 0;
    end
    r_index = 0;
  endtask

  // ACCEPT

  // Conflicting requests accepted at one edge are unordered, so a child among them may decode
  // against the parent box from before or after the other request.
  task automatic same_edge_conflicts(input int id);
    int writer;
    writer = rq[id].parent_writer;
    if (!rq[id].root && writer >= 0 && rq[writer].accept_edge == rq[id].accept_edge) begin
      rq[id].parent_other = rq[writer].prev_writer;
      rq[id].other_order = 1'b1;
    end
    for (int k = id - 1; k >= 0 && rq[k].accept_edge == rq[id].accept_edge; k--) begin
      if (rq[k].bank == rq[id].bank && !rq[k].root && rq[k].parent == rq[id].entry) begin
        rq[k].parent_other = id;
        rq[k].other_order = 1'b1;
      end
    end
  endtask

  task automatic accept_request(input int lane);
    int    id;
    pend_t head;
    int    bank;
    head = lane_head[lane];
    bank = int'(head.node[1:0]);
    id = next_id;
    next_id++;
    if (next_id >= MAXREQ) begin
      fail("request store full");
    end
    rq[id] = '0;
    rq[id].lane = 2'(lane);
    rq[id].bank = 2'(bank);
    rq[id].entry = head.entry;
    rq[id].parent = head.parent;
    rq[id].root = head.root;
    rq[id].node = head.node;
    rq[id].tag = lane_tag[lane];
    rq[id].must_hit = head.must_hit || expect_all_hits;
    rq[id].strict_error = head.strict_error;
    rq[id].context_id = head.context_id;
    rq[id].accept_edge = cycle + 1;
    rq[id].prev_writer = last_writer[bank][head.entry];
    rq[id].parent_writer = head.root ? -1 : last_writer[bank][head.parent];
    rq[id].parent_other = -1;
    rq[id].box_writer = -1;
    same_edge_conflicts(id);
    rq[id].quiet = outstanding == 0 && reads.size() == 0 && !core_in_reset && !lane_committed[0]
                   && !lane_committed[1] && !lane_committed[2] && !lane_committed[3];
    accept_edges.push_back(cycle + 1);
    if (accept_edges.size() > 64) begin
      void'(accept_edges.pop_front());
    end
    rq[id].scene_a = scene_now;
    rq[id].scene_b = scene_window ? scene_other : scene_now;
    if (!head.root && rq[id].parent_writer < 0) begin
      fail($sformatf("bench traffic: lane %0d sent bank %0d entry %0d with parent %0d never written",
                     lane, bank, head.entry, head.parent));
    end
    last_writer[bank][head.entry] = id;
    if (trace) begin
      $display("%0d accept %0d lane %0d bank %0d entry %0d parent %0d root %0d node %h tag %0d", cycle + 1, id, lane,
               bank, head.entry, head.parent, head.root, head.node, lane_tag[lane]);
    end
    inflight[bank][head.entry].push_back(id);
    outstanding++;
    lane_open[lane]++;
    if (node_waiting.exists(longint'(head.node))) begin
      node_waiting[longint'(head.node)]++;
    end else begin
      node_waiting[longint'(head.node)] = 1;
    end
    lane_tag[lane] = lane_tag[lane] + 3'd1;
  endtask

  // RETURN CHECK

  // A hit met no conflict when the cache was empty at its acceptance and nothing else entered, at
  // its own edge or later, until it was seen.
  function automatic bit isolated_hit(input int id);
    longint a;
    longint seen;
    int     lane;
    int     same_edge;
    a = rq[id].accept_edge;
    seen = rq[id].seen_edge;
    lane = int'(rq[id].lane);
    same_edge = 0;
    if (!rq[id].quiet || ret_last_low[lane] >= a) begin
      return 1'b0;
    end
    foreach (accept_edges[k]) begin
      if (accept_edges[k] == a) begin
        same_edge++;
      end
      if ((accept_edges[k] > a && accept_edges[k] <= seen) || same_edge > 1) begin
        return 1'b0;
      end
    end
    for (int b = 0; b < 4; b++) begin
      foreach (beat_history[b][k]) begin
        if (beat_history[b][k] >= a - 30) begin
          return 1'b0;
        end
      end
    end
    return 1'b1;
  endfunction

  task automatic resolve(input int id);
    logic [447:0] word;
    logic [435:0] expected;
    logic [435:0] expected_b;
    logic [107:0] own;
    logic [107:0] own_b;
    logic [107:0] parent_box;
    logic [107:0] other_box;
    logic [383:0] node_word;
    int           state;
    int           other_state;
    longint       node;
    int           bank;

    word = rq[id].word;
    node = longint'(rq[id].node);
    bank = int'(rq[id].bank);
    node_word = l2_node(node);

    if (rq[id].strict_error && !word[436] && error_ar_edge.exists(node)
        && error_ar_edge[node] <= rq[id].accept_edge && rq[id].accept_edge <= error_edge[node]) begin
      fail($sformatf("request %0d for node %h, accepted at %0d while its read (address %0d, last beat %0d) failed, returned without error",
                     id, node, rq[id].accept_edge, error_ar_edge[node], error_edge[node]));
    end

    if (word[436]) begin
      if (word[435:0] != '0) begin
        fail($sformatf("error return of request %0d carries data", id));
      end
      if (!error_edge.exists(node) || error_edge[node] < rq[id].accept_edge - 200) begin
        fail($sformatf("error return for node %h that L2 did not answer with an error", node));
      end
      if (word[437]) begin
        fail($sformatf("error return of request %0d has hit set", id));
      end
      rq[id].ok = 1'b0;
      rq[id].resolved = 1'b1;
      error_returns[bank]++;
      return;
    end

    if (rq[id].root) begin
      decode_node(node_word, rq[id].scene_a, expected, own);
      decode_node(node_word, rq[id].scene_b, expected_b, own_b);
      if (word[435:0] === expected) begin
        rq[id].box = own;
      end else if (word[435:0] === expected_b) begin
        rq[id].box = own_b;
      end else begin
        fail($sformatf("root request %0d node %h lane %0d entry %0d: return %h, expected %h (scene %h)",
                       id, node, rq[id].lane, rq[id].entry, word[435:0], expected, rq[id].scene_a));
      end
    end else begin
      state = box_of(rq[id].parent_writer, parent_box);
      if (rq[id].other_order) begin
        other_state = box_of(rq[id].parent_other, other_box);
        if (state > 0) begin
          decode_node(node_word, parent_box, expected, own);
        end
        if (other_state > 0 && !(state > 0 && word[435:0] === expected)) begin
          decode_node(node_word, other_box, expected_b, own_b);
          if (word[435:0] === expected_b) begin
            rq[id].box = own_b;
            rq[id].box_writer = rq[id].parent_other;
            rq[id].ok = 1'b1;
            rq[id].resolved = 1'b1;
            return;
          end
        end
        if (state == 0 || (other_state == 0 && word[435:0] !== expected)) begin
          deferred.push_back(id);
          return;
        end
      end
      if (state == 0) begin
        deferred.push_back(id);
        return;
      end
      if (state < 0) begin
        fail($sformatf("request %0d decodes against an undefined parent box", id));
      end
      decode_node(node_word, parent_box, expected, own);
      rq[id].box_writer = rq[id].parent_writer;
      if (word[435:0] !== expected) begin
        fail($sformatf("request %0d node %h lane %0d bank %0d entry %0d parent %0d: return %h, expected %h (parent box %h from request %0d)",
                       id, node, rq[id].lane, bank, rq[id].entry, rq[id].parent, word[435:0], expected,
                       parent_box, rq[id].parent_writer));
      end
      rq[id].box = own;
    end
    rq[id].ok = 1'b1;
    rq[id].resolved = 1'b1;
  endtask

  task automatic retry_deferred();
    int pending [$];
    logic [107:0] unused;
    pending = deferred;
    deferred.delete();
    foreach (pending[k]) begin
      if (box_of(rq[pending[k]].parent_writer, unused) == 0
          && !(rq[pending[k]].other_order && box_of(rq[pending[k]].parent_other, unused) != 0)) begin
        deferred.push_back(pending[k]);
      end else begin
        resolve(pending[k]);
        if (rq[pending[k]].resolved) begin
          context_returned(pending[k]);
        end
      end
    end
  endtask

  function automatic bit conflicting(input int a, input int b);
    return rq[a].bank == rq[b].bank
           && (rq[a].entry == rq[b].entry || (!rq[a].root && rq[a].parent == rq[b].entry)
               || (!rq[b].root && rq[b].parent == rq[a].entry));
  endfunction

  task automatic check_conflict_order(input int id);
    int bank;
    int other;
    bank = int'(rq[id].bank);
    for (int e = 0; e < 32; e++) begin
      foreach (inflight[bank][e][k]) begin
        other = inflight[bank][e][k];
        if (other != id && rq[other].accept_edge < rq[id].accept_edge && conflicting(id, other)) begin
          fail($sformatf("bank %0d: request %0d (entry %0d, parent %0d, root %0d, accepted %0d) returned before the earlier conflicting request %0d (entry %0d, parent %0d, root %0d, accepted %0d)",
                         bank, id, rq[id].entry, rq[id].parent, rq[id].root, rq[id].accept_edge, other,
                         rq[other].entry, rq[other].parent, rq[other].root, rq[other].accept_edge));
        end
      end
    end
  endtask

  task automatic check_return(input int lane, input logic [447:0] word);
    int     bank;
    int     entry;
    int     position;
    int     id;
    longint node;
    int     latency;

    bank = int'(word[439:438]);
    entry = int'(word[444:440]);
    position = -1;
    foreach (inflight[bank][entry][k]) begin
      if (position < 0 && int'(rq[inflight[bank][entry][k]].lane) == lane) begin
        position = k;
      end
    end
    if (position < 0) begin
      fail($sformatf("return on port %0d for bank %0d entry %0d with no such request in flight: %h",
                     lane, bank, entry, word));
    end
    id = inflight[bank][entry][position];
    if (trace) begin
      $display("%0d return %0d lane %0d bank %0d entry %0d hit %0d error %0d first seen %0d", cycle + 1, id, lane, bank,
               entry, word[437], word[436], ret_first_seen[lane]);
    end
    for (int k = 0; k < position; k++) begin
      if (rq[inflight[bank][entry][k]].accept_edge != rq[id].accept_edge) begin
        fail($sformatf("bank %0d entry %0d: request %0d returned before the earlier request %0d",
                       bank, entry, id, inflight[bank][entry][k]));
      end
    end
    if (conflict_checks) begin
      check_conflict_order(id);
    end
    inflight[bank][entry].delete(position);
    if (word[447:445] !== rq[id].tag) begin
      fail($sformatf("port %0d bank %0d entry %0d: tag %0d, expected %0d (request %0d)", lane, bank, entry,
                     word[447:445], rq[id].tag, id));
    end

    node = longint'(rq[id].node);
    rq[id].word = word;
    rq[id].returned = 1'b1;
    rq[id].return_edge = cycle + 1;
    rq[id].seen_edge = ret_first_seen[lane];
    rq[id].hit = word[437];
    outstanding--;
    lane_open[lane]--;
    node_waiting[node]--;
    returns_per_bank[bank]++;
    lane_returns[lane]++;
    if (word[437]) begin
      hit_returns[bank]++;
      if (!fill_ok_edge.exists(node) || fill_ok_edge[node] <= inval_edge) begin
        fail($sformatf("request %0d: hit on node %h, which has no good fill since the last invalidation", id, node));
      end
    end else if (!word[436]) begin
      miss_returns[bank]++;
      if (rq[id].must_hit) begin
        fail($sformatf("request %0d: node %h missed where every lookup must hit", id, node));
      end
    end

    if (word[437] && !word[436] && isolated_hit(id)) begin
      latency = int'(rq[id].seen_edge - rq[id].accept_edge);
      isolated_hits++;
      if (latency > max_hit_latency) begin
        max_hit_latency = latency;
      end
      if (latency > 14) begin
        fail($sformatf("hit latency %0d of request %0d exceeds 14 cycles", latency, id));
      end
    end

    resolve(id);
    if (rq[id].resolved) begin
      context_returned(id);
      retry_deferred();
    end
  endtask

  // CONTEXT WALKS

  task automatic context_add(input int lane, input int bank, input int entry, input int planned);
    int c;
    c = context_count;
    context_count++;
    ctx_lane[c] = lane;
    ctx_bank[c] = bank;
    ctx_entry[c] = entry;
    ctx_active[c] = 1'b1;
    ctx_busy[c] = 1'b0;
    ctx_at_root[c] = 1'b1;
    ctx_end_walk[c] = 1'b0;
    ctx_node[c] = hot_root[bank];
    ctx_plan[c] = planned;
    ctx_path[c] = entry * planned;
    ctx_depth[c] = 0;
    ctx_walks[c] = 0;
  endtask

  task automatic contexts_clear();
    context_count = 0;
  endtask

  function automatic bit contexts_planning();
    for (int c = 0; c < context_count; c++) begin
      if (ctx_plan[c] > 0) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  task automatic context_restart(input int c);
    int bank;
    bank = ctx_bank[c];
    ctx_at_root[c] = 1'b1;
    ctx_end_walk[c] = 1'b0;
    ctx_depth[c] = 0;
    ctx_walks[c]++;
    if (ctx_plan[c] > 0) begin
      ctx_plan[c]--;
      ctx_path[c]++;
    end
    ctx_node[c] = hot_root[bank];
    if (walk_mode == WALK_MIXED && ctx_plan[c] == 0) begin
      if (chance(fresh_pct)) begin
        ctx_node[c] = node_in(bank, 512 + int'($urandom_range(1 << 20, 0)));
        ctx_end_walk[c] = 1'b1;
      end else if (chance(cold_pct)) begin
        ctx_node[c] = cold_root[bank];
      end
    end
  endtask

  task automatic context_returned(input int id);
    int           c;
    logic [447:0] word;
    int           inner [$];
    int           digit;
    int           choice;
    c = int'(rq[id].context_id);
    if (rq[id].context_id == 16'hFFFF || c >= context_count) begin
      return;
    end
    ctx_busy[c] = 1'b0;
    word = rq[id].word;
    if (!rq[id].ok || ctx_end_walk[c]) begin
      context_restart(c);
      return;
    end
    for (int i = 0; i < 4; i++) begin
      if (word[396 + 2 * i +: 2] == 2'd2) begin
        inner.push_back(i);
      end
    end
    if (inner.size() == 0) begin
      context_restart(c);
      return;
    end
    if (ctx_plan[c] > 0) begin
      digit = (ctx_path[c] >> (2 * ctx_depth[c])) & 3;
      choice = -1;
      foreach (inner[k]) begin
        if (inner[k] == digit) begin
          choice = digit;
        end
      end
      if (choice < 0) begin
        choice = inner[0];
      end
    end else begin
      choice = inner[pick_index(inner.size())];
    end
    ctx_depth[c]++;
    ctx_at_root[c] = 1'b0;
    ctx_node[c] = longint'({word[435:404], rq[id].bank}) + 4 * choice;
  endtask

  // Next request of a context, if one of this lane's contexts is free.
  function automatic bit context_offer(input int lane, output pend_t request);
    int c;
    request = '0;
    for (int k = 0; k < context_count; k++) begin
      c = (ctx_rr[lane] + k) % context_count;
      if (ctx_lane[c] == lane && ctx_active[c] && !ctx_busy[c]) begin
        ctx_rr[lane] = (c + 1) % context_count;
        ctx_busy[c] = 1'b1;
        request.node = 34'(ctx_node[c]);
        request.entry = 5'(ctx_entry[c]);
        request.parent = 5'(ctx_entry[c]);
        request.root = ctx_at_root[c];
        request.context_id = 16'(c);
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // DIRECTED REQUESTS

  task automatic send(input int lane, input longint node, input int entry, input int parent = 0,
                      input bit root = 1'b1, input bit must_hit = 1'b0, input bit strict_error = 1'b0);
    pend_t request;
    request.node = 34'(node);
    request.entry = 5'(entry);
    request.parent = 5'(parent);
    request.root = root;
    request.must_hit = must_hit;
    request.strict_error = strict_error;
    request.context_id = 16'hFFFF;
    lane_q[lane].push_back(request);
  endtask

  function automatic bit all_quiet();
    if (outstanding != 0 || deferred.size() != 0) begin
      return 1'b0;
    end
    for (int l = 0; l < 4; l++) begin
      if (lane_q[l].size() != 0 || lane_presenting[l]) begin
        return 1'b0;
      end
    end
    for (int c = 0; c < context_count; c++) begin
      if (ctx_busy[c]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic drain(input int timeout = 20000);
    int waited;
    waited = 0;
    while (!all_quiet()) begin
      @(negedge clk);
      waited++;
      if (waited > timeout) begin
        fail($sformatf("drain: %0d requests still in flight, %0d deferred, %0d L2 reads open",
                       outstanding, deferred.size(), reads.size()));
      end
    end
  endtask

  task automatic stop_contexts();
    for (int c = 0; c < context_count; c++) begin
      ctx_active[c] = 1'b0;
    end
  endtask

  // CORE RESET OF THE SCOREBOARD

  task automatic flush_core();
    for (int l = 0; l < 4; l++) begin
      lane_q[l].delete();
      lane_presenting[l] = 1'b0;
      lane_committed[l] = 1'b0;
      ret_pending[l] = 1'b0;
    end
    for (int b = 0; b < 4; b++) begin
      for (int e = 0; e < 32; e++) begin
        foreach (inflight[b][e][k]) begin
          rq[inflight[b][e][k]].dropped = 1'b1;
        end
        inflight[b][e].delete();
        last_writer[b][e] = -1;
      end
    end
    deferred.delete();
    outstanding = 0;
    for (int l = 0; l < 4; l++) begin
      lane_open[l] = 0;
    end
    node_waiting.delete();
    reads.delete();
    r_presenting = 1'b0;
    r_committed = 1'b0;
    for (int c = 0; c < context_count; c++) begin
      ctx_busy[c] = 1'b0;
      ctx_at_root[c] = 1'b1;
      ctx_end_walk[c] = 1'b0;
      ctx_node[c] = hot_root[ctx_bank[c]];
      ctx_depth[c] = 0;
    end
    inval_edge = cycle;
  endtask

  // L2 READ ADDRESS

  task automatic accept_read();
    read_t  read;
    longint node;
    if (m_axi_araddr[5:0] != 6'd0 || m_axi_arlen != 8'd1 || m_axi_arsize != 3'd5 || m_axi_arburst != 2'd1) begin
      fail($sformatf("AR fields: addr %h len %0d size %0d burst %0d", m_axi_araddr, m_axi_arlen, m_axi_arsize,
                     m_axi_arburst));
    end
    node = longint'(m_axi_araddr[39:6]);
    foreach (reads[k]) begin
      if (reads[k].id == m_axi_arid) begin
        fail($sformatf("ARID %0d reused while its read is outstanding", m_axi_arid));
      end
      if (longint'(reads[k].node) == node) begin
        fail($sformatf("second read of node %h while one is outstanding", node));
      end
    end
    if (!node_waiting.exists(node) || node_waiting[node] <= 0) begin
      fail($sformatf("read of node %h that no request in flight asks for", node));
    end
    read = '0;
    read.id = m_axi_arid;
    read.node = 34'(node);
    read.ar_edge = cycle + 1;
    read.ready_edge = cycle + 1 + l2_latency_min + int'($urandom_range(l2_latency_spread, 0));
    if (slow_node.exists(node)) begin
      read.ready_edge = cycle + 1 + slow_node[node];
    end
    if (error_second.exists(node) && error_second[node] > 0) begin
      error_second[node]--;
      read.error_beats = 2'b10;
    end else if (error_next.exists(node) && error_next[node] > 0) begin
      error_next[node]--;
      read.error_beats = 2'(1 + $urandom_range(2, 0));
    end else if (chance(error_pct)) begin
      read.error_beats = 2'(1 + $urandom_range(2, 0));
    end
    read.error_code = chance(50) ? 2'b10 : 2'b11;
    reads.push_back(read);
    if (trace) begin
      $display("%0d read id %0d node %h error beats %b", cycle + 1, read.id, node, read.error_beats);
    end
    if (reads_of_node.exists(node)) begin
      reads_of_node[node]++;
    end else begin
      reads_of_node[node] = 1;
    end
    reads_per_bank[node[1:0]]++;
    ar_count++;
  endtask

  // L2 READ DATA

  task automatic choose_beat();
    int           candidates [$];
    logic [383:0] word;
    read_t        read;
    r_presenting = 1'b0;
    foreach (reads[k]) begin
      if (reads[k].ready_edge <= cycle) begin
        candidates.push_back(k);
      end
    end
    if (candidates.size() == 0 || chance(r_stall_pct)) begin
      m_axi_rvalid = 1'b0;
      m_axi_rdata = {8{$urandom()}};
      m_axi_rid = 4'($urandom());
      m_axi_rresp = 2'($urandom());
      m_axi_rlast = 1'($urandom());
      return;
    end
    r_index = candidates[pick_index(candidates.size())];
    read = reads[r_index];
    word = l2_node(longint'(read.node));
    r_presenting = 1'b1;
    m_axi_rvalid = 1'b1;
    m_axi_rid = read.id;
    m_axi_rlast = read.beat;
    m_axi_rresp = read.error_beats[read.beat] ? read.error_code : 2'b00;
    m_axi_rdata = read.beat ? {{4{$urandom()}}, word[383:256]} : word[255:0];
  endtask

  task automatic beat_taken();
    read_t  read;
    longint node;
    int     bank;
    read = reads[r_index];
    node = longint'(read.node);
    bank = int'(read.node[1:0]);
    beat_history[bank].push_back(cycle + 1);
    if (beat_history[bank].size() > 32) begin
      void'(beat_history[bank].pop_front());
    end
    if (!read.beat) begin
      reads[r_index].beat = 1'b1;
      reads[r_index].ready_edge = cycle + 1 + ((chance(30)) ? int'($urandom_range(6, 1)) : 0);
      return;
    end
    reads.delete(r_index);
    if (trace) begin
      $display("%0d read done id %0d node %h", cycle + 1, read.id, node);
    end
    if (read.error_beats != 2'b00) begin
      error_edge[node] = cycle + 1;
      error_ar_edge[node] = read.ar_edge;
      error_reads_per_bank[bank]++;
    end else begin
      fill_ok_edge[node] = cycle + 1;
    end
  endtask

  // CORE CYCLE

  always begin
    @(negedge clk);
    if (random_start) begin
      for (int l = 0; l < 4; l++) begin
        req_valid[l] = 1'($urandom());
        req_data[l] = {$urandom(), $urandom()};
        req_data[l][38] = 1'b0;
        req_data[l][43] = 1'b0;
        ret_ready[l] = 1'($urandom());
      end
      m_axi_arready = 1'($urandom());
      m_axi_rvalid = 1'b0;
      m_axi_rdata = {8{$urandom()}};
      m_axi_rid = 4'($urandom());
      m_axi_rresp = 2'($urandom());
      m_axi_rlast = 1'($urandom());
    end else begin
      core_cycle();
    end
  end

  task automatic core_cycle();
    pend_t      request;
    logic [3:0] stalled_banks;

    // reset window
    if (!rst_n && !core_in_reset) begin
      core_in_reset = 1'b1;
      reset_fall_edge = cycle;
      reset_flushed = 1'b0;
    end
    if (rst_n && core_in_reset) begin
      core_in_reset = 1'b0;
    end
    if (core_in_reset && !reset_flushed && cycle >= reset_fall_edge + GRACE) begin
      flush_core();
      reset_flushed = 1'b1;
    end
    if (!rst_n) begin
      reads.delete();
      r_presenting = 1'b0;
      r_committed = 1'b0;
    end

    // return ports
    for (int l = 0; l < 4; l++) begin
      ret_ready[l] = !ret_hold[l] && !core_outputs_ignored && !chance(ret_random_pct)
                     && (ret_period[l] <= 1 || cycle % ret_period[l] == 0);
      if (!ret_ready[l]) begin
        ret_last_low[l] = cycle + 1;
      end
    end
    #0.02;
    stalled_banks = '0;
    for (int l = 0; l < 4; l++) begin
      if (ret_valid[l] === 1'b1 && !ret_ready[l]) begin
        stalled_banks[ret_data[l][439:438]] = 1'b1;
      end
    end
    for (int b = 0; b < 4; b++) begin
      bank_stall_cycles[b] += longint'(stalled_banks[b]);
    end
    for (int l = 0; l < 4; l++) begin
      if (bench_checks && core_in_reset && reset_flushed && ret_valid[l]) begin
        fail($sformatf("ret%0d_valid high during core reset", l));
      end
      if (ret_pending[l] && bench_checks && !core_in_reset && !core_outputs_ignored
          && (ret_valid[l] !== 1'b1 || ret_data[l] !== ret_held[l])) begin
        fail($sformatf("port %0d withdrew or changed a return word that was not taken", l));
      end
      ret_held[l] = ret_data[l];
      if (ret_valid[l] && !ret_pending[l]) begin
        ret_first_seen[l] = cycle;
      end
      if (ret_valid[l] && !ret_ready[l]) begin
        port_stall_cycles[l]++;
      end
      ret_pending[l] = ret_valid[l] && !ret_ready[l];
      if (bench_checks && ret_valid[l] && ret_ready[l] && !(core_in_reset && reset_flushed)) begin
        check_return(l, ret_data[l]);
      end
    end

    // request ports
    for (int l = 0; l < 4; l++) begin
      if (lane_committed[l]) begin
        lane_presenting[l] = 1'b0;
        lane_committed[l] = 1'b0;
      end
      if (withdraw_requests && lane_presenting[l]) begin
        lane_presenting[l] = 1'b0;
        if (lane_head[l].context_id != 16'hFFFF) begin
          ctx_busy[lane_head[l].context_id] = 1'b0;
        end
      end
      if (!lane_presenting[l] && !core_in_reset && !withdraw_requests) begin
        if (lane_q[l].size() > 0) begin
          lane_head[l] = lane_q[l].pop_front();
          lane_presenting[l] = 1'b1;
        end else if ((cycle - lane_last_offer[l]) >= lane_period && context_offer(l, request)) begin
          lane_head[l] = request;
          lane_presenting[l] = 1'b1;
        end
        if (lane_presenting[l]) begin
          lane_last_offer[l] = cycle;
        end
      end
      req_valid[l] = lane_presenting[l];
      req_data[l] = lane_presenting[l]
                    ? {lane_tag[l], lane_head[l].root, lane_head[l].entry, lane_head[l].parent, lane_head[l].node}
                    : {$urandom(), $urandom()};
    end

    // L2 ports
    if (!rst_n) begin
      m_axi_arready = 1'b0;
      m_axi_rvalid = 1'b0;
    end else begin
      m_axi_arready = !chance(ar_stall_pct);
      if (!r_presenting || r_committed) begin
        r_committed = 1'b0;
        choose_beat();
      end
    end
    #0.02;

    for (int l = 0; l < 4; l++) begin
      if (bench_checks && core_in_reset && reset_flushed && req_ready[l]) begin
        fail($sformatf("req%0d_ready high during core reset", l));
      end
      if (req_valid[l] && req_ready[l]) begin
        accept_request(l);
        lane_committed[l] = 1'b1;
      end
    end
    if (bench_checks && core_in_reset && reset_flushed && m_axi_arvalid) begin
      fail("m_axi_arvalid high during core reset");
    end
    if (rst_n && bench_checks) begin
      if (ar_pending && !core_in_reset && (m_axi_arvalid !== 1'b1 || {m_axi_araddr, m_axi_arid} !== ar_held)) begin
        fail("m_axi_arvalid withdrawn or the address changed before arready");
      end
      ar_pending = m_axi_arvalid && !m_axi_arready;
      ar_held = {m_axi_araddr, m_axi_arid};
      if (m_axi_arvalid && m_axi_arready) begin
        accept_read();
      end
    end else begin
      ar_pending = 1'b0;
    end
    if (rst_n && bench_checks) begin
      if (r_presenting && m_axi_rready) begin
        r_committed = 1'b1;
        beat_taken();
      end
    end
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // FABRIC AND TAP MONITORS

  bit         tap_checks = 1'b0;
  tap_state_t tap_state = TAP_RESET;
  bit         tap_skip = 1'b1;

  always @(negedge hclk) begin
    if (bench_checks && !random_start
        && ((ahb_hreadyout !== 1'b1 && !(ahb_waits && ahb_hreadyout === 1'b0)) || ahb_hresp !== 1'b0)) begin
      fail($sformatf("AHB hreadyout %b hresp %b", ahb_hreadyout, ahb_hresp));
    end
  end

  always @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tap_state <= TAP_RESET;
      tap_skip <= 1'b1;
    end else begin
      if (tap_checks && !random_start && !tap_skip && tap_state != TAP_SHIFT_DR && tap_state != TAP_SHIFT_IR
          && tdo !== 1'b0) begin
        fail($sformatf("tdo %b outside a shift state (%s)", tdo, tap_state.name()));
      end
      tap_state <= tap_next(tap_state, tms);
      tap_skip <= 1'b0;
    end
  end

  `include "bnc_tb_tests.svh"

endmodule
