// Return crossbar from the bank output queues to the return port registers.
module bnc_ret_xbar
  import bnc_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,
  input  logic                           cg_override,
  input  logic [BANKS-1:0]               ret_valid,
  input  logic [BANKS-1:0][RET_BITS-1:0] ret_data,
  input  logic [BANKS-1:0][1:0]          ret_lane,
  input  logic [BANKS-1:0]               ret_next_valid,
  input  logic [BANKS-1:0][1:0]          ret_next_lane,
  output logic [BANKS-1:0]               ret_take,
  output logic [LANES-1:0]               port_valid,
  input  logic [LANES-1:0]               port_ready,
  output logic [LANES-1:0][RET_BITS-1:0] port_data,
  output logic [BANKS-1:0]               stall        // a word of the bank waits at a port that does not take
);

  logic [LANES-1:0]               cross_valid_q;
  logic [LANES-1:0]               head_valid_q;
  logic [LANES-1:0]               skid_valid_q;
  logic [LANES-1:0][BANKS-1:0]    owner_q;

  // per-port registers, held inside g_port
  logic [LANES-1:0][BANKS-1:0]    first_bank;
  logic [LANES-1:0][RET_BITS-1:0] head_data;
  logic [LANES-1:0][1:0]          head_bank;
  logic [LANES-1:0][1:0]          skid_bank;
  logic [LANES-1:0][1:0]          cross_bank;

  // GRANT
  // The bank of each port is chosen one cycle ahead into owner_q, so the grant, the take and the
  // word select all come from registers and no bank's take depends on another bank's outputs.
  // The crossbar register of a port is free when it is empty or moves on this cycle.
  logic [LANES-1:0]            cross_free;
  logic [LANES-1:0][BANKS-1:0] grant;
  logic [LANES-1:0]            grant_any;

  assign cross_free = ~cross_valid_q | ~skid_valid_q;

  always_comb begin
    for (int p = 0; p < LANES; p++) begin
      grant[p]     = owner_q[p] & {BANKS{cross_free[p]}};
      grant_any[p] = |grant[p];
    end
    for (int b = 0; b < BANKS; b++) begin
      ret_take[b] = 1'b0;
      for (int p = 0; p < LANES; p++) begin
        ret_take[b] = ret_take[b] | grant[p][b];
      end
    end
  end

  // NEXT OWNERS
  // A bank's head in the next cycle is its second entry when the head is taken now, else the head
  // itself. A word that only arrives at this edge is seen one cycle later. The priority that
  // applies next cycle already counts this cycle's grant.
  logic [BANKS-1:0]            coming_valid;
  logic [BANKS-1:0][1:0]       coming_lane;
  logic [LANES-1:0][BANKS-1:0] candidate;
  logic [LANES-1:0][BANKS-1:0] priority_next;
  logic [LANES-1:0][BANKS-1:0] owner_next;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      coming_valid[b] = ret_take[b] ? ret_next_valid[b] : ret_valid[b];
      coming_lane[b]  = ret_take[b] ? ret_next_lane[b] : ret_lane[b];
    end
    for (int p = 0; p < LANES; p++) begin
      for (int b = 0; b < BANKS; b++) begin
        candidate[p][b] = coming_valid[b] & (coming_lane[b] == 2'(p));
      end
      priority_next[p] = grant_any[p] ? {grant[p][BANKS-2:0], grant[p][BANKS-1]} : first_bank[p];
    end
  end

  always_comb begin
    for (int p = 0; p < LANES; p++) begin
      for (int b = 0; b < BANKS; b++) begin
        logic allowed;
        allowed = 1'b0;
        for (int k = 0; k < BANKS; k++) begin
          logic passed;
          passed = 1'b0;
          for (int d = 0; d < BANKS - 1; d++) begin
            if (d < (b - k + BANKS) % BANKS) begin
              passed = passed | candidate[p][(k + d) % BANKS];
            end
          end
          allowed = allowed | (priority_next[p][k] & ~passed);
        end
        owner_next[p][b] = candidate[p][b] & allowed;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owner_q <= '0;
    end else begin
      owner_q <= owner_next;
    end
  end

  // PORT HANDSHAKE
  // The head and skid clock gates open on register terms alone, since a gate's clock arrives well
  // ahead of the registers that it gates and the ready pin has no time left for it. The ready pin
  // only selects, at the head's D pins, between a new word and the held one.
  logic [LANES-1:0] move;
  logic [LANES-1:0] pop;
  logic [LANES-1:0] head_open;
  logic [LANES-1:0] head_take;
  logic [LANES-1:0] skid_open;

  assign move      = cross_valid_q & ~skid_valid_q;
  assign pop       = head_valid_q & port_ready;
  assign head_open = skid_valid_q | move;
  assign head_take = ~head_valid_q | pop;
  assign skid_open = head_valid_q & move;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cross_valid_q <= '0;
      head_valid_q  <= '0;
      skid_valid_q  <= '0;
    end else begin
      cross_valid_q <= grant_any | (cross_valid_q & ~move);
      head_valid_q  <= (head_valid_q & ~pop) | skid_valid_q | move;
      skid_valid_q  <= head_valid_q & ~pop & (skid_valid_q | move);
    end
  end

  // DATA REGISTERS
  // The crossbar register sits at the elbow and takes the selected bank word through one AND-OR level.
  // The head and skid registers sit beside the return pins, and the head drives the pins directly.
  logic test_enable;

  assign test_enable = scan_en | cg_override;

  // Each data register is gated in slices of GATE_BITS, so that a gate's own subtree stays shallow
  // and its clock does not arrive far ahead of the registers that its enable is launched from.
  localparam int GATE_BITS = 64;
  localparam int SLICES    = RET_BITS / GATE_BITS;

  for (genvar p = 0; p < LANES; p++) begin : g_port
    logic                pointer_clk;
    logic                cross_enable;
    logic [RET_BITS-1:0] selected;
    logic [BANKS-1:0]    first_bank_q;
    logic [RET_BITS-1:0] head_data_q;

    // The crossbar register and its pointer are clocked only for a word granted to this port. The
    // owner register alone selects the word.
    assign cross_enable = grant_any[p];

    always_comb begin
      selected = '0;
      for (int b = 0; b < BANKS; b++) begin
        selected = selected | ({RET_BITS{owner_q[p][b]}} & ret_data[b]);
      end
    end

    bnc_icg u_pointer_gate (
      .clk         (clk),
      .enable      (cross_enable | ~rst_n),
      .test_enable (test_enable),
      .gated_clk   (pointer_clk)
    );

    // the bank after the granted one comes first next time
    always_ff @(posedge pointer_clk) begin
      if (!rst_n) begin
        first_bank_q <= BANKS'(1);
      end else begin
        first_bank_q <= priority_next[p];
      end
    end

    for (genvar s = 0; s < SLICES; s++) begin : g_slice
      logic                 cross_clk;
      logic                 head_clk;
      logic                 skid_clk;
      logic [GATE_BITS-1:0] cross_slice_q;
      logic [GATE_BITS-1:0] head_slice_q;
      logic [GATE_BITS-1:0] skid_slice_q;

      bnc_icg u_cross_gate (
        .clk         (clk),
        .enable      (cross_enable),
        .test_enable (test_enable),
        .gated_clk   (cross_clk)
      );

      bnc_icg u_head_gate (
        .clk         (clk),
        .enable      (head_open[p]),
        .test_enable (test_enable),
        .gated_clk   (head_clk)
      );

      bnc_icg u_skid_gate (
        .clk         (clk),
        .enable      (skid_open[p]),
        .test_enable (test_enable),
        .gated_clk   (skid_clk)
      );

      always_ff @(posedge cross_clk) begin
        cross_slice_q <= selected[s*GATE_BITS +: GATE_BITS];
      end

      always_ff @(posedge head_clk) begin
        if (head_take[p]) begin
          head_slice_q <= skid_valid_q[p] ? skid_slice_q : cross_slice_q;
        end
      end

      // The skid also loads when the head pops in the same cycle; it is empty next cycle then.
      always_ff @(posedge skid_clk) begin
        skid_slice_q <= cross_slice_q;
      end

      assign head_data_q[s*GATE_BITS +: GATE_BITS]  = head_slice_q;

      // the bank of the words behind the presented one, for the stall events
      if (s == RET_BANK_LSB / GATE_BITS) begin : g_bank_bits
        assign skid_bank[p]  = skid_slice_q[RET_BANK_LSB % GATE_BITS +: 2];
        assign cross_bank[p] = cross_slice_q[RET_BANK_LSB % GATE_BITS +: 2];
      end
    end

    assign first_bank[p] = first_bank_q;
    assign head_data[p]  = head_data_q;
    assign head_bank[p]  = head_data_q[RET_BANK_LSB +: 2];
  end

  // STALL EVENTS
  // A bank stalls in each cycle in which one of its words is in a port's registers (the presented
  // word and the two behind it) while that port presents a word and its ready is low. A word that
  // waits in the bank's queue is not counted, whatever the crossbar serves. The event is
  // registered, so the late ready pin reaches one AND-OR level and a flop.
  logic [LANES-1:0][BANKS-1:0] held_banks;
  logic [BANKS-1:0]            stall_next;
  logic [BANKS-1:0]            stall_q;

  always_comb begin
    stall_next = '0;
    for (int p = 0; p < LANES; p++) begin
      for (int b = 0; b < BANKS; b++) begin
        held_banks[p][b] = (head_valid_q[p] & (head_bank[p] == 2'(b)))
                         | (skid_valid_q[p] & (skid_bank[p] == 2'(b)))
                         | (cross_valid_q[p] & (cross_bank[p] == 2'(b)));
        stall_next[b] = stall_next[b] | (head_valid_q[p] & ~port_ready[p] & held_banks[p][b]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stall_q <= '0;
    end else begin
      stall_q <= stall_next;
    end
  end

  // OUTPUTS
  assign port_valid = head_valid_q;
  assign port_data  = head_data;
  assign stall      = stall_q;

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      for (int p = 0; p < LANES; p++) begin
        assert (!(grant_any[p] && cross_valid_q[p] && !move[p]))
          else $error("bnc_ret_xbar: port %0d crossbar register overwritten", p);
        assert (first_bank[p] != '0 && (first_bank[p] & (first_bank[p] - 1'b1)) == '0)
          else $error("bnc_ret_xbar: port %0d priority pointer lost", p);
        assert ((owner_q[p] & (owner_q[p] - 1'b1)) == '0)
          else $error("bnc_ret_xbar: port %0d has two owners", p);
      end
      for (int b = 0; b < BANKS; b++) begin
        for (int p = 0; p < LANES; p++) begin
          if (owner_q[p][b]) begin
            assert (ret_valid[b] && ret_lane[b] == 2'(p))
              else $error("bnc_ret_xbar: bank %0d owns port %0d without a head for it", b, p);
          end
        end
        if (ret_take[b]) begin
          assert (ret_data[b][RET_BANK_LSB +: 2] == 2'(b))
            else $error("bnc_ret_xbar: bank %0d result names another bank", b);
        end
      end
    end
  end

endmodule
