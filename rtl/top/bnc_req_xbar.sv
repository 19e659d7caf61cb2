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
  input  logic [LANES-1:0][BANKS-1:0]            bank_pending,
  input  logic                                   cfg_wake,     // a configuration action is pending
  input  logic [BANKS-1:0]                       bank_active,  // the miss table holds a slot of the bank
  output logic [BANKS-1:0]                       req_valid,
  output logic [BANKS-1:0][REQ_BITS-1:0]         req_data,
  output logic [BANKS-1:0]                       wake,
  input  logic [BANKS-1:0]                       ret_take,
  input  logic [BANKS-1:0][4:0]                  ret_entry,    // entry of each bank's head result
  output logic [BANKS-1:0][1:0]                  ret_lane,
  output logic                                   inflight_any
);

  localparam int ENTRY_BITS = $clog2(ENTRIES);

  logic [BANKS-1:0][ENTRIES-1:0]                 inflight_q;
  logic [BANKS-1:0][ENTRIES-1:0][1:0]            lane_q;
  logic [BANKS-1:0][ENTRIES-1:0][ENTRY_BITS-1:0] parent_q;
  logic [BANKS-1:0][ENTRIES-1:0]                 nonroot_q;
  logic [BANKS-1:0][1:0]                         last_lane_q;
  logic [BANKS-1:0]                              req_valid_q;
  logic [BANKS-1:0][REQ_BITS-1:0]                req_data_q;
  logic [BANKS-1:0]                              wake_q;

  // BLOCKED ENTRIES
  // An entry is blocked while it is in flight or while an in-flight non-root request of its bank decodes against it.
  logic [BANKS-1:0][ENTRIES-1:0] referenced;
  logic [BANKS-1:0][ENTRIES-1:0] blocked;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      for (int e = 0; e < ENTRIES; e++) begin
        referenced[b][e] = 1'b0;
        for (int y = 0; y < ENTRIES; y++) begin
          if (inflight_q[b][y] && nonroot_q[b][y] && parent_q[b][y] == ENTRY_BITS'(e)) begin
            referenced[b][e] = 1'b1;
          end
        end
        blocked[b][e] = inflight_q[b][e] | referenced[b][e];
      end
    end
  end

  // LANE HEADS
  logic [LANES-1:0][1:0] head_bank;
  logic [LANES-1:0][4:0] head_entry;
  logic [LANES-1:0]      head_blocked;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      head_bank[l]    = head_data[l][REQ_NODE_LSB +: 2];
      head_entry[l]   = head_data[l][REQ_ENTRY_LSB +: 5];
      head_blocked[l] = 1'b0;
      for (int e = 0; e < ENTRIES; e++) begin
        if (head_entry[l] == 5'(e) && blocked[head_bank[l]][e]) begin
          head_blocked[l] = 1'b1;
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
        candidate[b][l] = head_valid[l] & (head_bank[l] == 2'(b)) & ~head_blocked[l];
      end
    end
  end

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      grant[b]      = '0;
      grant_any[b]  = 1'b0;
      grant_lane[b] = '0;
      for (int k = 1; k <= LANES; k++) begin
        if (!grant_any[b] && candidate[b][2'(last_lane_q[b] + 2'(k))]) begin
          grant_any[b]  = 1'b1;
          grant_lane[b] = 2'(last_lane_q[b] + 2'(k));
        end
      end
      if (grant_any[b]) begin
        grant[b][grant_lane[b]] = 1'b1;
      end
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

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      pop[l] = 1'b0;
      for (int b = 0; b < BANKS; b++) begin
        pop[l] = pop[l] | grant[b][l];
      end
    end
  end

  // CROSSBAR OUTPUT AND WAKE
  logic [BANKS-1:0] wake_next;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      wake_next[b] = cfg_wake | bank_active[b];
      for (int l = 0; l < LANES; l++) begin
        wake_next[b] = wake_next[b] | bank_pending[l][b];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_valid_q <= '0;
      wake_q      <= '0;
    end else begin
      req_valid_q <= grant_any;
      wake_q      <= wake_next;
    end
  end

  // PER-BANK STATE
  logic test_enable;

  assign test_enable = scan_en | cg_override;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic write_clk;
    logic flight_clk;
    logic write_enable;
    logic flight_enable;

    assign write_enable  = grant_any[b] | ~rst_n;
    assign flight_enable = grant_any[b] | ret_take[b] | ~rst_n;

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

    always_ff @(posedge write_clk) begin
      if (!rst_n) begin
        last_lane_q[b] <= '0;
      end else if (grant_any[b]) begin
        last_lane_q[b] <= grant_lane[b];
      end
    end

    // request register and lane, parent and root of the forwarded entry
    always_ff @(posedge write_clk) begin
      if (grant_any[b]) begin
        req_data_q[b] <= grant_data[b];
        for (int e = 0; e < ENTRIES; e++) begin
          if (grant_data[b][REQ_ENTRY_LSB +: 5] == 5'(e)) begin
            lane_q[b][e]    <= grant_lane[b];
            parent_q[b][e]  <= grant_data[b][REQ_PARENT_LSB +: ENTRY_BITS];
            nonroot_q[b][e] <= ~grant_data[b][REQ_ROOT_BIT];
          end
        end
      end
    end

    always_ff @(posedge flight_clk) begin
      if (!rst_n) begin
        inflight_q[b] <= '0;
      end else begin
        for (int e = 0; e < ENTRIES; e++) begin
          if (grant_any[b] && grant_data[b][REQ_ENTRY_LSB +: 5] == 5'(e)) begin
            inflight_q[b][e] <= 1'b1;
          end else if (ret_take[b] && ret_entry[b] == 5'(e)) begin
            inflight_q[b][e] <= 1'b0;
          end
        end
      end
    end
  end

  // LANE OF EACH HEAD RESULT
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      ret_lane[b] = '0;
      for (int e = 0; e < ENTRIES; e++) begin
        if (ret_entry[b] == 5'(e)) begin
          ret_lane[b] = lane_q[b][e];
        end
      end
    end
  end

  // OUTPUTS
  assign req_valid    = req_valid_q;
  assign req_data     = req_data_q;
  assign wake         = wake_q;
  assign inflight_any = |inflight_q;

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      for (int b = 0; b < BANKS; b++) begin
        for (int e = 0; e < ENTRIES; e++) begin
          if (grant_any[b] && grant_data[b][REQ_ENTRY_LSB +: 5] == 5'(e)) begin
            assert (!blocked[b][e])
              else $error("bnc_req_xbar: bank %0d entry %0d forwarded while busy", b, e);
          end
          if (ret_take[b] && ret_entry[b] == 5'(e)) begin
            assert (inflight_q[b][e])
              else $error("bnc_req_xbar: bank %0d entry %0d returned with no request in flight", b, e);
          end
        end
        if (grant_any[b]) begin
          assert (grant_data[b][REQ_ENTRY_LSB +: 5] < 5'(ENTRIES))
            else $error("bnc_req_xbar: bank %0d entry out of range", b);
          assert (grant_data[b][REQ_ROOT_BIT] || grant_data[b][REQ_PARENT_LSB +: 5] < 5'(ENTRIES))
            else $error("bnc_req_xbar: bank %0d parent out of range", b);
        end
      end
    end
  end

endmodule
