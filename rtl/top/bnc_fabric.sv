// Fabric clock unit: AHB-Lite registers, event counters and the handshakes with the core clock.
module bnc_fabric (
  input  logic              hclk,
  input  logic              hresetn,           // synchronized fabric reset
  input  logic              clk,
  input  logic              rst_n,             // synchronized core reset
  input  logic              scan_en,
  input  logic              cg_override_hclk,  // synchronized into hclk
  input  logic              cg_override,       // synchronized into clk
  input  logic              ahb_hsel,
  input  logic [11:0]       ahb_haddr,
  input  logic [1:0]        ahb_htrans,
  input  logic              ahb_hwrite,
  // Every transfer is taken as a word, so the size is not needed.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [2:0]        ahb_hsize,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [31:0]       ahb_hwdata,
  input  logic              ahb_hready,
  output logic [31:0]       ahb_hrdata,
  output logic              ahb_hreadyout,
  output logic              ahb_hresp,
  output logic              cfg_req,           // clk domain: a copy is on cfg_scene and cfg_inval
  output logic [107:0]      cfg_scene,         // held stable while cfg_req is high
  output logic              cfg_inval,
  input  logic              cfg_ack,           // clk domain: raised once applied, dropped after cfg_req falls
  input  logic              cfg_need,          // clk domain: the core holds no copy since its reset
  input  logic [3:0][6:0]   events,            // clk domain pulses: hit, miss, merge, replay, stall, AXI error, parity
  input  logic              core_ready,        // clk domain level, for STATUS.READY
  input  logic              bist_busy          // clk domain level, for STATUS.BIST
);

  localparam int BATCH_BITS = 9;

  logic hclk_test_enable;
  logic clk_test_enable;

  assign hclk_test_enable = scan_en | cg_override_hclk;
  assign clk_test_enable  = scan_en | cg_override;

  // STATUS INPUTS
  logic ready_seen;
  logic bist_seen;

  bnc_sync2 #(
    .WIDTH (2)
  ) u_status_sync (
    .clk      (hclk),
    .rst_n    (hresetn),
    .async_in ({bist_busy, core_ready}),
    .sync_out ({bist_seen, ready_seen})
  );

  // REGISTERS AND COUNTERS
  logic [107:0]                    scene;
  logic                            scene_write;
  logic                            inval_write;
  logic                            cfg_busy;
  logic                            batch_add;
  logic [2:0]                      batch_index;
  logic [3:0][6:0][BATCH_BITS-1:0] batch;

  bnc_ahb_regs #(
    .BATCH_BITS (BATCH_BITS)
  ) u_regs (
    .hclk          (hclk),
    .hresetn       (hresetn),
    .test_enable   (hclk_test_enable),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .scene         (scene),
    .scene_write   (scene_write),
    .inval_write   (inval_write),
    .cfg_busy      (cfg_busy),
    .core_ready    (ready_seen),
    .bist_busy     (bist_seen),
    .batch_add     (batch_add),
    .batch_index   (batch_index),
    .batch         (batch)
  );

  // CONFIGURATION HANDSHAKE
  bnc_cfg_cdc u_cfg (
    .hclk             (hclk),
    .hresetn          (hresetn),
    .hclk_test_enable (hclk_test_enable),
    .clk              (clk),
    .rst_n            (rst_n),
    .scene            (scene),
    .scene_write      (scene_write),
    .inval_write      (inval_write),
    .cfg_busy         (cfg_busy),
    .cfg_req          (cfg_req),
    .cfg_scene        (cfg_scene),
    .cfg_inval        (cfg_inval),
    .cfg_ack          (cfg_ack),
    .cfg_need         (cfg_need)
  );

  // EVENT HANDSHAKE
  bnc_event_cdc #(
    .BATCH_BITS (BATCH_BITS)
  ) u_events (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (clk_test_enable),
    .hclk        (hclk),
    .hresetn     (hresetn),
    .events      (events),
    .batch       (batch),
    .batch_add   (batch_add),
    .batch_index (batch_index)
  );

endmodule
