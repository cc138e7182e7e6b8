// ============================================================================
// lane_rice_estimator.sv  Adaptive Rice code length summed per slice
// ============================================================================

// The slice size leaves four cycles after the slice's last level enters
// (out_valid in cycle n+4 for in_last in cycle n).
module lane_rice_estimator
  import brc_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,

  input  logic               in_valid,
  input  logic signed [15:0] in_level,
  input  logic               in_first,
  input  logic               in_last,

  output logic               out_valid,
  output logic [12:0]        out_size
);

  // --------------------------------------------------------------------------
  // Code index and magnitude class
  // --------------------------------------------------------------------------
  logic        class_valid;
  logic        class_first;
  logic        class_last;
  logic [15:0] class_index;
  logic [4:0]  class_bits;
  logic [15:0] level_index;

  assign level_index = rice_map(in_level);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      class_valid <= 1'b0;
      class_first <= 1'b0;
      class_last  <= 1'b0;
    end else begin
      class_valid <= in_valid;
      class_first <= in_first;
      class_last  <= in_last;
    end
  end

  always_ff @(posedge clk) begin
    class_index <= level_index;
    class_bits  <= rice_class(level_index);
  end

  // --------------------------------------------------------------------------
  // Parameter loop
  // --------------------------------------------------------------------------
  logic [3:0]  parameter_state;
  logic [3:0]  parameter_now;
  logic        code_valid;
  logic        code_first;
  logic        code_last;
  logic [15:0] code_index;
  logic [3:0]  code_parameter;

  assign parameter_now = class_first ? 4'd0 : parameter_state;

  always_ff @(posedge clk) begin
    if (!rst_n)
      parameter_state <= 4'd0;
    else if (class_valid)
      parameter_state <= rice_next_k(parameter_now, class_bits);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      code_valid <= 1'b0;
      code_first <= 1'b0;
      code_last  <= 1'b0;
    end else begin
      code_valid <= class_valid;
      code_first <= class_first;
      code_last  <= class_last;
    end
  end

  always_ff @(posedge clk) begin
    code_index     <= class_index;
    code_parameter <= parameter_now;
  end

  // --------------------------------------------------------------------------
  // Code length
  // --------------------------------------------------------------------------
  logic       length_valid;
  logic       length_first;
  logic       length_last;
  logic [5:0] length_bits;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      length_valid <= 1'b0;
      length_first <= 1'b0;
      length_last  <= 1'b0;
    end else begin
      length_valid <= code_valid;
      length_first <= code_first;
      length_last  <= code_last;
    end
  end

  always_ff @(posedge clk)
    length_bits <= rice_length(code_index, code_parameter);

  // --------------------------------------------------------------------------
  // Slice sum
  // --------------------------------------------------------------------------
  // The running sum is the output register itself, so out_size holds a
  // partial sum between slices and is read only with out_valid.
  logic [12:0] size_base;

  assign size_base = length_first ? 13'd0 : out_size;

  always_ff @(posedge clk) begin
    if (!rst_n)
      out_size <= 13'd0;
    else if (length_valid)
      out_size <= size_base + 13'(length_bits);
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      out_valid <= 1'b0;
    else
      out_valid <= length_valid & length_last;
  end

endmodule
