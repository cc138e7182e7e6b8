// ============================================================================
// spine_regs_divider.sv  Radix-8 divider for the configuration loader
// ============================================================================

// The dividend is {remainder_init, quotient_init}, 26 bits, and the quotient
// is complete six step cycles after load. remainder_init must be below the
// divisor. Each step compares against all seven multiples of the divisor at
// once, so a step is one subtract deep rather than three.
module spine_regs_divider (
  input  logic        clk,
  input  logic        load,
  input  logic        step,
  input  logic [7:0]  divisor,
  input  logic [7:0]  remainder_init,
  input  logic [17:0] quotient_init,
  output logic [17:0] quotient
);

  // --------------------------------------------------------------------------
  // Divisor multiples
  // --------------------------------------------------------------------------

  // Odd multiples are held, even ones are shifts of them
  logic [7:0]  multiple_1;
  logic [9:0]  multiple_3;
  logic [10:0] multiple_5;
  logic [10:0] multiple_7;
  logic [10:0] multiples [8];

  always_ff @(posedge clk) begin
    if (load) begin
      multiple_1 <= divisor;
      multiple_3 <= {1'b0, divisor, 1'b0} + {2'd0, divisor};
      multiple_5 <= {1'b0, divisor, 2'b00} + {3'd0, divisor};
      multiple_7 <= {divisor, 3'b000} - {3'd0, divisor};
    end
  end

  assign multiples[0] = 11'd0;
  assign multiples[1] = {3'd0, multiple_1};
  assign multiples[2] = {2'd0, multiple_1, 1'b0};
  assign multiples[3] = {1'b0, multiple_3};
  assign multiples[4] = {1'b0, multiple_1, 2'b00};
  assign multiples[5] = multiple_5;
  assign multiples[6] = {multiple_3, 1'b0};
  assign multiples[7] = multiple_7;

  // --------------------------------------------------------------------------
  // Digit selection
  // --------------------------------------------------------------------------

  logic [7:0]  remainder;
  logic [10:0] partial;
  logic [11:0] difference [8];
  logic [2:0]  digit;

  assign partial = {remainder, quotient[17:15]};

  for (genvar k = 0; k < 8; k++) begin : g_difference
    assign difference[k] = {1'b0, partial} - {1'b0, multiples[k]};
  end

  always_comb begin
    digit = 3'd0;
    for (int k = 1; k < 8; k++)
      if (!difference[k][11])
        digit = 3'(k);
  end

  always_ff @(posedge clk) begin
    if (load) begin
      remainder <= remainder_init;
      quotient  <= quotient_init;
    end else if (step) begin
      remainder <= difference[digit][7:0];
      quotient  <= {quotient[14:0], digit};
    end
  end

endmodule
