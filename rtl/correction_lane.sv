// One correction lane: syndrome logarithms, then error position and status of a codeword.
module correction_lane
  import chipkill_gf_pkg::*;
(
  input  logic       clk,
  input  logic [7:0] syndrome0,       // stage 1
  input  logic [7:0] syndrome1,
  output logic [7:0] error_value,     // stage 3, combinational from the stage 2 register
  output logic [7:0] error_mask,      // data symbol to correct, one-hot or zero
  output logic       corrected,
  output logic       uncorrectable
);

  // STAGE 2: LOGARITHMS
  logic [7:0] s2_syndrome0_q;
  logic [7:0] s2_log0_q;
  logic [7:0] s2_log1_q;
  logic       s2_zero0_q;
  logic       s2_zero1_q;

  always_ff @(posedge clk) begin
    s2_syndrome0_q <= syndrome0;
    s2_log0_q      <= GF_LOG[syndrome0];
    s2_log1_q      <= GF_LOG[syndrome1];
    s2_zero0_q     <= syndrome0 == 8'h00;
    s2_zero1_q     <= syndrome1 == 8'h00;
  end

  // STAGE 3: POSITION
  // A borrow means the difference wrapped, and adding 255 is a decrement in 8 bits.
  logic [8:0] log_difference;
  logic [7:0] position;
  logic       position_valid;

  assign log_difference = {1'b0, s2_log1_q} - {1'b0, s2_log0_q};
  assign position       = log_difference[8] ? log_difference[7:0] - 8'd1 : log_difference[7:0];
  assign position_valid = position <= 8'd9;

  assign corrected     = !s2_zero0_q && !s2_zero1_q && position_valid;
  assign uncorrectable = !(s2_zero0_q && s2_zero1_q) && !corrected;
  assign error_value   = s2_syndrome0_q;

  always_comb begin
    for (int symbol = 0; symbol < 8; symbol++) begin
      error_mask[symbol] = corrected && position == 8'(symbol);
    end
  end

endmodule
