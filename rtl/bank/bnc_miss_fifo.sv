// Misses and fill acknowledges toward the miss table, in the order they were issued.
module bnc_miss_fifo
  import bnc_pkg::*;
#(
  parameter int DEPTH = 8
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         test_enable,
  input  logic                         push_miss,
  input  logic                         push_ack,
  input  logic [REQ_BITS-1:0]          request,     // an ack carries its table slot in bits [3:0]
  input  logic [3:0]                   vmask,
  output logic                         miss_valid,
  input  logic                         miss_ready,
  output logic                         miss_ack,
  output logic [3:0]                   miss_slot,
  output logic [REQ_BITS-1:0]          miss_data,
  output logic [3:0]                   miss_vmask,
  output logic [$clog2(DEPTH+1)-1:0]   count
);

  localparam int WIDTH = 1 + 4 + REQ_BITS;

  logic [WIDTH-1:0] head;

  bnc_fifo #(
    .WIDTH (WIDTH),
    .DEPTH (DEPTH)
  ) u_fifo (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .push        (push_miss | push_ack),
    .push_data   ({push_ack, vmask, request}),
    .pop         (miss_valid & miss_ready),
    .head_valid  (miss_valid),
    .head_data   (head),
    .count       (count)
  );

  assign miss_ack   = head[WIDTH-1];
  assign miss_vmask = head[REQ_BITS +: 4];
  assign miss_data  = head[REQ_BITS-1:0];
  assign miss_slot  = head[3:0];

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      one_kind: assert (!(push_miss && push_ack));
    end
  end

endmodule
