// Read queue: 128 rows of corrected data in four memories, with a poison bit per row.
module read_queue (
  input  logic         wr_clk,
  input  logic         rd_clk,
  input  logic         wr_rst_n,
  input  logic         scan_en,
  input  logic         wr_en,
  input  logic [6:0]   wr_addr,
  input  logic [255:0] wr_row,
  input  logic         wr_poison,
  input  logic         rd_en,
  input  logic [6:0]   rd_addr,
  output logic [255:0] rd_row,
  output logic         rd_poison
);

  logic         wr_gated_clk;
  logic         rd_gated_clk;
  logic [127:0] poison;

  // PORT CLOCK GATES
  clock_gate u_wr_gate (
    .clk         (wr_clk),
    .enable      (wr_en),
    .test_enable (scan_en),
    .gated_clk   (wr_gated_clk)
  );

  clock_gate u_rd_gate (
    .clk         (rd_clk),
    .enable      (rd_en),
    .test_enable (scan_en),
    .gated_clk   (rd_gated_clk)
  );

  // MEMORIES
  for (genvar i = 0; i < 4; i++) begin : g_ram
    ram_1w1r_128x64 u_ram (
      .wr_clk  (wr_gated_clk),
      .wr_en   (wr_en),
      .wr_addr (wr_addr),
      .wr_data (wr_row[64*i +: 64]),
      .rd_clk  (rd_gated_clk),
      .rd_en   (rd_en),
      .rd_addr (rd_addr),
      .rd_data (rd_row[64*i +: 64])
    );
  end

  // POISON BITS
  // The bits sit on the free-running write clock because their reset is synchronous.
  always_ff @(posedge wr_clk) begin
    if (!wr_rst_n)
      poison <= '0;
    else if (wr_en)
      poison[wr_addr] <= wr_poison;
  end

  // Read on the link clock, like the memory row, once the fill pointer covering it has crossed.
  always_ff @(posedge rd_gated_clk)
    rd_poison <= poison[rd_addr];

endmodule
