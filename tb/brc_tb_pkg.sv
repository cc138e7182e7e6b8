// ======================================================================
// brc_tb_pkg.sv            Testbench reference of the lane coding
// ======================================================================

package brc_tb_pkg;

  // ====================================================================
  // Forward DCT
  // ====================================================================

  int  dct_table [8][8];
  bit  dct_table_ready = 1'b0;

  function automatic int round_half_away(real value);
    if (value >= 0.0)
      return $rtoi($floor(value + 0.5));
    return -$rtoi($floor(-value + 0.5));
  endfunction

  function automatic void dct_table_init();
    real scale;
    for (int k = 0; k < 8; k++) begin
      scale = (k == 0) ? 1.0 / $sqrt(8.0) : 0.5;
      for (int n = 0; n < 8; n++)
        dct_table[k][n] = round_half_away(4096.0 * scale *
                          $cos(real'((2 * n + 1) * k) * 3.14159265358979323846 / 16.0));
    end
    dct_table_ready = 1'b1;
  endfunction

  // Block in raster order in, 64 coefficients in emission order (8u+v) out
  function automatic void dct_block(input int samples [64], output int coefficients [64]);
    longint row [8][8];
    longint sum;
    if (!dct_table_ready)
      dct_table_init();

    // row pass
    for (int y = 0; y < 8; y++)
      for (int u = 0; u < 8; u++) begin
        sum = 0;
        for (int x = 0; x < 8; x++)
          sum += longint'(dct_table[u][x]) * longint'(samples[8 * y + x] - 8192);
        row[y][u] = (sum + 2048) >>> 12;
      end

    // column pass with the divide by two
    for (int u = 0; u < 8; u++)
      for (int v = 0; v < 8; v++) begin
        sum = 0;
        for (int y = 0; y < 8; y++)
          sum += longint'(dct_table[v][y]) * row[y][u];
        sum = (sum + 4096) >>> 13;
        if (sum > 32767)
          sum = 32767;
        if (sum < -32768)
          sum = -32768;
        coefficients[8 * u + v] = int'(sum);
      end
  endfunction

  // ====================================================================
  // Quantizer
  // ====================================================================

  function automatic int matrix_reciprocal(int entry);
    int stored;
    int value;
    stored = (entry < 16) ? 16 : entry;
    value  = ((1 << 21) / stored + 1) / 2;
    return (value > 65535) ? 65535 : value;
  endfunction

  function automatic int scale_mantissa(int fraction);
    int value;
    value = round_half_away(65536.0 * (2.0 ** (-real'(fraction) / 16.0)));
    return (value > 65535) ? 65535 : value;
  endfunction

  function automatic int quantize(int coefficient, int matrix_recip, int scale);
    longint magnitude;
    longint step1;
    longint level;
    int     exponent;
    exponent  = scale >> 4;
    magnitude = (coefficient < 0) ? -longint'(coefficient) : longint'(coefficient);
    step1     = (magnitude * longint'(matrix_recip) + 32768) >> 16;
    level     = (step1 * longint'(scale_mantissa(scale & 15)) + (64'sd1 << (15 + exponent)))
                >> (16 + exponent);
    if (level > 32767)
      level = 32767;
    return (coefficient < 0) ? -int'(level) : int'(level);
  endfunction

  // Position of emission index i in the matrix
  function automatic int matrix_position(int emission);
    return 8 * (emission % 8) + emission / 8;
  endfunction

  // ====================================================================
  // Adaptive Golomb-Rice code
  // ====================================================================

  function automatic int bit_length(int value);
    int length;
    length = 0;
    while (value > 0) begin
      length++;
      value = value >> 1;
    end
    return length;
  endfunction

  function automatic bit payload_bit(const ref logic [63:0] words [$], input int position);
    return words[position / 64][63 - position % 64];
  endfunction

  // Decodes up to 128 codes from the words after the header. Returns the
  // number of complete codes. used_bits is the end of the last code, and
  // canonical is cleared by an escape that the short form could have held.
  function automatic int rice_decode(const ref logic [63:0] words [$], output int levels [128],
                                     output int used_bits, output bit canonical);
    int total;
    int position;
    int k;
    int ones;
    int mapped;
    total     = words.size() * 64;
    position  = 0;
    k         = 0;
    canonical = 1'b1;
    used_bits = 0;
    for (int n = 0; n < 128; n++) begin
      ones = 0;
      while (ones < 16) begin
        if (position >= total)
          return n;
        if (!payload_bit(words, position))
          break;
        ones++;
        position++;
      end
      if (ones < 16) begin
        position++;
        if (position + k > total)
          return n;
        mapped = ones;
        for (int b = 0; b < k; b++) begin
          mapped = (mapped << 1) | int'(payload_bit(words, position));
          position++;
        end
      end else begin
        if (position + 16 > total)
          return n;
        mapped = 0;
        for (int b = 0; b < 16; b++) begin
          mapped = (mapped << 1) | int'(payload_bit(words, position));
          position++;
        end
        if ((mapped >> k) < 16)
          canonical = 1'b0;
      end
      levels[n] = (mapped & 1) ? -((mapped + 1) >> 1) : (mapped >> 1);
      k = (k + bit_length(mapped)) >> 1;
      used_bits = position;
    end
    return 128;
  endfunction

  // Code bits of one slice of levels, as the size estimators count them
  function automatic int rice_bits(const ref int levels [128]);
    int total;
    int k;
    int mapped;
    total = 0;
    k     = 0;
    for (int n = 0; n < 128; n++) begin
      mapped = (levels[n] < 0) ? -2 * levels[n] - 1 : 2 * levels[n];
      total += ((mapped >> k) < 16) ? (mapped >> k) + 1 + k : 32;
      k = (k + bit_length(mapped)) >> 1;
    end
    return total;
  endfunction

  // ====================================================================
  // Stimulus hash
  // ====================================================================

  function automatic int unsigned mix32(int unsigned value);
    value = value ^ (value >> 16);
    value = value * 32'h7feb352d;
    value = value ^ (value >> 15);
    value = value * 32'h846ca68b;
    value = value ^ (value >> 16);
    return value;
  endfunction

endpackage
