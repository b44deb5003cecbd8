// Arithmetic in GF(2^8) for the RS(10,8) chipkill code.
package chipkill_gf_pkg;

  localparam logic [7:0] GF_REDUCTION = 8'h1D;  // x^8 = x^4 + x^3 + x^2 + 1

  typedef logic [255:0][7:0] gf_table_t;
  typedef logic [7:0][7:0] gf_coefficients_t;

  function automatic logic [7:0] gf_times_alpha(input logic [7:0] value);
    return {value[6:0], 1'b0} ^ (GF_REDUCTION & {8{value[7]}});
  endfunction

  // Products with a constant operand fold into an XOR network.
  function automatic logic [7:0] gf_mul(input logic [7:0] left, input logic [7:0] right);
    logic [7:0] product;
    logic [7:0] term;
    product = '0;
    term = left;
    for (int index = 0; index < 8; index++) begin
      product = product ^ (term & {8{right[index]}});
      term = gf_times_alpha(term);
    end
    return product;
  endfunction

  function automatic logic [7:0] gf_alpha_power(input int exponent);
    logic [7:0] power;
    power = 8'h01;
    for (int index = 0; index < exponent; index++) begin
      power = gf_times_alpha(power);
    end
    return power;
  endfunction

  function automatic logic [7:0] gf_inverse(input logic [7:0] value);
    logic [7:0] inverse;
    inverse = '0;
    for (int candidate = 1; candidate < 256; candidate++) begin
      if (gf_mul(value, 8'(candidate)) == 8'h01) begin
        inverse = 8'(candidate);
      end
    end
    return inverse;
  endfunction

  // Entry 0 has no logarithm and is left at 0, so callers flag a zero operand.
  function automatic gf_table_t gf_log_table();
    gf_table_t table_values;
    logic [7:0] power;
    table_values = '0;
    power = 8'h01;
    for (int exponent = 0; exponent < 255; exponent++) begin
      table_values[power] = 8'(exponent);
      power = gf_times_alpha(power);
    end
    return table_values;
  endfunction

  localparam gf_table_t GF_LOG = gf_log_table();

  // ENCODER COEFFICIENTS
  // With A = sum d_i and B = sum d_i alpha^i, the checks solving c8 + c9 = A and
  // alpha^8 c8 + alpha^9 c9 = B are c8 = sum d_i (alpha^i + alpha^9) / (alpha^8 + alpha^9)
  // and c9 = sum d_i (alpha^i + alpha^8) / (alpha^8 + alpha^9).
  function automatic gf_coefficients_t rs_check_coefficients(input int check_position);
    gf_coefficients_t coefficients;
    logic [7:0] divisor;
    logic [7:0] partner;
    divisor = gf_inverse(gf_alpha_power(8) ^ gf_alpha_power(9));
    partner = gf_alpha_power(check_position == 8 ? 9 : 8);
    for (int index = 0; index < 8; index++) begin
      coefficients[index] = gf_mul(gf_alpha_power(index) ^ partner, divisor);
    end
    return coefficients;
  endfunction

  localparam gf_coefficients_t RS_CHECK8 = rs_check_coefficients(8);
  localparam gf_coefficients_t RS_CHECK9 = rs_check_coefficients(9);

endpackage
