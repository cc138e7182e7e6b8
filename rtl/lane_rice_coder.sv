// ============================================================================
// lane_rice_coder.sv    Adaptive Golomb-Rice code of each final level
// ============================================================================

// A code leaves four cycles after its level enters. Codes are left-aligned:
// out_code[31] is the first bit sent and out_length bits are valid.
module lane_rice_coder
  import brc_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,

  input  logic               in_valid,
  input  logic signed [15:0] in_level,
  input  logic               in_first,
  input  logic               in_last,

  output logic               out_valid,
  output logic [31:0]        out_code,
  output logic [5:0]         out_length,
  output logic               out_first,
  output logic               out_last
);

  // --------------------------------------------------------------------------
  // Control pipeline
  // --------------------------------------------------------------------------
  logic [3:0] valid_pipe;
  logic [3:0] first_pipe;
  logic [3:0] last_pipe;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_pipe <= 4'd0;
      first_pipe <= 4'd0;
      last_pipe  <= 4'd0;
    end else begin
      valid_pipe <= {valid_pipe[2:0], in_valid};
      first_pipe <= {first_pipe[2:0], in_valid & in_first};
      last_pipe  <= {last_pipe[2:0], in_valid & in_last};
    end
  end

  assign out_valid = valid_pipe[3];
  assign out_first = first_pipe[3];
  assign out_last  = last_pipe[3];

  // --------------------------------------------------------------------------
  // Code index and magnitude class
  // --------------------------------------------------------------------------
  logic [15:0] class_index;
  logic [4:0]  class_bits;
  logic [15:0] level_index;

  assign level_index = rice_map(in_level);

  always_ff @(posedge clk) begin
    class_index <= level_index;
    class_bits  <= rice_class(level_index);
  end

  // --------------------------------------------------------------------------
  // Parameter loop
  // --------------------------------------------------------------------------
  // Only the parameter update sits in this stage, so the loop is one adder
  // and a multiplexer.
  logic [3:0]  parameter_state;
  logic [3:0]  parameter_now;
  logic [15:0] code_index;
  logic [3:0]  code_parameter;

  assign parameter_now = first_pipe[0] ? 4'd0 : parameter_state;

  always_ff @(posedge clk) begin
    if (valid_pipe[0])
      parameter_state <= rice_next_k(parameter_now, class_bits);
  end

  always_ff @(posedge clk) begin
    code_index     <= class_index;
    code_parameter <= parameter_now;
  end

  // --------------------------------------------------------------------------
  // Quotient and remainder
  // --------------------------------------------------------------------------
  // One shift of {m, 16'b0} by k gives the quotient m >> k in the upper half
  // and the k low bits of m, left-aligned, in the lower half.
  logic [31:0] split_index;
  logic        index_escape;
  logic [5:0]  index_length;
  logic        split_escape;
  logic [3:0]  split_quotient;
  logic [15:0] split_remainder;
  logic [15:0] split_full;
  logic [5:0]  split_length;

  assign split_index  = {code_index, 16'd0} >> code_parameter;
  assign index_escape = (split_index[31:20] != 12'd0);
  assign index_length = 6'(split_index[19:16]) + 6'(code_parameter) + 6'd1;

  always_ff @(posedge clk) begin
    split_escape    <= index_escape;
    split_quotient  <= split_index[19:16];
    split_remainder <= split_index[15:0];
    split_full      <= code_index;
    split_length    <= index_escape ? 6'(RICE_ESCAPE_LEN) : index_length;
  end

  // --------------------------------------------------------------------------
  // Code assembly
  // --------------------------------------------------------------------------
  // Below the escape the code is q ones, a zero and the remainder, so the
  // remainder is placed after q+1 leading bits.
  logic [31:0] unary_ones;
  logic [31:0] remainder_placed;

  assign unary_ones       = ~(32'hFFFF_FFFF >> split_quotient);
  assign remainder_placed = {split_remainder, 16'd0} >> (5'(split_quotient) + 5'd1);

  always_ff @(posedge clk) begin
    out_code   <= split_escape ? {16'hFFFF, split_full} : (unary_ones | remainder_placed);
    out_length <= split_length;
  end

endmodule
