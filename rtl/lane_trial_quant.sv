// ============================================================================
// lane_trial_quant.sv   Trial quantizer, two rounded reciprocal multiplies
// ============================================================================

// A level leaves six cycles after its coefficient enters (out_valid in
// cycle n+6 for in_valid in cycle n). The matrix reciprocal comes one cycle
// after its coefficient. The scale reciprocal is registered in the unit and
// used in later stages, so recip must hold while levels are in flight. The
// active copy changes only while the lane is idle.
module lane_trial_quant (
  input  logic               clk,
  input  logic               rst_n,

  input  logic               in_valid,
  input  logic signed [15:0] in_coef,
  input  logic               in_first,
  input  logic               in_last,
  input  logic [15:0]        in_rm,
  input  logic [19:0]        recip,

  output logic               out_valid,
  output logic signed [15:0] out_level,
  output logic               out_first,
  output logic               out_last
);

  localparam int DEPTH = 6;

  // --------------------------------------------------------------------------
  // Control pipeline
  // --------------------------------------------------------------------------
  logic [DEPTH-1:0] valid_pipe;
  logic [DEPTH-1:0] first_pipe;
  logic [DEPTH-1:0] last_pipe;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_pipe <= '0;
      first_pipe <= '0;
      last_pipe  <= '0;
    end else begin
      valid_pipe <= {valid_pipe[DEPTH-2:0], in_valid};
      first_pipe <= {first_pipe[DEPTH-2:0], in_first};
      last_pipe  <= {last_pipe[DEPTH-2:0], in_last};
    end
  end

  assign out_valid = valid_pipe[DEPTH-1];
  assign out_first = first_pipe[DEPTH-1];
  assign out_last  = last_pipe[DEPTH-1];

  // --------------------------------------------------------------------------
  // Magnitude
  // --------------------------------------------------------------------------
  // |c| of -32768 is 32768, which still fits the unsigned 16-bit magnitude.
  logic [15:0]      magnitude;
  logic [DEPTH-2:0] sign_pipe;

  always_ff @(posedge clk) begin
    magnitude <= in_coef[15] ? 16'(-in_coef) : 16'(in_coef);
    sign_pipe <= {sign_pipe[DEPTH-3:0], in_coef[15]};
  end

  // --------------------------------------------------------------------------
  // Carry-save product
  // --------------------------------------------------------------------------
  // Each 16x16 product takes two stages: sixteen partial products and an
  // addend are reduced to a sum and a carry vector by six levels of 3:2
  // compressors, and the next stage adds the two. The reduction is written
  // out so that no ripple carry ends up in the first stage.
  function automatic logic [63:0] carry_save_product(
    input logic [15:0] multiplicand,
    input logic [15:0] multiplier,
    input logic [31:0] addend
  );
    logic [31:0] level0 [17];
    logic [31:0] level1 [12];
    logic [31:0] level2 [8];
    logic [31:0] level3 [6];
    logic [31:0] level4 [4];
    logic [31:0] level5 [3];

    for (int row = 0; row < 16; row++)
      level0[row] = multiplier[row] ? (32'(multiplicand) << row) : 32'd0;
    level0[16] = addend;

    for (int group = 0; group < 5; group++) begin
      level1[2 * group]     = level0[3 * group] ^ level0[3 * group + 1] ^ level0[3 * group + 2];
      level1[2 * group + 1] = majority(level0[3 * group], level0[3 * group + 1], level0[3 * group + 2]);
    end
    level1[10] = level0[15];
    level1[11] = level0[16];

    for (int group = 0; group < 4; group++) begin
      level2[2 * group]     = level1[3 * group] ^ level1[3 * group + 1] ^ level1[3 * group + 2];
      level2[2 * group + 1] = majority(level1[3 * group], level1[3 * group + 1], level1[3 * group + 2]);
    end

    for (int group = 0; group < 2; group++) begin
      level3[2 * group]     = level2[3 * group] ^ level2[3 * group + 1] ^ level2[3 * group + 2];
      level3[2 * group + 1] = majority(level2[3 * group], level2[3 * group + 1], level2[3 * group + 2]);
    end
    level3[4] = level2[6];
    level3[5] = level2[7];

    for (int group = 0; group < 2; group++) begin
      level4[2 * group]     = level3[3 * group] ^ level3[3 * group + 1] ^ level3[3 * group + 2];
      level4[2 * group + 1] = majority(level3[3 * group], level3[3 * group + 1], level3[3 * group + 2]);
    end

    level5[0] = level4[0] ^ level4[1] ^ level4[2];
    level5[1] = majority(level4[0], level4[1], level4[2]);
    level5[2] = level4[3];

    carry_save_product = {level5[0] ^ level5[1] ^ level5[2], majority(level5[0], level5[1], level5[2])};
  endfunction

  // Carry vector of a 3:2 compressor, already weighted one bit up
  function automatic logic [31:0] majority(
    input logic [31:0] first,
    input logic [31:0] second,
    input logic [31:0] third
  );
    majority = ((first & second) | (first & third) | (second & third)) << 1;
  endfunction

  // --------------------------------------------------------------------------
  // Matrix reciprocal multiply
  // --------------------------------------------------------------------------
  // The rounding constant of t = (a * RM + 2^15) >> 16 enters as the addend.
  // The sum stays below 2^32, so the 32-bit vectors lose nothing.
  logic [31:0] matrix_sum;
  logic [31:0] matrix_carry;
  logic [15:0] matrix_term;

  always_ff @(posedge clk)
    {matrix_sum, matrix_carry} <= carry_save_product(magnitude, in_rm, 32'd32768);

  always_ff @(posedge clk)
    matrix_term <= 16'((matrix_sum + matrix_carry) >> 16);

  // --------------------------------------------------------------------------
  // Scale reciprocal
  // --------------------------------------------------------------------------
  // The rounding constant 2^(15+e) of l = (t * RSM + 2^(15+e)) >> (16+e)
  // enters the product as the addend, so the rounded level is a plain shift
  // of the sum.
  logic [15:0] scale_mantissa;
  logic [3:0]  scale_exponent;
  logic [31:0] scale_round;

  always_ff @(posedge clk) begin
    scale_mantissa <= recip[15:0];
    scale_exponent <= recip[19:16];
    scale_round    <= 32'd32768 << recip[19:16];
  end

  // --------------------------------------------------------------------------
  // Scale reciprocal multiply
  // --------------------------------------------------------------------------
  // t is at most 32768, so the sum stays below 2^32 for every exponent.
  logic [31:0] scale_sum;
  logic [31:0] scale_carry;
  logic [15:0] scale_upper;

  always_ff @(posedge clk)
    {scale_sum, scale_carry} <= carry_save_product(matrix_term, scale_mantissa, scale_round);

  always_ff @(posedge clk)
    scale_upper <= 16'((scale_sum + scale_carry) >> 16);

  // --------------------------------------------------------------------------
  // Exponent shift, clamp and sign
  // --------------------------------------------------------------------------
  // Only e = 0 can reach 32768, which the clamp takes to 32767.
  logic [15:0] level_shifted;
  logic [14:0] level_magnitude;

  assign level_shifted   = scale_upper >> scale_exponent;
  assign level_magnitude = level_shifted[15] ? 15'h7FFF : level_shifted[14:0];

  always_ff @(posedge clk)
    out_level <= sign_pipe[DEPTH-2] ? -16'(level_magnitude) : 16'(level_magnitude);

endmodule
