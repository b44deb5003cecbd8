// Write queue: 128 rows of data, byte enables and parity across five memories.
module write_queue (
  input  logic         wr_clk,
  input  logic         rd_clk,
  input  logic         scan_en,
  input  logic         wr_en,
  input  logic [6:0]   wr_addr,
  input  logic [319:0] wr_row,
  input  logic         rd_en,
  input  logic [6:0]   rd_addr,
  output logic [319:0] rd_row
);

  logic wr_gated_clk;
  logic rd_gated_clk;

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
  for (genvar i = 0; i < 5; i++) begin : g_ram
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

endmodule
