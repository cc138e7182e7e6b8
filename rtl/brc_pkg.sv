// ============================================================================
// brc_pkg.sv            Shared constants and code-length functions
// ============================================================================

package brc_pkg;

  // Stream structure
  localparam int SAMPLE_BITS      = 14;
  localparam int COEF_BITS        = 16;
  localparam int BLOCK_SAMPLES    = 64;
  localparam int SLICE_SAMPLES    = 128;
  localparam int WINDOW_SAMPLES   = 4096;
  localparam int SLICES_PER_WINDOW = 32;
  localparam int LANES            = 4;

  // Bitstream
  localparam logic [7:0] HEADER_MARKER = 8'hB5;
  localparam int RICE_ESCAPE_Q     = 16;
  localparam int RICE_ESCAPE_LEN   = 32;

  // Rate control
  localparam int WINDOW_OVERHEAD_BITS = 16384;
  localparam int WINDOW_RATE_CAP_BITS = 196608;
  localparam int FRAME_GAP_MIN        = 1024;

  // Signed level to the unsigned code index
  function automatic logic [15:0] rice_map(input logic signed [15:0] level);
    if (level >= 0)
      rice_map = 16'(level) << 1;
    else
      rice_map = (16'(-level) << 1) - 16'd1;
  endfunction

  // Magnitude class: bit length of the code index
  function automatic logic [4:0] rice_class(input logic [15:0] m);
    rice_class = 5'd0;
    for (int bit_index = 0; bit_index < 16; bit_index++)
      if (m[bit_index])
        rice_class = 5'(bit_index + 1);
  endfunction

  // Parameter update, the one-cycle loop of estimator and coder
  function automatic logic [3:0] rice_next_k(input logic [3:0] k, input logic [4:0] class_m);
    logic [5:0] sum;
    sum = {2'b00, k} + {1'b0, class_m};
    rice_next_k = sum[4:1];
  endfunction

  // Code length in bits
  function automatic logic [5:0] rice_length(input logic [15:0] m, input logic [3:0] k);
    logic [15:0] quotient;
    quotient = m >> k;
    if (quotient < 16'(RICE_ESCAPE_Q))
      rice_length = 6'(quotient) + 6'd1 + 6'(k);
    else
      rice_length = 6'(RICE_ESCAPE_LEN);
  endfunction

endpackage
