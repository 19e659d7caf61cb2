// AHB-Lite slave holding the configuration registers and the 32-bit event counters.
module bnc_ahb_regs #(
  parameter int BATCH_BITS = 9
) (
  input  logic                            hclk,
  input  logic                            hresetn,
  input  logic                            test_enable,
  input  logic                            ahb_hsel,
  // Byte lanes and the SEQ bit of HTRANS are not needed for word registers.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0]                     ahb_haddr,
  input  logic [1:0]                      ahb_htrans,
  // verilator lint_on UNUSEDSIGNAL
  input  logic                            ahb_hwrite,
  input  logic [31:0]                     ahb_hwdata,
  input  logic                            ahb_hready,
  output logic [31:0]                     ahb_hrdata,
  output logic                            ahb_hreadyout,
  output logic                            ahb_hresp,
  output logic [107:0]                    scene,
  output logic                            scene_write,   // a SCENE_* register is written this cycle
  output logic                            inval_write,   // CTRL.INVALIDATE is written this cycle
  input  logic                            cfg_busy,
  input  logic                            core_ready,    // synchronized
  input  logic                            bist_busy,     // synchronized
  input  logic                            batch_add,     // add counter batch_index of the batch
  input  logic [2:0]                      batch_index,
  input  logic [3:0][6:0][BATCH_BITS-1:0] batch          // core domain, held while batch_add is high
);

  localparam logic [31:0] BLOCK_ID = 32'h424E_4301;

  localparam logic [9:0] ID_WORD     = 10'h000;
  localparam logic [9:0] CTRL_WORD   = 10'h001;
  localparam logic [9:0] STATUS_WORD = 10'h002;
  localparam logic [9:0] SCENE_WORD  = 10'h004;
  localparam logic [4:0] COUNT_PAGE  = 5'b00010;

  assign ahb_hreadyout = 1'b1;
  assign ahb_hresp     = 1'b0;

  // ADDRESS PHASE
  logic       transfer;
  logic       data_valid;
  logic       data_write;
  logic [9:0] data_word;
  logic       address_clk;

  assign transfer = ahb_hsel & ahb_hready & ahb_htrans[1];

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      data_valid <= 1'b0;
    end else if (ahb_hready) begin
      data_valid <= ahb_hsel & ahb_htrans[1];
    end
  end

  bnc_icg u_address_gate (
    .clk         (hclk),
    .enable      (transfer),
    .test_enable (test_enable),
    .gated_clk   (address_clk)
  );

  always_ff @(posedge address_clk) begin
    data_write <= ahb_hwrite;
    data_word  <= ahb_haddr[11:2];
  end

  // DATA PHASE DECODE
  logic       write_phase;
  logic       read_phase;
  logic       ctrl_write;
  logic [3:0] scene_hit;
  logic       count_hit;

  assign write_phase = data_valid & data_write;
  assign read_phase  = data_valid & ~data_write;
  assign ctrl_write  = write_phase & (data_word == CTRL_WORD);
  assign count_hit   = data_word[9:5] == COUNT_PAGE;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      scene_hit[i] = data_word == SCENE_WORD + 10'(i);
    end
  end

  assign scene_write = write_phase & (|scene_hit);
  assign inval_write = ctrl_write & ahb_hwdata[0];

  // SCENE REGISTERS
  logic [3:0]  scene_clk;
  logic [31:0] scene_x;
  logic [31:0] scene_y;
  logic [31:0] scene_z;
  logic [11:0] scene_exp;

  for (genvar i = 0; i < 4; i++) begin : g_scene_gate
    bnc_icg u_scene_gate (
      .clk         (hclk),
      .enable      (~hresetn | (write_phase & scene_hit[i])),
      .test_enable (test_enable),
      .gated_clk   (scene_clk[i])
    );
  end

  always_ff @(posedge scene_clk[0]) begin
    if (!hresetn) begin
      scene_x <= '0;
    end else begin
      scene_x <= ahb_hwdata;
    end
  end

  always_ff @(posedge scene_clk[1]) begin
    if (!hresetn) begin
      scene_y <= '0;
    end else begin
      scene_y <= ahb_hwdata;
    end
  end

  always_ff @(posedge scene_clk[2]) begin
    if (!hresetn) begin
      scene_z <= '0;
    end else begin
      scene_z <= ahb_hwdata;
    end
  end

  always_ff @(posedge scene_clk[3]) begin
    if (!hresetn) begin
      scene_exp <= '0;
    end else begin
      scene_exp <= ahb_hwdata[11:0];
    end
  end

  assign scene = {scene_exp, scene_z, scene_y, scene_x};

  // EVENT COUNTERS
  // Each bank has one adder, and the event handshake steps batch_index over the seven counters
  // while batch_add is high. A counter reads as zero until it is written after a reset or a
  // CTRL.CLEAR, so the clear only has to drop the kept bits.
  logic                  count_clear;
  logic [3:0][6:0]       kept;
  logic [3:0][31:0]      count_read;   // the addressed counter of each bank, or zero
  logic [6:0]            walk_hit;
  logic                  kept_clk;

  assign count_clear = ctrl_write & ahb_hwdata[1];

  always_comb begin
    for (int k = 0; k < 7; k++) begin
      walk_hit[k] = batch_add & (batch_index == 3'(k));
    end
  end

  bnc_icg u_kept_gate (
    .clk         (hclk),
    .enable      (~hresetn | count_clear | batch_add),
    .test_enable (test_enable),
    .gated_clk   (kept_clk)
  );

  always_ff @(posedge kept_clk) begin
    if (!hresetn) begin
      kept <= '0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        kept[b] <= (kept[b] & ~{7{count_clear}}) | walk_hit;
      end
    end
  end

  // One gate per counter position, shared by the four banks.
  logic [6:0] counter_clk;

  for (genvar k = 0; k < 7; k++) begin : g_counter_gate
    bnc_icg u_counter_gate (
      .clk         (hclk),
      .enable      (walk_hit[k]),
      .test_enable (test_enable),
      .gated_clk   (counter_clk[k])
    );
  end

  for (genvar b = 0; b < 4; b++) begin : g_count_bank
    logic [31:0]           walked_count;
    logic [BATCH_BITS-1:0] walked_batch;
    logic [31:0]           sum;
    logic [31:0]           next_count;
    logic [6:0][31:0]      bank_count;
    logic [31:0]           bank_read;

    always_comb begin
      walked_count = '0;
      walked_batch = '0;
      for (int k = 0; k < 7; k++) begin
        walked_count = walked_count | (bank_count[k] & {32{kept[b][k] & walk_hit[k]}});
        walked_batch = walked_batch | (batch[b][k] & {BATCH_BITS{walk_hit[k]}});
      end
    end

    // HWDATA arrives late in the cycle, so the clear only selects after the adder.
    assign sum        = walked_count + 32'(walked_batch);
    assign next_count = count_clear ? 32'(walked_batch) : sum;

    always_comb begin
      bank_read = '0;
      for (int k = 0; k < 7; k++) begin
        bank_read = bank_read | (bank_count[k] & {32{count_hit & kept[b][k] & (data_word[4:0] == 5'(8 * b + k))}});
      end
    end

    for (genvar k = 0; k < 7; k++) begin : g_counter
      logic [31:0] value;

      always_ff @(posedge counter_clk[k]) begin
        value <= next_count;
      end

      assign bank_count[k] = value;
    end

    assign count_read[b] = bank_read;
  end

  // READ DATA
  // The read multiplexer is written as an AND-OR over one-hot selects, which maps to about a
  // third of the cells of an indexed select.
  logic [31:0] read_word;

  always_comb begin
    read_word = '0;
    read_word = read_word | (BLOCK_ID & {32{data_word == ID_WORD}});
    read_word = read_word | ({29'd0, bist_busy, cfg_busy, core_ready} & {32{data_word == STATUS_WORD}});
    read_word = read_word | (scene_x & {32{scene_hit[0]}});
    read_word = read_word | (scene_y & {32{scene_hit[1]}});
    read_word = read_word | (scene_z & {32{scene_hit[2]}});
    read_word = read_word | ({20'd0, scene_exp} & {32{scene_hit[3]}});
    for (int b = 0; b < 4; b++) begin
      read_word = read_word | count_read[b];
    end
  end

  assign ahb_hrdata = read_phase ? read_word : 32'd0;

endmodule
