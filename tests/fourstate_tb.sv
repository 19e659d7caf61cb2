`timescale 1ns/1ps

module fourstate_tb;

  // CLOCKS
  // TCK stays stopped throughout, as in functional use.

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic tck = 1'b0;

  always #0.588 clk = ~clk;

  initial begin
    #0.31;
    forever #1.25 hclk = ~hclk;
  end

  // PORTS

  logic         rst_n = 1'b1;
  logic         hresetn = 1'b1;
  logic         trst_n = 1'b1;

  logic [3:0]   req_ready;
  logic [3:0]   ret_valid;
  logic         m_axi_arvalid;
  logic         m_axi_rready;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic         tdo;
  logic [10:0]  scan_out;

  bnc_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .hclk           (hclk),
    .hresetn        (hresetn),
    .tck            (tck),
    .trst_n         (trst_n),
    .req0_valid     (1'b0),
    .req0_ready     (req_ready[0]),
    .req0_data      (48'd0),
    .req1_valid     (1'b0),
    .req1_ready     (req_ready[1]),
    .req1_data      (48'd0),
    .req2_valid     (1'b0),
    .req2_ready     (req_ready[2]),
    .req2_data      (48'd0),
    .req3_valid     (1'b0),
    .req3_ready     (req_ready[3]),
    .req3_data      (48'd0),
    .ret0_valid     (ret_valid[0]),
    .ret0_ready     (1'b1),
    .ret0_data      (),
    .ret1_valid     (ret_valid[1]),
    .ret1_ready     (1'b1),
    .ret1_data      (),
    .ret2_valid     (ret_valid[2]),
    .ret2_ready     (1'b1),
    .ret2_data      (),
    .ret3_valid     (ret_valid[3]),
    .ret3_ready     (1'b1),
    .ret3_data      (),
    .m_axi_arvalid  (m_axi_arvalid),
    .m_axi_arready  (1'b1),
    .m_axi_araddr   (),
    .m_axi_arid     (),
    .m_axi_arlen    (),
    .m_axi_arsize   (),
    .m_axi_arburst  (),
    .m_axi_rvalid   (1'b0),
    .m_axi_rready   (m_axi_rready),
    .m_axi_rdata    (256'd0),
    .m_axi_rid      (4'd0),
    .m_axi_rresp    (2'd0),
    .m_axi_rlast    (1'b0),
    .ahb_hsel       (1'b0),
    .ahb_haddr      (12'd0),
    .ahb_htrans     (2'd0),
    .ahb_hwrite     (1'b0),
    .ahb_hsize      (3'd2),
    .ahb_hwdata     (32'd0),
    .ahb_hready     (1'b1),
    .ahb_hrdata     (),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .tms            (1'b1),
    .tdi            (1'b0),
    .tdo            (tdo),
    .scan_en        (1'b0),
    .scan_in        (11'd0),
    .scan_out       (scan_out)
  );

  // CHECK
  // Unknown and floating bits both fail, so each bit is compared with 0 and 1 in turn.

  string unknown = "";

  function automatic bit known(input logic [10:0] value, input int width);
    for (int i = 0; i < width; i++) begin
      if (value[i] !== 1'b0 && value[i] !== 1'b1) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic expect_known(input string name, input logic [10:0] value, input int width);
    if (!known(value, width) && unknown.len() < 2000) begin
      unknown = {unknown, " ", name, width == 1 ? $sformatf("=%b", value[0]) : $sformatf("=%b", value)};
    end
  endtask

  task automatic check_bank(input string name, input logic reset_done, input logic busy,
                            input logic ret_valid, input logic miss_valid, input logic fill_free);
    expect_known({name, ".reset_done"}, reset_done, 1);
    expect_known({name, ".busy"}, busy, 1);
    expect_known({name, ".ret_valid"}, ret_valid, 1);
    expect_known({name, ".miss_valid"}, miss_valid, 1);
    expect_known({name, ".fill_free"}, fill_free, 1);
  endtask

  task automatic check_all();
    for (int port = 0; port < 4; port++) begin
      expect_known($sformatf("req%0d_ready", port), req_ready[port], 1);
      expect_known($sformatf("ret%0d_valid", port), ret_valid[port], 1);
    end
    expect_known("m_axi_arvalid", m_axi_arvalid, 1);
    expect_known("m_axi_rready", m_axi_rready, 1);
    expect_known("ahb_hreadyout", ahb_hreadyout, 1);
    expect_known("ahb_hresp", ahb_hresp, 1);
    expect_known("tdo", tdo, 1);
    expect_known("scan_out", scan_out, 11);
    check_bank("u_bank0", dut.u_bank0.reset_done, dut.u_bank0.busy, dut.u_bank0.ret_valid,
               dut.u_bank0.miss_valid, dut.u_bank0.fill_free);
    check_bank("u_bank1", dut.u_bank1.reset_done, dut.u_bank1.busy, dut.u_bank1.ret_valid,
               dut.u_bank1.miss_valid, dut.u_bank1.fill_free);
    check_bank("u_bank2", dut.u_bank2.reset_done, dut.u_bank2.busy, dut.u_bank2.ret_valid,
               dut.u_bank2.miss_valid, dut.u_bank2.fill_free);
    check_bank("u_bank3", dut.u_bank3.reset_done, dut.u_bank3.busy, dut.u_bank3.ret_valid,
               dut.u_bank3.miss_valid, dut.u_bank3.fill_free);
  endtask

  // SEQUENCE
  // The clocks run for a while from the unknown start before any reset, then each reset is held
  // for its minimum length from the same instant.

  initial begin
    repeat (20) @(posedge clk);
    check_all();
    $display("unknown before reset:%s", unknown);
    unknown = "";
    @(negedge clk);
    fork
      begin
        rst_n = 1'b0;
        repeat (8) @(posedge clk);
        #0.1 rst_n = 1'b1;
      end
      begin
        @(negedge hclk);
        hresetn = 1'b0;
        repeat (8) @(posedge hclk);
        #0.1 hresetn = 1'b1;
      end
      begin
        trst_n = 1'b0;
        #20.0 trst_n = 1'b1;
      end
    join
    $display("resets released at %0t", $time);

    repeat (200) @(posedge clk);
    #0.3;
    check_all();
    if (unknown.len() == 0) begin
      repeat (50) @(posedge clk);
      #0.3;
      check_all();
    end

    if (unknown.len() == 0) begin
      $display("FOURSTATE PASS: every control output known after reset");
    end else begin
      $display("FOURSTATE FAIL: unknown after reset:%s", unknown);
    end
    $finish;
  end

endmodule
