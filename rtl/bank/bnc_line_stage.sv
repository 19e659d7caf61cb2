// Line stage: line macros, fill writes, parent-box read and the node FIFO toward decode.
module bnc_line_stage
  import bnc_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_enable,

  input  logic                 s4_valid,
  input  logic                 s4_lookup,
  input  logic                 s4_error,
  input  logic                 s4_hit,
  input  logic [1:0]           s4_way,
  input  logic [REQ_BITS-1:0]  s4_request,
  input  logic                 s4_first,
  input  logic                 compare_hit,

  input  logic                 fill_line_write,
  input  logic                 fill_line_next,
  input  logic [7:0]           fill_line_address,
  input  logic                 fill_line_last,
  input  logic [BEAT_BITS-1:0] fill_line_data,

  input  logic [BOX_BITS-1:0]  scene_box,
  output logic [4:0]           pbox_read_entry,
  input  logic [BOX_BITS-1:0]  pbox_read_box,

  input  logic                 bist_clk,
  input  logic                 bist_active,
  input  logic                 bist_clear,
  input  logic                 bist_valid,
  input  logic                 bist_write,
  input  logic [7:0]           bist_addr,
  input  logic                 bist_data,
  output logic [2:0]           bist_fail,
  output logic [2:0]           bist_fail_now,

  output logic                 node_valid,
  output logic [LINE_BITS-1:0] node_data,
  output logic [BOX_BITS-1:0]  node_pbox,
  output logic [REQ_BITS-1:0]  node_request,
  output logic                 node_hit,
  output logic                 node_error,
  input  logic                 node_pop,
  output logic                 s5_valid,
  output logic [2:0]           node_count,
  output logic                 busy
);

  // LINE REGISTER
  logic                line_read;
  logic                s5_advance;
  logic                s5_error;
  logic                s5_first;
  logic [REQ_BITS-1:0] s5_request;
  logic                s5_clk;

  assign line_read  = s4_valid & s4_lookup & s4_hit;
  assign s5_advance = line_read | (s4_valid & s4_error);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s5_valid <= 1'b0;
      s5_error <= 1'b0;
    end else begin
      s5_valid <= s5_advance;
      s5_error <= s4_valid & s4_error;
    end
  end

  bnc_icg u_s5_gate (
    .clk         (clk),
    .enable      (s5_advance),
    .test_enable (test_enable),
    .gated_clk   (s5_clk)
  );

  always_ff @(posedge s5_clk) begin
    s5_request <= s4_request;
    s5_first   <= s4_first;
  end

  // LINE MACROS
  // Beat 0 fills macros 0 and 1, beat 1 fills macro 2 with its low half.
  logic                  line_gate_q;
  logic                  line_clk;
  logic [7:0]            func_address;
  logic [2:0]            func_chip_enable;
  logic [2:0]            func_write_enable;
  logic [2:0][127:0]     func_write_data;
  logic [2:0][127:0]     line_read_data;
  logic [2:0]            mem_chip_enable;
  logic [2:0]            mem_write_enable;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_gate_q <= 1'b0;
    end else begin
      line_gate_q <= compare_hit | fill_line_next;
    end
  end

  bnc_icg u_line_gate (
    .clk         (clk),
    .enable      (line_gate_q | bist_valid),
    .test_enable (test_enable),
    .gated_clk   (line_clk)
  );

  assign func_address       = fill_line_write ? fill_line_address : {s4_request[7:2], s4_way};
  assign func_write_enable  = {3{fill_line_write}} & (fill_line_last ? 3'b100 : 3'b011);
  assign func_chip_enable   = {3{line_read}} | func_write_enable;
  assign func_write_data[0] = fill_line_data[127:0];
  assign func_write_data[1] = fill_line_data[255:128];
  assign func_write_data[2] = fill_line_data[127:0];

  for (genvar m = 0; m < 3; m++) begin : g_macro
    logic [7:0]   mem_address;
    logic [127:0] mem_write_data;

    bnc_bist_collar #(
      .ADDR_BITS (8),
      .WIDTH     (128)
    ) u_collar (
      .clk               (bist_clk),
      .rst_n             (rst_n),
      .bist_active       (bist_active),
      .bist_clear        (bist_clear),
      .bist_valid        (bist_valid),
      .bist_write        (bist_write),
      .bist_addr         (bist_addr),
      .bist_data         (bist_data),
      .func_chip_enable  (func_chip_enable[m]),
      .func_write_enable (func_write_enable[m]),
      .func_address      (func_address),
      .func_write_data   (func_write_data[m]),
      .mem_chip_enable   (mem_chip_enable[m]),
      .mem_write_enable  (mem_write_enable[m]),
      .mem_address       (mem_address),
      .mem_write_data    (mem_write_data),
      .mem_read_data     (line_read_data[m]),
      .fail              (bist_fail[m]),
      .fail_now          (bist_fail_now[m])
    );

    bnc_sram_line u_sram (
      .clk          (line_clk),
      .chip_enable  (mem_chip_enable[m]),
      .write_enable (mem_write_enable[m]),
      .address      (mem_address),
      .write_data   (mem_write_data),
      .read_data    (line_read_data[m])
    );
  end

  // PARENT BOX
  // The box is read as the request enters the FIFO. The top never sends a new request for an
  // entry that an unfinished request names as parent, so the box cannot change after issue.
  logic [BOX_BITS-1:0] parent_box;

  assign pbox_read_entry = s5_request[REQ_PARENT_LSB +: 5];
  assign parent_box      = s5_request[REQ_ROOT_BIT] ? scene_box : pbox_read_box;

  // NODE FIFO
  localparam int NODE_WIDTH = LINE_BITS + BOX_BITS + REQ_BITS + 2;

  logic [NODE_WIDTH-1:0] node_head;

  bnc_fifo #(
    .WIDTH (NODE_WIDTH),
    .DEPTH (4)
  ) u_node_fifo (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .push        (s5_valid),
    .push_data   ({line_read_data[2], line_read_data[1], line_read_data[0], parent_box, s5_request,
                   s5_first & !s5_error, s5_error}),
    .pop         (node_pop),
    .head_valid  (node_valid),
    .head_data   (node_head),
    .count       (node_count)
  );

  assign node_data    = node_head[NODE_WIDTH-1 -: LINE_BITS];
  assign node_pbox    = node_head[REQ_BITS+2 +: BOX_BITS];
  assign node_request = node_head[2 +: REQ_BITS];
  assign node_hit     = node_head[1];
  assign node_error   = node_head[0];

  assign busy = s5_valid | node_valid;

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      read_not_in_fill_slot: assert (!(line_read && fill_line_write));
      line_enable_with_clock: assert (!((|mem_chip_enable) && !(line_gate_q || bist_valid)));
      line_read_is_hit: assert (bist_active || (mem_chip_enable & ~mem_write_enable) == '0 || line_read);
    end
  end

endmodule
