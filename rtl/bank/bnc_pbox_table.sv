// Decoded boxes of the retained entries, read by the issue stage and written at the end of decode.
module bnc_pbox_table #(
  parameter int ENTRIES = 16
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         cg_override,
  input  logic         write_valid,
  input  logic [4:0]   write_entry,
  input  logic [107:0] write_box,
  input  logic [4:0]   read_entry,
  output logic [107:0] read_box
);

  logic                      test_enable;
  logic [ENTRIES-1:0][107:0] selected;

  assign test_enable = scan_en | cg_override;

  // ENTRIES
  // Boxes have no reset, because an entry is always written before a request names it as parent.
  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic         entry_clk;
    logic [107:0] box;

    bnc_icg u_gate (
      .clk         (clk),
      .enable      (write_valid && write_entry == 5'(e)),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      box <= write_box;
    end

    assign selected[e] = box & {108{read_entry == 5'(e)}};
  end

  // READ
  always_comb begin
    read_box = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      read_box = read_box | selected[e];
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n && write_valid) begin
      assert (write_entry < 5'(ENTRIES));
    end
  end

endmodule
