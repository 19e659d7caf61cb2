// Tag stage: issue register, tag macros, valid flops, compare, fill buffer and invalidation.
module bnc_tag_stage
  import bnc_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_enable,

  input  logic                 issue_valid,
  input  logic                 issue_lookup,
  input  logic                 issue_error,
  input  logic                 issue_ack,
  input  logic [5:0]           issue_set,
  input  logic [3:0]           issue_slot,
  input  logic [REQ_BITS-1:0]  issued_request,     // read from the slot named by the issue register
  input  logic                 issued_first,
  input  logic                 tag_access_next,
  output logic                 fill_skip,

  input  logic                 fill_valid,
  input  logic                 fill_last,
  input  logic                 fill_tag_write,
  input  logic [5:0]           fill_set,
  input  logic [1:0]           fill_way,
  input  logic [25:0]          fill_tag,
  input  logic [BEAT_BITS-1:0] fill_data,
  output logic                 fill_free,
  output logic                 fill_line_write,    // write the buffered beat into the line macros now
  output logic                 fill_line_next,     // that write comes at the edge after next
  output logic [7:0]           fill_line_address,
  output logic                 fill_line_last,
  output logic [BEAT_BITS-1:0] fill_line_data,

  input  logic                 inv_valid,
  input  logic [5:0]           inv_set,
  input  logic [1:0]           inv_way,
  input  logic                 cfg_inval,
  output logic                 inval_done,
  output logic                 reset_done,

  input  logic                 bist_clk,
  input  logic                 bist_active,        // registered at the bank input
  input  logic                 bist_clear,
  input  logic                 bist_valid,
  input  logic                 bist_write,
  input  logic [7:0]           bist_addr,
  input  logic                 bist_data,
  output logic [3:0]           bist_fail,
  output logic [3:0]           bist_fail_now,

  output logic                 s3_valid,
  output logic                 s3_lookup,
  output logic                 s3_error,
  output logic                 s3_ack,
  output logic                 compare_hit,        // the lookup in the issue register hits

  output logic                 s4_valid,
  output logic                 s4_lookup,
  output logic                 s4_error,
  output logic                 s4_ack,
  output logic                 s4_hit,
  output logic [1:0]           s4_way,
  output logic [3:0]           s4_vmask,
  output logic [REQ_BITS-1:0]  s4_request,
  output logic                 s4_first,

  output logic                 ev_parity,
  output logic                 busy
);

  // FILL BUFFER
  // A beat skips the issue at the next edge, which frees the tag macros for its tag write, and
  // writes the line macros two edges later, when the skipped issue leaves no line read.
  logic                 fill_phase0;
  logic                 fill_phase1;
  logic                 fill_phase2;
  logic [5:0]           buffer_set;
  logic [1:0]           buffer_way;
  logic [25:0]          buffer_tag;
  logic                 buffer_last;
  logic                 buffer_tag_write;
  logic [BEAT_BITS-1:0] buffer_data;
  logic                 fill_clk;

  bnc_icg u_fill_gate (
    .clk         (clk),
    .enable      (fill_valid),
    .test_enable (test_enable),
    .gated_clk   (fill_clk)
  );

  always_ff @(posedge fill_clk) begin
    buffer_set       <= fill_set;
    buffer_way       <= fill_way;
    buffer_tag       <= fill_tag;
    buffer_last      <= fill_last;
    buffer_tag_write <= fill_tag_write;
    buffer_data      <= fill_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_phase0 <= 1'b0;
      fill_phase1 <= 1'b0;
      fill_phase2 <= 1'b0;
      fill_free   <= 1'b0;
    end else begin
      fill_phase0 <= fill_valid;
      fill_phase1 <= fill_phase0;
      fill_phase2 <= fill_phase1;
      fill_free   <= fill_phase2;
    end
  end

  logic fill_tag_now;

  assign fill_skip         = fill_phase0;
  assign fill_tag_now      = fill_phase0 & buffer_last & buffer_tag_write;
  assign fill_line_write   = fill_phase2;
  assign fill_line_next    = fill_phase1;
  assign fill_line_address = {buffer_set, buffer_way};
  assign fill_line_last    = buffer_last;
  assign fill_line_data    = buffer_data;

  // ISSUE REGISTER
  logic [5:0] s3_set;
  logic [3:0] s3_slot;
  logic       s3_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_valid  <= 1'b0;
      s3_lookup <= 1'b0;
      s3_error  <= 1'b0;
      s3_ack    <= 1'b0;
    end else begin
      s3_valid  <= issue_valid;
      s3_lookup <= issue_lookup;
      s3_error  <= issue_error;
      s3_ack    <= issue_ack;
    end
  end

  bnc_icg u_s3_gate (
    .clk         (clk),
    .enable      (issue_valid),
    .test_enable (test_enable),
    .gated_clk   (s3_clk)
  );

  always_ff @(posedge s3_clk) begin
    s3_set  <= issue_set;
    s3_slot <= issue_slot;
  end

  // TAG MACROS
  // Tag word: {parity of tag[25:13], parity of tag[12:0], tag}.
  logic [27:0]      tag_word;
  logic [5:0]       func_address;
  logic [3:0]       func_chip_enable;
  logic [3:0]       func_write_enable;
  logic [3:0][27:0] tag_read;
  logic [3:0]       mem_chip_enable;
  logic [3:0]       mem_write_enable;

  assign tag_word     = {^buffer_tag[25:13], ^buffer_tag[12:0], buffer_tag};
  assign func_address = fill_skip ? buffer_set : issue_set;

  // Macro clock gate, opened from a decision registered one cycle before the access.
  logic tag_gate_q;
  logic tag_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_gate_q <= 1'b0;
    end else begin
      tag_gate_q <= tag_access_next | (fill_valid & fill_last & fill_tag_write);
    end
  end

  bnc_icg u_tag_gate (
    .clk         (clk),
    .enable      (tag_gate_q | bist_valid),
    .test_enable (test_enable),
    .gated_clk   (tag_clk)
  );

  for (genvar w = 0; w < 4; w++) begin : g_way
    logic [5:0]  mem_address;
    logic [27:0] mem_write_data;

    assign func_write_enable[w] = fill_tag_now & (buffer_way == 2'(w));
    assign func_chip_enable[w]  = issue_lookup | func_write_enable[w];

    bnc_bist_collar #(
      .ADDR_BITS (6),
      .WIDTH     (28)
    ) u_collar (
      .clk               (bist_clk),
      .rst_n             (rst_n),
      .bist_active       (bist_active),
      .bist_clear        (bist_clear),
      .bist_valid        (bist_valid),
      .bist_write        (bist_write),
      .bist_addr         (bist_addr),
      .bist_data         (bist_data),
      .func_chip_enable  (func_chip_enable[w]),
      .func_write_enable (func_write_enable[w]),
      .func_address      (func_address),
      .func_write_data   (tag_word),
      .mem_chip_enable   (mem_chip_enable[w]),
      .mem_write_enable  (mem_write_enable[w]),
      .mem_address       (mem_address),
      .mem_write_data    (mem_write_data),
      .mem_read_data     (tag_read[w]),
      .fail              (bist_fail[w]),
      .fail_now          (bist_fail_now[w])
    );

    bnc_sram_tag u_sram (
      .clk          (tag_clk),
      .chip_enable  (mem_chip_enable[w]),
      .write_enable (mem_write_enable[w]),
      .address      (mem_address),
      .write_data   (mem_write_data),
      .read_data    (tag_read[w])
    );
  end

  // VALID BITS
  logic [63:0][3:0] valid;
  logic [3:0]       set_valid;
  logic [3:0]       parity_fail;
  logic             clear_all;
  logic             valid_clk;

  assign clear_all = cfg_inval | bist_active;

  bnc_icg u_valid_gate (
    .clk         (clk),
    .enable      (!rst_n | clear_all | fill_tag_now | inv_valid | (|parity_fail)),
    .test_enable (test_enable),
    .gated_clk   (valid_clk)
  );

  for (genvar s = 0; s < 64; s++) begin : g_set
    logic [3:0] set_bits;

    always_ff @(posedge valid_clk) begin
      if (!rst_n || clear_all) begin
        set_bits <= '0;
      end else begin
        for (int w = 0; w < 4; w++) begin
          if (fill_tag_now && buffer_set == 6'(s) && buffer_way == 2'(w)) begin
            set_bits[w] <= 1'b1;
          end else if ((inv_valid && inv_set == 6'(s) && inv_way == 2'(w))
                    || (parity_fail[w] && s3_set == 6'(s))) begin
            set_bits[w] <= 1'b0;
          end
        end
      end
    end

    assign valid[s] = set_bits;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_done <= 1'b0;
      inval_done <= 1'b0;
    end else begin
      reset_done <= 1'b1;
      inval_done <= cfg_inval;
    end
  end

  // COMPARE
  // A way whose stored parity is wrong never hits, and its valid bit is cleared.
  logic [3:0] hit_way;
  logic [1:0] hit_index;

  assign set_valid = valid[s3_set];

  for (genvar w = 0; w < 4; w++) begin : g_compare
    logic match;
    logic parity_ok;

    assign match          = tag_read[w][25:0] == issued_request[33:8];
    assign parity_ok      = (^tag_read[w][25:13] == tag_read[w][27]) & (^tag_read[w][12:0] == tag_read[w][26]);
    assign hit_way[w]     = s3_lookup & set_valid[w] & match & parity_ok;
    assign parity_fail[w] = s3_lookup & set_valid[w] & !parity_ok;
  end

  assign compare_hit = |hit_way;
  assign hit_index   = {hit_way[3] | hit_way[2], hit_way[3] | hit_way[1]};

  // COMPARE REGISTER
  logic s4_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s4_valid  <= 1'b0;
      s4_lookup <= 1'b0;
      s4_error  <= 1'b0;
      s4_ack    <= 1'b0;
      s4_hit    <= 1'b0;
      ev_parity <= 1'b0;
    end else begin
      s4_valid  <= s3_valid;
      s4_lookup <= s3_lookup;
      s4_error  <= s3_error;
      s4_ack    <= s3_ack;
      s4_hit    <= compare_hit;
      ev_parity <= |parity_fail;
    end
  end

  bnc_icg u_s4_gate (
    .clk         (clk),
    .enable      (s3_valid),
    .test_enable (test_enable),
    .gated_clk   (s4_clk)
  );

  // The reported mask leaves out a way just cleared for bad parity, so the table may take it.
  always_ff @(posedge s4_clk) begin
    s4_request <= s3_ack ? REQ_BITS'(s3_slot) : issued_request;
    s4_first   <= issued_first;
    s4_way     <= hit_index;
    s4_vmask   <= set_valid & ~parity_fail;
  end

  assign busy = fill_phase0 | fill_phase1 | fill_phase2 | fill_free | s3_valid | s4_valid | !reset_done;

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      single_way_hit: assert ((hit_way & (hit_way - 1'b1)) == '0);
      lookup_not_in_fill_slot: assert (!(issue_valid && fill_skip));
      tag_enable_with_clock: assert (!((|mem_chip_enable) && !(tag_gate_q || bist_valid)));
      tag_read_is_lookup: assert (bist_active || (mem_chip_enable & ~mem_write_enable) == '0 || issue_lookup);
      fill_with_credit: assert (!(fill_valid && (fill_phase0 || fill_phase1 || fill_phase2)));
    end
  end

endmodule
