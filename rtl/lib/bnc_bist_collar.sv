// Memory BIST collar of one macro: input multiplexers, local pattern data and a local compare.
module bnc_bist_collar #(
  parameter int ADDR_BITS = 6,
  parameter int WIDTH     = 28
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 bist_active,       // registered BIST operation, one cycle after the engine
  input  logic                 bist_clear,
  input  logic                 bist_valid,
  input  logic                 bist_write,
  input  logic [7:0]           bist_addr,
  input  logic                 bist_data,
  input  logic                 func_chip_enable,
  input  logic                 func_write_enable,
  input  logic [ADDR_BITS-1:0] func_address,
  input  logic [WIDTH-1:0]     func_write_data,
  output logic                 mem_chip_enable,
  output logic                 mem_write_enable,
  output logic [ADDR_BITS-1:0] mem_address,
  output logic [WIDTH-1:0]     mem_write_data,
  input  logic [WIDTH-1:0]     mem_read_data,
  output logic                 fail,              // sticky since bist_clear
  output logic                 fail_now           // registered compare result of the read one cycle earlier
);

  // ADDRESS RANGE
  // A shallow macro ignores the upper part of the engine's address space.
  logic in_range;

  if (ADDR_BITS < 8) begin : g_short
    assign in_range = bist_addr[7:ADDR_BITS] == '0;
  end else begin : g_full
    assign in_range = 1'b1;
  end

  // INPUT MULTIPLEXERS
  assign mem_chip_enable  = bist_active ? (bist_valid & in_range) : func_chip_enable;
  assign mem_write_enable = bist_active ? bist_write : func_write_enable;
  assign mem_address      = bist_active ? bist_addr[ADDR_BITS-1:0] : func_address;
  assign mem_write_data   = bist_active ? {WIDTH{bist_data}} : func_write_data;

  // EXPECTED WORD
  logic expect_valid;
  logic expect_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      expect_valid <= 1'b0;
    end else begin
      expect_valid <= bist_active & bist_valid & !bist_write & in_range;
    end
  end

  always_ff @(posedge clk) begin
    expect_data <= bist_data;
  end

  // COMPARE
  logic mismatch;

  assign mismatch = expect_valid & (mem_read_data != {WIDTH{expect_data}});

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fail_now <= 1'b0;
      fail     <= 1'b0;
    end else begin
      fail_now <= mismatch;
      fail     <= !bist_clear & (fail | mismatch);
    end
  end

endmodule
