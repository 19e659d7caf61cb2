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
  output logic        skid_valid,
  output logic [1:0]  skid_bank,
  output logic [4:0]  skid_entry,
  output logic [3:0]  bank_pending,        // banks named by a held or arriving request
  output logic        empty
);

  logic        ready_q;
  logic        head_valid_q;
  logic        skid_valid_q;
  logic [47:0] head_data_q;
  logic [47:0] skid_data_q;

  logic head_valid_next;
  logic skid_valid_next;
  logic head_load;
  logic skid_load;

  // NEXT STATE
  // ready_q is high only with the skid entry empty, so a push never meets a full skid.
  assign push            = in_valid & ready_q;
  assign head_valid_next = (head_valid_q & ~pop) | skid_valid_q | push;
  assign skid_valid_next = head_valid_q & ~pop & (skid_valid_q | push);
  assign head_load       = (~head_valid_q | pop) & (skid_valid_q | push);
  assign skid_load       = head_valid_q & ~pop & push;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q      <= 1'b0;
      head_valid_q <= 1'b0;
      skid_valid_q <= 1'b0;
    end else begin
      ready_q      <= accept & ~skid_valid_next;
      head_valid_q <= head_valid_next;
      skid_valid_q <= skid_valid_next;
    end
  end

  // DATA ENTRIES
  logic test_enable;
  logic head_clk;
  logic skid_clk;

  assign test_enable = scan_en | cg_override;

  bnc_icg u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (test_enable),
    .gated_clk   (head_clk)
  );

  bnc_icg u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (test_enable),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge head_clk) begin
    head_data_q <= skid_valid_q ? skid_data_q : in_data;
  end

  always_ff @(posedge skid_clk) begin
    skid_data_q <= in_data;
  end

  // OUTPUTS
  // The synchronized reset also masks ready, so the edge that starts the reset takes no transfer.
  assign in_ready   = ready_q & rst_n;
  assign head_valid = head_valid_q;
  assign head_data  = head_data_q;
  assign skid_valid = skid_valid_q;
  assign skid_bank  = skid_data_q[REQ_NODE_LSB +: 2];
  assign skid_entry = skid_data_q[REQ_ENTRY_LSB +: 5];
  assign empty      = ~head_valid_q;

  always_comb begin
    bank_pending = '0;
    if (head_valid_q) begin
      bank_pending[head_data_q[REQ_NODE_LSB +: 2]] = 1'b1;
    end
    if (skid_valid_q) begin
      bank_pending[skid_data_q[REQ_NODE_LSB +: 2]] = 1'b1;
    end
    if (push) begin
      bank_pending[in_data[REQ_NODE_LSB +: 2]] = 1'b1;
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(pop && !head_valid_q))
        else $error("bnc_req_port: pop without a held request");
      assert (!(push && skid_valid_q))
        else $error("bnc_req_port: push into a full register");
    end
  end

endmodule
