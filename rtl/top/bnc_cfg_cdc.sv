// Four-phase handshake that carries the scene box and the invalidate request from the fabric clock to the core.
module bnc_cfg_cdc (
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         hclk_test_enable,
  input  logic         clk,
  input  logic         rst_n,
  input  logic [107:0] scene,
  input  logic         scene_write,
  input  logic         inval_write,
  output logic         cfg_busy,
  output logic         cfg_req,           // core domain
  output logic [107:0] cfg_scene,
  output logic         cfg_inval,
  input  logic         cfg_ack,
  input  logic         cfg_need
);

  // SYNCHRONIZERS FROM THE CORE
  logic ack_seen;
  logic need_seen;

  // The acknowledge synchronizer resets high, so that after a fabric reset no request is raised
  // before the core has been seen with its acknowledge low for two cycles.
  bnc_sync2 #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_ack_sync (
    .clk      (hclk),
    .rst_n    (hresetn),
    .async_in (cfg_ack),
    .sync_out (ack_seen)
  );

  bnc_sync2 u_need_sync (
    .clk      (hclk),
    .rst_n    (hresetn),
    .async_in (cfg_need),
    .sync_out (need_seen)
  );

  // SOURCE CONTROL
  // A new copy starts only with the request low and the acknowledge seen low, which is the
  // point where the core no longer reads the held copy.
  logic request;
  logic pending;
  logic pending_inval;
  logic start;

  assign start = ~request & ~ack_seen & (pending | need_seen);

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      request       <= 1'b0;
      pending       <= 1'b1;
      pending_inval <= 1'b0;
    end else begin
      request       <= start | (request & ~ack_seen);
      pending       <= scene_write | inval_write | (pending & ~start);
      pending_inval <= inval_write | (pending_inval & ~start);
    end
  end

  assign cfg_busy = pending | request | need_seen;

  // HELD COPY
  logic         hold_clk;
  logic [107:0] hold_scene;
  logic         hold_inval;

  bnc_icg u_hold_gate (
    .clk         (hclk),
    .enable      (start),
    .test_enable (hclk_test_enable),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_scene <= scene;
    hold_inval <= pending_inval;
  end

  assign cfg_scene = hold_scene;
  assign cfg_inval = hold_inval;

  // REQUEST INTO THE CORE
  bnc_sync2 u_req_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (request),
    .sync_out (cfg_req)
  );

endmodule
