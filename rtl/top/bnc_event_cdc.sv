// Core-clock event accumulators handed to the fabric counters in batches over a four-phase handshake.
module bnc_event_cdc #(
  // Batches are loaded at most 12 hclk plus 9 clk cycles apart. The walk starts within four hclk
  // cycles of the request, the acknowledge then stays high for the seven steps and one more, the
  // request falls within four clk cycles, and the next batch is loaded within five clk cycles of
  // the acknowledge falling. With hclk at 1/20 of clk that is 249 clk cycles, so an accumulator
  // holds at most 249 events, below 512.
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
  // The fabric holds the acknowledge high from the first cycle of a walk until the walk is over
  // and the request has gone, and during hresetn. The batch is loaded only while the acknowledge
  // is seen low, so it never changes under a walk.
  logic request;
  logic ack;        // fabric domain
  logic ack_seen;
  logic start_next;
  logic start;
  logic [3:0] counted;    // accumulator of the bank is not zero
  logic [3:0] restart;    // load the batch from this bank and restart its accumulator
  logic [3:0] bank_event;

  // A core reset must not force a view of the acknowledge: forced high it would drop a request
  // that the fabric may still catch and walk after the reset, forced low it would let a batch
  // load under a walk. The synchronizer therefore has no reset.
  bnc_sync2 u_ack_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .async_in (ack),
    .sync_out (ack_seen)
  );

  for (genvar b = 0; b < 4; b++) begin : g_bank_event
    assign bank_event[b] = |events_q[b];
  end

  assign start_next = ~request & ~start & ~ack_seen & (|counted);

  // The decision is registered once for the batch gate and once for each bank, so that no single
  // net selects all 252 accumulator bits.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start   <= 1'b0;
      restart <= '0;
      counted <= '0;
    end else begin
      start   <= start_next;
      restart <= {4{start_next}} & (counted | bank_event);
      counted <= bank_event | (counted & ~restart);
    end
  end

  // The request has no core reset: a request that is dropped before the fabric has seen it can
  // still start a walk later, when the core side may already be loading the next batch. The
  // handshake therefore runs through a core reset, and the batch in flight is still counted. At
  // power-up the acknowledge, high during hresetn, clears the request.
  always_ff @(posedge clk) begin
    request <= start | (request & ~ack_seen);
  end

  // ACCUMULATORS
  // A restart moves the accumulator into the batch and starts it again from this cycle's events.
  // A bank whose accumulator is zero needs no restart.
  logic [3:0][6:0][BATCH_BITS-1:0] accumulator;

  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic                        bank_clk;
    logic [6:0][BATCH_BITS-1:0] bank_accumulator;

    bnc_icg u_accumulator_gate (
      .clk         (clk),
      .enable      (~rst_n | restart[b] | bank_event[b]),
      .test_enable (test_enable),
      .gated_clk   (bank_clk)
    );

    for (genvar k = 0; k < 7; k++) begin : g_event
      always_ff @(posedge bank_clk) begin
        if (!rst_n) begin
          bank_accumulator[k] <= '0;
        end else if (restart[b]) begin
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
  // The batch is added one counter position a cycle, in all four banks at once. The acknowledge
  // rises with the first step and falls once the walk is over and the request is seen low. A
  // fabric reset leaves the acknowledge high and the request taken as high, so a request from
  // before the reset is dropped by the core, never walked.
  logic request_seen;
  logic walking;
  logic [2:0] walk_index;

  bnc_sync2 #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_request_sync (
    .clk      (hclk),
    .rst_n    (hresetn),
    .async_in (request),
    .sync_out (request_seen)
  );

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      ack     <= 1'b1;
      walking <= 1'b0;
    end else begin
      ack     <= walking | request_seen;
      walking <= walking ? (walk_index != 3'd6) : (request_seen & ~ack);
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
