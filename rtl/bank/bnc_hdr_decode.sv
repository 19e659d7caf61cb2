// Header bounds of one axis, offset from the parent box.
module bnc_hdr_decode (
  input  logic [15:0] parent_lo,
  input  logic [15:0] parent_hi,
  input  logic [3:0]  parent_exponent,
  input  logic [7:0]  delta_lo,
  input  logic [7:0]  delta_hi,
  input  logic [4:0]  scale,
  output logic [30:0] header_lo,      // bit 31 never reaches a rounded bound
  output logic [31:0] header_hi
);

  logic [30:0] parent_lo_wide;
  logic [31:0] parent_hi_wide;
  logic [30:0] delta_lo_wide;
  logic [31:0] delta_hi_wide;

  // PARENT BOUNDS
  assign parent_lo_wide = {15'b0, parent_lo} << parent_exponent;
  assign parent_hi_wide = {16'b0, parent_hi} << parent_exponent;

  // HEADER OFFSETS
  assign delta_lo_wide = {23'b0, delta_lo} << scale;
  assign delta_hi_wide = {24'b0, delta_hi} << scale;

  assign header_lo = parent_lo_wide + delta_lo_wide;
  assign header_hi = parent_hi_wide - delta_hi_wide;

endmodule
