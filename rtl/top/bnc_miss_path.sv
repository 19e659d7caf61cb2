// Miss path of the top: miss-merging table, waiting store and AXI4 read master.
module bnc_miss_path
  import bnc_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              cg_override,
  input  logic [3:0]        miss_valid,
  output logic [3:0]        miss_ready,        // combinational grant to the bank's FIFO head
  input  logic [3:0]        miss_ack,
  input  logic [3:0][3:0]   miss_slot,
  input  logic [3:0][47:0]  miss_data,
  input  logic [3:0][3:0]   miss_vmask,
  output logic [3:0]        rpl_valid,
  output logic [3:0][47:0]  rpl_data,
  output logic [3:0]        rpl_error,
  output logic [3:0]        rpl_bounce,
  output logic [3:0]        inv_valid,
  output logic [5:0]        inv_set,
  output logic [1:0]        inv_way,
  output logic [3:0]        fill_valid,
  output logic              fill_last,
  output logic              fill_tag_write,
  output logic [5:0]        fill_set,
  output logic [1:0]        fill_way,
  output logic [25:0]       fill_tag,
  output logic [255:0]      fill_data,
  input  logic [3:0]        fill_free,
  output logic [3:0]        done_valid,
  output logic [3:0]        done_slot,
  output logic              slot_freed,
  output logic [3:0]        bank_active,       // the table holds a slot of this bank
  output logic              idle,              // no slot occupied and no read outstanding
  input  logic              allow_ar,          // low: issue no new read (test mode, BIST)
  output logic [3:0]        ev_merge,
  output logic [3:0]        ev_axi_error,
  output logic              m_axi_arvalid,
  input  logic              m_axi_arready,
  output logic [39:0]       m_axi_araddr,
  output logic [3:0]        m_axi_arid,
  output logic [7:0]        m_axi_arlen,
  output logic [2:0]        m_axi_arsize,
  output logic [1:0]        m_axi_arburst,
  input  logic              m_axi_rvalid,
  output logic              m_axi_rready,
  input  logic [255:0]      m_axi_rdata,
  input  logic [3:0]        m_axi_rid,
  input  logic [1:0]        m_axi_rresp,
  input  logic              m_axi_rlast,
  input  logic              bist_active,
  input  logic              bist_clear,
  input  logic              bist_valid,
  input  logic              bist_write,
  input  logic [7:0]        bist_addr,
  input  logic              bist_data,
  output logic [1:0]        bist_fail,
  output logic [1:0]        bist_fail_now
);

  localparam int ENTRY_BITS  = $clog2(ENTRIES);
  localparam int RECORD_BITS = ENTRY_BITS + 2;
  localparam int SLOT_BITS   = $clog2(SLOTS);

  logic test_enable;

  assign test_enable = scan_en || cg_override;

  // TABLE TO STORE AND READ MASTER
  logic                   store_write;
  logic [RECORD_BITS-1:0] store_write_record;
  logic [47:0]            store_write_data;
  logic                   store_read;
  logic [RECORD_BITS-1:0] store_read_record;
  logic [47:0]            store_read_data;

  logic [SLOTS-1:0][33:0] slot_node;
  logic [SLOTS-1:0][1:0]  slot_way;
  logic [SLOTS-1:0]       slot_error;
  logic [SLOTS-1:0]       ar_needed;
  logic                   ar_issue;
  logic [SLOT_BITS-1:0]   ar_issue_slot;
  logic                   beat_valid;
  logic [SLOT_BITS-1:0]   beat_slot;
  logic                   beat_last;
  logic                   beat_error;

  bnc_miss_table u_table (
    .clk                (clk),
    .rst_n              (rst_n),
    .test_enable        (test_enable),
    .miss_valid         (miss_valid),
    .miss_ready         (miss_ready),
    .miss_ack           (miss_ack),
    .miss_slot          (miss_slot),
    .miss_data          (miss_data),
    .miss_vmask         (miss_vmask),
    .rpl_valid          (rpl_valid),
    .rpl_data           (rpl_data),
    .rpl_error          (rpl_error),
    .rpl_bounce         (rpl_bounce),
    .inv_valid          (inv_valid),
    .inv_set            (inv_set),
    .inv_way            (inv_way),
    .done_valid         (done_valid),
    .done_slot          (done_slot),
    .slot_freed         (slot_freed),
    .bank_active        (bank_active),
    .idle               (idle),
    .ev_merge           (ev_merge),
    .store_write        (store_write),
    .store_write_record (store_write_record),
    .store_write_data   (store_write_data),
    .store_read         (store_read),
    .store_read_record  (store_read_record),
    .store_read_data    (store_read_data),
    .slot_node          (slot_node),
    .slot_way           (slot_way),
    .slot_error         (slot_error),
    .ar_needed          (ar_needed),
    .ar_issue           (ar_issue),
    .ar_issue_slot      (ar_issue_slot),
    .beat_valid         (beat_valid),
    .beat_slot          (beat_slot),
    .beat_last          (beat_last),
    .beat_error         (beat_error)
  );

  bnc_wait_store u_store (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_enable   (test_enable),
    .write_valid   (store_write),
    .write_record  (store_write_record),
    .write_data    (store_write_data),
    .read_valid    (store_read),
    .read_record   (store_read_record),
    .read_data     (store_read_data),
    .bist_active   (bist_active),
    .bist_clear    (bist_clear),
    .bist_valid    (bist_valid),
    .bist_write    (bist_write),
    .bist_addr     (bist_addr),
    .bist_data     (bist_data),
    .bist_fail     (bist_fail),
    .bist_fail_now (bist_fail_now)
  );

  bnc_axi_read u_axi (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_enable    (test_enable),
    .slot_node      (slot_node),
    .slot_way       (slot_way),
    .slot_error     (slot_error),
    .ar_needed      (ar_needed),
    .allow_ar       (allow_ar),
    .ar_issue       (ar_issue),
    .ar_issue_slot  (ar_issue_slot),
    .beat_valid     (beat_valid),
    .beat_slot      (beat_slot),
    .beat_last      (beat_last),
    .beat_error     (beat_error),
    .fill_valid     (fill_valid),
    .fill_last      (fill_last),
    .fill_tag_write (fill_tag_write),
    .fill_set       (fill_set),
    .fill_way       (fill_way),
    .fill_tag       (fill_tag),
    .fill_data      (fill_data),
    .fill_free      (fill_free),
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
    .m_axi_rlast    (m_axi_rlast)
  );

endmodule
