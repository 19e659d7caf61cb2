// Request slots, one per entry, with the issue arbiter and the fill acknowledge tokens.
module bnc_slots
  import bnc_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_enable,
  input  logic                req_valid,
  input  logic [REQ_BITS-1:0] req_data,
  input  logic                rpl_valid,
  input  logic [REQ_BITS-1:0] rpl_data,
  input  logic                rpl_error,
  input  logic                rpl_bounce,
  input  logic                slot_freed,
  input  logic                done_valid,
  input  logic [3:0]          done_slot,
  input  logic                release_valid,    // a result enters the output queue (edge 9)
  input  logic [4:0]          release_entry,
  input  logic                fill_skip,        // a fill beat takes the tag macros at the next edge
  input  logic                node_credit,
  input  logic                miss_credit,
  output logic                issue_valid,
  output logic                issue_lookup,
  output logic                issue_error,
  output logic                issue_ack,
  output logic [5:0]          issue_set,        // tag macro address of a lookup
  output logic [3:0]          issue_slot,       // table slot of an ack token
  output logic [REQ_BITS-1:0] issued_request,   // request in the issue register
  output logic                issued_first,
  output logic                tag_access_next,  // a lookup may issue at the edge after next
  output logic                busy
);

  typedef enum logic [2:0] {
    IDLE,
    WAIT,
    REPLAY,
    BOUNCED,
    ISSUED
  } slot_state_t;

  // Bits strictly below each position are ORed in log depth.
  function automatic logic [ENTRIES-1:0] lower_any(input logic [ENTRIES-1:0] x);
    logic [ENTRIES-1:0] p;
    p = x << 1;
    for (int s = 1; s < ENTRIES; s = s * 2) begin
      p = p | (p << s);
    end
    return p;
  endfunction

  function automatic logic [ENTRIES-1:0] first_one(input logic [ENTRIES-1:0] x);
    return x & ~lower_any(x);
  endfunction

  logic [4:0] req_entry;
  logic [4:0] rpl_entry;

  assign req_entry = req_data[REQ_ENTRY_LSB +: 5];
  assign rpl_entry = rpl_data[REQ_ENTRY_LSB +: 5];

  logic [ENTRIES-1:0] write_req;
  logic [ENTRIES-1:0] write_rpl;
  logic [ENTRIES-1:0] release_slot;
  logic [ENTRIES-1:0] grant;

  logic [ENTRIES-1:0] is_idle;
  logic [ENTRIES-1:0] is_wait;
  logic [ENTRIES-1:0] is_replay;
  logic [ENTRIES-1:0] is_bounced;
  logic [ENTRIES-1:0] is_issued;

  logic [ENTRIES-1:0] pending_next;
  logic [ENTRIES-1:0] blocked;
  logic [ENTRIES-1:0] first;
  logic [ENTRIES-1:0] error;

  logic [ENTRIES-1:0][REQ_BITS-1:0] request;
  logic [ENTRIES-1:0][5:0]          slot_set;

  // PENDING ENTRIES
  // An entry is pending from its request's arrival until its result is written at edge 9,
  // which is exactly the time its slot is not idle.
  for (genvar e = 0; e < ENTRIES; e++) begin : g_decode
    assign write_req[e]    = req_valid && req_entry == 5'(e);
    assign write_rpl[e]    = rpl_valid && rpl_entry == 5'(e);
    assign release_slot[e] = release_valid && release_entry == 5'(e);
  end

  assign pending_next = (~is_idle & ~release_slot) | write_req;

  // SLOTS
  for (genvar e = 0; e < ENTRIES; e++) begin : g_slot
    slot_state_t state;
    slot_state_t state_next;

    always_comb begin
      state_next = state;
      if (state == IDLE) begin
        if (write_req[e]) begin
          state_next = WAIT;
        end
      end else if (state == WAIT || state == REPLAY) begin
        if (grant[e]) begin
          state_next = ISSUED;
        end
      end else if (state == BOUNCED) begin
        if (slot_freed) begin
          state_next = WAIT;
        end
      end else begin
        // Issued
        if (write_rpl[e]) begin
          if (rpl_error || !rpl_bounce) begin
            state_next = REPLAY;
          end else if (slot_freed) begin
            // A table slot freed in the same cycle may be the one the bounce lacked.
            state_next = WAIT;
          end else begin
            state_next = BOUNCED;
          end
        end else if (release_slot[e]) begin
          state_next = IDLE;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        state <= IDLE;
      end else begin
        state <= state_next;
      end
    end

    assign is_idle[e]    = state == IDLE;
    assign is_wait[e]    = state == WAIT;
    assign is_replay[e]  = state == REPLAY;
    assign is_bounced[e] = state == BOUNCED;
    assign is_issued[e]  = state == ISSUED;

    // Request word, written by a new request or by a replay
    logic                slot_clk;
    logic                slot_write;
    logic [REQ_BITS-1:0] slot_request;

    assign slot_write = write_req[e] | write_rpl[e];

    bnc_icg u_gate (
      .clk         (clk),
      .enable      (slot_write),
      .test_enable (test_enable),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_request <= write_rpl[e] ? rpl_data : req_data;
    end

    assign request[e]  = slot_request;
    assign slot_set[e] = slot_request[7:2];

    // Lookup flags
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        first[e] <= 1'b0;
        error[e] <= 1'b0;
      end else if (write_req[e]) begin
        first[e] <= 1'b1;
        error[e] <= 1'b0;
      end else if (write_rpl[e]) begin
        first[e] <= 1'b0;
        error[e] <= rpl_error;
      end
    end

    // Parent check
    // The pending bit of the parent is kept in a flop beside each slot, computed from the next
    // state of both, so the arbiter reads one bit instead of a multiplexer.
    logic [REQ_BITS-1:0] request_next;
    logic [4:0]          parent_next;
    logic                root_next;
    logic                parent_pending;

    assign request_next = write_req[e] ? req_data : (write_rpl[e] ? rpl_data : request[e]);
    assign parent_next  = request_next[REQ_PARENT_LSB +: 5];
    assign root_next    = request_next[REQ_ROOT_BIT];

    always_comb begin
      parent_pending = 1'b0;
      for (int p = 0; p < ENTRIES; p++) begin
        parent_pending = parent_pending | (parent_next == 5'(p) && pending_next[p]);
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        blocked[e] <= 1'b0;
      end else begin
        blocked[e] <= !root_next && parent_next != 5'(e) && parent_pending;
      end
    end
  end

  // ACK TOKENS
  logic [SLOTS-1:0] ack_pending;
  logic [SLOTS-1:0] ack_first;

  always_comb begin
    logic [SLOTS-1:0] lower;
    lower = ack_pending << 1;
    for (int s = 1; s < SLOTS; s = s * 2) begin
      lower = lower | (lower << s);
    end
    ack_first = ack_pending & ~lower;
  end

  always_comb begin
    issue_slot = '0;
    for (int s = 0; s < SLOTS; s++) begin
      if (ack_first[s]) begin
        issue_slot = issue_slot | 4'(s);
      end
    end
  end

  // ARBITER
  // Priority: a fill beat, then replays (error replays first, as they read no macro), then an
  // ack token once no replay is left, then waiting requests in round robin.
  logic [ENTRIES-1:0] wait_ready;
  logic [ENTRIES-1:0] replay_error;
  logic [ENTRIES-1:0] replay_lookup;
  logic               any_replay_error;
  logic               any_replay;
  logic               any_ack;
  logic               any_wait;
  logic               lookup_credit;
  logic               select_replay;
  logic               select_ack;
  logic               select_wait;

  assign wait_ready       = is_wait & ~blocked;
  assign replay_error     = is_replay & error;
  assign replay_lookup    = is_replay & ~error;
  assign any_replay_error = |replay_error;
  assign any_replay       = |is_replay;
  assign any_ack          = |ack_pending;
  assign any_wait         = |wait_ready;
  assign lookup_credit    = node_credit & miss_credit;

  assign select_replay = !fill_skip & any_replay & lookup_credit;
  assign select_ack    = !fill_skip & !any_replay & any_ack & miss_credit;
  assign select_wait   = !fill_skip & !any_replay & !any_ack & any_wait & lookup_credit;

  // Round robin over waiting requests, starting above the last grant.
  logic [ENTRIES-1:0] round_mask;
  logic [ENTRIES-1:0] wait_masked;
  logic               any_masked;
  logic [ENTRIES-1:0] first_masked;
  logic [ENTRIES-1:0] first_ready;
  logic [ENTRIES-1:0] first_replay_error;
  logic [ENTRIES-1:0] first_replay_lookup;
  logic [ENTRIES-1:0] grant_wait;
  logic [ENTRIES-1:0] grant_replay;

  assign wait_masked         = wait_ready & round_mask;
  assign any_masked          = |wait_masked;
  assign first_masked        = first_one(wait_masked);
  assign first_ready         = first_one(wait_ready);
  assign first_replay_error  = first_one(replay_error);
  assign first_replay_lookup = first_one(replay_lookup);
  assign grant_wait          = any_masked ? first_masked : first_ready;
  assign grant_replay        = any_replay_error ? first_replay_error : first_replay_lookup;
  assign grant               = ({ENTRIES{select_replay}} & grant_replay) | ({ENTRIES{select_wait}} & grant_wait);

  // TAG ADDRESS
  // The set of each candidate is selected in parallel and the choice between them comes last,
  // because this path ends at the macro address pins. When nothing issues the address is unused.
  logic [5:0] set_masked;
  logic [5:0] set_ready;
  logic [5:0] set_replay;

  always_comb begin
    set_masked = '0;
    set_ready  = '0;
    set_replay = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      set_masked = set_masked | ({6{first_masked[e]}} & slot_set[e]);
      set_ready  = set_ready | ({6{first_ready[e]}} & slot_set[e]);
      set_replay = set_replay | ({6{first_replay_lookup[e]}} & slot_set[e]);
    end
  end

  assign issue_set = any_replay ? set_replay : (any_masked ? set_masked : set_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      round_mask <= '0;
    end else if (select_wait) begin
      round_mask <= lower_any(grant_wait);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_pending <= '0;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        if (done_valid && done_slot == 4'(s)) begin
          ack_pending[s] <= 1'b1;
        end else if (select_ack && ack_first[s]) begin
          ack_pending[s] <= 1'b0;
        end
      end
    end
  end

  // ISSUE
  assign issue_valid  = select_replay | select_ack | select_wait;
  assign issue_error  = select_replay & any_replay_error;
  assign issue_lookup = (select_replay & !any_replay_error) | select_wait;
  assign issue_ack    = select_ack;

  // ISSUE REGISTER
  // Only the grant is registered. The granted slot holds its request unchanged while it is
  // issued, so the request is read from the slot in the compare cycle, beside the tag read.
  logic [ENTRIES-1:0] issued_grant;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issued_grant <= '0;
    end else begin
      issued_grant <= grant;
    end
  end

  always_comb begin
    issued_request = '0;
    issued_first   = 1'b0;
    for (int e = 0; e < ENTRIES; e++) begin
      issued_request = issued_request | ({REQ_BITS{issued_grant[e]}} & request[e]);
      issued_first   = issued_first | (issued_grant[e] & first[e]);
    end
  end

  // ACTIVITY
  assign tag_access_next = (|is_wait) | (|replay_lookup) | req_valid
                         | (rpl_valid & !rpl_error & (!rpl_bounce | slot_freed))
                         | (slot_freed & (|is_bounced));

  assign busy = (|(~is_idle)) | any_ack;

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      request_into_idle: assert (!(req_valid && (req_entry >= 5'(ENTRIES) || (write_req & ~is_idle) != '0)));
      replay_into_issued: assert (!(rpl_valid && (rpl_entry >= 5'(ENTRIES) || (write_rpl & ~is_issued) != '0)));
      release_of_issued: assert ((release_slot & ~is_issued) == '0);
      one_grant: assert ((grant & (grant - 1'b1)) == '0);
      grant_with_credit: assert (!(issue_valid && !miss_credit));
    end
  end

endmodule
