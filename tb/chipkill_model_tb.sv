module chipkill_model_tb;
  import chipkill_model_pkg::*;

  int errors = 0;
  int checks = 0;

  task automatic expect_true(bit condition, string what);
    checks++;
    if (!condition) begin
      errors++;
      if (errors < 20) $display("MODEL FAIL %s", what);
    end
  endtask

  function automatic bit [63:0] pattern64(int seed);
    bit [63:0] value;
    value = 64'h9E37_79B9_7F4A_7C15 * (seed + 1);
    value ^= value >> 29;
    value *= 64'hBF58_476D_1CE4_E5B9;
    return value ^ (value >> 32);
  endfunction

  initial begin
    bit [7:0] s0, s1, product, power;
    bit [79:0] codeword, damaged;
    bit [63:0] data, decoded;
    bit [255:0] half_data, host, memory;
    bit [319:0] half, damaged_half;
    bit [31:0] enables;
    cw_status_e status;
    half_decode_t result;
    int miscorrected;

    // FIELD
    expect_true(gf_alpha_pow(8) == 8'h1D && gf_alpha_pow(9) == 8'h3A, "alpha^8, alpha^9");
    power = 8'h01;
    for (int i = 1; i < 255; i++) begin
      power = gf_mul(power, 8'h02);
      expect_true(power != 8'h01, $sformatf("alpha order at %0d", i));
    end
    expect_true(gf_mul(power, 8'h02) == 8'h01, "alpha^255 = 1");
    for (int a = 1; a < 256; a++) expect_true(gf_mul(a[7:0], gf_inv(a[7:0])) == 8'h01,
                                              $sformatf("inverse of %0d", a));
    for (int a = 0; a < 256; a += 7)
      for (int b = 0; b < 256; b += 11)
        expect_true(gf_mul(a[7:0], b[7:0]) == gf_mul(b[7:0], a[7:0]), "commutative");

    // ENCODE, CLEAN DECODE AND EVERY SINGLE-SYMBOL ERROR
    for (int trial = 0; trial < 24; trial++) begin
      data = pattern64(trial);
      if (trial == 0) data = '0;
      if (trial == 1) data = '1;
      codeword = rs_encode(data);
      rs_syndromes(codeword, s0, s1);
      expect_true(s0 == 0 && s1 == 0, "syndromes of a codeword");
      expect_true(codeword[63:0] == data, "systematic data");
      decoded = rs_decode(codeword, status);
      expect_true(status == CW_CLEAN && decoded == data, "clean decode");
      for (int position = 0; position < 10; position++)
        for (int value = 1; value < 256; value++) begin
          damaged = codeword;
          damaged[8*position +: 8] ^= value[7:0];
          decoded = rs_decode(damaged, status);
          expect_true(status == CW_CORRECTED && decoded == data,
                      $sformatf("single error at %0d value %0h", position, value));
        end
    end

    // TWO SYMBOLS WITH ONE VALUE: S0 = 0 AND S1 != 0
    codeword = rs_encode(pattern64(99));
    for (int first = 0; first < 10; first++)
      for (int second = first + 1; second < 10; second++)
        for (int value = 1; value < 256; value += 3) begin
          damaged = codeword;
          damaged[8*first +: 8] ^= value[7:0];
          damaged[8*second +: 8] ^= value[7:0];
          decoded = rs_decode(damaged, status);
          expect_true(status == CW_UNCORRECTABLE && decoded == damaged[63:0],
                      $sformatf("double error %0d %0d", first, second));
        end

    // POISONING
    half_data = {pattern64(1), pattern64(2), pattern64(3), pattern64(4)};
    half = encode_half(half_data);
    damaged_half = poison_half(half);
    for (int j = 0; j < 4; j++) begin
      codeword = dfi_get_codeword(damaged_half, j);
      rs_syndromes(codeword, s0, s1);
      expect_true(s0 == 0 && s1 == gf_mul(poison_byte(j), 8'h27), "poisoned syndromes");
      expect_true(codeword[79:64] == (dfi_get_codeword(half, j) ^ {poison_byte(j), poison_byte(j), 64'h0}) >> 64,
                  "poison in both checks");
    end
    result = decode_half(damaged_half);
    expect_true(result.uncorrectable == 4'hF && result.corrected == 0 && result.data == half_data,
                "poisoned half reads uncorrectable");
    expect_true(decode_half(poisoned_zero_half()).uncorrectable == 4'hF, "poisoned zero half");
    for (int j = 0; j < 4; j++)
      expect_true(dfi_get_codeword(poisoned_zero_half(), j) ==
                  {poison_byte(j), poison_byte(j), 64'h0}, "poisoned zero layout");

    // A failed device on a poisoned codeword: count the miscorrections.
    miscorrected = 0;
    codeword = rs_encode(pattern64(7));
    codeword[79:64] ^= 16'h0101;
    for (int value = 1; value < 256; value++) begin
      damaged = codeword;
      damaged[8*3 +: 8] ^= value[7:0];
      void'(rs_decode(damaged, status));
      if (status != CW_UNCORRECTABLE) miscorrected++;
    end
    $display("MODEL poisoned codeword with a device error: %0d of 255 decode as corrected", miscorrected);
    expect_true(miscorrected > 0 && miscorrected < 20, "miscorrection rate");

    // DFI LAYOUT
    half_data = '0;
    half_data[8*(8*2 + 5) +: 8] = 8'hA7;   // codeword 2, symbol 5
    half = encode_half(half_data);
    expect_true(half[40*4 + 4*5 +: 4] == 4'h7 && half[40*5 + 4*5 +: 4] == 4'hA, "nibble placement");
    for (int beat = 0; beat < 8; beat++)
      for (int device = 0; device < 8; device++)
        if (!(beat inside {4, 5}) || device != 5)
          expect_true(half[40*beat + 4*device +: 4] == 0, "other data nibbles zero");
    half_data = {pattern64(11), pattern64(12), pattern64(13), pattern64(14)};
    half = encode_half(half_data);
    for (int device = 0; device < 10; device++) begin
      damaged_half = corrupt_device(half, device, 32'h9C3F_51E7);
      result = decode_half(damaged_half);
      expect_true(result.corrected == 4'hF && result.uncorrectable == 0 && result.data == half_data,
                  $sformatf("failed device %0d", device));
      for (int j = 0; j < 4; j++)
        expect_true(((dfi_get_codeword(damaged_half, j) ^ dfi_get_codeword(half, j)) &
                     ~(80'hFF << (8*device))) == 0, "device error stays in its symbol");
    end
    damaged_half = corrupt_symbol(half, 1, 2, 8'h10);
    damaged_half = corrupt_symbol(damaged_half, 1, 6, 8'h10);
    result = decode_half(damaged_half);
    expect_true(result.uncorrectable == 4'b0010 && result.corrected == 0, "two-device error");

    // PARITY AND MERGE
    host = {pattern64(21), pattern64(22), pattern64(23), pattern64(24)};
    memory = {pattern64(31), pattern64(32), pattern64(33), pattern64(34)};
    enables = 32'hF0F0_1234;
    for (int b = 0; b < 32; b++) begin
      expect_true(byte_parity(host, enables)[b] == (^host[8*b +: 8] ^ enables[b]), "parity bit");
      expect_true(merge_bytes(host, enables, memory)[8*b +: 8] ==
                  (enables[b] ? host[8*b +: 8] : memory[8*b +: 8]), "merge byte");
      expect_true(write_half(host, enables, 1'b0) == encode_half(merge_bytes(host, enables, '0)),
                  "write half zero fill");
    end
    expect_true(byte_parity('0, '0) == '0 && byte_parity('0, '1) == '1, "parity of zero");
    half = encode_half(memory);
    expect_true(rmw_half(host, enables, half, 1'b0) == encode_half(merge_bytes(host, enables, memory)),
                "clean merge");
    expect_true(rmw_half(host, enables, corrupt_device(half, 4, 32'h1111_1111), 1'b0) ==
                encode_half(merge_bytes(host, enables, memory)), "merge over corrected data");
    expect_true(rmw_half(host, enables, half, 1'b1) ==
                poison_half(encode_half(merge_bytes(host, enables, memory))), "parity error poisons");
    expect_true(rmw_half(host, enables, damaged_half, 1'b0) ==
                poison_half(encode_half(merge_bytes(host, enables, decode_half(damaged_half).data))),
                "uncorrectable poisons");

    $display("MODEL %0d checks, %0d errors", checks, errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
