  // DECODER CASES
  // Two-symbol errors on a chosen syndrome pair
  localparam int PAIR_RATIO   = 0;   // S0 != 0 and S1 = alpha^exponent S0
  localparam int PAIR_S0_ZERO = 1;   // S0 = 0 and S1 = alpha^exponent
  localparam int PAIR_S1_ZERO = 2;   // S0 = alpha^exponent and S1 = 0
  localparam int LANE_CASES   = 22;  // cases that every lane decodes in a half of its own
  localparam int DECODER_BASE = 256; // first DRAM address of these lines, above any random address

  function automatic bit [79:0] pair_error(int pair, int exponent, int first, int second, bit [7:0] value);
    bit [79:0] error;
    bit [7:0] alpha_first;
    bit [7:0] alpha_second;
    bit [7:0] target;
    bit [7:0] value_second;
    bit [7:0] syndrome0;
    bit [7:0] syndrome1;

    // A ratio equal to the power of either position would cancel that symbol's error, so both
    // positions move on.
    while (pair == PAIR_RATIO && (exponent % 255 == first || exponent % 255 == second)) begin
      first = (first + 1) % 10;
      second = (second + 1) % 10;
    end
    alpha_first = gf_alpha_pow(first);
    alpha_second = gf_alpha_pow(second);
    target = gf_alpha_pow(exponent);
    case (pair)
      PAIR_RATIO: value_second = gf_mul(value, gf_mul(alpha_first ^ target, gf_inv(alpha_second ^ target)));
      PAIR_S0_ZERO: begin
        value = gf_mul(target, gf_inv(alpha_first ^ alpha_second));
        value_second = value;
      end
      default: begin
        value = gf_mul(target, gf_mul(alpha_second, gf_inv(alpha_first ^ alpha_second)));
        value_second = gf_mul(target, gf_mul(alpha_first, gf_inv(alpha_first ^ alpha_second)));
      end
    endcase
    error = '0;
    error[8*first +: 8] = value;
    error[8*second +: 8] = value_second;

    rs_syndromes(error, syndrome0, syndrome1);
    if (pair == PAIR_RATIO ? (syndrome0 == 0 || syndrome1 != gf_mul(syndrome0, target)) :
        pair == PAIR_S0_ZERO ? (syndrome0 != 0 || syndrome1 != target) : (syndrome0 != target || syndrome1 != 0))
      fail($sformatf("bench: symbols %0d and %0d give syndromes 0x%02h 0x%02h, not pair %0d of exponent %0d",
                     first, second, syndrome0, syndrome1, pair, exponent));
    return error;
  endfunction

  function automatic bit [319:0] add_pair_error(bit [319:0] half, int codeword, bit [79:0] error);
    return dfi_put_codeword(half, codeword, dfi_get_codeword(half, codeword) ^ error);
  endfunction

  // Half h of the lane cases puts case h / 4 in codeword h % 4, and an error that decodes as
  // corrected in each other codeword, so the half's poison follows that one codeword alone.
  function automatic bit [319:0] lane_case_half(bit [319:0] half, int sub, int index);
    int codeword;
    int lane_case;
    int exponent;
    int pair;
    half_decode_t decoded;
    codeword = index % 4;
    lane_case = index / 4;
    if (lane_case < 2) begin
      pair = PAIR_RATIO;
      exponent = 10 + lane_case;
    end else if (lane_case < 12) begin
      pair = PAIR_S0_ZERO;
      exponent = lane_case - 2;
    end else begin
      pair = PAIR_S1_ZERO;
      exponent = (lane_case == 12) ? 0 : 233 + lane_case;
    end

    for (int other = 0; other < 4; other++)
      if (other == codeword)
        half = add_pair_error(half, other, pair_error(pair, exponent, (lane_case + other) % 10,
                                                      (lane_case + other + 1 + sub) % 10, 8'(1 + (29 * index) % 255)));
      else
        half = add_pair_error(half, other, pair_error(PAIR_RATIO, (lane_case + other + sub) % 10,
                                                      (3 * other + sub) % 10, (3 * other + sub + 5) % 10,
                                                      8'(1 + (13 * index + other) % 255)));

    decoded = decode_half(half);
    if (decoded.uncorrectable != 4'(1 << codeword) || decoded.corrected != ~4'(1 << codeword))
      fail($sformatf("bench: half %0d of the lane cases decodes as corrected %b, uncorrectable %b",
                     index, decoded.corrected, decoded.uncorrectable));
    return half;
  endfunction

  // Line n of the ratios gives every codeword S1/S0 = alpha^(2n + k/4) for codeword k
  function automatic bit [639:0] ratio_line(bit [639:0] line, int sub, int index);
    int exponent;
    for (int codeword = 0; codeword < 8; codeword++) begin
      exponent = (2 * index + codeword / 4) % 255;
      line[320*(codeword/4) +: 320] = add_pair_error(line[320*(codeword/4) +: 320], codeword % 4,
        pair_error(PAIR_RATIO, exponent, (index + codeword) % 10, (index + 2 * codeword + 1 + sub) % 10,
                   8'(1 + ((37 * index + 11 * codeword) % 255))));
    end
    return line;
  endfunction

  function automatic void store_decoder_line(bit sub, int addr, bit [639:0] line);
    int key;
    key = 4096 * sub + addr;
    dram[key] = line;
    shadow[key] = default_line_data(key);
    shadow_valid[key] = 2'b00;
  endfunction

  // Every lane decodes every pair of the lane cases and every ratio alpha^0 to alpha^254
  task automatic two_symbol_errors();
    int devices [2];
    int full_percent;
    int lines;
    int corrected;
    int uncorrectable;
    bit [639:0] line;

    devices = failed_device;
    full_percent = host_full_percent;
    failed_device[0] = -1;
    failed_device[1] = -1;
    corrected = expected_count[CNT_CORRECTED0] + expected_count[CNT_CORRECTED1];
    uncorrectable = expected_count[CNT_UNCORRECTABLE0] + expected_count[CNT_UNCORRECTABLE1];

    // stored lines
    lines = 2 * LANE_CASES;
    for (int sub = 0; sub < 2; sub++) begin
      for (int index = 0; index < lines; index++) begin
        line = dram_read(4096 * sub + DECODER_BASE + index);
        line[319:0] = lane_case_half(line[319:0], sub, 2 * index);
        line[639:320] = lane_case_half(line[639:320], sub, 2 * index + 1);
        store_decoder_line(sub[0], DECODER_BASE + index, line);
      end
      for (int index = 0; index < 128; index++)
        store_decoder_line(sub[0], DECODER_BASE + lines + index,
                           ratio_line(dram_read(4096 * sub + DECODER_BASE + lines + index), sub, index));
    end

    // reads on both subchannels
    for (int index = 0; index < lines + 128; index++) begin
      add_slot(KIND_READ, 1'b0, -1, DECODER_BASE + index, 1'b0);
      add_slot(KIND_READ, 1'b1, -1, DECODER_BASE + index, 1'b0);
    end
    wait_directed("two-symbol errors");

    // read-modify-writes of the lane cases, whose written halves carry the poison
    host_full_percent = 0;
    host_line_limit = 2 * lines;
    host_enable = 1'b1;
    for (int index = 0; index < lines; index++) begin
      add_slot(KIND_RMW, 1'b0, -1, DECODER_BASE + index, 1'b0);
      add_slot(KIND_RMW, 1'b1, -1, DECODER_BASE + index, 1'b0);
    end
    wait_directed("read-modify-writes of two-symbol errors");
    drain("two-symbol errors");
    if (expected_count[CNT_UNCORRECTABLE0] + expected_count[CNT_UNCORRECTABLE1] - uncorrectable <
        2 * 4 * (2 * LANE_CASES + 245) ||
        expected_count[CNT_CORRECTED0] + expected_count[CNT_CORRECTED1] - corrected < 2 * 4 * (6 * LANE_CASES + 10))
      fail("bench: the two-symbol errors were not all read");
    check_counters("two-symbol errors");
    failed_device = devices;
    host_full_percent = full_percent;
  endtask
