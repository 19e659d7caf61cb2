// Outward rounding of one axis to a 16-bit mantissa pair.
module bnc_round (
  input  logic [30:0] value_lo,
  input  logic [30:0] value_hi,
  input  logic [3:0]  exponent,
  output logic [15:0] lo,
  output logic [15:0] hi
);

  logic [4:0]  position;
  logic [15:0] hi_truncated;
  logic [14:0] remainder_mask;
  logic        remainder;

  assign position = {1'b0, exponent};

  // LOW BOUND DOWN
  assign lo = value_lo[position +: 16];

  // HIGH BOUND UP
  assign hi_truncated   = value_hi[position +: 16];
  assign remainder_mask = ~(15'h7fff << exponent);
  assign remainder      = |(value_hi[14:0] & remainder_mask);
  assign hi             = hi_truncated + {15'b0, remainder};

endmodule
