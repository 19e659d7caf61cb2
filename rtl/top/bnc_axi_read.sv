// AXI4 read master for the miss table, with fill steering to the banks under their fill credits.
module bnc_axi_read
  import bnc_pkg::*;
#(
  localparam int SLOT_BITS = $clog2(SLOTS)
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_enable,

  // MISS TABLE
  input  logic [SLOTS-1:0][33:0] slot_node,
  input  logic [SLOTS-1:0][1:0]  slot_way,
  input  logic [SLOTS-1:0]       slot_error,
  input  logic [SLOTS-1:0]       ar_needed,
  input  logic                   allow_ar,
  output logic                   ar_issue,
  output logic [SLOT_BITS-1:0]   ar_issue_slot,
  output logic                   beat_valid,
  output logic [SLOT_BITS-1:0]   beat_slot,
  output logic                   beat_last,
  output logic                   beat_error,

  // BANK FILLS
  output logic [3:0]             fill_valid,
  output logic                   fill_last,
  output logic                   fill_tag_write,
  output logic [5:0]             fill_set,
  output logic [1:0]             fill_way,
  output logic [25:0]            fill_tag,
  output logic [255:0]           fill_data,
  input  logic [3:0]             fill_free,
  output logic [3:0]             ev_axi_error,

  // AXI READ CHANNELS
  output logic                   m_axi_arvalid,
  input  logic                   m_axi_arready,
  output logic [39:0]            m_axi_araddr,
  output logic [3:0]             m_axi_arid,
  output logic [7:0]             m_axi_arlen,
  output logic [2:0]             m_axi_arsize,
  output logic [1:0]             m_axi_arburst,
  input  logic                   m_axi_rvalid,
  output logic                   m_axi_rready,
  input  logic [255:0]           m_axi_rdata,
  input  logic [3:0]             m_axi_rid,
  input  logic [1:0]             m_axi_rresp,
  input  logic                   m_axi_rlast
);

  // ADDRESS CHANNEL
  logic                 arvalid_q;
  logic [SLOT_BITS-1:0] ar_turn_q;
  logic [SLOTS-1:0]     ar_candidates;
  logic [SLOTS-1:0]     ar_upper;
  logic [SLOT_BITS-1:0] ar_pick;
  logic                 ar_load;
  logic [3:0]           arid_q;
  logic [33:0]          ar_node_q;
  logic                 ar_clk;

  assign ar_candidates = allow_ar ? ar_needed : '0;
  assign ar_upper      = ar_candidates & ({SLOTS{1'b1}} << ar_turn_q);
  assign ar_load       = (|ar_candidates) && (!arvalid_q || m_axi_arready);

  // Round robin: the lowest slot at or above ar_turn_q, else the lowest one.
  always_comb begin
    ar_pick = '0;
    for (int i = SLOTS - 1; i >= 0; i--) begin
      if (ar_candidates[i]) begin
        ar_pick = SLOT_BITS'(i);
      end
    end
    for (int i = SLOTS - 1; i >= 0; i--) begin
      if (ar_upper[i]) begin
        ar_pick = SLOT_BITS'(i);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arvalid_q <= 1'b0;
      ar_turn_q <= '0;
    end else begin
      if (ar_load) begin
        arvalid_q <= 1'b1;
        ar_turn_q <= ar_pick + SLOT_BITS'(1);
      end else if (m_axi_arready) begin
        arvalid_q <= 1'b0;
      end
    end
  end

  bnc_icg u_ar_icg (
    .clk         (clk),
    .enable      (ar_load),
    .test_enable (test_enable),
    .gated_clk   (ar_clk)
  );

  always_ff @(posedge ar_clk) begin
    arid_q    <= ar_pick;
    ar_node_q <= slot_node[ar_pick];
  end

  assign ar_issue      = ar_load;
  assign ar_issue_slot = ar_pick;

  assign m_axi_arvalid = arvalid_q;
  assign m_axi_araddr  = {ar_node_q, 6'b000000};
  assign m_axi_arid    = arid_q;
  assign m_axi_arlen   = 8'd1;
  assign m_axi_arsize  = 3'd5;
  assign m_axi_arburst = 2'b01;

  // READ DATA BUFFER
  // Two entries behind a registered rready: rready is high only when a beat can land even if
  // nothing leaves in that cycle.
  logic       rready_q;
  logic [1:0] count_q;
  logic       write_pointer_q;
  logic       read_pointer_q;
  logic       push;
  logic       pop;
  logic [1:0] count_next;

  logic [1:0][255:0] entry_data;
  logic [1:0][3:0]   entry_id;
  logic [1:0]        entry_error;
  logic [1:0]        entry_last;

  assign push = m_axi_rvalid && rready_q;

  logic       response_error;

  // SLVERR or DECERR
  assign response_error = m_axi_rresp == 2'b10 || m_axi_rresp == 2'b11;

  for (genvar k = 0; k < 2; k++) begin : g_entry
    logic         entry_clk;
    logic [255:0] data_q;
    logic [3:0]   id_q;
    logic         error_q;
    logic         last_q;

    bnc_icg u_icg (
      .clk         (clk),
      .enable      (push && write_pointer_q == 1'(k)),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data_q  <= m_axi_rdata;
      id_q    <= m_axi_rid;
      error_q <= response_error;
      last_q  <= m_axi_rlast;
    end

    assign entry_data[k]  = data_q;
    assign entry_id[k]    = id_q;
    assign entry_error[k] = error_q;
    assign entry_last[k]  = last_q;
  end

  // HEAD BEAT
  logic [3:0]  head_id;
  logic        head_error;
  logic        head_last;
  logic [33:0] head_node;
  logic [1:0]  head_bank;
  logic        read_failed;
  logic [3:0]  credit_q;

  assign head_id     = entry_id[read_pointer_q];
  assign head_error  = entry_error[read_pointer_q];
  assign head_last   = entry_last[read_pointer_q];
  assign head_node   = slot_node[head_id];
  assign head_bank   = head_node[1:0];
  assign read_failed = head_error || slot_error[head_id];
  assign pop         = count_q != 2'd0 && credit_q[head_bank];
  assign count_next  = count_q + 2'(push) - 2'(pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rready_q        <= 1'b0;
      count_q         <= '0;
      write_pointer_q <= 1'b0;
      read_pointer_q  <= 1'b0;
    end else begin
      rready_q <= count_next != 2'd2;
      count_q  <= count_next;
      if (push) begin
        write_pointer_q <= !write_pointer_q;
      end
      if (pop) begin
        read_pointer_q <= !read_pointer_q;
      end
    end
  end

  assign m_axi_rready = rready_q;

  assign beat_valid = pop;
  assign beat_slot  = head_id;
  assign beat_last  = head_last;
  assign beat_error = head_error;

  // FILL CREDITS AND FILL REGISTER
  // The top holds one fill credit per bank from reset on; each beat sent takes it and the bank's
  // fill_free pulse returns it.
  logic [3:0] fill_valid_q;
  logic [3:0] ev_axi_error_q;
  logic       fill_clk;
  logic       fill_last_q;
  logic       fill_tag_write_q;
  logic [5:0] fill_set_q;
  logic [1:0] fill_way_q;
  logic [25:0] fill_tag_q;
  logic [255:0] fill_data_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_q       <= 4'b1111;
      fill_valid_q   <= '0;
      ev_axi_error_q <= '0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        if (pop && head_bank == 2'(b)) begin
          credit_q[b] <= 1'b0;
        end else if (fill_free[b]) begin
          credit_q[b] <= 1'b1;
        end
      end
      fill_valid_q   <= pop ? (4'b0001 << head_bank) : 4'b0000;
      ev_axi_error_q <= (pop && head_last && read_failed) ? (4'b0001 << head_bank) : 4'b0000;
    end
  end

  bnc_icg u_fill_icg (
    .clk         (clk),
    .enable      (pop),
    .test_enable (test_enable),
    .gated_clk   (fill_clk)
  );

  always_ff @(posedge fill_clk) begin
    fill_last_q      <= head_last;
    fill_tag_write_q <= head_last && !read_failed;
    fill_set_q       <= head_node[7:2];
    fill_way_q       <= slot_way[head_id];
    fill_tag_q       <= head_node[33:8];
    fill_data_q      <= entry_data[read_pointer_q];
  end

  assign fill_valid     = fill_valid_q;
  assign fill_last      = fill_last_q;
  assign fill_tag_write = fill_tag_write_q;
  assign fill_set       = fill_set_q;
  assign fill_way       = fill_way_q;
  assign fill_tag       = fill_tag_q;
  assign fill_data      = fill_data_q;
  assign ev_axi_error   = ev_axi_error_q;

  // ASSERTIONS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      for (int b = 0; b < 4; b++) begin
        assert (!(fill_free[b] && credit_q[b]))
          else $error("bnc_axi_read: bank %0d returned a fill credit that the top holds", b);
      end
      assert (!(pop && !credit_q[head_bank]))
        else $error("bnc_axi_read: fill beat to bank %0d without its credit", head_bank);
      assert (!(push && count_q == 2'd2))
        else $error("bnc_axi_read: read beat accepted with a full buffer");
    end
  end

endmodule
