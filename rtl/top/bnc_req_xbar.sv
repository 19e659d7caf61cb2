// Request crossbar from the lane registers to the banks, with in-flight and parent tracking.
module bnc_req_xbar
  import bnc_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   scan_en,
  input  logic                                   cg_override,
  input  logic [LANES-1:0]                       head_valid,
  input  logic [LANES-1:0][REQ_BITS-1:0]         head_data,
  output logic [LANES-1:0]                       pop,
  input  logic [LANES-1:0]                       push,
  input  logic [LANES-1:0]                       skid_valid,
  input  logic [LANES-1:0][1:0]                  skid_bank,
  input  logic [LANES-1:0][4:0]                  skid_entry,
  input  logic [LANES-1:0][4:0]                  skid_parent,
  input  logic [LANES-1:0]                       skid_root,
  input  logic [LANES-1:0][BANKS-1:0]            bank_pending,
  input  logic                                   cfg_wake,     // a configuration action is pending
  input  logic [BANKS-1:0]                       bank_active,  // the miss table holds a slot of the bank
  output logic [BANKS-1:0]                       req_valid,
  output logic [BANKS-1:0][REQ_BITS-1:0]         req_data,
  output logic [BANKS-1:0][1:0]                  req_lane,
  output logic [BANKS-1:0]                       wake,
  input  logic [BANKS-1:0]                       ret_take,
  input  logic [BANKS-1:0][4:0]                  ret_entry,    // entry of each bank's head result
  input  logic [LANES-1:0]                       port_valid,   // a return port holds a word
  input  logic [LANES-1:0]                       port_done,    // a return port hands over its word
  input  logic [LANES-1:0][1:0]                  port_bank,
  input  logic [LANES-1:0][4:0]                  port_entry,
  output logic                                   inflight_any
);

  localparam int ENTRY_BITS = $clog2(ENTRIES);

  logic [BANKS-1:0]                              req_valid_q;
  logic [BANKS-1:0]                              wake_other_q;
  logic [BANKS-1:0]                              wake_held_q;

  // per-bank state, registered inside g_bank
  logic [BANKS-1:0][ENTRIES-1:0]                 inflight;
  logic [BANKS-1:0][ENTRIES-1:0][ENTRY_BITS-1:0] parent;
  logic [BANKS-1:0][ENTRIES-1:0]                 nonroot;
  logic [BANKS-1:0][LANES-1:0]                   first_lane;

  // LANE HEADS
  // A head is blocked while its entry is in flight, or while an in-flight non-root request of its
  // bank decodes against that entry. A child whose parent entry is in flight is forwarded, and the
  // bank holds it until the box has been written.
  logic [LANES-1:0][1:0] head_bank;
  logic [LANES-1:0][4:0] head_entry;
  logic [LANES-1:0][4:0] head_parent;
  logic [LANES-1:0]      head_root;
  logic [LANES-1:0]      head_inflight;
  logic [LANES-1:0]      head_referenced;
  logic [LANES-1:0]      head_blocked;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      head_bank[l]       = head_data[l][REQ_NODE_LSB +: 2];
      head_entry[l]      = head_data[l][REQ_ENTRY_LSB +: 5];
      head_parent[l]     = head_data[l][REQ_PARENT_LSB +: 5];
      head_root[l]       = head_data[l][REQ_ROOT_BIT];
      head_inflight[l]   = 1'b0;
      head_referenced[l] = 1'b0;
      for (int y = 0; y < ENTRIES; y++) begin
        if (head_entry[l] == 5'(y) && inflight[head_bank[l]][y]) begin
          head_inflight[l] = 1'b1;
        end
        if (inflight[head_bank[l]][y] && nonroot[head_bank[l]][y]
            && head_entry[l] == 5'(parent[head_bank[l]][y])) begin
          head_referenced[l] = 1'b1;
        end
      end
      head_blocked[l] = head_inflight[l] | head_referenced[l];
    end
  end

  // ACCEPTANCE ORDER
  // Two requests of one bank conflict when they have the same entry, or when one is non-root and
  // names the other's entry as parent. A head waits while a conflicting request that was accepted at
  // an earlier edge still waits in another lane's head or skid slot. older_q holds, for each pair of
  // register slots in different lanes (slot 0 head, 1 skid), whether the first was accepted at an
  // earlier edge than the second. Slots accepted at one edge are unordered, so two requests that
  // name each other's entries never wait for each other here.
  logic [LANES-1:0]                     keep_head;
  logic [LANES-1:0][1:0]                from_old;
  logic [LANES-1:0][1:0]                from_input;
  logic [LANES-1:0][1:0]                old_slot;
  logic [LANES-1:0][1:0][LANES-1:0][1:0] older_q;
  logic [LANES-1:0][1:0][LANES-1:0][1:0] older_next;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      keep_head[l]     = head_valid[l] & ~pop[l];
      from_old[l][0]   = keep_head[l] | skid_valid[l];
      old_slot[l][0]   = ~keep_head[l];
      from_input[l][0] = ~keep_head[l] & ~skid_valid[l] & push[l];
      from_old[l][1]   = keep_head[l] & skid_valid[l];
      old_slot[l][1]   = 1'b1;
      from_input[l][1] = keep_head[l] & ~skid_valid[l] & push[l];
    end
  end

  always_comb begin
    older_next = '0;
    for (int l = 0; l < LANES; l++) begin
      for (int i = 0; i < 2; i++) begin
        for (int m = 0; m < LANES; m++) begin
          for (int j = 0; j < 2; j++) begin
            if (l != m) begin
              older_next[l][i][m][j] = from_old[l][i]
                                     & (from_input[m][j] | (from_old[m][j] & older_q[l][old_slot[l][i]][m][old_slot[m][j]]));
            end
          end
        end
      end
    end
  end

  logic order_clk;
  logic order_enable;

  assign order_enable = (|head_valid) | (|push);

  bnc_icg u_order_gate (
    .clk         (clk),
    .enable      (order_enable),
    .test_enable (scan_en | cg_override),
    .gated_clk   (order_clk)
  );

  always_ff @(posedge order_clk) begin
    older_q <= older_next;
  end

  logic [LANES-1:0] head_younger;
  logic [LANES-1:0][1:0] slot_conflict;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      head_younger[l] = 1'b0;
      for (int m = 0; m < LANES; m++) begin
        slot_conflict[m] = '0;
        if (m != l) begin
          slot_conflict[m][0] = head_valid[m] && head_bank[m] == head_bank[l]
                              && (head_entry[m] == head_entry[l]
                                  || (!head_root[m] && head_parent[m] == head_entry[l])
                                  || (!head_root[l] && head_entry[m] == head_parent[l]));
          slot_conflict[m][1] = skid_valid[m] && skid_bank[m] == head_bank[l]
                              && (skid_entry[m] == head_entry[l]
                                  || (!skid_root[m] && skid_parent[m] == head_entry[l])
                                  || (!head_root[l] && skid_entry[m] == head_parent[l]));
          if (slot_conflict[m][0] && older_q[m][0][l][0]) begin
            head_younger[l] = 1'b1;
          end
          if (slot_conflict[m][1] && older_q[m][1][l][0]) begin
            head_younger[l] = 1'b1;
          end
        end
      end
    end
  end

  // ROUND ROBIN PER BANK
  logic [BANKS-1:0][LANES-1:0]    candidate;
  logic [BANKS-1:0][LANES-1:0]    grant;
  logic [BANKS-1:0]               grant_any;
  logic [BANKS-1:0][1:0]          grant_lane;
  logic [BANKS-1:0][REQ_BITS-1:0] grant_data;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      for (int l = 0; l < LANES; l++) begin
        candidate[b][l] = head_valid[l] & (head_bank[l] == 2'(b)) & ~head_blocked[l] & ~head_younger[l];
      end
    end
  end

  // first_lane is the one-hot lane with the highest priority
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      for (int l = 0; l < LANES; l++) begin
        logic allowed;
        allowed = 1'b0;
        for (int k = 0; k < LANES; k++) begin
          logic passed;
          passed = 1'b0;
          for (int d = 0; d < LANES - 1; d++) begin
            if (d < (l - k + LANES) % LANES) begin
              passed = passed | candidate[b][(k + d) % LANES];
            end
          end
          allowed = allowed | (first_lane[b][k] & ~passed);
        end
        grant[b][l] = candidate[b][l] & allowed;
      end
      grant_any[b]  = |grant[b];
      grant_lane[b] = {grant[b][3] | grant[b][2], grant[b][3] | grant[b][1]};
    end
  end

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      grant_data[b] = '0;
      for (int l = 0; l < LANES; l++) begin
        grant_data[b] = grant_data[b] | ({REQ_BITS{grant[b][l]}} & head_data[l]);
      end
    end
  end

  // The entry decode of each head is ready before the grant, so the table write enables are one
  // AND-OR level behind it.
  logic [BANKS-1:0][ENTRIES-1:0] grant_entry;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      for (int e = 0; e < ENTRIES; e++) begin
        grant_entry[b][e] = 1'b0;
        for (int l = 0; l < LANES; l++) begin
          grant_entry[b][e] = grant_entry[b][e] | (grant[b][l] & (head_entry[l] == 5'(e)));
        end
      end
    end
  end

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      pop[l] = 1'b0;
      for (int b = 0; b < BANKS; b++) begin
        pop[l] = pop[l] | grant[b][l];
      end
    end
  end

  // CROSSBAR OUTPUT AND WAKE
  // The lane registers already hold a request one cycle before it reaches the bank, so the wake
  // flag is taken from their bank flags directly, and held one cycle longer to cover the request's
  // first cycle in the bank. A wake register fed from the request pins would put the whole distance
  // from the top edge into one input path.
  logic [BANKS-1:0] wake_held;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      wake_held[b] = 1'b0;
      for (int l = 0; l < LANES; l++) begin
        wake_held[b] = wake_held[b] | bank_pending[l][b];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_valid_q  <= '0;
      wake_other_q <= '0;
      wake_held_q  <= '0;
    end else begin
      req_valid_q  <= grant_any;
      wake_other_q <= {BANKS{cfg_wake}} | bank_active;
      wake_held_q  <= wake_held;
    end
  end

  // HANDOVER AT THE RETURN PORTS
  // An entry stays in flight until its word has left the return port, so that a later request
  // for the entry can never be presented on another port ahead of it.
  logic [BANKS-1:0][ENTRIES-1:0] done;
  logic [BANKS-1:0]              port_holds;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      for (int e = 0; e < ENTRIES; e++) begin
        done[b][e] = 1'b0;
        for (int p = 0; p < LANES; p++) begin
          if (port_done[p] && port_bank[p] == 2'(b) && port_entry[p] == 5'(e)) begin
            done[b][e] = 1'b1;
          end
        end
      end
    end
  end

  // The in-flight gate opens for every bank that a held return word names, which is known from flops,
  // so that the late ret_ready reaches only the register's data.
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      port_holds[b] = 1'b0;
      for (int p = 0; p < LANES; p++) begin
        port_holds[b] = port_holds[b] | (port_valid[p] & port_bank[p] == 2'(b));
      end
    end
  end

  // PER-BANK STATE
  // The gates open whenever some lane head names the bank, which is known from flops. The grant
  // itself arrives late and acts only inside the registers; req_data may change without a grant,
  // since the bank reads it only with req_valid.
  logic [BANKS-1:0] targeted;
  logic             test_enable;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      targeted[b] = 1'b0;
      for (int l = 0; l < LANES; l++) begin
        targeted[b] = targeted[b] | (head_valid[l] & (head_bank[l] == 2'(b)));
      end
    end
  end

  assign test_enable = scan_en | cg_override;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic                               write_clk;
    logic                               flight_clk;
    logic                               write_enable;
    logic                               flight_enable;
    logic [ENTRIES-1:0]                 inflight_q;
    logic [ENTRIES-1:0][ENTRY_BITS-1:0] parent_q;
    logic [ENTRIES-1:0]                 nonroot_q;
    logic [LANES-1:0]                   first_lane_q;
    logic [REQ_BITS-1:0]                req_data_q;
    logic [1:0]                         req_lane_q;

    assign write_enable  = targeted[b] | ~rst_n;
    assign flight_enable = targeted[b] | port_holds[b] | ~rst_n;

    bnc_icg u_write_gate (
      .clk         (clk),
      .enable      (write_enable),
      .test_enable (test_enable),
      .gated_clk   (write_clk)
    );

    bnc_icg u_flight_gate (
      .clk         (clk),
      .enable      (flight_enable),
      .test_enable (test_enable),
      .gated_clk   (flight_clk)
    );

    // the lane after the granted one comes first next time
    always_ff @(posedge write_clk) begin
      if (!rst_n) begin
        first_lane_q <= LANES'(1);
      end else if (grant_any[b]) begin
        first_lane_q <= {grant[b][LANES-2:0], grant[b][LANES-1]};
      end
    end

    // request register and lane, parent and root of the forwarded entry
    always_ff @(posedge write_clk) begin
      req_data_q <= grant_data[b];
      req_lane_q <= grant_lane[b];
      for (int e = 0; e < ENTRIES; e++) begin
        if (grant_entry[b][e]) begin
          parent_q[e]  <= grant_data[b][REQ_PARENT_LSB +: ENTRY_BITS];
          nonroot_q[e] <= ~grant_data[b][REQ_ROOT_BIT];
        end
      end
    end

    always_ff @(posedge flight_clk) begin
      if (!rst_n) begin
        inflight_q <= '0;
      end else begin
        for (int e = 0; e < ENTRIES; e++) begin
          if (grant_entry[b][e]) begin
            inflight_q[e] <= 1'b1;
          end else if (done[b][e]) begin
            inflight_q[e] <= 1'b0;
          end
        end
      end
    end

    assign inflight[b]  = inflight_q;
    assign parent[b]    = parent_q;
    assign nonroot[b]   = nonroot_q;
    assign first_lane[b] = first_lane_q;
    assign req_data[b]  = req_data_q;
    assign req_lane[b]  = req_lane_q;
  end

  // OUTPUTS
  assign req_valid    = req_valid_q;
  assign wake         = wake_other_q | wake_held | wake_held_q;
  assign inflight_any = |inflight;

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      for (int b = 0; b < BANKS; b++) begin
        for (int e = 0; e < ENTRIES; e++) begin
          if (grant_any[b] && grant_data[b][REQ_ENTRY_LSB +: 5] == 5'(e)) begin
            assert (!inflight[b][e])
              else $error("bnc_req_xbar: bank %0d entry %0d forwarded while in flight", b, e);
            for (int y = 0; y < ENTRIES; y++) begin
              assert (!(inflight[b][y] && nonroot[b][y] && parent[b][y] == ENTRY_BITS'(e)))
                else $error("bnc_req_xbar: bank %0d entry %0d forwarded while entry %0d decodes against it", b, e, y);
            end
          end
          if (ret_take[b] && ret_entry[b] == 5'(e)) begin
            assert (inflight[b][e])
              else $error("bnc_req_xbar: bank %0d entry %0d returned with no request in flight", b, e);
          end
          if (done[b][e]) begin
            assert (inflight[b][e])
              else $error("bnc_req_xbar: bank %0d entry %0d handed over a second result", b, e);
          end
        end
      end
    end
  end

endmodule
