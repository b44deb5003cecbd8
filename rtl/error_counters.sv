// Saturating error counters with the core side of the snapshot handshake.
module error_counters (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [2:0]   count_corrected0,
  input  logic [2:0]   count_corrected1,
  input  logic [2:0]   count_uncorrectable0,
  input  logic [2:0]   count_uncorrectable1,
  input  logic         parity_error,
  input  logic         poisoned_write,
  input  logic         poisoned_read,
  input  logic         bad_slot,
  input  logic         untagged_burst,
  input  logic         lost_lines_valid,
  input  logic [7:0]   lost_lines,
  input  logic         snapshot_req,
  input  logic [1:0]   snapshot_cmd,
  output logic         snapshot_ack,
  output logic [159:0] snapshot_words
);

  localparam int COUNTERS = 10;

  logic [7:0]  increment [COUNTERS];
  logic [15:0] count [COUNTERS];
  logic [16:0] sum [COUNTERS];
  logic        request;
  logic        take;
  logic        snapshot_clk;

  // EVENTS PER CYCLE
  assign increment[0] = 8'(count_corrected0);
  assign increment[1] = 8'(count_corrected1);
  assign increment[2] = 8'(count_uncorrectable0);
  assign increment[3] = 8'(count_uncorrectable1);
  assign increment[4] = 8'(parity_error);
  assign increment[5] = 8'(poisoned_write);
  assign increment[6] = 8'(poisoned_read);
  assign increment[7] = 8'(bad_slot);
  assign increment[8] = 8'(untagged_burst);
  assign increment[9] = lost_lines_valid ? lost_lines : 8'd0;

  // HANDSHAKE
  // The command is held by the fabric side while the request is high, so it is
  // sampled only once the synchronized request is seen.
  sync_cell #(.WIDTH(1)) u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (snapshot_req),
    .q     (request)
  );

  assign take = request && !snapshot_ack;

  always_ff @(posedge clk) begin
    if (!rst_n)
      snapshot_ack <= 1'b0;
    else
      snapshot_ack <= request;
  end

  // COUNTERS
  // A clear keeps the events of its own cycle, which belong after the snapshot.
  always_comb begin
    for (int i = 0; i < COUNTERS; i++)
      sum[i] = 17'(count[i]) + 17'(increment[i]);
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < COUNTERS; i++) begin
      if (!rst_n)
        count[i] <= '0;
      else if (take && snapshot_cmd[1])
        count[i] <= 16'(increment[i]);
      else if (sum[i][16])
        count[i] <= 16'hFFFF;
      else
        count[i] <= sum[i][15:0];
    end
  end

  // SNAPSHOT WORDS
  clock_gate u_snapshot_gate (
    .clk         (clk),
    .enable      (take && snapshot_cmd[0]),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    for (int i = 0; i < COUNTERS; i++)
      snapshot_words[16*i +: 16] <= count[i];
  end

endmodule
