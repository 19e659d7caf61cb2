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

  assign ahb_hresp = 1'b0;

  // WAIT STATE AFTER RESET
  // hresetn reaches the registers through a two-stage synchronizer, so the logic is still in reset
  // at the first two hclk edges after the pin is released. A transfer whose address phase ends at
  // the first of them gets one wait state, and its write is applied, or its read data kept, once
  // the logic is out of reset. The address-phase flops therefore have no reset: a master drives
  // IDLE while hresetn is low (AMBA AHB), which clears them at the first edge of a reset, and a
  // data phase that a reset cuts off reaches only registers that the reset holds.
  logic transfer;
  logic reset_wait;

  assign transfer = ahb_hsel & ahb_hready & ahb_htrans[1];

  always_ff @(posedge hclk) begin
    reset_wait <= transfer & ~hresetn;
  end

  assign ahb_hreadyout = ~(reset_wait & ~hresetn);

  // WRITE ADDRESS PHASE
  logic       write_valid;
  logic [9:0] write_word;
  logic       address_clk;

  always_ff @(posedge hclk) begin
    if (ahb_hready) begin
      write_valid <= ahb_hsel & ahb_htrans[1] & ahb_hwrite;
    end
  end

  bnc_icg u_address_gate (
    .clk         (hclk),
    .enable      (transfer & ahb_hwrite),
    .test_enable (test_enable),
    .gated_clk   (address_clk)
  );

  always_ff @(posedge address_clk) begin
    write_word <= ahb_haddr[11:2];
  end

  // WRITE DATA PHASE
  logic       ctrl_write;
  logic [3:0] scene_hit;

  assign ctrl_write = write_valid & (write_word == CTRL_WORD);

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      scene_hit[i] = write_valid & (write_word == SCENE_WORD + 10'(i));
    end
  end

  assign scene_write = |scene_hit;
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
      .enable      (~hresetn | scene_hit[i]),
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

  // READ ADDRESS DECODE
  logic       read_transfer;
  logic [9:0] read_word;
  logic       read_id;
  logic       read_status;
  logic [3:0] read_scene;
  logic       read_count;

  assign read_transfer = transfer & ~ahb_hwrite;
  assign read_word     = ahb_haddr[11:2];
  assign read_id       = read_transfer & (read_word == ID_WORD);
  assign read_status   = read_transfer & (read_word == STATUS_WORD);
  assign read_count    = read_transfer & (read_word[9:5] == COUNT_PAGE);

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      read_scene[i] = read_transfer & (read_word == SCENE_WORD + 10'(i));
    end
  end

  // EVENT COUNTERS
  // Each bank has one adder, and the event handshake steps batch_index over the seven counters
  // while batch_add is high. A counter reads as zero until it is written after a reset or a
  // CTRL.CLEAR, so the clear only has to drop the kept bits.
  logic                  count_clear;
  logic [3:0][6:0]       kept;
  logic [3:0][31:0]      count_read;   // addressed counter of each bank after this edge, or zero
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
    logic [6:0]            count_select;
    logic                  walk_select;
    logic [31:0]           held_read;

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

    for (genvar k = 0; k < 7; k++) begin : g_select
      assign count_select[k] = read_count & (read_word[4:0] == 5'(8 * b + k));
    end

    always_comb begin
      held_read = '0;
      for (int k = 0; k < 7; k++) begin
        held_read = held_read | (bank_count[k] & {32{count_select[k] & kept[b][k]}});
      end
    end

    // A read of the counter that the walk adds to in this cycle returns the sum, and a clear in
    // the same cycle drops the held value.
    assign walk_select   = |(count_select & walk_hit);
    assign count_read[b] = walk_select ? next_count : held_read & ~{32{count_clear}};

    for (genvar k = 0; k < 7; k++) begin : g_counter
      logic [31:0] value;

      always_ff @(posedge counter_clk[k]) begin
        value <= next_count;
      end

      assign bank_count[k] = value;
    end
  end

  // READ DATA
  // The read word is registered at the end of the address phase and holds the registers as they
  // stand after that edge. A write whose data phase is this cycle is therefore forwarded from
  // HWDATA, and so is its CFG_BUSY rise. The synchronized STATUS levels are taken as they are in
  // the address phase.
  logic        forward_scene;
  logic [31:0] forward_word;
  logic [31:0] scene_read;
  logic [31:0] read_next;
  logic        read_valid;
  logic        read_clk;

  assign forward_scene = |(read_scene & scene_hit);
  assign forward_word  = {ahb_hwdata[31:12] & ~{20{read_scene[3]}}, ahb_hwdata[11:0]};

  // The read multiplexer is written as an AND-OR over one-hot selects, which maps to about a
  // third of the cells of an indexed select.
  assign scene_read = (scene_x & {32{read_scene[0]}})
                    | (scene_y & {32{read_scene[1]}})
                    | (scene_z & {32{read_scene[2]}})
                    | ({20'd0, scene_exp} & {32{read_scene[3]}});

  always_comb begin
    read_next = forward_scene ? forward_word : scene_read;
    read_next = read_next | (BLOCK_ID & {32{read_id}});
    read_next = read_next | ({29'd0, bist_busy, cfg_busy | scene_write | inval_write, core_ready} & {32{read_status}});
    for (int b = 0; b < 4; b++) begin
      read_next = read_next | count_read[b];
    end
  end

  // Cleared in the cycle after a read, so HRDATA is zero outside read data phases, and held through
  // the wait state after a reset. A read accepted while the logic is in reset returns the reset
  // values. Like the address-phase flops, these have no reset of their own.
  always_ff @(posedge hclk) begin
    if (ahb_hready) begin
      read_valid <= read_transfer;
    end
  end

  bnc_icg u_read_gate (
    .clk         (hclk),
    .enable      (~hresetn | read_transfer | read_valid),
    .test_enable (test_enable),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (read_transfer) begin
      ahb_hrdata <= read_next;
    end else if (!(read_valid && !ahb_hready)) begin
      ahb_hrdata <= '0;
    end
  end

endmodule
