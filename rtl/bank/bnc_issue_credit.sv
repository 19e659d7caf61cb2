// Issue credits for the node FIFO and the miss FIFO, decided one cycle ahead of the issue.
module bnc_issue_credit #(
  parameter int NODE_DEPTH = 4,
  parameter int MISS_DEPTH = 8
) (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              issue_node,    // issued at this edge, bound for the node FIFO
  input  logic                              issue_miss,    // issued at this edge, may enter the miss FIFO
  input  logic                              s3_node,
  input  logic                              s3_miss,
  input  logic                              s4_node,
  input  logic                              s4_miss,
  input  logic                              s5_node,
  input  logic [$clog2(NODE_DEPTH+1)-1:0]   node_count,
  input  logic                              node_pop,
  input  logic                              hold_next,
  input  logic [$clog2(MISS_DEPTH+1)-1:0]   miss_count,
  output logic                              node_credit,
  output logic                              miss_credit
);

  localparam int NODE_BITS = $clog2(NODE_DEPTH + 1) + 1;
  localparam int MISS_BITS = $clog2(MISS_DEPTH + 1) + 1;

  // NODE FIFO
  // The load counts every item that may still enter the FIFO after this edge, and an item in
  // the issue register as a hit because its compare is not known in time. The pop at the next
  // edge is already known, since it depends only on the next value of the hold register.
  logic [NODE_BITS-1:0] node_load;
  logic [NODE_BITS-1:0] node_count_next;
  logic                 node_pop_next;

  assign node_load = NODE_BITS'(issue_node) + NODE_BITS'(s3_node) + NODE_BITS'(s4_node)
                   + NODE_BITS'(s5_node) + NODE_BITS'(node_count) - NODE_BITS'(node_pop);
  assign node_count_next = NODE_BITS'(node_count) + NODE_BITS'(s5_node) - NODE_BITS'(node_pop);
  assign node_pop_next   = (node_count_next != '0) & !hold_next;

  // MISS FIFO
  // Pops by the top arrive late in the cycle and are left out, which costs at most one cycle.
  logic [MISS_BITS-1:0] miss_load;

  assign miss_load = MISS_BITS'(issue_miss) + MISS_BITS'(s3_miss) + MISS_BITS'(s4_miss)
                   + MISS_BITS'(miss_count);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      node_credit <= 1'b1;
      miss_credit <= 1'b1;
    end else begin
      node_credit <= (node_load < NODE_BITS'(NODE_DEPTH)) | node_pop_next;
      miss_credit <= miss_load < MISS_BITS'(MISS_DEPTH);
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      node_load_bound: assert (node_load <= NODE_BITS'(NODE_DEPTH));
    end
  end

endmodule
