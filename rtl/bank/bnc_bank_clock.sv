// Root clock gate of the bank partition with its enable flop on the free-running clock.
module bnc_bank_clock (
  input  logic clk,
  input  logic rst_n,
  input  logic test_enable,
  input  logic wake,
  input  logic busy,
  input  logic cfg_inval,
  input  logic bist_active,
  output logic gated_clk
);

  // ENABLE FLOP
  // The gate sits near the clock root and sees an early clock, so the flop drives its enable
  // with no logic in between. The reset value keeps the gate open while reset is asserted.
  logic enable_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable_q <= 1'b1;
    end else begin
      enable_q <= wake | busy | cfg_inval | bist_active;
    end
  end

  // ROOT GATE
  bnc_icg u_root_gate (
    .clk         (clk),
    .enable      (enable_q),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

endmodule
