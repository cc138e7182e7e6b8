// ============================================================================
// spine_search_divider.sv    Secant step divider, eight quotient bits
// ============================================================================

// Restoring division, one quotient bit per cycle. The caller guarantees a
// quotient below 256 and holds the denominator until done.
module spine_search_divider (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          start,
  input  logic [39:0]   numerator,
  input  logic [31:0]   denominator,
  output logic          done,
  output logic [7:0]    quotient
);

  logic [31:0]   remainder;
  logic [32:0]   shifted;
  logic [32:0]   difference;
  logic [2:0]    step_count;
  logic          busy;

  // Partial remainder and quotient
  assign shifted    = {remainder, quotient[7]};
  assign difference = shifted - {1'b0, denominator};

  always_ff @(posedge clk) begin
    if (start) begin
      remainder <= numerator[39:8];
      quotient  <= numerator[7:0];
    end
    else if (busy) begin
      remainder <= difference[32] ? shifted[31:0] : difference[31:0];
      quotient  <= {quotient[6:0], ~difference[32]};
    end
  end

  // Step control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy       <= 1'b0;
      done       <= 1'b0;
      step_count <= 3'd0;
    end
    else begin
      done <= busy && (step_count == 3'd7);
      if (start) begin
        busy       <= 1'b1;
        step_count <= 3'd0;
      end
      else if (busy) begin
        step_count <= step_count + 3'd1;
        if (step_count == 3'd7)
          busy <= 1'b0;
      end
    end
  end

endmodule
