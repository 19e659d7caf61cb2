// Core-clock event accumulators handed to the fabric counters in batches over a four-phase handshake.
module bnc_event_cdc #(
  // A batch starts as soon as the previous handshake has closed. Each of the four phases takes at
  // most four cycles of the receiving clock (sampling, two synchronizer stages, the answering
  // register), and the fabric side adds seven hclk cycles of walking, so batches start at most
  // 15 hclk plus 8 clk cycles apart: 15 x 20 + 8 = 308 clk cycles with hclk at 1/20 of clk.
  // An accumulator then holds at most 309 events, below 512.
  parameter int BATCH_BITS = 9
) (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            test_enable,   // core domain
  input  logic                            hclk,
  input  logic                            hresetn,
  input  logic [3:0][6:0]                 events,
  output logic [3:0][6:0][BATCH_BITS-1:0] batch,         // held while batch_add can be high
  output logic                            batch_add,     // fabric domain: add counter batch_index of the batch
  output logic [2:0]                      batch_index
);

  // EVENT REGISTER
  logic [3:0][6:0] events_q;

  always_ff @(posedge clk) begin
    events_q <= events;
  end

  // HANDSHAKE, CORE SIDE
  // The acknowledge synchronizer resets high, so that after a core reset no batch is offered
  // until the fabric side has been seen with its acknowledge low.
  logic request;
  logic ack;        // fabric domain
  logic ack_seen;
  logic counted;    // some accumulator is not zero
  logic start;

  bnc_sync2 #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_ack_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (ack),
    .sync_out (ack_seen)
  );

  assign start = ~request & ~ack_seen & counted;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request <= 1'b0;
      counted <= 1'b0;
    end else begin
      request <= start | (request & ~ack_seen);
      counted <= (|events_q) | (counted & ~start);
    end
  end

  // ACCUMULATORS
  // A start moves every accumulator into the batch and restarts it from this cycle's events.
  logic [3:0][6:0][BATCH_BITS-1:0] accumulator;

  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic                        bank_clk;
    logic [6:0][BATCH_BITS-1:0] bank_accumulator;

    bnc_icg u_accumulator_gate (
      .clk         (clk),
      .enable      (~rst_n | start | (|events_q[b])),
      .test_enable (test_enable),
      .gated_clk   (bank_clk)
    );

    for (genvar k = 0; k < 7; k++) begin : g_event
      always_ff @(posedge bank_clk) begin
        if (!rst_n) begin
          bank_accumulator[k] <= '0;
        end else if (start) begin
          bank_accumulator[k] <= BATCH_BITS'(events_q[b][k]);
        end else begin
          bank_accumulator[k] <= bank_accumulator[k] + BATCH_BITS'(events_q[b][k]);
        end
      end
    end

    assign accumulator[b] = bank_accumulator;
  end

  // BATCH
  logic batch_clk;

  bnc_icg u_batch_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (test_enable),
    .gated_clk   (batch_clk)
  );

  always_ff @(posedge batch_clk) begin
    batch <= accumulator;
  end

  // HANDSHAKE, FABRIC SIDE
  // The batch is added one counter position a cycle, in all four banks at once, and the
  // acknowledge rises after the seventh.
  logic request_seen;
  logic walking;
  logic [2:0] walk_index;

  bnc_sync2 u_request_sync (
    .clk      (hclk),
    .rst_n    (hresetn),
    .async_in (request),
    .sync_out (request_seen)
  );

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      ack     <= 1'b0;
      walking <= 1'b0;
    end else if (walking) begin
      walking <= walk_index != 3'd6;
      ack     <= walk_index == 3'd6;
    end else begin
      walking <= request_seen & ~ack;
      ack     <= ack & request_seen;
    end
  end

  always_ff @(posedge hclk) begin
    if (walking) begin
      walk_index <= walk_index + 3'd1;
    end else begin
      walk_index <= 3'd0;
    end
  end

  assign batch_add   = walking;
  assign batch_index = walk_index;

endmodule
