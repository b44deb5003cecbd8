// DFI read input register and RS(10,8) correction of both subchannels.
module chipkill_decoder
  import chipkill_gf_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [639:0] dfi_rddata,
  input  logic [1:0]   dfi_rddata_valid,
  output logic [1:0]   s0_valid,
  output logic [1:0]   s0_half,
  output logic [1:0]   s3_valid,
  output logic [1:0]   s3_half,
  output logic [511:0] s3_data,
  output logic [7:0]   s3_corrected,
  output logic [7:0]   s3_uncorrectable,
  output logic [2:0]   count_corrected0,
  output logic [2:0]   count_corrected1,
  output logic [2:0]   count_uncorrectable0,
  output logic [2:0]   count_uncorrectable1
);

  // With fewer than eight lanes, four lanes serve whichever subchannel has data.
  localparam bit SHARED_LANES = LANES != 8;
  localparam int LANE_COUNT   = SHARED_LANES ? 4 : 8;

  function automatic logic [2:0] count_ones(input logic [3:0] flags);
    return 3'(flags[0]) + 3'(flags[1]) + 3'(flags[2]) + 3'(flags[3]);
  endfunction

  // PIPELINE CONTROL
  logic [1:0] s0_valid_q;
  logic [1:0] s0_half_q;
  logic [1:0] s1_valid_q;
  logic [1:0] s1_half_q;
  logic [1:0] s2_valid_q;
  logic [1:0] s2_half_q;
  logic [1:0] s3_valid_q;
  logic [1:0] s3_half_q;

  // Valid cycles pair up into bursts, so a burst that directly follows another starts at half 0.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s0_valid_q <= '0;
      s0_half_q  <= '0;
      s1_valid_q <= '0;
      s1_half_q  <= '0;
      s2_valid_q <= '0;
      s2_half_q  <= '0;
      s3_valid_q <= '0;
      s3_half_q  <= '0;
    end else begin
      s0_valid_q <= dfi_rddata_valid;
      s0_half_q  <= dfi_rddata_valid & s0_valid_q & ~s0_half_q;
      s1_valid_q <= s0_valid_q;
      s1_half_q  <= s0_half_q;
      s2_valid_q <= s1_valid_q;
      s2_half_q  <= s1_half_q;
      s3_valid_q <= s2_valid_q;
      s3_half_q  <= s2_half_q;
    end
  end

  assign s0_valid = s0_valid_q;
  assign s0_half  = s0_half_q;
  assign s3_valid = s3_valid_q;
  assign s3_half  = s3_half_q;

  // CLOCK GATE
  logic pipeline_enable;
  logic pipeline_clk;

  assign pipeline_enable = |{dfi_rddata_valid, s0_valid_q, s1_valid_q, s2_valid_q};

  clock_gate u_pipeline_gate (
    .clk         (clk),
    .enable      (pipeline_enable),
    .test_enable (scan_en),
    .gated_clk   (pipeline_clk)
  );

  // STAGE 0: DFI READ INPUT REGISTER
  logic [639:0] s0_data_q;

  always_ff @(posedge pipeline_clk) begin
    s0_data_q <= dfi_rddata;
  end

  // STAGE 1: SYNDROMES
  // Symbol d of codeword j takes device d of beat 2j as its low nibble and of beat 2j+1 as its high one.
  logic [1:0][3:0][9:0][7:0] received;
  logic [1:0][3:0][7:0]      syndrome0;
  logic [1:0][3:0][7:0]      syndrome1;

  always_comb begin
    for (int sub = 0; sub < 2; sub++) begin
      for (int codeword = 0; codeword < 4; codeword++) begin
        syndrome0[sub][codeword] = '0;
        syndrome1[sub][codeword] = '0;
        for (int symbol = 0; symbol < 10; symbol++) begin
          received[sub][codeword][symbol] = {
            s0_data_q[320*sub + 40*(2*codeword + 1) + 4*symbol +: 4],
            s0_data_q[320*sub + 40*(2*codeword) + 4*symbol +: 4]
          };
          syndrome0[sub][codeword] ^= received[sub][codeword][symbol];
          syndrome1[sub][codeword] ^= gf_mul(received[sub][codeword][symbol], gf_alpha_power(symbol));
        end
      end
    end
  end

  // With shared lanes the syndromes of the valid subchannel are selected before the stage 1
  // register, which keeps the select out of the table lookup in stage 2.
  logic [LANE_COUNT-1:0][7:0] lane_syndrome0;
  logic [LANE_COUNT-1:0][7:0] lane_syndrome1;

  for (genvar lane = 0; lane < LANE_COUNT; lane++) begin : g_lane_select
    if (SHARED_LANES) begin : g_shared
      assign lane_syndrome0[lane] = s0_valid_q[1] ? syndrome0[1][lane] : syndrome0[0][lane];
      assign lane_syndrome1[lane] = s0_valid_q[1] ? syndrome1[1][lane] : syndrome1[0][lane];
    end else begin : g_own
      assign lane_syndrome0[lane] = syndrome0[lane / 4][lane % 4];
      assign lane_syndrome1[lane] = syndrome1[lane / 4][lane % 4];
    end
  end

  logic [1:0][3:0][7:0][7:0]  s1_data_q;
  logic [LANE_COUNT-1:0][7:0] s1_syndrome0_q;
  logic [LANE_COUNT-1:0][7:0] s1_syndrome1_q;

  always_ff @(posedge pipeline_clk) begin
    for (int sub = 0; sub < 2; sub++) begin
      for (int codeword = 0; codeword < 4; codeword++) begin
        s1_data_q[sub][codeword] <= received[sub][codeword][7:0];
      end
    end
    s1_syndrome0_q <= lane_syndrome0;
    s1_syndrome1_q <= lane_syndrome1;
  end

  // STAGE 2: DATA DELAY
  logic [1:0][3:0][7:0][7:0] s2_data_q;

  always_ff @(posedge pipeline_clk) begin
    s2_data_q <= s1_data_q;
  end

  // CORRECTION LANES
  logic [LANE_COUNT-1:0][7:0] lane_error_value;
  logic [LANE_COUNT-1:0][7:0] lane_error_mask;
  logic [LANE_COUNT-1:0]      lane_corrected;
  logic [LANE_COUNT-1:0]      lane_uncorrectable;

  for (genvar lane = 0; lane < LANE_COUNT; lane++) begin : g_lane
    correction_lane u_lane (
      .clk           (pipeline_clk),
      .syndrome0     (s1_syndrome0_q[lane]),
      .syndrome1     (s1_syndrome1_q[lane]),
      .error_value   (lane_error_value[lane]),
      .error_mask    (lane_error_mask[lane]),
      .corrected     (lane_corrected[lane]),
      .uncorrectable (lane_uncorrectable[lane])
    );
  end

  // STAGE 3: CORRECTION AND STATUS
  // Shared lanes return their results to both subchannels, and only the valid one keeps them.
  logic [1:0][3:0][7:0][7:0] s3_data_q;
  logic [7:0]                s3_corrected_q;
  logic [7:0]                s3_uncorrectable_q;

  always_ff @(posedge pipeline_clk) begin
    for (int sub = 0; sub < 2; sub++) begin
      for (int codeword = 0; codeword < 4; codeword++) begin
        for (int symbol = 0; symbol < 8; symbol++) begin
          s3_data_q[sub][codeword][symbol] <= s2_data_q[sub][codeword][symbol]
            ^ (lane_error_value[SHARED_LANES ? codeword : 4*sub + codeword]
               & {8{lane_error_mask[SHARED_LANES ? codeword : 4*sub + codeword][symbol]}});
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_corrected_q     <= '0;
      s3_uncorrectable_q <= '0;
    end else begin
      for (int sub = 0; sub < 2; sub++) begin
        for (int codeword = 0; codeword < 4; codeword++) begin
          s3_corrected_q[4*sub + codeword] <= s2_valid_q[sub]
            && lane_corrected[SHARED_LANES ? codeword : 4*sub + codeword];
          s3_uncorrectable_q[4*sub + codeword] <= s2_valid_q[sub]
            && lane_uncorrectable[SHARED_LANES ? codeword : 4*sub + codeword];
        end
      end
    end
  end

  assign s3_data          = s3_data_q;
  assign s3_corrected     = s3_corrected_q;
  assign s3_uncorrectable = s3_uncorrectable_q;

  // COUNTS
  logic [2:0] count_corrected0_q;
  logic [2:0] count_corrected1_q;
  logic [2:0] count_uncorrectable0_q;
  logic [2:0] count_uncorrectable1_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_corrected0_q     <= '0;
      count_corrected1_q     <= '0;
      count_uncorrectable0_q <= '0;
      count_uncorrectable1_q <= '0;
    end else begin
      count_corrected0_q     <= count_ones(s3_corrected_q[3:0]);
      count_corrected1_q     <= count_ones(s3_corrected_q[7:4]);
      count_uncorrectable0_q <= count_ones(s3_uncorrectable_q[3:0]);
      count_uncorrectable1_q <= count_ones(s3_uncorrectable_q[7:4]);
    end
  end

  assign count_corrected0     = count_corrected0_q;
  assign count_corrected1     = count_corrected1_q;
  assign count_uncorrectable0 = count_uncorrectable0_q;
  assign count_uncorrectable1 = count_uncorrectable1_q;

endmodule
