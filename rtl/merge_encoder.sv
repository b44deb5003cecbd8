// Byte-enable merge, RS(10,8) encoding with poisoning and the DFI write output of both subchannels.
module merge_encoder
  import chipkill_gf_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [1:0]   wr_slot,
  input  logic [1:0]   rmw_slot,
  input  logic         m_valid,
  input  logic         m_sub,
  input  logic         m_half,
  input  logic [1:0]   m_kind,
  input  logic [319:0] wq_rd_row,
  input  logic [511:0] s3_data,
  input  logic [7:0]   s3_uncorrectable,
  output logic [639:0] dfi_wrdata,
  output logic [1:0]   dfi_wrdata_en,
  output logic         parity_error,
  output logic         poisoned_write
);

  typedef logic [3:0][9:0][7:0] half_codewords_t;  // codeword, symbol

  // Codeword j of the half takes symbol d's low nibble in beat 2j and its high nibble in beat 2j+1.
  function automatic logic [319:0] to_beats(input half_codewords_t codewords);
    logic [319:0] beats;
    for (int codeword = 0; codeword < 4; codeword++) begin
      for (int symbol = 0; symbol < 10; symbol++) begin
        beats[40*(2*codeword) + 4*symbol +: 4]     = codewords[codeword][symbol][3:0];
        beats[40*(2*codeword + 1) + 4*symbol +: 4] = codewords[codeword][symbol][7:4];
      end
    end
    return beats;
  endfunction

  function automatic half_codewords_t poisoned_zeros();
    half_codewords_t codewords;
    codewords = '0;
    for (int codeword = 0; codeword < 4; codeword++) begin
      codewords[codeword][8] = 8'(1 << codeword);
      codewords[codeword][9] = 8'(1 << codeword);
    end
    return codewords;
  endfunction

  localparam logic [319:0] POISONED_ZERO_BEATS = to_beats(poisoned_zeros());

  // PIPELINE CONTROL
  // The command arrives with the row address, and the row follows one edge later.
  logic       m_valid_q;
  logic       m_sub_q;
  logic [1:0] m_kind_q;
  logic       s4_valid_q;
  logic       s5_valid_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_valid_q  <= 1'b0;
      s4_valid_q <= 1'b0;
      s5_valid_q <= 1'b0;
    end else begin
      m_valid_q  <= m_valid;
      s4_valid_q <= m_valid_q;
      s5_valid_q <= s4_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    m_sub_q  <= m_sub;
    m_kind_q <= m_kind;
  end

  // CLOCK GATE
  logic merge_enable;
  logic merge_clk;

  assign merge_enable = m_valid_q || s4_valid_q;

  clock_gate u_merge_gate (
    .clk         (clk),
    .enable      (merge_enable),
    .test_enable (scan_en),
    .gated_clk   (merge_clk)
  );

  // STAGE 4: MERGE AND PARITY CHECK
  logic         is_write;
  logic         is_rmw;
  logic [255:0] dram_data;
  logic [255:0] merged_data;
  logic [31:0]  parity_mismatch;

  assign is_write  = m_kind_q == 2'd0;
  assign is_rmw    = m_kind_q == 2'd1;
  assign dram_data = m_sub_q ? s3_data[511:256] : s3_data[255:0];

  always_comb begin
    for (int byte_index = 0; byte_index < 32; byte_index++) begin
      if (!is_write && !is_rmw) begin
        merged_data[8*byte_index +: 8] = 8'h00;
      end else if (wq_rd_row[256 + byte_index]) begin
        merged_data[8*byte_index +: 8] = wq_rd_row[8*byte_index +: 8];
      end else if (is_rmw) begin
        merged_data[8*byte_index +: 8] = dram_data[8*byte_index +: 8];
      end else begin
        merged_data[8*byte_index +: 8] = 8'h00;
      end
      parity_mismatch[byte_index] = ^{wq_rd_row[8*byte_index +: 8], wq_rd_row[256 + byte_index],
                                      wq_rd_row[288 + byte_index]};
    end
  end

  logic         s4_sub_q;
  logic         s4_check_parity_q;
  logic         s4_poison_q;
  logic [255:0] s4_data_q;
  logic [31:0]  s4_parity_mismatch_q;

  // A bad slot reads no row, so its parity is not checked.
  always_ff @(posedge merge_clk) begin
    s4_sub_q             <= m_sub_q;
    s4_check_parity_q    <= is_write || is_rmw;
    s4_poison_q          <= !(is_write || is_rmw)
                            || (is_rmw && |(m_sub_q ? s3_uncorrectable[7:4] : s3_uncorrectable[3:0]));
    s4_data_q            <= merged_data;
    s4_parity_mismatch_q <= parity_mismatch;
  end

  // STAGE 5: ENCODER
  logic            row_parity_error;
  logic            poison;
  half_codewords_t codewords;

  assign row_parity_error = s4_check_parity_q && |s4_parity_mismatch_q;
  assign poison           = s4_poison_q || row_parity_error;

  always_comb begin
    for (int codeword = 0; codeword < 4; codeword++) begin
      codewords[codeword][8] = poison ? 8'(1 << codeword) : 8'h00;
      codewords[codeword][9] = poison ? 8'(1 << codeword) : 8'h00;
      for (int symbol = 0; symbol < 8; symbol++) begin
        codewords[codeword][symbol] = s4_data_q[64*codeword + 8*symbol +: 8];
        codewords[codeword][8] ^= gf_mul(codewords[codeword][symbol], RS_CHECK8[symbol]);
        codewords[codeword][9] ^= gf_mul(codewords[codeword][symbol], RS_CHECK9[symbol]);
      end
    end
  end

  logic         s5_sub_q;
  logic [319:0] s5_beats_q;
  logic         parity_error_q;
  logic         poisoned_write_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      parity_error_q   <= 1'b0;
      poisoned_write_q <= 1'b0;
    end else begin
      parity_error_q   <= s4_valid_q && row_parity_error;
      poisoned_write_q <= s4_valid_q && poison;
    end
  end

  always_ff @(posedge merge_clk) begin
    s5_sub_q   <= s4_sub_q;
    s5_beats_q <= to_beats(codewords);
  end

  assign parity_error   = parity_error_q;
  assign poisoned_write = poisoned_write_q;

  // DFI WRITE SCHEDULE
  // Bit k set in cycle c loads the output register at edge c+k+1.
  logic [1:0][21:0] schedule_q;
  logic [1:0]       dfi_wrdata_en_q;

  // No reset: slots accepted before a core reset keep their write cycles, and a reset shifts in idle bits.
  always_ff @(posedge clk) begin
    for (int sub = 0; sub < 2; sub++) begin
      schedule_q[sub] <= {1'b0, schedule_q[sub][21:1]}
                         | {rmw_slot[sub], rmw_slot[sub], 15'h0000, wr_slot[sub], wr_slot[sub], 3'b000};
    end
    dfi_wrdata_en_q <= {schedule_q[1][0], schedule_q[0][0]};
  end

  // STAGE 6: DFI WRITE OUTPUT REGISTERS
  // A write cycle with no half-line of its subchannel in stage 5 sends zeros with every codeword poisoned.
  logic [1:0] output_clk;

  for (genvar sub = 0; sub < 2; sub++) begin : g_output
    logic [319:0] dfi_wrdata_q;

    clock_gate u_output_gate (
      .clk         (clk),
      .enable      (schedule_q[sub][0]),
      .test_enable (scan_en),
      .gated_clk   (output_clk[sub])
    );

    always_ff @(posedge output_clk[sub]) begin
      dfi_wrdata_q <= s5_valid_q && s5_sub_q == 1'(sub) ? s5_beats_q : POISONED_ZERO_BEATS;
    end

    assign dfi_wrdata[320*sub +: 320] = dfi_wrdata_q;
  end

  assign dfi_wrdata_en = dfi_wrdata_en_q;

endmodule
