// Reset synchronizer with asynchronous assertion and a test-mode bypass.
module reset_sync (
  input  logic clk,
  input  logic rst_async_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic first_q;
  logic second_q;
  logic reset_q;

  always_ff @(posedge clk or negedge rst_async_n) begin
    if (!rst_async_n) begin
      first_q  <= 1'b0;
      second_q <= 1'b0;
    end else begin
      first_q  <= 1'b1;
      second_q <= first_q;
    end
  end

  // The domain's registers reset synchronously, so the reset leaves through a plain
  // register. The asynchronous clear then reaches no register outside this chain.
  always_ff @(posedge clk) begin
    reset_q <= second_q;
  end

  // In test the reset pin reaches the domain directly, with reset_q loaded high by scan.
  // An AND rather than a mux, so that no path from the pin survives in functional mode.
  assign rst_sync_n = reset_q & (rst_async_n | !test_mode);

endmodule
