// ============================================================================
// spine_search_evaluator.sv    Modeled slice size at one scale
// ============================================================================

// No valid or reset here: the caller follows its data with a token chain.
module spine_search_evaluator (
  input  logic                clk,
  input  logic [19:0]         slope,
  input  logic [11:0]         log_size,
  input  logic signed [8:0]   scale_offset,
  output logic [23:0]         size
);

  // --------------------------------------------------------------------------
  // Multiply, partial products to carry-save form
  // --------------------------------------------------------------------------

  // Nine rows, one per offset bit. The sign bit weighs -256, so its row is
  // the inverted shifted slope, and the +1 of the negation goes into bit 0 of
  // the carry vector, which the compressors always leave clear. The product
  // stays below 2^28 in magnitude, so 29-bit wrapping arithmetic is exact.
  function automatic logic [28:0] majority(input logic [28:0] a, input logic [28:0] b, input logic [28:0] c);
    majority = (a & b) | (a & c) | (b & c);
  endfunction

  logic [28:0]   row [9];
  logic [28:0]   sum_a;
  logic [28:0]   sum_b;
  logic [28:0]   sum_c;
  logic [28:0]   sum_d;
  logic [28:0]   sum_e;
  logic [28:0]   sum_f;
  logic [28:0]   carry_a;
  logic [28:0]   carry_b;
  logic [28:0]   carry_c;
  logic [28:0]   carry_d;
  logic [28:0]   carry_e;
  logic [28:0]   carry_f;

  always_comb begin
    for (int bit_index = 0; bit_index < 8; bit_index++)
      row[bit_index] = scale_offset[bit_index] ? ({9'd0, slope} << bit_index) : 29'd0;
    row[8] = scale_offset[8] ? ~{1'b0, slope, 8'd0} : 29'd0;
  end

  // Four levels of 3:2 compressors
  assign sum_a   = row[0] ^ row[1] ^ row[2];
  assign carry_a = majority(row[0], row[1], row[2]) << 1;
  assign sum_b   = row[3] ^ row[4] ^ row[5];
  assign carry_b = majority(row[3], row[4], row[5]) << 1;
  assign sum_c   = row[6] ^ row[7] ^ row[8];
  assign carry_c = majority(row[6], row[7], row[8]) << 1;

  assign sum_d   = sum_a ^ carry_a ^ sum_b;
  assign carry_d = majority(sum_a, carry_a, sum_b) << 1;
  assign sum_e   = carry_b ^ sum_c ^ carry_c;
  assign carry_e = majority(carry_b, sum_c, carry_c) << 1;

  assign sum_f   = sum_d ^ carry_d ^ sum_e;
  assign carry_f = majority(sum_d, carry_d, sum_e) << 1;

  logic [28:0]   product_sum;
  logic [28:0]   product_carry;
  logic [11:0]   log_multiply;

  always_ff @(posedge clk) begin
    product_sum   <= sum_f ^ carry_f ^ carry_e;
    product_carry <= (majority(sum_f, carry_f, carry_e) << 1) | {28'd0, scale_offset[8]};
    log_multiply  <= log_size;
  end

  // --------------------------------------------------------------------------
  // Multiply, carry-propagate add
  // --------------------------------------------------------------------------

  // The floor division by 256 of the rule is the arithmetic shift.
  logic signed [20:0]   product_scaled;
  logic [11:0]          log_product;

  always_ff @(posedge clk) begin
    product_scaled <= 21'((product_sum + product_carry) >> 8);
    log_product    <= log_multiply;
  end

  // --------------------------------------------------------------------------
  // Log size at the scale, clamped
  // --------------------------------------------------------------------------

  localparam logic signed [21:0] LEVEL_MAX = 22'sd6143;

  logic signed [21:0]   level_full;
  logic [12:0]          level;

  assign level_full = $signed({10'd0, log_product}) - $signed({product_scaled[20], product_scaled});

  always_ff @(posedge clk) begin
    if (level_full < 0)
      level <= 13'd0;
    else if (level_full > LEVEL_MAX)
      level <= 13'(LEVEL_MAX);
    else
      level <= level_full[12:0];
  end

  // --------------------------------------------------------------------------
  // Fixed-point exp2
  // --------------------------------------------------------------------------

  // Mantissa 1.frac placed at the top of 24 bits and shifted right by
  // 23 - exponent, which covers the left and the right shifts of the rule.
  logic [23:0]   mantissa;
  logic [4:0]    shift;

  assign mantissa = {1'b1, level[7:0], 15'd0};
  assign shift    = 5'd23 - level[12:8];

  always_ff @(posedge clk)
    size <= mantissa >> shift;

endmodule
