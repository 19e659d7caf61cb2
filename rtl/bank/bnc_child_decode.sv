// Child bounds of one axis for the four children, and the axis exponent.
module bnc_child_decode (
  input  logic [30:0]      header_lo,
  input  logic [31:0]      header_hi,
  input  logic [4:0]       scale,
  input  logic [3:0][7:0]  delta_lo,
  input  logic [3:0][7:0]  delta_hi,
  output logic [3:0][30:0] child_lo,
  output logic [3:0][30:0] child_hi,
  output logic [3:0]       exponent
);

  // CHILD BOUNDS
  for (genvar i = 0; i < 4; i++) begin : g_child
    logic [30:0] offset_lo;
    logic [30:0] offset_hi;

    assign offset_lo   = {23'b0, delta_lo[i]} << scale;
    assign offset_hi   = {23'b0, delta_hi[i]} << scale;
    assign child_lo[i] = header_lo + offset_lo;
    assign child_hi[i] = header_hi[30:0] - offset_hi;
  end

  // EXPONENT
  always_comb begin
    exponent = 4'd0;
    for (int k = 15; k <= 28; k++) begin
      if (header_hi[k]) begin
        exponent = 4'(k - 14);
      end
    end
    if (|header_hi[31:29]) begin
      exponent = 4'd15;
    end
  end

endmodule
