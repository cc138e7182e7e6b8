// ============================================================================
// spine_search_slice_model.sv    Log size and slope of one slice
// ============================================================================

module spine_search_slice_model (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          slice_valid,
  input  logic [4:0]    slice_index,
  input  logic [14:0]   size_a,
  input  logic [14:0]   size_b,
  input  logic [16:0]   inv_d,
  output logic          model_valid,
  output logic [4:0]    model_index,
  output logic [11:0]   model_log_size,
  output logic [19:0]   model_slope
);

  // --------------------------------------------------------------------------
  // Fixed-point log2
  // --------------------------------------------------------------------------

  // The leading one is shifted to bit 14, so the eight bits below it are the
  // fraction for every exponent, below 8 as well as above.
  function automatic logic [11:0] log2_fixed(input logic [14:0] value);
    logic [3:0] exponent;
    exponent = 4'd0;
    for (int bit_index = 1; bit_index < 15; bit_index++)
      if (value[bit_index])
        exponent = 4'(bit_index);
    log2_fixed = {exponent, 8'((value << (4'd14 - exponent)) >> 6)};
  endfunction

  // --------------------------------------------------------------------------
  // Log stage
  // --------------------------------------------------------------------------

  logic          log_valid;
  logic [11:0]   log_a;
  logic [11:0]   log_b;

  always_ff @(posedge clk) begin
    if (!rst_n)
      log_valid <= 1'b0;
    else
      log_valid <= slice_valid;
  end

  always_ff @(posedge clk) begin
    if (slice_valid) begin
      model_index <= slice_index;
      log_a       <= log2_fixed(size_a);
      log_b       <= log2_fixed(size_b);
    end
  end

  assign model_log_size = log_a;

  // --------------------------------------------------------------------------
  // Slope multiply
  // --------------------------------------------------------------------------

  // Shift-and-add over the 12-bit log difference, low bit first. Slices are
  // at least 128 cycles apart, so one multiplier serves every slice.
  logic [12:0]   log_difference;
  logic [16:0]   product_high;
  logic [11:0]   product_low;
  logic [17:0]   partial_sum;
  logic [3:0]    step_count;
  logic          multiply_busy;

  assign log_difference = {1'b0, log_a} - {1'b0, log_b};
  assign partial_sum    = {1'b0, product_high} + (product_low[0] ? {1'b0, inv_d} : 18'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      multiply_busy <= 1'b0;
      step_count    <= 4'd0;
      model_valid   <= 1'b0;
    end
    else begin
      model_valid <= 1'b0;
      if (log_valid) begin
        multiply_busy <= 1'b1;
        step_count    <= 4'd0;
      end
      else if (multiply_busy) begin
        step_count <= step_count + 4'd1;
        if (step_count == 4'd11) begin
          multiply_busy <= 1'b0;
          model_valid   <= 1'b1;
        end
      end
    end
  end

  // A negative difference gives a zero slope, so it enters as zero.
  always_ff @(posedge clk) begin
    if (log_valid) begin
      product_high <= 17'd0;
      product_low  <= log_difference[12] ? 12'd0 : log_difference[11:0];
    end
    else if (multiply_busy) begin
      product_high <= partial_sum[17:1];
      product_low  <= {partial_sum[0], product_low[11:1]};
    end
  end

  // The product stays below 2^28, so its top bit is always zero.
  assign model_slope = {product_high[15:0], product_low[11:8]};

endmodule
