// REFERENCE DECODE

function automatic logic [31:0] shift_left(input logic [31:0] value, input int amount);
  logic [63:0] wide;
  wide = {32'd0, value} << amount;
  return wide[31:0];
endfunction

function automatic int bit_length(input logic [31:0] value);
  int length;
  length = 0;
  for (int i = 0; i < 32; i++) begin
    if (value[i]) begin
      length = i + 1;
    end
  end
  return length;
endfunction

function automatic logic [15:0] round_down(input logic [31:0] value, input int exponent);
  logic [31:0] shifted;
  shifted = value >> exponent;
  return shifted[15:0];
endfunction

function automatic logic [15:0] round_up(input logic [31:0] value, input int exponent);
  logic [31:0] shifted;
  logic [31:0] rest;
  shifted = value >> exponent;
  rest = value & ((32'd1 << exponent) - 32'd1);
  if (rest != 0) begin
    shifted = shifted + 32'd1;
  end
  return shifted[15:0];
endfunction

// Return word bits [435:0] and the node's own box for one node against one parent box.
function automatic void decode_node(input logic [383:0] node, input logic [107:0] parent,
                                    output logic [435:0] result, output logic [107:0] own);
  result = '0;
  own = '0;
  for (int a = 0; a < 3; a++) begin
    int          parent_exponent;
    int          scale;
    int          exponent;
    logic [31:0] p_lo;
    logic [31:0] p_hi;
    logic [31:0] h_lo;
    logic [31:0] h_hi;
    logic [31:0] c_lo;
    logic [31:0] c_hi;

    parent_exponent = int'(parent[96 + 4 * a +: 4]);
    scale = int'(node[240 + 5 * a +: 5]);
    p_lo = shift_left({16'd0, parent[32 * a +: 16]}, parent_exponent);
    p_hi = shift_left({16'd0, parent[32 * a + 16 +: 16]}, parent_exponent);

    h_lo = p_lo + shift_left({24'd0, node[192 + 16 * a +: 8]}, scale);
    h_hi = p_hi - shift_left({24'd0, node[192 + 16 * a + 8 +: 8]}, scale);

    exponent = bit_length(h_hi) - 15;
    if (exponent < 0) begin
      exponent = 0;
    end
    if (exponent > 15) begin
      exponent = 15;
    end

    for (int i = 0; i < 4; i++) begin
      c_lo = h_lo + shift_left({24'd0, node[48 * i + 16 * a +: 8]}, scale);
      c_hi = h_hi - shift_left({24'd0, node[48 * i + 16 * a + 8 +: 8]}, scale);
      result[96 * i + 32 * a +: 16] = round_down(c_lo, exponent);
      result[96 * i + 32 * a + 16 +: 16] = round_up(c_hi, exponent);
    end

    result[384 + 4 * a +: 4] = 4'(exponent);
    own[32 * a +: 16] = round_down(h_lo, exponent);
    own[32 * a + 16 +: 16] = round_up(h_hi, exponent);
    own[96 + 4 * a +: 4] = 4'(exponent);
  end
  result[403:396] = node[295:288];
  result[435:404] = node[287:256];
endfunction

// L2 CONTENTS

localparam int IMAGE_NODES = 2048;

logic [383:0] l2_image [IMAGE_NODES];
logic [383:0] l2_sweep [longint];             // nodes of the rounding sweep

// Nodes past the image are filled from a hash of their index, so any node has fixed contents.
function automatic logic [383:0] l2_node(input longint node);
  logic [383:0] word;
  logic [63:0]  mix;
  if (node >= 0 && node < IMAGE_NODES) begin
    return l2_image[node];
  end
  if (l2_sweep.exists(node)) begin
    return l2_sweep[node];
  end
  for (int i = 0; i < 12; i++) begin
    mix = 64'(node) * 64'h9E3779B97F4A7C15 + 64'(i + 1) * 64'hC2B2AE3D27D4EB4F;
    mix = mix ^ (mix >> 29);
    mix = mix * 64'hBF58476D1CE4E5B9;
    mix = mix ^ (mix >> 32);
    word[32 * i +: 32] = mix[31:0];
  end
  return word;
endfunction

// GOLDEN VECTORS

localparam int VECTORS = 61;

logic [1035:0] golden [VECTORS];

task automatic check_golden();
  logic [435:0] result;
  logic [107:0] own;
  $readmemh("tests/cases/decode_vectors.hex", golden);
  for (int v = 0; v < VECTORS; v++) begin
    decode_node(golden[v][383:0], golden[v][491:384], result, own);
    if (result !== golden[v][927:492] || own !== golden[v][1035:928]) begin
      fail($sformatf("decode vector %0d: got %h / %h, golden %h / %h", v, result, own,
                     golden[v][927:492], golden[v][1035:928]));
    end
  end
  $display("golden decode vectors: %0d checked", VECTORS);
endtask
