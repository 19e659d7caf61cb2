// Top level of the BVH node cache: four banks, crossbars, miss path, fabric registers, TAP and BIST.
module bnc_top
  import bnc_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         tck,
  input  logic         trst_n,

  input  logic         req0_valid,
  output logic         req0_ready,
  input  logic [47:0]  req0_data,
  input  logic         req1_valid,
  output logic         req1_ready,
  input  logic [47:0]  req1_data,
  input  logic         req2_valid,
  output logic         req2_ready,
  input  logic [47:0]  req2_data,
  input  logic         req3_valid,
  output logic         req3_ready,
  input  logic [47:0]  req3_data,

  output logic         ret0_valid,
  input  logic         ret0_ready,
  output logic [447:0] ret0_data,
  output logic         ret1_valid,
  input  logic         ret1_ready,
  output logic [447:0] ret1_data,
  output logic         ret2_valid,
  input  logic         ret2_ready,
  output logic [447:0] ret2_data,
  output logic         ret3_valid,
  input  logic         ret3_ready,
  output logic [447:0] ret3_data,

  output logic         m_axi_arvalid,
  input  logic         m_axi_arready,
  output logic [39:0]  m_axi_araddr,
  output logic [3:0]   m_axi_arid,
  output logic [7:0]   m_axi_arlen,
  output logic [2:0]   m_axi_arsize,
  output logic [1:0]   m_axi_arburst,
  input  logic         m_axi_rvalid,
  output logic         m_axi_rready,
  input  logic [255:0] m_axi_rdata,
  input  logic [3:0]   m_axi_rid,
  input  logic [1:0]   m_axi_rresp,
  input  logic         m_axi_rlast,

  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,

  input  logic         tms,
  input  logic         tdi,
  output logic         tdo,

  input  logic         scan_en,
  // Chains 8 to 10 exist only after scan insertion, so their inputs have no load in RTL.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [10:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [10:0]  scan_out
);

  // RESETS AND TEST CONTROLS
  logic core_rst_n;
  logic fabric_rst_n;
  logic test_mode_tck;
  logic cg_override_tck;
  logic mbist_run_tck;
  logic test_mode_core;
  logic cg_override_core;
  logic cg_override_fabric;

  bnc_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .rst_n_out (core_rst_n)
  );

  bnc_reset_sync u_fabric_reset (
    .clk       (hclk),
    .rst_n_in  (hresetn),
    .rst_n_out (fabric_rst_n)
  );

  bnc_sync2 #(
    .WIDTH (2)
  ) u_scan_cfg_core (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .async_in ({cg_override_tck, test_mode_tck}),
    .sync_out ({cg_override_core, test_mode_core})
  );

  bnc_sync2 #(
    .WIDTH (1)
  ) u_scan_cfg_fabric (
    .clk      (hclk),
    .rst_n    (fabric_rst_n),
    .async_in (cg_override_tck),
    .sync_out (cg_override_fabric)
  );

  // CORE SIGNALS
  logic [LANES-1:0]                 lane_in_valid;
  logic [LANES-1:0]                 lane_in_ready;
  logic [LANES-1:0][REQ_BITS-1:0]   lane_in_data;
  logic [LANES-1:0]                 lane_head_valid;
  logic [LANES-1:0][REQ_BITS-1:0]   lane_head_data;
  logic [LANES-1:0]                 lane_pop;
  logic [LANES-1:0]                 lane_push;
  logic [LANES-1:0]                 lane_skid_valid;
  logic [LANES-1:0][1:0]            lane_skid_bank;
  logic [LANES-1:0][4:0]            lane_skid_entry;
  logic [LANES-1:0][4:0]            lane_skid_parent;
  logic [LANES-1:0]                 lane_skid_root;
  logic [LANES-1:0][BANKS-1:0]      lane_bank_pending;
  logic [LANES-1:0]                 lane_empty;
  logic [LANES-1:0]                 port_valid;
  logic [LANES-1:0]                 port_ready;
  logic [LANES-1:0][RET_BITS-1:0]   port_data;
  logic [LANES-1:0]                 port_done;
  logic [LANES-1:0][1:0]            port_bank;
  logic [LANES-1:0][4:0]            port_entry;

  logic [BANKS-1:0]                 wake;
  logic [BANKS-1:0]                 req_valid;
  logic [BANKS-1:0][REQ_BITS-1:0]   req_data;
  logic [BANKS-1:0][1:0]            req_lane;
  logic [BANKS-1:0]                 ret_valid;
  logic [BANKS-1:0][RET_BITS-1:0]   ret_data;
  logic [BANKS-1:0]                 ret_take;
  logic [BANKS-1:0][4:0]            ret_entry;
  logic [BANKS-1:0][1:0]            ret_lane;
  logic [BANKS-1:0]                 ret_next_valid;
  logic [BANKS-1:0][1:0]            ret_next_lane;
  logic                             inflight_any;

  logic [BANKS-1:0]                 rpl_valid;
  logic [BANKS-1:0][REQ_BITS-1:0]   rpl_data;
  logic [BANKS-1:0]                 rpl_error;
  logic [BANKS-1:0]                 rpl_bounce;
  logic [BANKS-1:0]                 inv_valid;
  logic [5:0]                       inv_set;
  logic [1:0]                       inv_way;
  logic [BANKS-1:0]                 fill_valid;
  logic                             fill_last;
  logic                             fill_tag_write;
  logic [5:0]                       fill_set;
  logic [1:0]                       fill_way;
  logic [25:0]                      fill_tag;
  logic [BEAT_BITS-1:0]             fill_data;
  logic [BANKS-1:0]                 fill_free;
  logic [BANKS-1:0]                 done_valid;
  logic [3:0]                       done_slot;
  logic                             slot_freed;
  logic [BANKS-1:0]                 miss_valid;
  logic [BANKS-1:0]                 miss_ready;
  logic [BANKS-1:0]                 miss_ack;
  logic [BANKS-1:0][3:0]            miss_slot;
  logic [BANKS-1:0][REQ_BITS-1:0]   miss_data;
  logic [BANKS-1:0][3:0]            miss_vmask;
  logic [BANKS-1:0]                 bank_active;
  logic                             miss_idle;
  logic                             allow_ar;

  logic [BOX_BITS-1:0]              scene_box;
  logic                             bank_inval;
  logic [BANKS-1:0]                 inval_done;
  logic [BANKS-1:0]                 reset_done;
  logic [BANKS-1:0]                 bank_busy;
  logic                             accept;
  logic                             cfg_wake;
  logic                             cache_idle;
  logic                             core_ready;
  logic                             bist_busy;

  logic                             cfg_req;
  logic [BOX_BITS-1:0]              cfg_scene;
  logic                             cfg_inval;
  logic                             cfg_ack;
  logic                             cfg_need;

  logic [BANKS-1:0]                 ev_hit;
  logic [BANKS-1:0]                 ev_miss;
  logic [BANKS-1:0]                 ev_replay;
  logic [BANKS-1:0]                 ret_stall;     // counter 4, counted at the return registers
  // The banks' own queue stalls are not counted: counter 4 is counted at the return registers.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [BANKS-1:0]                 queue_stall;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [BANKS-1:0]                 ev_parity;
  logic [BANKS-1:0]                 ev_merge;
  logic [BANKS-1:0]                 ev_axi_error;
  logic [BANKS-1:0][6:0]            events;

  logic                             bist_request;
  logic                             bist_active;
  logic                             bist_clear;
  logic                             bist_valid;
  logic                             bist_write;
  logic [7:0]                       bist_addr;
  logic                             bist_data;
  logic [29:0]                      bist_fail;
  logic [29:0]                      bist_fail_now;
  logic [44:0]                      mbist_status;

  // REQUEST PORTS
  assign lane_in_valid = {req3_valid, req2_valid, req1_valid, req0_valid};
  assign lane_in_data  = {req3_data, req2_data, req1_data, req0_data};
  assign req0_ready    = lane_in_ready[0];
  assign req1_ready    = lane_in_ready[1];
  assign req2_ready    = lane_in_ready[2];
  assign req3_ready    = lane_in_ready[3];

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    bnc_req_port u_port (
      .clk          (clk),
      .rst_n        (core_rst_n),
      .scan_en      (scan_en),
      .cg_override  (cg_override_core),
      .accept       (accept),
      .in_valid     (lane_in_valid[l]),
      .in_ready     (lane_in_ready[l]),
      .in_data      (lane_in_data[l]),
      .head_valid   (lane_head_valid[l]),
      .head_data    (lane_head_data[l]),
      .pop          (lane_pop[l]),
      .push         (lane_push[l]),
      .skid_valid   (lane_skid_valid[l]),
      .skid_bank    (lane_skid_bank[l]),
      .skid_entry   (lane_skid_entry[l]),
      .skid_parent  (lane_skid_parent[l]),
      .skid_root    (lane_skid_root[l]),
      .bank_pending (lane_bank_pending[l]),
      .empty        (lane_empty[l])
    );
  end

  // REQUEST CROSSBAR
  bnc_req_xbar u_req_xbar (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .cg_override  (cg_override_core),
    .head_valid   (lane_head_valid),
    .head_data    (lane_head_data),
    .pop          (lane_pop),
    .push         (lane_push),
    .skid_valid   (lane_skid_valid),
    .skid_bank    (lane_skid_bank),
    .skid_entry   (lane_skid_entry),
    .skid_parent  (lane_skid_parent),
    .skid_root    (lane_skid_root),
    .bank_pending (lane_bank_pending),
    .cfg_wake     (cfg_wake),
    .bank_active  (bank_active),
    .req_valid    (req_valid),
    .req_data     (req_data),
    .req_lane     (req_lane),
    .wake         (wake),
    .ret_take     (ret_take),
    .ret_entry    (ret_entry),
    .port_valid   (port_valid),
    .port_done    (port_done),
    .port_bank    (port_bank),
    .port_entry   (port_entry),
    .inflight_any (inflight_any)
  );

  // BANKS
  bnc_bank u_bank0 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in[1:0]),
    .scan_out       (scan_out[1:0]),
    .cg_override    (cg_override_core),
    .wake           (wake[0]),
    .req_valid      (req_valid[0]),
    .req_data       (req_data[0]),
    .req_lane       (req_lane[0]),
    .rpl_valid      (rpl_valid[0]),
    .rpl_data       (rpl_data[0]),
    .rpl_error      (rpl_error[0]),
    .rpl_bounce     (rpl_bounce[0]),
    .inv_valid      (inv_valid[0]),
    .inv_set        (inv_set),
    .inv_way        (inv_way),
    .fill_valid     (fill_valid[0]),
    .fill_last      (fill_last),
    .fill_tag_write (fill_tag_write),
    .fill_set       (fill_set),
    .fill_way       (fill_way),
    .fill_tag       (fill_tag),
    .fill_data      (fill_data),
    .fill_free      (fill_free[0]),
    .done_valid     (done_valid[0]),
    .done_slot      (done_slot),
    .slot_freed     (slot_freed),
    .miss_valid     (miss_valid[0]),
    .miss_ready     (miss_ready[0]),
    .miss_ack       (miss_ack[0]),
    .miss_slot      (miss_slot[0]),
    .miss_data      (miss_data[0]),
    .miss_vmask     (miss_vmask[0]),
    .ret_valid      (ret_valid[0]),
    .ret_data       (ret_data[0]),
    .ret_lane       (ret_lane[0]),
    .ret_next_valid (ret_next_valid[0]),
    .ret_next_lane  (ret_next_lane[0]),
    .ret_take       (ret_take[0]),
    .scene_box      (scene_box),
    .cfg_inval      (bank_inval),
    .inval_done     (inval_done[0]),
    .reset_done     (reset_done[0]),
    .busy           (bank_busy[0]),
    .ev_hit         (ev_hit[0]),
    .ev_miss        (ev_miss[0]),
    .ev_replay      (ev_replay[0]),
    .ev_stall       (queue_stall[0]),
    .ev_parity      (ev_parity[0]),
    .bist_active    (bist_active),
    .bist_clear     (bist_clear),
    .bist_valid     (bist_valid),
    .bist_write     (bist_write),
    .bist_addr      (bist_addr),
    .bist_data      (bist_data),
    .bist_fail      (bist_fail[6:0]),
    .bist_fail_now  (bist_fail_now[6:0])
  );

  bnc_bank u_bank1 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in[3:2]),
    .scan_out       (scan_out[3:2]),
    .cg_override    (cg_override_core),
    .wake           (wake[1]),
    .req_valid      (req_valid[1]),
    .req_data       (req_data[1]),
    .req_lane       (req_lane[1]),
    .rpl_valid      (rpl_valid[1]),
    .rpl_data       (rpl_data[1]),
    .rpl_error      (rpl_error[1]),
    .rpl_bounce     (rpl_bounce[1]),
    .inv_valid      (inv_valid[1]),
    .inv_set        (inv_set),
    .inv_way        (inv_way),
    .fill_valid     (fill_valid[1]),
    .fill_last      (fill_last),
    .fill_tag_write (fill_tag_write),
    .fill_set       (fill_set),
    .fill_way       (fill_way),
    .fill_tag       (fill_tag),
    .fill_data      (fill_data),
    .fill_free      (fill_free[1]),
    .done_valid     (done_valid[1]),
    .done_slot      (done_slot),
    .slot_freed     (slot_freed),
    .miss_valid     (miss_valid[1]),
    .miss_ready     (miss_ready[1]),
    .miss_ack       (miss_ack[1]),
    .miss_slot      (miss_slot[1]),
    .miss_data      (miss_data[1]),
    .miss_vmask     (miss_vmask[1]),
    .ret_valid      (ret_valid[1]),
    .ret_data       (ret_data[1]),
    .ret_lane       (ret_lane[1]),
    .ret_next_valid (ret_next_valid[1]),
    .ret_next_lane  (ret_next_lane[1]),
    .ret_take       (ret_take[1]),
    .scene_box      (scene_box),
    .cfg_inval      (bank_inval),
    .inval_done     (inval_done[1]),
    .reset_done     (reset_done[1]),
    .busy           (bank_busy[1]),
    .ev_hit         (ev_hit[1]),
    .ev_miss        (ev_miss[1]),
    .ev_replay      (ev_replay[1]),
    .ev_stall       (queue_stall[1]),
    .ev_parity      (ev_parity[1]),
    .bist_active    (bist_active),
    .bist_clear     (bist_clear),
    .bist_valid     (bist_valid),
    .bist_write     (bist_write),
    .bist_addr      (bist_addr),
    .bist_data      (bist_data),
    .bist_fail      (bist_fail[13:7]),
    .bist_fail_now  (bist_fail_now[13:7])
  );

  bnc_bank u_bank2 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in[5:4]),
    .scan_out       (scan_out[5:4]),
    .cg_override    (cg_override_core),
    .wake           (wake[2]),
    .req_valid      (req_valid[2]),
    .req_data       (req_data[2]),
    .req_lane       (req_lane[2]),
    .rpl_valid      (rpl_valid[2]),
    .rpl_data       (rpl_data[2]),
    .rpl_error      (rpl_error[2]),
    .rpl_bounce     (rpl_bounce[2]),
    .inv_valid      (inv_valid[2]),
    .inv_set        (inv_set),
    .inv_way        (inv_way),
    .fill_valid     (fill_valid[2]),
    .fill_last      (fill_last),
    .fill_tag_write (fill_tag_write),
    .fill_set       (fill_set),
    .fill_way       (fill_way),
    .fill_tag       (fill_tag),
    .fill_data      (fill_data),
    .fill_free      (fill_free[2]),
    .done_valid     (done_valid[2]),
    .done_slot      (done_slot),
    .slot_freed     (slot_freed),
    .miss_valid     (miss_valid[2]),
    .miss_ready     (miss_ready[2]),
    .miss_ack       (miss_ack[2]),
    .miss_slot      (miss_slot[2]),
    .miss_data      (miss_data[2]),
    .miss_vmask     (miss_vmask[2]),
    .ret_valid      (ret_valid[2]),
    .ret_data       (ret_data[2]),
    .ret_lane       (ret_lane[2]),
    .ret_next_valid (ret_next_valid[2]),
    .ret_next_lane  (ret_next_lane[2]),
    .ret_take       (ret_take[2]),
    .scene_box      (scene_box),
    .cfg_inval      (bank_inval),
    .inval_done     (inval_done[2]),
    .reset_done     (reset_done[2]),
    .busy           (bank_busy[2]),
    .ev_hit         (ev_hit[2]),
    .ev_miss        (ev_miss[2]),
    .ev_replay      (ev_replay[2]),
    .ev_stall       (queue_stall[2]),
    .ev_parity      (ev_parity[2]),
    .bist_active    (bist_active),
    .bist_clear     (bist_clear),
    .bist_valid     (bist_valid),
    .bist_write     (bist_write),
    .bist_addr      (bist_addr),
    .bist_data      (bist_data),
    .bist_fail      (bist_fail[20:14]),
    .bist_fail_now  (bist_fail_now[20:14])
  );

  bnc_bank u_bank3 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in[7:6]),
    .scan_out       (scan_out[7:6]),
    .cg_override    (cg_override_core),
    .wake           (wake[3]),
    .req_valid      (req_valid[3]),
    .req_data       (req_data[3]),
    .req_lane       (req_lane[3]),
    .rpl_valid      (rpl_valid[3]),
    .rpl_data       (rpl_data[3]),
    .rpl_error      (rpl_error[3]),
    .rpl_bounce     (rpl_bounce[3]),
    .inv_valid      (inv_valid[3]),
    .inv_set        (inv_set),
    .inv_way        (inv_way),
    .fill_valid     (fill_valid[3]),
    .fill_last      (fill_last),
    .fill_tag_write (fill_tag_write),
    .fill_set       (fill_set),
    .fill_way       (fill_way),
    .fill_tag       (fill_tag),
    .fill_data      (fill_data),
    .fill_free      (fill_free[3]),
    .done_valid     (done_valid[3]),
    .done_slot      (done_slot),
    .slot_freed     (slot_freed),
    .miss_valid     (miss_valid[3]),
    .miss_ready     (miss_ready[3]),
    .miss_ack       (miss_ack[3]),
    .miss_slot      (miss_slot[3]),
    .miss_data      (miss_data[3]),
    .miss_vmask     (miss_vmask[3]),
    .ret_valid      (ret_valid[3]),
    .ret_data       (ret_data[3]),
    .ret_lane       (ret_lane[3]),
    .ret_next_valid (ret_next_valid[3]),
    .ret_next_lane  (ret_next_lane[3]),
    .ret_take       (ret_take[3]),
    .scene_box      (scene_box),
    .cfg_inval      (bank_inval),
    .inval_done     (inval_done[3]),
    .reset_done     (reset_done[3]),
    .busy           (bank_busy[3]),
    .ev_hit         (ev_hit[3]),
    .ev_miss        (ev_miss[3]),
    .ev_replay      (ev_replay[3]),
    .ev_stall       (queue_stall[3]),
    .ev_parity      (ev_parity[3]),
    .bist_active    (bist_active),
    .bist_clear     (bist_clear),
    .bist_valid     (bist_valid),
    .bist_write     (bist_write),
    .bist_addr      (bist_addr),
    .bist_data      (bist_data),
    .bist_fail      (bist_fail[27:21]),
    .bist_fail_now  (bist_fail_now[27:21])
  );


  // RETURN CROSSBAR
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      ret_entry[b] = ret_data[b][RET_ENTRY_LSB +: 5];
    end
    for (int p = 0; p < LANES; p++) begin
      port_done[p]  = port_valid[p] & port_ready[p];
      port_bank[p]  = port_data[p][RET_BANK_LSB +: 2];
      port_entry[p] = port_data[p][RET_ENTRY_LSB +: 5];
    end
  end

  bnc_ret_xbar u_ret_xbar (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .cg_override (cg_override_core),
    .ret_valid   (ret_valid),
    .ret_data    (ret_data),
    .ret_lane       (ret_lane),
    .ret_next_valid (ret_next_valid),
    .ret_next_lane  (ret_next_lane),
    .ret_take    (ret_take),
    .port_valid  (port_valid),
    .port_ready  (port_ready),
    .port_data   (port_data),
    .stall       (ret_stall)
  );

  assign port_ready = {ret3_ready, ret2_ready, ret1_ready, ret0_ready};
  assign ret0_valid = port_valid[0];
  assign ret1_valid = port_valid[1];
  assign ret2_valid = port_valid[2];
  assign ret3_valid = port_valid[3];
  assign ret0_data  = port_data[0];
  assign ret1_data  = port_data[1];
  assign ret2_data  = port_data[2];
  assign ret3_data  = port_data[3];

  // CORE CONTROL
  bnc_core_ctrl u_core_ctrl (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .cg_override  (cg_override_core),
    .test_mode    (test_mode_core),
    .cfg_req      (cfg_req),
    .cfg_scene    (cfg_scene),
    .cfg_inval    (cfg_inval),
    .cfg_ack      (cfg_ack),
    .cfg_need     (cfg_need),
    .reset_done   (reset_done),
    .inval_done   (inval_done),
    .bank_busy    (bank_busy),
    .miss_idle    (miss_idle),
    .port_empty   (lane_empty),
    .port_ready   (lane_in_ready),
    .inflight_any (inflight_any),
    .bist_request (bist_request),
    .bist_active  (bist_active),
    .accept       (accept),
    .scene_box    (scene_box),
    .bank_inval   (bank_inval),
    .cfg_wake     (cfg_wake),
    .allow_ar     (allow_ar),
    .cache_idle   (cache_idle),
    .core_ready   (core_ready),
    .bist_busy    (bist_busy)
  );

  // MISS PATH
  bnc_miss_path u_miss (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .cg_override    (cg_override_core),
    .miss_valid     (miss_valid),
    .miss_ready     (miss_ready),
    .miss_ack       (miss_ack),
    .miss_slot      (miss_slot),
    .miss_data      (miss_data),
    .miss_vmask     (miss_vmask),
    .rpl_valid      (rpl_valid),
    .rpl_data       (rpl_data),
    .rpl_error      (rpl_error),
    .rpl_bounce     (rpl_bounce),
    .inv_valid      (inv_valid),
    .inv_set        (inv_set),
    .inv_way        (inv_way),
    .fill_valid     (fill_valid),
    .fill_last      (fill_last),
    .fill_tag_write (fill_tag_write),
    .fill_set       (fill_set),
    .fill_way       (fill_way),
    .fill_tag       (fill_tag),
    .fill_data      (fill_data),
    .fill_free      (fill_free),
    .done_valid     (done_valid),
    .done_slot      (done_slot),
    .slot_freed     (slot_freed),
    .bank_active    (bank_active),
    .idle           (miss_idle),
    .allow_ar       (allow_ar),
    .ev_merge       (ev_merge),
    .ev_axi_error   (ev_axi_error),
    .m_axi_arvalid  (m_axi_arvalid),
    .m_axi_arready  (m_axi_arready),
    .m_axi_araddr   (m_axi_araddr),
    .m_axi_arid     (m_axi_arid),
    .m_axi_arlen    (m_axi_arlen),
    .m_axi_arsize   (m_axi_arsize),
    .m_axi_arburst  (m_axi_arburst),
    .m_axi_rvalid   (m_axi_rvalid),
    .m_axi_rready   (m_axi_rready),
    .m_axi_rdata    (m_axi_rdata),
    .m_axi_rid      (m_axi_rid),
    .m_axi_rresp    (m_axi_rresp),
    .m_axi_rlast    (m_axi_rlast),
    .bist_active    (bist_active),
    .bist_clear     (bist_clear),
    .bist_valid     (bist_valid),
    .bist_write     (bist_write),
    .bist_addr      (bist_addr),
    .bist_data      (bist_data),
    .bist_fail      (bist_fail[29:28]),
    .bist_fail_now  (bist_fail_now[29:28])
  );

  // FABRIC REGISTERS AND COUNTERS
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      events[b] = {ev_parity[b], ev_axi_error[b], ret_stall[b], ev_replay[b], ev_merge[b], ev_miss[b], ev_hit[b]};
    end
  end

  bnc_fabric u_fabric (
    .hclk             (hclk),
    .hresetn          (fabric_rst_n),
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .cg_override_hclk (cg_override_fabric),
    .cg_override      (cg_override_core),
    .ahb_hsel         (ahb_hsel),
    .ahb_haddr        (ahb_haddr),
    .ahb_htrans       (ahb_htrans),
    .ahb_hwrite       (ahb_hwrite),
    .ahb_hsize        (ahb_hsize),
    .ahb_hwdata       (ahb_hwdata),
    .ahb_hready       (ahb_hready),
    .ahb_hrdata       (ahb_hrdata),
    .ahb_hreadyout    (ahb_hreadyout),
    .ahb_hresp        (ahb_hresp),
    .cfg_req          (cfg_req),
    .cfg_scene        (cfg_scene),
    .cfg_inval        (cfg_inval),
    .cfg_ack          (cfg_ack),
    .cfg_need         (cfg_need),
    .events           (events),
    .core_ready       (core_ready),
    .bist_busy        (bist_busy)
  );

  // TAP AND MEMORY BIST
  bnc_tap u_tap (
    .tck          (tck),
    .trst_n       (trst_n),
    .tms          (tms),
    .tdi          (tdi),
    .tdo          (tdo),
    .test_mode    (test_mode_tck),
    .cg_override  (cg_override_tck),
    .mbist_run    (mbist_run_tck),
    .mbist_status (mbist_status)
  );

  bnc_mbist u_mbist (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .run_async    (mbist_run_tck),
    .cache_idle   (cache_idle),
    .bist_request (bist_request),
    .bist_active  (bist_active),
    .bist_clear   (bist_clear),
    .bist_valid   (bist_valid),
    .bist_write   (bist_write),
    .bist_addr    (bist_addr),
    .bist_data    (bist_data),
    .fail         (bist_fail),
    .fail_now     (bist_fail_now),
    .status       (mbist_status)
  );

  // TOP SCAN CHAINS
  // Chains 8 to 10 run through the top's own flops and are connected at scan insertion.
  assign scan_out[10:8] = '0;

  // CHECKS
  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (lane_in_valid[l] && lane_in_ready[l]) begin
        assert (core_rst_n && (&reset_done))
          else $error("bnc_top: request port %0d accepted a transfer during reset", l);
      end
    end
  end

endmodule
