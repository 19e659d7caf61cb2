// Node decode: header and child stages, then rounding into the return word and the node's own box.
module bnc_decode
  import bnc_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         cg_override,
  input  logic         hold,
  input  logic         in_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [383:0] in_node,        // reserved bits [383:296] and [255]
  input  logic [107:0] in_pbox,
  input  logic [47:0]  in_req,         // parent, root and node[33:2] serve the lookup only
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         in_hit,
  input  logic         in_error,
  output logic         in_pop,
  output logic         out_valid,
  output logic [447:0] out_ret,
  output logic         out_box_write,
  output logic [4:0]   out_entry,
  output logic [107:0] out_box
);

  logic test_enable;

  assign test_enable = scan_en | cg_override;

  // HANDSHAKE
  logic stage7_valid;
  logic stage8_valid;
  logic stage8_advance;

  assign in_pop         = in_valid & !hold;
  assign stage8_advance = stage7_valid & !hold;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage7_valid <= 1'b0;
      stage8_valid <= 1'b0;
    end else if (!hold) begin
      stage7_valid <= in_valid;
      stage8_valid <= stage7_valid;
    end
  end

  // NODE FIELDS
  logic [2:0][15:0]      parent_lo;
  logic [2:0][15:0]      parent_hi;
  logic [2:0][3:0]       parent_exponent;
  logic [2:0][7:0]       header_delta_lo;
  logic [2:0][7:0]       header_delta_hi;
  logic [2:0][4:0]       scale;
  logic [2:0][3:0][7:0]  child_delta_lo;
  logic [2:0][3:0][7:0]  child_delta_hi;

  for (genvar a = 0; a < 3; a++) begin : g_fields
    assign parent_lo[a]       = in_pbox[32*a +: 16];
    assign parent_hi[a]       = in_pbox[32*a+16 +: 16];
    assign parent_exponent[a] = in_pbox[96+4*a +: 4];
    assign header_delta_lo[a] = in_node[192+16*a +: 8];
    assign header_delta_hi[a] = in_node[192+16*a+8 +: 8];
    assign scale[a]           = in_node[240+5*a +: 5];

    for (genvar i = 0; i < 4; i++) begin : g_child
      assign child_delta_lo[a][i] = in_node[48*i+16*a +: 8];
      assign child_delta_hi[a][i] = in_node[48*i+16*a+8 +: 8];
    end
  end

  // STAGE 7: HEADER DECODE
  logic [2:0][30:0] header_lo;
  logic [2:0][31:0] header_hi;

  for (genvar a = 0; a < 3; a++) begin : g_header
    bnc_hdr_decode u_hdr_decode (
      .parent_lo       (parent_lo[a]),
      .parent_hi       (parent_hi[a]),
      .parent_exponent (parent_exponent[a]),
      .delta_lo        (header_delta_lo[a]),
      .delta_hi        (header_delta_hi[a]),
      .scale           (scale[a]),
      .header_lo       (header_lo[a]),
      .header_hi       (header_hi[a])
    );
  end

  // STAGE 7 REGISTER INPUTS
  // The scale is registered as two one-hot fields, so that the child shifters select straight from
  // flops with a fanout near 90 instead of 250.
  // An error word must carry zero boxes. Clearing the header bounds and the fine scale makes every
  // child bound and exponent zero, so the return word needs no clearing of its own.
  logic [2:0][30:0] header_lo_next;
  logic [2:0][31:0] header_hi_next;
  logic [2:0][3:0]  scale_fine;
  logic [2:0][7:0]  scale_coarse;
  logic [31:0]      base;
  logic [7:0]       kinds;

  for (genvar a = 0; a < 3; a++) begin : g_scale
    assign header_lo_next[a] = in_error ? 31'd0 : header_lo[a];
    assign header_hi_next[a] = in_error ? 32'd0 : header_hi[a];
    assign scale_fine[a]     = in_error ? 4'd0 : 4'b1 << scale[a][1:0];
    assign scale_coarse[a]   = 8'b1 << scale[a][4:2];
  end

  assign base  = in_error ? 32'd0 : in_node[287:256];
  assign kinds = in_error ? 8'd0 : in_node[295:288];

  logic                  stage7_clk;
  logic [2:0][30:0]      stage7_header_lo;
  logic [2:0][31:0]      stage7_header_hi;
  logic [2:0][3:0]       stage7_scale_fine;
  logic [2:0][7:0]       stage7_scale_coarse;
  logic [2:0][3:0][7:0]  stage7_delta_lo;
  logic [2:0][3:0][7:0]  stage7_delta_hi;
  logic [31:0]           stage7_base;
  logic [7:0]            stage7_kinds;
  logic                  stage7_hit;
  logic                  stage7_error;
  logic [1:0]            stage7_bank;
  logic [4:0]            stage7_entry;
  logic [2:0]            stage7_tag;

  bnc_icg u_stage7_gate (
    .clk         (clk),
    .enable      (in_pop),
    .test_enable (test_enable),
    .gated_clk   (stage7_clk)
  );

  always_ff @(posedge stage7_clk) begin
    stage7_header_lo    <= header_lo_next;
    stage7_header_hi    <= header_hi_next;
    stage7_scale_fine   <= scale_fine;
    stage7_scale_coarse <= scale_coarse;
    stage7_delta_lo     <= child_delta_lo;
    stage7_delta_hi     <= child_delta_hi;
    stage7_base         <= base;
    stage7_kinds        <= kinds;
    stage7_hit          <= in_hit;
    stage7_error        <= in_error;
    stage7_bank         <= in_req[REQ_NODE_LSB +: 2];
    stage7_entry        <= in_req[REQ_ENTRY_LSB +: 5];
    stage7_tag          <= in_req[REQ_TAG_LSB +: 3];
  end

  // STAGE 8: CHILD DECODE AND EXPONENTS
  logic [2:0][3:0][30:0] child_lo;
  logic [2:0][3:0][30:0] child_hi;
  logic [2:0][3:0]       exponent;

  for (genvar a = 0; a < 3; a++) begin : g_child
    bnc_child_decode u_child_decode (
      .header_lo    (stage7_header_lo[a]),
      .header_hi    (stage7_header_hi[a]),
      .scale_fine   (stage7_scale_fine[a]),
      .scale_coarse (stage7_scale_coarse[a]),
      .delta_lo     (stage7_delta_lo[a]),
      .delta_hi     (stage7_delta_hi[a]),
      .child_lo     (child_lo[a]),
      .child_hi     (child_hi[a]),
      .exponent     (exponent[a])
    );
  end

  logic                  stage8_clk;
  logic [2:0][3:0][30:0] stage8_child_lo;
  logic [2:0][3:0][30:0] stage8_child_hi;
  logic [2:0][30:0]      stage8_header_lo;
  logic [2:0][30:0]      stage8_header_hi;
  logic [2:0][3:0]       stage8_exponent;
  logic [31:0]           stage8_base;
  logic [7:0]            stage8_kinds;
  logic                  stage8_hit;
  logic                  stage8_error;
  logic [1:0]            stage8_bank;
  logic [4:0]            stage8_entry;
  logic [2:0]            stage8_tag;

  bnc_icg u_stage8_gate (
    .clk         (clk),
    .enable      (stage8_advance),
    .test_enable (test_enable),
    .gated_clk   (stage8_clk)
  );

  always_ff @(posedge stage8_clk) begin
    stage8_child_lo  <= child_lo;
    stage8_child_hi  <= child_hi;
    for (int a = 0; a < 3; a++) begin
      stage8_header_lo[a] <= stage7_header_lo[a];
      stage8_header_hi[a] <= stage7_header_hi[a][30:0];
    end
    stage8_exponent  <= exponent;
    stage8_base      <= stage7_base;
    stage8_kinds     <= stage7_kinds;
    stage8_hit       <= stage7_hit;
    stage8_error     <= stage7_error;
    stage8_bank      <= stage7_bank;
    stage8_entry     <= stage7_entry;
    stage8_tag       <= stage7_tag;
  end

  // STAGE 9: ROUNDING AND PACKING
  logic [3:0][2:0][15:0] box_lo;
  logic [3:0][2:0][15:0] box_hi;
  logic [2:0][15:0]      own_lo;
  logic [2:0][15:0]      own_hi;

  for (genvar a = 0; a < 3; a++) begin : g_round
    for (genvar i = 0; i < 4; i++) begin : g_child
      bnc_round u_round (
        .value_lo (stage8_child_lo[a][i]),
        .value_hi (stage8_child_hi[a][i]),
        .exponent (stage8_exponent[a]),
        .lo       (box_lo[i][a]),
        .hi       (box_hi[i][a])
      );
    end

    bnc_round u_round_own (
      .value_lo (stage8_header_lo[a]),
      .value_hi (stage8_header_hi[a]),
      .exponent (stage8_exponent[a]),
      .lo       (own_lo[a]),
      .hi       (own_hi[a])
    );
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      for (int a = 0; a < 3; a++) begin
        out_ret[96*i+32*a +: 32] = {box_hi[i][a], box_lo[i][a]};
      end
    end
    out_ret[RET_EXP_LSB +: 12]  = stage8_exponent;
    out_ret[RET_KINDS_LSB +: 8] = stage8_kinds;
    out_ret[RET_BASE_LSB +: 32] = stage8_base;
    out_ret[RET_ERROR_BIT]      = stage8_error;
    out_ret[RET_HIT_BIT]        = stage8_hit;
    out_ret[RET_BANK_LSB +: 2]  = stage8_bank;
    out_ret[RET_ENTRY_LSB +: 5] = stage8_entry;
    out_ret[RET_TAG_LSB +: 3]   = stage8_tag;
  end

  always_comb begin
    for (int a = 0; a < 3; a++) begin
      out_box[32*a +: 32]  = {own_hi[a], own_lo[a]};
      out_box[96+4*a +: 4] = stage8_exponent[a];
    end
  end

  // OUTPUT
  assign out_valid     = stage8_valid & !hold;
  assign out_box_write = out_valid & !stage8_error;
  assign out_entry     = stage8_entry;

endmodule
