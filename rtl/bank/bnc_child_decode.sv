// Child bounds of one axis for the four children, and the axis exponent.
module bnc_child_decode (
  input  logic [30:0]      header_lo,
  input  logic [31:0]      header_hi,
  input  logic [3:0]       scale_fine,     // one-hot scale[1:0]; all zero gives zero offsets
  input  logic [7:0]       scale_coarse,   // one-hot scale[4:2]
  input  logic [3:0][7:0]  delta_lo,
  input  logic [3:0][7:0]  delta_hi,
  output logic [3:0][30:0] child_lo,
  output logic [3:0][30:0] child_hi,
  output logic [3:0]       exponent
);

  // CHILD BOUNDS
  for (genvar i = 0; i < 4; i++) begin : g_child
    logic [10:0] fine_lo;
    logic [10:0] fine_hi;
    logic [30:0] offset_lo;
    logic [30:0] offset_hi;

    always_comb begin
      fine_lo = '0;
      fine_hi = '0;
      for (int j = 0; j < 4; j++) begin
        fine_lo = fine_lo | (({3'b0, delta_lo[i]} << j) & {11{scale_fine[j]}});
        fine_hi = fine_hi | (({3'b0, delta_hi[i]} << j) & {11{scale_fine[j]}});
      end
    end

    always_comb begin
      offset_lo = '0;
      offset_hi = '0;
      for (int k = 0; k < 8; k++) begin
        offset_lo = offset_lo | (({20'b0, fine_lo} << 4*k) & {31{scale_coarse[k]}});
        offset_hi = offset_hi | (({20'b0, fine_hi} << 4*k) & {31{scale_coarse[k]}});
      end
    end

    assign child_lo[i] = header_lo + offset_lo;
    assign child_hi[i] = header_hi[30:0] - offset_hi;
  end

  // EXPONENT
  // A leading one at bit k gives k - 14, and bits 29 to 31 saturate at 15.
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
