// Two-entry output queue of return words, with the decoder hold taken from its full flag.
module bnc_ret_queue
  import bnc_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_enable,
  input  logic                push,           // a result leaves stage 8 (edge 9)
  input  logic [RET_BITS-1:0] push_data,
  input  logic                take,           // the top takes the head this cycle
  output logic                ret_valid,
  output logic [RET_BITS-1:0] ret_data,
  output logic                hold,           // queue full, registered
  output logic                hold_next
);

  logic                tail_valid;
  logic [RET_BITS-1:0] tail_data;

  // MOVES
  // The head takes the tail when one is waiting, else the new word. The source depends on
  // registers only, and the late take signal reaches nothing but the two gate enables.
  logic head_load;
  logic tail_load;
  logic tail_valid_next;

  assign head_load       = (push & (!ret_valid | take)) | (take & tail_valid);
  assign tail_load       = push & ret_valid & !take;
  assign tail_valid_next = (tail_valid & !take) | tail_load;
  assign hold_next       = tail_valid_next;
  assign hold            = tail_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ret_valid  <= 1'b0;
      tail_valid <= 1'b0;
    end else begin
      ret_valid  <= tail_valid | push | (ret_valid & !take);
      tail_valid <= tail_valid_next;
    end
  end

  // HEAD
  logic head_clk;

  bnc_icg u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (test_enable),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    ret_data <= tail_valid ? tail_data : push_data;
  end

  // TAIL
  logic tail_clk;

  bnc_icg u_tail_gate (
    .clk         (clk),
    .enable      (tail_load),
    .test_enable (test_enable),
    .gated_clk   (tail_clk)
  );

  always_ff @(posedge tail_clk) begin
    tail_data <= push_data;
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      take_only_valid: assert (!(take && !ret_valid));
      push_only_free: assert (!(push && tail_valid));
    end
  end

endmodule
