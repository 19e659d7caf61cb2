// First-in first-out queue whose head is a register, so the reader sees flop outputs.
module bnc_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       test_enable,
  input  logic                       push,
  input  logic [WIDTH-1:0]           push_data,
  input  logic                       pop,
  output logic                       head_valid,
  output logic [WIDTH-1:0]           head_data,
  output logic [$clog2(DEPTH+1)-1:0] count
);

  localparam int RING       = DEPTH - 1;
  localparam int PTR_BITS   = (RING > 1) ? $clog2(RING) : 1;
  localparam int COUNT_BITS = $clog2(DEPTH + 1);
  localparam int RING_BITS  = $clog2(RING + 1);

  logic [RING_BITS-1:0] ring_count;
  logic [PTR_BITS-1:0]  read_ptr;
  logic [PTR_BITS-1:0]  write_ptr;

  // HEAD AND RING MOVES
  logic head_free;
  logic ring_empty;
  logic take_ring;
  logic bypass;
  logic head_load;
  logic ring_write;

  assign head_free  = !head_valid | pop;
  assign ring_empty = ring_count == '0;
  assign take_ring  = head_free & !ring_empty;
  assign bypass     = head_free & ring_empty & push;
  assign head_load  = take_ring | bypass;
  assign ring_write = push & !bypass;

  // CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      ring_count <= '0;
      read_ptr   <= '0;
      write_ptr  <= '0;
    end else begin
      head_valid <= (head_valid & !pop) | head_load;
      ring_count <= ring_count + RING_BITS'(ring_write) - RING_BITS'(take_ring);
      if (take_ring) begin
        read_ptr <= (read_ptr == PTR_BITS'(RING - 1)) ? '0 : read_ptr + 1'b1;
      end
      if (ring_write) begin
        write_ptr <= (write_ptr == PTR_BITS'(RING - 1)) ? '0 : write_ptr + 1'b1;
      end
    end
  end

  assign count = COUNT_BITS'(head_valid) + COUNT_BITS'(ring_count);

  // RING ENTRIES
  logic [RING-1:0][WIDTH-1:0] ring;

  for (genvar i = 0; i < RING; i++) begin : g_ring
    logic             entry_clk;
    logic             entry_write;
    logic [WIDTH-1:0] entry;

    assign entry_write = ring_write && write_ptr == PTR_BITS'(i);

    bnc_icg u_gate (
      .clk         (clk),
      .enable      (entry_write),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= push_data;
    end

    assign ring[i] = entry;
  end

  // HEAD REGISTER
  // The source is chosen by the ring count alone, so a late pop only reaches the gate enable.
  logic head_clk;

  bnc_icg u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (test_enable),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_data <= ring_empty ? push_data : ring[read_ptr];
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      no_overflow: assert (!(push && head_valid && !pop && ring_count == RING_BITS'(RING)));
      no_underflow: assert (!(pop && !head_valid));
    end
  end

endmodule
