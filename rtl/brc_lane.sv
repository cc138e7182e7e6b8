// ============================================================================
// brc_lane.sv           Plane lane: transform, trial sizing and coding
// ============================================================================

module brc_lane (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        smp_valid,
  input  logic        smp_window_start,
  input  logic [13:0] smp_data,

  output logic        trial_valid,
  output logic [12:0] trial_size_a,
  output logic [12:0] trial_size_b,

  input  logic        scale_valid,
  input  logic [7:0]  scale_value,
  input  logic [19:0] scale_recip,
  input  logic [11:0] scale_window,

  input  logic        cfg_write,
  input  logic [6:0]  cfg_addr,
  input  logic [19:0] cfg_data,
  input  logic        cfg_load,

  output logic        coded_valid,
  input  logic        coded_ready,
  output logic [63:0] coded_data,
  output logic        coded_last,

  output logic        stat_valid,
  output logic [17:0] stat_coded_bits,
  output logic        stat_overflow,

  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  // Chains are stitched after synthesis.
  assign scan_out = 4'd0;

  // ==========================================================================
  // Port registers
  // ==========================================================================

  // --------------------------------------------------------------------------
  // Reset
  // --------------------------------------------------------------------------
  logic lane_rst_n;

  always_ff @(posedge clk)
    lane_rst_n <= rst_n;

  // --------------------------------------------------------------------------
  // Scale and configuration inputs
  // --------------------------------------------------------------------------
  logic        scale_valid_q;
  logic [7:0]  scale_value_q;
  logic [19:0] scale_recip_q;
  logic [11:0] scale_window_q;
  logic        cfg_write_q;
  logic [6:0]  cfg_addr_q;
  logic [19:0] cfg_data_q;
  logic        cfg_load_q;
  logic        coded_ready_q;

  always_ff @(posedge clk) begin
    if (!lane_rst_n) begin
      scale_valid_q <= 1'b0;
      cfg_write_q   <= 1'b0;
      cfg_load_q    <= 1'b0;
      coded_ready_q <= 1'b0;
    end else begin
      scale_valid_q <= scale_valid;
      cfg_write_q   <= cfg_write;
      cfg_load_q    <= cfg_load;
      coded_ready_q <= coded_ready;
    end
  end

  always_ff @(posedge clk) begin
    scale_value_q  <= scale_value;
    scale_recip_q  <= scale_recip;
    scale_window_q <= scale_window;
    cfg_addr_q     <= cfg_addr;
    cfg_data_q     <= cfg_data;
  end

  // ==========================================================================
  // Transform
  // ==========================================================================
  logic               sample_valid;
  logic [13:0]        sample_data;
  logic [5:0]         sample_index;
  logic [5:0]         sample_block;
  logic               coef_valid;
  logic signed [15:0] coef_data;
  logic [5:0]         coef_index;
  logic [5:0]         coef_position;
  logic [5:0]         coef_block;

  lane_input u_input (
    .clk              (clk),
    .rst_n            (lane_rst_n),
    .smp_valid        (smp_valid),
    .smp_window_start (smp_window_start),
    .smp_data         (smp_data),
    .sample_valid     (sample_valid),
    .sample_data      (sample_data),
    .sample_index     (sample_index),
    .sample_block     (sample_block)
  );

  lane_dct u_dct (
    .clk           (clk),
    .rst_n         (lane_rst_n),
    .scan_en       (scan_en),
    .sample_valid  (sample_valid),
    .sample_data   (sample_data),
    .sample_index  (sample_index),
    .sample_block  (sample_block),
    .coef_valid    (coef_valid),
    .coef_data     (coef_data),
    .coef_index    (coef_index),
    .coef_position (coef_position),
    .coef_block    (coef_block)
  );

  // ==========================================================================
  // Configuration
  // ==========================================================================
  logic [15:0] trial_rm;
  logic [15:0] final_rm;
  logic [19:0] trial_a_recip;
  logic [19:0] trial_b_recip;
  logic [5:0]  final_position;

  lane_config u_config (
    .clk            (clk),
    .cfg_write      (cfg_write_q),
    .cfg_addr       (cfg_addr_q),
    .cfg_data       (cfg_data_q),
    .cfg_load       (cfg_load_q),
    .trial_position (coef_position),
    .trial_rm       (trial_rm),
    .final_position (final_position),
    .final_rm       (final_rm),
    .trial_a_recip  (trial_a_recip),
    .trial_b_recip  (trial_b_recip)
  );

  // ==========================================================================
  // Trial sizing
  // ==========================================================================

  // --------------------------------------------------------------------------
  // Slice markers
  // --------------------------------------------------------------------------
  // A slice is an even block followed by an odd one.
  logic coef_first;
  logic coef_last;

  assign coef_first = coef_valid & ~coef_block[0] & (coef_index == 6'd0);
  assign coef_last  = coef_valid & coef_block[0] & (coef_index == 6'd63);

  // --------------------------------------------------------------------------
  // Trial A and trial B
  // --------------------------------------------------------------------------
  logic               trial_a_valid;
  logic signed [15:0] trial_a_level;
  logic               trial_a_first;
  logic               trial_a_last;
  logic               trial_b_valid;
  logic signed [15:0] trial_b_level;
  logic               trial_b_first;
  logic               trial_b_last;
  logic               estimate_a_valid;
  logic [12:0]        estimate_a_size;
  logic               estimate_b_valid;
  logic [12:0]        estimate_b_size;

  lane_trial_quant u_trial_a (
    .clk       (clk),
    .rst_n     (lane_rst_n),
    .in_valid  (coef_valid),
    .in_coef   (coef_data),
    .in_first  (coef_first),
    .in_last   (coef_last),
    .in_rm     (trial_rm),
    .recip     (trial_a_recip),
    .out_valid (trial_a_valid),
    .out_level (trial_a_level),
    .out_first (trial_a_first),
    .out_last  (trial_a_last)
  );

  lane_trial_quant u_trial_b (
    .clk       (clk),
    .rst_n     (lane_rst_n),
    .in_valid  (coef_valid),
    .in_coef   (coef_data),
    .in_first  (coef_first),
    .in_last   (coef_last),
    .in_rm     (trial_rm),
    .recip     (trial_b_recip),
    .out_valid (trial_b_valid),
    .out_level (trial_b_level),
    .out_first (trial_b_first),
    .out_last  (trial_b_last)
  );

  lane_rice_estimator u_estimate_a (
    .clk       (clk),
    .rst_n     (lane_rst_n),
    .in_valid  (trial_a_valid),
    .in_level  (trial_a_level),
    .in_first  (trial_a_first),
    .in_last   (trial_a_last),
    .out_valid (estimate_a_valid),
    .out_size  (estimate_a_size)
  );

  lane_rice_estimator u_estimate_b (
    .clk       (clk),
    .rst_n     (lane_rst_n),
    .in_valid  (trial_b_valid),
    .in_level  (trial_b_level),
    .in_first  (trial_b_first),
    .in_last   (trial_b_last),
    .out_valid (estimate_b_valid),
    .out_size  (estimate_b_size)
  );

  // --------------------------------------------------------------------------
  // Trial size outputs
  // --------------------------------------------------------------------------
  // The two estimators run in lockstep, so estimator A's pulse stands for
  // both.
  always_ff @(posedge clk) begin
    if (!lane_rst_n)
      trial_valid <= 1'b0;
    else
      trial_valid <= estimate_a_valid;
  end

  always_ff @(posedge clk) begin
    trial_size_a <= estimate_a_size;
    trial_size_b <= estimate_b_size;
  end

  // ==========================================================================
  // Final coding
  // ==========================================================================

  // --------------------------------------------------------------------------
  // Coefficient buffer
  // --------------------------------------------------------------------------
  logic               stored_valid;
  logic signed [15:0] stored_coef;
  logic               stored_first;
  logic               stored_last;
  logic [19:0]        slice_recip;
  logic [7:0]         slice_scale;
  logic [11:0]        slice_window;
  logic [4:0]         slice_number;

  lane_coef_buffer u_buffer (
    .clk          (clk),
    .rst_n        (lane_rst_n),
    .scan_en      (scan_en),
    .coef_valid   (coef_valid),
    .coef_data    (coef_data),
    .coef_index   (coef_index),
    .coef_block   (coef_block),
    .scale_valid  (scale_valid_q),
    .scale_value  (scale_value_q),
    .scale_recip  (scale_recip_q),
    .scale_window (scale_window_q),
    .out_valid    (stored_valid),
    .out_coef     (stored_coef),
    .out_position (final_position),
    .out_first    (stored_first),
    .out_last     (stored_last),
    .slice_recip  (slice_recip),
    .slice_scale  (slice_scale),
    .slice_window (slice_window),
    .slice_number (slice_number)
  );

  // --------------------------------------------------------------------------
  // Final quantizer and coder
  // --------------------------------------------------------------------------
  logic               level_valid;
  logic signed [15:0] level_value;
  logic               level_first;
  logic               level_last;
  logic               code_valid;
  logic [31:0]        code_bits;
  logic [5:0]         code_length;
  logic               code_first;
  logic               code_last;

  lane_final_quant u_final_quant (
    .clk       (clk),
    .rst_n     (lane_rst_n),
    .in_valid  (stored_valid),
    .in_coef   (stored_coef),
    .in_first  (stored_first),
    .in_last   (stored_last),
    .in_rm     (final_rm),
    .recip     (slice_recip),
    .out_valid (level_valid),
    .out_level (level_value),
    .out_first (level_first),
    .out_last  (level_last)
  );

  lane_rice_coder u_coder (
    .clk        (clk),
    .rst_n      (lane_rst_n),
    .in_valid   (level_valid),
    .in_level   (level_value),
    .in_first   (level_first),
    .in_last    (level_last),
    .out_valid  (code_valid),
    .out_code   (code_bits),
    .out_length (code_length),
    .out_first  (code_first),
    .out_last   (code_last)
  );

  // --------------------------------------------------------------------------
  // Packer and slice FIFO
  // --------------------------------------------------------------------------
  logic         beat_valid;
  logic [127:0] beat_data;
  logic         beat_last;
  logic         start_valid;
  logic [11:0]  start_window;
  logic [4:0]   start_number;
  logic [7:0]   start_scale;
  logic         window_valid;
  logic [17:0]  window_bits;
  logic         overflow;

  lane_bit_packer u_packer (
    .clk             (clk),
    .rst_n           (lane_rst_n),
    .scan_en         (scan_en),
    .in_valid        (code_valid),
    .in_code         (code_bits),
    .in_length       (code_length),
    .in_first        (code_first),
    .in_last         (code_last),
    .slice_window    (slice_window),
    .slice_number    (slice_number),
    .slice_scale     (slice_scale),
    .beat_valid      (beat_valid),
    .beat_data       (beat_data),
    .beat_last       (beat_last),
    .start_valid     (start_valid),
    .start_window    (start_window),
    .start_number    (start_number),
    .start_scale     (start_scale),
    .stat_valid      (window_valid),
    .stat_coded_bits (window_bits)
  );

  lane_slice_fifo u_fifo (
    .clk          (clk),
    .rst_n        (lane_rst_n),
    .scan_en      (scan_en),
    .beat_valid   (beat_valid),
    .beat_data    (beat_data),
    .beat_last    (beat_last),
    .start_valid  (start_valid),
    .start_window (start_window),
    .start_number (start_number),
    .start_scale  (start_scale),
    .out_ready    (coded_ready_q),
    .coded_valid  (coded_valid),
    .coded_data   (coded_data),
    .coded_last   (coded_last),
    .overflow     (overflow)
  );

  // --------------------------------------------------------------------------
  // Status outputs
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!lane_rst_n) begin
      stat_valid    <= 1'b0;
      stat_overflow <= 1'b0;
    end else begin
      stat_valid    <= window_valid;
      stat_overflow <= overflow;
    end
  end

  always_ff @(posedge clk)
    stat_coded_bits <= window_bits;

endmodule
