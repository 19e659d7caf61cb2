// Two-entry request register of one traversal lane.
module bnc_req_port
  import bnc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        cg_override,
  input  logic        accept,              // core accepts requests
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [47:0] in_data,
  output logic        head_valid,
  output logic [47:0] head_data,
  input  logic        pop,                 // the crossbar forwards the head this cycle
  output logic        push,                // a request is accepted this cycle
  output logic        skid_valid,          // a second request waits behind the head
  output logic [1:0]  skid_bank,
  output logic [4:0]  skid_entry,
  output logic [4:0]  skid_parent,
  output logic        skid_root,
  output logic [3:0]  bank_pending,        // banks named by a held request
  output logic        empty
);

  // Two entries addressed by pointers. An entry is written only from the port, so the late pop
  // from the crossbar reaches flops alone and no clock-gate enable.
  logic        ready_q;
  logic [1:0]  count_q;
  logic        write_pointer_q;
  logic        read_pointer_q;
  logic [47:0] entry0_q;
  logic [47:0] entry1_q;
  logic [3:0]  pending_q;               // banks named by the held requests

  logic [1:0]  count_next;
  logic        write0;
  logic        write1;
  logic [3:0]  push_bank;
  logic [3:0]  pending_next;

  // NEXT STATE
  // ready_q is high only with an entry free, so a push never meets a full register.
  assign push       = in_valid & ready_q;
  assign write0     = push & ~write_pointer_q;
  assign write1     = push & write_pointer_q;
  assign count_next = count_q + 2'(push) - 2'(pop);

  // The banks of the held requests are kept in flags of their own, so that the wake flags reach the
  // banks from flops through one OR. A pop leaves only the skid request behind.
  always_comb begin
    push_bank = '0;
    if (push) begin
      push_bank[in_data[REQ_NODE_LSB +: 2]] = 1'b1;
    end
    pending_next = pending_q;
    if (pop) begin
      pending_next = '0;
      if (skid_valid) begin
        pending_next[skid_bank] = 1'b1;
      end
    end
    pending_next = pending_next | push_bank;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q         <= 1'b0;
      count_q         <= '0;
      write_pointer_q <= 1'b0;
      read_pointer_q  <= 1'b0;
      pending_q       <= '0;
    end else begin
      ready_q         <= accept & (count_next != 2'd2);
      count_q         <= count_next;
      write_pointer_q <= write_pointer_q ^ push;
      read_pointer_q  <= read_pointer_q ^ pop;
      pending_q       <= pending_next;
    end
  end

  // ENTRIES
  logic test_enable;
  logic entry0_clk;
  logic entry1_clk;

  assign test_enable = scan_en | cg_override;

  bnc_icg u_entry0_gate (
    .clk         (clk),
    .enable      (write0),
    .test_enable (test_enable),
    .gated_clk   (entry0_clk)
  );

  bnc_icg u_entry1_gate (
    .clk         (clk),
    .enable      (write1),
    .test_enable (test_enable),
    .gated_clk   (entry1_clk)
  );

  always_ff @(posedge entry0_clk) begin
    entry0_q <= in_data;
  end

  always_ff @(posedge entry1_clk) begin
    entry1_q <= in_data;
  end

  // OUTPUTS
  assign head_data  = read_pointer_q ? entry1_q : entry0_q;
  assign head_valid = count_q != 2'd0;
  assign skid_valid = count_q == 2'd2;
  assign skid_bank  = read_pointer_q ? entry0_q[REQ_NODE_LSB +: 2] : entry1_q[REQ_NODE_LSB +: 2];
  assign skid_entry = read_pointer_q ? entry0_q[REQ_ENTRY_LSB +: 5] : entry1_q[REQ_ENTRY_LSB +: 5];
  assign skid_parent = read_pointer_q ? entry0_q[REQ_PARENT_LSB +: 5] : entry1_q[REQ_PARENT_LSB +: 5];
  assign skid_root   = read_pointer_q ? entry0_q[REQ_ROOT_BIT] : entry1_q[REQ_ROOT_BIT];
  assign empty      = count_q == 2'd0;

  // The synchronized reset also masks ready, so the edge that starts the reset takes no transfer.
  assign in_ready = ready_q & rst_n;

  assign bank_pending = pending_q;

  // CHECKS
  logic [3:0] held_banks;

  always_comb begin
    held_banks = '0;
    if (head_valid) begin
      held_banks[head_data[REQ_NODE_LSB +: 2]] = 1'b1;
    end
    if (skid_valid) begin
      held_banks[skid_bank] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (pending_q == held_banks)
        else $error("bnc_req_port: bank flags %b, held requests name banks %b", pending_q, held_banks);
      assert (!(pop && count_q == 2'd0))
        else $error("bnc_req_port: pop without a held request");
      assert (!(push && count_q == 2'd2))
        else $error("bnc_req_port: push into a full register");
    end
  end

endmodule
