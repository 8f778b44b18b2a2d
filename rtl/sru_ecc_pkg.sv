package sru_ecc_pkg;

  localparam int DATA_SYMBOLS = 64;
  localparam int CHECK_SYMBOLS = 8;
  localparam int LINE_SYMBOLS = 72;
  localparam int MAX_ERRORS = 4;
  localparam int CORRECTOR_LATENCY = 12;

  // x^8 = x^4 + x^3 + x^2 + 1
  localparam logic [7:0] GF_REDUCTION = 8'h1d;

  // hamming positions of entry bits 0 to 10
  localparam logic [10:0][3:0] ENTRY_POSITION = {
    4'd15, 4'd14, 4'd13, 4'd12, 4'd11, 4'd10, 4'd9, 4'd7, 4'd6, 4'd5, 4'd3
  };

  // field arithmetic
  function automatic logic [7:0] gf_times_alpha(input logic [7:0] a);
    return {a[6:0], 1'b0} ^ ({8{a[7]}} & GF_REDUCTION);
  endfunction

  // product with a constant as rows, output bit v being the parity of the input under row v
  function automatic logic [7:0][7:0] gf_product_rows(input logic [7:0] factor);
    logic [7:0] column;
    logic [7:0][7:0] rows;
    column = factor;
    for (int u = 0; u < 8; u++) begin
      for (int v = 0; v < 8; v++) begin
        rows[v][u] = column[v];
      end
      column = gf_times_alpha(column);
    end
    return rows;
  endfunction

  function automatic logic [7:0][14:0] gf_reduction_rows();
    logic [7:0] power;
    logic [7:0][14:0] rows;
    power = 8'h01;
    for (int k = 0; k < 15; k++) begin
      for (int v = 0; v < 8; v++) begin
        rows[v][k] = power[v];
      end
      power = gf_times_alpha(power);
    end
    return rows;
  endfunction

  function automatic logic [7:0][7:0] gf_square_rows();
    logic [7:0] power;
    logic [7:0][7:0] rows;
    power = 8'h01;
    for (int u = 0; u < 8; u++) begin
      for (int v = 0; v < 8; v++) begin
        rows[v][u] = power[v];
      end
      power = gf_times_alpha(gf_times_alpha(power));
    end
    return rows;
  endfunction

  localparam logic [7:0][14:0] GF_REDUCTION_ROWS = gf_reduction_rows();
  localparam logic [7:0][7:0] GF_SQUARE_ROWS = gf_square_rows();

  // carry-free product, then one parity tree per bit for the reduction
  function automatic logic [7:0] gf_mul(input logic [7:0] a, input logic [7:0] b);
    logic [7:0][14:0] shifted;
    logic [14:0] wide;
    logic [7:0] product;
    for (int i = 0; i < 8; i++) begin
      shifted[i] = (15'(a) << i) & {15{b[i]}};
    end
    wide = ((shifted[0] ^ shifted[1]) ^ (shifted[2] ^ shifted[3])) ^ ((shifted[4] ^ shifted[5]) ^ (shifted[6] ^ shifted[7]));
    for (int v = 0; v < 8; v++) begin
      product[v] = ^(wide & GF_REDUCTION_ROWS[v]);
    end
    return product;
  endfunction

  function automatic logic [7:0] gf_square(input logic [7:0] a);
    logic [7:0] result;
    for (int v = 0; v < 8; v++) begin
      result[v] = ^(a & GF_SQUARE_ROWS[v]);
    end
    return result;
  endfunction

  // elaboration tables
  function automatic logic [254:0][7:0] gf_powers();
    logic [254:0][7:0] power;
    power[0] = 8'h01;
    for (int i = 1; i < 255; i++) begin
      power[i] = gf_times_alpha(power[i-1]);
    end
    return power;
  endfunction

  function automatic int modulo_255(input int exponent);
    int reduced;
    reduced = exponent % 255;
    if (reduced < 0) begin
      reduced += 255;
    end
    return reduced;
  endfunction

  function automatic int symbol_degree(input int symbol);
    return (symbol < DATA_SYMBOLS) ? symbol + CHECK_SYMBOLS : symbol - DATA_SYMBOLS;
  endfunction

  function automatic logic [255:0][7:0] gf_inverse_table();
    logic [254:0][7:0] power;
    logic [255:0][7:0] inverse;
    power = gf_powers();
    inverse = '0;
    for (int i = 0; i < 255; i++) begin
      inverse[power[i]] = power[modulo_255(-i)];
    end
    return inverse;
  endfunction

  // g_0 to g_7 of g(x), the monic term left out
  function automatic logic [CHECK_SYMBOLS-1:0][7:0] generator_polynomial();
    logic [254:0][7:0] power;
    logic [CHECK_SYMBOLS:0][7:0] generator;
    power = gf_powers();
    generator = '0;
    generator[0] = 8'h01;
    for (int j = 0; j < CHECK_SYMBOLS; j++) begin
      for (int k = CHECK_SYMBOLS; k > 0; k--) begin
        generator[k] = generator[k-1] ^ gf_mul(generator[k], power[j]);
      end
      generator[0] = gf_mul(generator[0], power[j]);
    end
    return generator[CHECK_SYMBOLS-1:0];
  endfunction

  // x^(s+8) mod g(x) for every data symbol s
  function automatic logic [DATA_SYMBOLS-1:0][CHECK_SYMBOLS-1:0][7:0] encoder_remainders();
    logic [CHECK_SYMBOLS-1:0][7:0] generator;
    logic [CHECK_SYMBOLS-1:0][7:0] remainder;
    logic [DATA_SYMBOLS-1:0][CHECK_SYMBOLS-1:0][7:0] remainders;
    logic [7:0] carry;
    generator = generator_polynomial();
    remainder = generator;
    for (int s = 0; s < DATA_SYMBOLS; s++) begin
      remainders[s] = remainder;
      carry = remainder[CHECK_SYMBOLS-1];
      for (int k = CHECK_SYMBOLS - 1; k > 0; k--) begin
        remainder[k] = remainder[k-1] ^ gf_mul(carry, generator[k]);
      end
      remainder[0] = gf_mul(carry, generator[0]);
    end
    return remainders;
  endfunction

  // data bits that feed each check bit
  function automatic logic [8*CHECK_SYMBOLS-1:0][8*DATA_SYMBOLS-1:0] encoder_masks();
    logic [DATA_SYMBOLS-1:0][CHECK_SYMBOLS-1:0][7:0] remainders;
    logic [8*CHECK_SYMBOLS-1:0][8*DATA_SYMBOLS-1:0] masks;
    logic [7:0][7:0] rows;
    remainders = encoder_remainders();
    for (int s = 0; s < DATA_SYMBOLS; s++) begin
      for (int k = 0; k < CHECK_SYMBOLS; k++) begin
        rows = gf_product_rows(remainders[s][k]);
        for (int v = 0; v < 8; v++) begin
          masks[8*k+v][8*s +: 8] = rows[v];
        end
      end
    end
    return masks;
  endfunction

  // strip bits that feed each syndrome bit
  function automatic logic [8*CHECK_SYMBOLS-1:0][63:0] partial_syndrome_masks(input int strip);
    logic [254:0][7:0] power;
    logic [8*CHECK_SYMBOLS-1:0][63:0] masks;
    logic [7:0][7:0] rows;
    power = gf_powers();
    for (int b = 0; b < 8; b++) begin
      for (int j = 0; j < CHECK_SYMBOLS; j++) begin
        rows = gf_product_rows(power[modulo_255(symbol_degree(8 * strip + b) * j)]);
        for (int v = 0; v < 8; v++) begin
          masks[8*j+v][8*b +: 8] = rows[v];
        end
      end
    end
    return masks;
  endfunction

  // locator bits that feed each bit of the locator evaluated at alpha^-degree
  function automatic logic [LINE_SYMBOLS-1:0][7:0][8*(MAX_ERRORS+1)-1:0] chien_masks();
    logic [254:0][7:0] power;
    logic [LINE_SYMBOLS-1:0][7:0][8*(MAX_ERRORS+1)-1:0] masks;
    logic [7:0][7:0] rows;
    power = gf_powers();
    for (int p = 0; p < LINE_SYMBOLS; p++) begin
      for (int j = 0; j <= MAX_ERRORS; j++) begin
        rows = gf_product_rows(power[modulo_255(-j * symbol_degree(p))]);
        for (int v = 0; v < 8; v++) begin
          masks[p][v][8*j +: 8] = rows[v];
        end
      end
    end
    return masks;
  endfunction

  // alpha^(exponent * degree) for every symbol position, zero above 71
  function automatic logic [127:0][7:0] position_powers(input int exponent);
    logic [254:0][7:0] power;
    logic [127:0][7:0] result;
    power = gf_powers();
    result = '0;
    for (int p = 0; p < LINE_SYMBOLS; p++) begin
      result[p] = power[modulo_255(exponent * symbol_degree(p))];
    end
    return result;
  endfunction

  // table entry sec-ded
  function automatic logic [3:0] secded_checks(input logic [10:0] data);
    logic [3:0] checks;
    checks = '0;
    for (int n = 0; n < 11; n++) begin
      checks ^= ENTRY_POSITION[n] & {4{data[n]}};
    end
    return checks;
  endfunction

  function automatic logic [15:0] secded_encode(input logic [10:0] data);
    logic [3:0] checks;
    checks = secded_checks(data);
    return {^{checks, data}, checks, data};
  endfunction

  function automatic logic [17:0] secded_decode(input logic [15:0] entry);
    logic [3:0] syndrome;
    logic parity;
    logic [10:0] data;
    syndrome = secded_checks(entry[10:0]) ^ entry[14:11];
    parity = ^entry;
    data = entry[10:0];
    for (int n = 0; n < 11; n++) begin
      if (parity && syndrome == ENTRY_POSITION[n]) begin
        data[n] = ~data[n];
      end
    end
    return {~parity & (syndrome != 4'd0), parity, secded_encode(data)};
  endfunction

  function automatic logic log_parity(input logic [14:0] fields);
    return ^fields;
  endfunction

endpackage
