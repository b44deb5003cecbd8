package chipkill_model_pkg;

  // STATUS OF A CODEWORD
  typedef enum bit [1:0] {
    CW_CLEAN         = 2'd0,
    CW_CORRECTED     = 2'd1,
    CW_UNCORRECTABLE = 2'd2
  } cw_status_e;

  // Result of decoding one half-line (four codewords).
  typedef struct packed {
    bit [255:0] data;           // delivered bytes 0 to 31 of the half
    bit [3:0]   corrected;      // per codeword
    bit [3:0]   uncorrectable;  // per codeword
  } half_decode_t;

  localparam bit [7:0] FIELD_POLY_LOW = 8'h1D;  // x^8 + x^4 + x^3 + x^2 + 1

  // GF(2^8) ARITHMETIC
  function automatic bit [7:0] gf_mul(bit [7:0] a, bit [7:0] b);
    bit [7:0] product;
    product = '0;
    for (int i = 0; i < 8; i++) begin
      if (b[i]) product ^= a;
      a = {a[6:0], 1'b0} ^ (a[7] ? FIELD_POLY_LOW : 8'h00);
    end
    return product;
  endfunction

  function automatic bit [7:0] gf_alpha_pow(int exponent);
    bit [7:0] result;
    result = 8'h01;
    exponent = exponent % 255;
    if (exponent < 0) exponent += 255;
    for (int i = 0; i < exponent; i++) result = gf_mul(result, 8'h02);
    return result;
  endfunction

  // a^254 is the inverse of a nonzero a
  function automatic bit [7:0] gf_inv(bit [7:0] a);
    bit [7:0] result;
    bit [7:0] square;
    result = 8'h01;
    square = a;
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      if (bit_index != 0) result = gf_mul(result, square);
      square = gf_mul(square, square);
    end
    return result;
  endfunction

  // CODEWORD: symbol i on bits 8i+7 to 8i, data symbols 0 to 7, checks 8 and 9
  function automatic void rs_syndromes(input bit [79:0] codeword, output bit [7:0] s0,
                                       output bit [7:0] s1);
    bit [7:0] power;
    s0 = '0;
    s1 = '0;
    power = 8'h01;
    for (int i = 0; i < 10; i++) begin
      s0 ^= codeword[8*i +: 8];
      s1 ^= gf_mul(codeword[8*i +: 8], power);
      power = gf_mul(power, 8'h02);
    end
  endfunction

  function automatic bit [79:0] rs_encode(bit [63:0] data);
    bit [7:0] sum_plain;
    bit [7:0] sum_weighted;
    bit [7:0] power;
    bit [7:0] check8;
    bit [7:0] check9;
    sum_plain = '0;
    sum_weighted = '0;
    power = 8'h01;
    for (int i = 0; i < 8; i++) begin
      sum_plain ^= data[8*i +: 8];
      sum_weighted ^= gf_mul(data[8*i +: 8], power);
      power = gf_mul(power, 8'h02);
    end

    // c8 + c9 = A and c8 a^8 + c9 a^9 = B give c9 = (B + A a^8) / (a^8 + a^9)
    check9 = gf_mul(sum_weighted ^ gf_mul(sum_plain, gf_alpha_pow(8)),
                    gf_inv(gf_alpha_pow(8) ^ gf_alpha_pow(9)));
    check8 = sum_plain ^ check9;
    return {check9, check8, data};
  endfunction

  function automatic bit [63:0] rs_decode(input bit [79:0] codeword, output cw_status_e status);
    bit [7:0] s0;
    bit [7:0] s1;
    bit [63:0] data;
    int position;
    rs_syndromes(codeword, s0, s1);
    data = codeword[63:0];
    position = -1;
    if (s0 == 0 && s1 == 0) begin
      status = CW_CLEAN;
      return data;
    end
    if (s0 != 0 && s1 != 0) begin
      for (int i = 0; i < 10; i++)
        if (gf_mul(s0, gf_alpha_pow(i)) == s1) position = i;
    end
    if (position < 0) begin
      status = CW_UNCORRECTABLE;
      return data;
    end
    status = CW_CORRECTED;
    if (position < 8) data[8*position +: 8] ^= s0;
    return data;
  endfunction

  // DFI LAYOUT OF A HALF-LINE
  // Codeword j of the half uses beats 2j (low nibbles) and 2j+1 (high nibbles), device d on
  // bits 4d+3 to 4d of each 40-bit beat.
  function automatic bit [79:0] dfi_get_codeword(bit [319:0] half, int j);
    bit [79:0] codeword;
    for (int d = 0; d < 10; d++) begin
      codeword[8*d +: 4]     = half[80*j + 4*d +: 4];
      codeword[8*d + 4 +: 4] = half[80*j + 40 + 4*d +: 4];
    end
    return codeword;
  endfunction

  function automatic bit [319:0] dfi_put_codeword(bit [319:0] half, int j, bit [79:0] codeword);
    for (int d = 0; d < 10; d++) begin
      half[80*j + 4*d +: 4]      = codeword[8*d +: 4];
      half[80*j + 40 + 4*d +: 4] = codeword[8*d + 4 +: 4];
    end
    return half;
  endfunction

  function automatic bit [319:0] encode_half(bit [255:0] data);
    bit [319:0] half;
    half = '0;
    for (int j = 0; j < 4; j++) half = dfi_put_codeword(half, j, rs_encode(data[64*j +: 64]));
    return half;
  endfunction

  function automatic half_decode_t decode_half(bit [319:0] half);
    half_decode_t result;
    cw_status_e status;
    result = '0;
    for (int j = 0; j < 4; j++) begin
      result.data[64*j +: 64] = rs_decode(dfi_get_codeword(half, j), status);
      result.corrected[j] = (status == CW_CORRECTED);
      result.uncorrectable[j] = (status == CW_UNCORRECTABLE);
    end
    return result;
  endfunction

  // POISONING
  function automatic bit [7:0] poison_byte(int j);
    return 8'h01 << j;
  endfunction

  function automatic bit [319:0] poison_half(bit [319:0] half);
    bit [79:0] codeword;
    for (int j = 0; j < 4; j++) begin
      codeword = dfi_get_codeword(half, j);
      codeword[79:64] ^= {poison_byte(j), poison_byte(j)};
      half = dfi_put_codeword(half, j, codeword);
    end
    return half;
  endfunction

  // Write data of a slot whose line is not held, and of a slot cut by a core reset.
  function automatic bit [319:0] poisoned_zero_half();
    return poison_half('0);
  endfunction

  // BYTE PARITY AND MERGE
  function automatic bit [31:0] byte_parity(bit [255:0] data, bit [31:0] enables);
    bit [31:0] parity;
    for (int b = 0; b < 32; b++) parity[b] = ^data[8*b +: 8] ^ enables[b];
    return parity;
  endfunction

  function automatic bit [255:0] merge_bytes(bit [255:0] host, bit [31:0] enables,
                                             bit [255:0] memory);
    bit [255:0] merged;
    for (int b = 0; b < 32; b++) merged[8*b +: 8] = enables[b] ? host[8*b +: 8] : memory[8*b +: 8];
    return merged;
  endfunction

  // WRITE DATA OF A SLOT
  function automatic bit [319:0] write_half(bit [255:0] host, bit [31:0] enables, bit poison);
    bit [319:0] half;
    half = encode_half(merge_bytes(host, enables, '0));
    return poison ? poison_half(half) : half;
  endfunction

  // Read-modify-write of one half: merge over the corrected DRAM data and re-encode.
  function automatic bit [319:0] rmw_half(bit [255:0] host, bit [31:0] enables,
                                          bit [319:0] read_half, bit parity_error);
    half_decode_t decoded;
    bit [319:0] half;
    decoded = decode_half(read_half);
    half = encode_half(merge_bytes(host, enables, decoded.data));
    return (parity_error || decoded.uncorrectable != 0) ? poison_half(half) : half;
  endfunction

  // ERROR INJECTION
  // pattern holds one nibble for each of the half's eight beats
  function automatic bit [319:0] corrupt_device(bit [319:0] half, int device, bit [31:0] pattern);
    for (int beat = 0; beat < 8; beat++) half[40*beat + 4*device +: 4] ^= pattern[4*beat +: 4];
    return half;
  endfunction

  // XOR one symbol value into a symbol of codeword j of the half
  function automatic bit [319:0] corrupt_symbol(bit [319:0] half, int j, int symbol,
                                                bit [7:0] value);
    bit [79:0] codeword;
    codeword = dfi_get_codeword(half, j);
    codeword[8*symbol +: 8] ^= value;
    return dfi_put_codeword(half, j, codeword);
  endfunction

endpackage
