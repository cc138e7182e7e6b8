// ============================================================================
// lane_trial_quant.sv   Trial quantizer, two rounded reciprocal multiplies
// ============================================================================

// A level leaves six cycles after its coefficient enters (out_valid in
// cycle n+6 for in_valid in cycle n).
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
  // Matrix reciprocal multiply
  // --------------------------------------------------------------------------
  // The matrix reciprocal comes from its table one cycle after the
  // coefficient, together with the registered magnitude.
  logic [23:0] matrix_high;
  logic [23:0] matrix_low;
  logic [15:0] matrix_term;

  always_ff @(posedge clk) begin
    matrix_high <= magnitude * in_rm[15:8];
    matrix_low  <= magnitude * in_rm[7:0];
  end

  always_ff @(posedge clk)
    matrix_term <= 16'(({matrix_high, 8'd0} + 32'(matrix_low) + 32'd32768) >> 16);

  // --------------------------------------------------------------------------
  // Scale reciprocal multiply
  // --------------------------------------------------------------------------
  // The mantissa and the exponent are used in different stages, so recip
  // must hold while levels are in flight. The active copy changes only while
  // the lane is idle.
  logic [3:0]  scale_exponent;
  logic [15:0] scale_mantissa;
  logic [22:0] scale_high;
  logic [23:0] scale_low;
  logic [15:0] scale_shifted;

  assign scale_exponent = recip[19:16];
  assign scale_mantissa = recip[15:0];

  always_ff @(posedge clk) begin
    scale_high <= 23'(matrix_term * scale_mantissa[15:8]);
    scale_low  <= matrix_term * scale_mantissa[7:0];
  end

  // The rounded shift by 16+e is done as a shift by 15+e here and a rounding
  // halving in the next stage, since floor((P + 2^(15+e)) / 2^(16+e)) equals
  // floor((floor(P / 2^(15+e)) + 1) / 2). The product P stays below 2^31.
  always_ff @(posedge clk)
    scale_shifted <= 16'(({scale_high, 8'd0} + 31'(scale_low)) >> 15) >> scale_exponent;

  // --------------------------------------------------------------------------
  // Rounding, clamp and sign
  // --------------------------------------------------------------------------
  logic [15:0] level_halved;
  logic [14:0] level_magnitude;

  assign level_halved    = 16'((17'(scale_shifted) + 17'd1) >> 1);
  assign level_magnitude = level_halved[15] ? 15'h7FFF : level_halved[14:0];

  always_ff @(posedge clk)
    out_level <= sign_pipe[DEPTH-2] ? -16'(level_magnitude) : 16'(level_magnitude);

endmodule
