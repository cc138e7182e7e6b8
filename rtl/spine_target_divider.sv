// ============================================================================
// spine_target_divider.sv    Sequential scaled division for window targets
// ============================================================================

// The caller keeps multiplier <= divisor, so the quotient of
// multiplicand * multiplier / divisor fits 32 bits, and holds every operand
// until done.
module spine_target_divider (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          start,
  input  logic [31:0]   multiplicand,
  input  logic [19:0]   multiplier,
  input  logic [31:0]   divisor,
  output logic          done,
  output logic [31:0]   quotient
);

  localparam int MULTIPLY_STEPS = 20;
  localparam int DIVIDE_STEPS   = 32;

  // --------------------------------------------------------------------------
  // Work register
  // --------------------------------------------------------------------------

  // Multiply phase: product high part in [52:20], multiplier bits in [19:0].
  // Divide phase: partial remainder in [63:32], dividend and quotient bits
  // in [31:0]. The product ends with bits 63 to 52 clear, which is exactly
  // the starting remainder of the division.
  logic [63:0]   work;
  logic [32:0]   product_sum;
  logic [32:0]   shifted;
  logic [32:0]   difference;
  logic [5:0]    step_count;
  logic          busy;
  logic          dividing;

  assign product_sum = work[52:20] + (work[0] ? {1'b0, multiplicand} : 33'd0);
  assign shifted     = work[63:31];
  assign difference  = shifted - {1'b0, divisor};

  always_ff @(posedge clk) begin
    if (start)
      work <= {44'd0, multiplier};
    else if (busy && !dividing)
      work <= {12'd0, product_sum, work[19:1]};
    else if (busy)
      work <= {difference[32] ? shifted[31:0] : difference[31:0], work[30:0], ~difference[32]};
  end

  assign quotient = work[31:0];

  // --------------------------------------------------------------------------
  // Step control
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy       <= 1'b0;
      dividing   <= 1'b0;
      done       <= 1'b0;
      step_count <= 6'd0;
    end
    else begin
      done <= 1'b0;
      if (start) begin
        busy       <= 1'b1;
        dividing   <= 1'b0;
        step_count <= 6'd0;
      end
      else if (busy) begin
        step_count <= step_count + 6'd1;
        if (step_count == 6'(MULTIPLY_STEPS - 1))
          dividing <= 1'b1;
        if (step_count == 6'(MULTIPLY_STEPS + DIVIDE_STEPS - 1)) begin
          busy     <= 1'b0;
          dividing <= 1'b0;
          done     <= 1'b1;
        end
      end
    end
  end

endmodule
