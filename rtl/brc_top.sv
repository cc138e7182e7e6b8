// ============================================================================
// brc_top.sv            Encoder top: spine and four lane partitions
// ============================================================================

module brc_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         axi_rst_n,
  input  logic         axi_clk_en,

  input  logic         pix_valid,
  input  logic         pix_window_start,
  input  logic [55:0]  pix_data,

  output logic         out_valid,
  input  logic         out_ready,
  output logic [127:0] out_data,
  output logic         out_last,

  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [11:0]  s_axil_awaddr,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  output logic [1:0]   s_axil_bresp,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  input  logic [11:0]  s_axil_araddr,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,

  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [19:0]  scan_in,
  output logic [19:0]  scan_out
);

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  logic       axi_clk;
  logic       core_rst_n;
  logic       axi_domain_rst_n;
  logic [3:0] lane_rst_n;

  spine_clock_reset u_clock_reset (
    .clk              (clk),
    .rst_n            (rst_n),
    .axi_rst_n        (axi_rst_n),
    .axi_clk_en       (axi_clk_en),
    .scan_mode        (scan_mode),
    .axi_clk          (axi_clk),
    .core_rst_n       (core_rst_n),
    .axi_domain_rst_n (axi_domain_rst_n),
    .lane_rst_n       (lane_rst_n)
  );

  // ==========================================================================
  // Spine units
  // ==========================================================================

  // Active settings
  logic [31:0] frame_budget;
  logic [11:0] frame_windows;
  logic [19:0] frame_gap;
  logic [7:0]  trial_scale_a;
  logic [7:0]  trial_scale_b;
  logic [7:0]  scale_min;
  logic [7:0]  scale_max;
  logic [16:0] inv_d;
  logic        configured;
  logic        armed;

  // Frame control
  logic        frame_boundary;
  logic        config_load;
  logic        frame_start;
  logic        frame_continued;
  logic        frame_stop;
  logic        frame_error;
  logic        coding;

  // Search and targets
  logic        target_valid;
  logic [31:0] target_value;
  logic        result_valid;
  logic [11:0] result_window;
  logic [7:0]  result_scale;
  logic [31:0] result_modeled;
  logic        result_nofit;
  logic [19:0] result_trial_a;
  logic        table_valid;
  logic        frame_bits_valid;
  logic [31:0] frame_bits;

  // Spine side of the lane buses
  logic        spine_smp_valid;
  logic        spine_smp_window_start;
  logic [55:0] spine_smp_data;
  logic        spine_scale_valid;
  logic [7:0]  spine_scale_value;
  logic [19:0] spine_scale_recip;
  logic [11:0] spine_scale_window;
  logic [3:0]  spine_cfg_write;
  logic [6:0]  spine_cfg_addr;
  logic [19:0] spine_cfg_data;
  logic        spine_cfg_load;
  logic [3:0]         spine_trial_valid;
  logic [3:0][12:0]   spine_trial_size_a;
  logic [3:0][12:0]   spine_trial_size_b;
  logic [3:0]         spine_stat_valid;
  logic [3:0][17:0]   spine_stat_coded_bits;
  logic [3:0]         spine_stat_overflow;
  logic [3:0]         spine_coded_valid;
  logic [3:0]         spine_coded_ready;
  logic [255:0]       spine_coded_data;
  logic [3:0]         spine_coded_last;
  logic [3:0]         spine_coded_single;

  spine_input u_input (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .pix_valid        (pix_valid),
    .pix_window_start (pix_window_start),
    .pix_data         (pix_data),
    .armed            (armed),
    .configured       (configured),
    .frame_gap        (frame_gap),
    .frame_windows    (frame_windows),
    .result_valid     (result_valid),
    .stat_valid       (spine_stat_valid),
    .frame_boundary   (frame_boundary),
    .config_load      (config_load),
    .frame_start      (frame_start),
    .frame_continued  (frame_continued),
    .frame_stop       (frame_stop),
    .frame_error      (frame_error),
    .coding           (coding),
    .smp_valid        (spine_smp_valid),
    .smp_window_start (spine_smp_window_start),
    .smp_data         (spine_smp_data)
  );

  spine_search #(
    .NUM_EVALUATORS (2)
  ) u_search (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .frame_start    (frame_start),
    .trial_valid    (spine_trial_valid),
    .trial_size_a   (spine_trial_size_a),
    .trial_size_b   (spine_trial_size_b),
    .trial_scale_a  (trial_scale_a),
    .trial_scale_b  (trial_scale_b),
    .scale_min      (scale_min),
    .scale_max      (scale_max),
    .inv_d          (inv_d),
    .target_valid   (target_valid),
    .target_value   (target_value),
    .result_valid   (result_valid),
    .result_window  (result_window),
    .result_scale   (result_scale),
    .result_modeled (result_modeled),
    .result_nofit   (result_nofit),
    .result_trial_a (result_trial_a),
    .scale_valid    (spine_scale_valid),
    .scale_value    (spine_scale_value),
    .scale_recip    (spine_scale_recip),
    .scale_window   (spine_scale_window)
  );

  spine_target u_target (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .frame_start      (frame_start),
    .frame_continued  (frame_continued),
    .frame_windows    (frame_windows),
    .frame_budget     (frame_budget),
    .frame_stop       (frame_stop),
    .result_valid     (result_valid),
    .result_window    (result_window),
    .result_scale     (result_scale),
    .result_modeled   (result_modeled),
    .result_nofit     (result_nofit),
    .result_trial_a   (result_trial_a),
    .stat_valid       (spine_stat_valid),
    .stat_coded_bits  (spine_stat_coded_bits),
    .target_valid     (target_valid),
    .target_value     (target_value),
    .table_valid      (table_valid),
    .frame_bits_valid (frame_bits_valid),
    .frame_bits       (frame_bits)
  );

  spine_merger u_merger (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .coded_valid (spine_coded_valid),
    .coded_ready (spine_coded_ready),
    .coded_data  (spine_coded_data),
    .coded_last  (spine_coded_last),
    .coded_single (spine_coded_single),
    .out_valid   (out_valid),
    .out_ready   (out_ready),
    .out_data    (out_data),
    .out_last    (out_last)
  );

  spine_regs u_regs (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .axi_clk          (axi_clk),
    .axi_rst_n        (axi_domain_rst_n),
    .s_axil_awvalid   (s_axil_awvalid),
    .s_axil_awready   (s_axil_awready),
    .s_axil_awaddr    (s_axil_awaddr),
    .s_axil_wvalid    (s_axil_wvalid),
    .s_axil_wready    (s_axil_wready),
    .s_axil_wdata     (s_axil_wdata),
    .s_axil_wstrb     (s_axil_wstrb),
    .s_axil_bvalid    (s_axil_bvalid),
    .s_axil_bready    (s_axil_bready),
    .s_axil_bresp     (s_axil_bresp),
    .s_axil_arvalid   (s_axil_arvalid),
    .s_axil_arready   (s_axil_arready),
    .s_axil_araddr    (s_axil_araddr),
    .s_axil_rvalid    (s_axil_rvalid),
    .s_axil_rready    (s_axil_rready),
    .s_axil_rdata     (s_axil_rdata),
    .s_axil_rresp     (s_axil_rresp),
    .frame_boundary   (frame_boundary),
    .config_load      (config_load),
    .configured       (configured),
    .armed            (armed),
    .frame_budget     (frame_budget),
    .frame_windows    (frame_windows),
    .frame_gap        (frame_gap),
    .trial_scale_a    (trial_scale_a),
    .trial_scale_b    (trial_scale_b),
    .scale_min        (scale_min),
    .scale_max        (scale_max),
    .inv_d            (inv_d),
    .cfg_write        (spine_cfg_write),
    .cfg_addr         (spine_cfg_addr),
    .cfg_data         (spine_cfg_data),
    .cfg_load         (spine_cfg_load),
    .frame_error      (frame_error),
    .coding           (coding),
    .table_valid      (table_valid),
    .result_valid     (result_valid),
    .result_nofit     (result_nofit),
    .stat_overflow    (spine_stat_overflow),
    .frame_bits_valid (frame_bits_valid),
    .frame_bits       (frame_bits)
  );

  // ==========================================================================
  // Spine to lane register stages
  // ==========================================================================

  // Every lane bus has two register stages in the spine, for every lane. A
  // bus that carries the same value to all lanes shares its first stage, and
  // each lane gets its own second stage at its pins.

  // --------------------------------------------------------------------------
  // First stage, shared
  // --------------------------------------------------------------------------

  logic        smp_valid_shared;
  logic        smp_window_start_shared;
  logic [55:0] smp_data_shared;
  logic        scale_valid_shared;
  logic [7:0]  scale_value_shared;
  logic [19:0] scale_recip_shared;
  logic [11:0] scale_window_shared;
  logic [3:0]  cfg_write_shared;
  logic [6:0]  cfg_addr_shared;
  logic [19:0] cfg_data_shared;
  logic        cfg_load_shared;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      smp_valid_shared   <= 1'b0;
      scale_valid_shared <= 1'b0;
      cfg_write_shared   <= '0;
      cfg_load_shared    <= 1'b0;
    end else begin
      smp_valid_shared   <= spine_smp_valid;
      scale_valid_shared <= spine_scale_valid;
      cfg_write_shared   <= spine_cfg_write;
      cfg_load_shared    <= spine_cfg_load;
    end
  end

  always_ff @(posedge clk) begin
    smp_window_start_shared <= spine_smp_window_start;
    smp_data_shared         <= spine_smp_data;
    scale_value_shared      <= spine_scale_value;
    scale_recip_shared      <= spine_scale_recip;
    scale_window_shared     <= spine_scale_window;
    cfg_addr_shared         <= spine_cfg_addr;
    cfg_data_shared         <= spine_cfg_data;
  end

  // ==========================================================================
  // Lanes
  // ==========================================================================

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane

    // Lane side of the buses
    logic        smp_valid;
    logic        smp_window_start;
    logic [13:0] smp_data;
    logic        scale_valid;
    logic [7:0]  scale_value;
    logic [19:0] scale_recip;
    logic [11:0] scale_window;
    logic        cfg_write;
    logic [6:0]  cfg_addr;
    logic [19:0] cfg_data;
    logic        cfg_load;
    logic        trial_valid;
    logic [12:0] trial_size_a;
    logic [12:0] trial_size_b;
    logic        stat_valid;
    logic [17:0] stat_coded_bits;
    logic        stat_overflow;
    logic        coded_valid;
    logic        coded_ready;
    logic [63:0] coded_data;
    logic        coded_last;

    // ------------------------------------------------------------------------
    // Second stage toward the lane
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
      if (!core_rst_n) begin
        smp_valid   <= 1'b0;
        scale_valid <= 1'b0;
        cfg_write   <= 1'b0;
        cfg_load    <= 1'b0;
      end else begin
        smp_valid   <= smp_valid_shared;
        scale_valid <= scale_valid_shared;
        cfg_write   <= cfg_write_shared[lane];
        cfg_load    <= cfg_load_shared;
      end
    end

    always_ff @(posedge clk) begin
      smp_window_start <= smp_window_start_shared;
      smp_data         <= smp_data_shared[14 * lane +: 14];
      scale_value      <= scale_value_shared;
      scale_recip      <= scale_recip_shared;
      scale_window     <= scale_window_shared;
      cfg_addr         <= cfg_addr_shared;
      cfg_data         <= cfg_data_shared;
    end

    // ------------------------------------------------------------------------
    // Two stages back to the spine
    // ------------------------------------------------------------------------

    logic        trial_valid_stage;
    logic [12:0] trial_size_a_stage;
    logic [12:0] trial_size_b_stage;
    logic        stat_valid_stage;
    logic [17:0] stat_coded_bits_stage;
    logic        stat_overflow_stage;
    logic        trial_valid_spine;
    logic [12:0] trial_size_a_spine;
    logic [12:0] trial_size_b_spine;
    logic        stat_valid_spine;
    logic [17:0] stat_coded_bits_spine;
    logic        stat_overflow_spine;

    always_ff @(posedge clk) begin
      if (!core_rst_n) begin
        trial_valid_stage   <= 1'b0;
        stat_valid_stage    <= 1'b0;
        stat_overflow_stage <= 1'b0;
        trial_valid_spine   <= 1'b0;
        stat_valid_spine    <= 1'b0;
        stat_overflow_spine <= 1'b0;
      end else begin
        trial_valid_stage   <= trial_valid;
        stat_valid_stage    <= stat_valid;
        stat_overflow_stage <= stat_overflow;
        trial_valid_spine   <= trial_valid_stage;
        stat_valid_spine    <= stat_valid_stage;
        stat_overflow_spine <= stat_overflow_stage;
      end
    end

    always_ff @(posedge clk) begin
      trial_size_a_stage    <= trial_size_a;
      trial_size_b_stage    <= trial_size_b;
      stat_coded_bits_stage <= stat_coded_bits;
      trial_size_a_spine    <= trial_size_a_stage;
      trial_size_b_spine    <= trial_size_b_stage;
      stat_coded_bits_spine <= stat_coded_bits_stage;
    end

    assign spine_trial_valid[lane]     = trial_valid_spine;
    assign spine_trial_size_a[lane]    = trial_size_a_spine;
    assign spine_trial_size_b[lane]    = trial_size_b_spine;
    assign spine_stat_valid[lane]      = stat_valid_spine;
    assign spine_stat_coded_bits[lane] = stat_coded_bits_spine;
    assign spine_stat_overflow[lane]   = stat_overflow_spine;

    // ------------------------------------------------------------------------
    // Coded stream stage, halfway along the run to the merger
    // ------------------------------------------------------------------------

    // Whether a word's count field is 0 or 1 travels with it as a stored
    // bit, so the merger's ready, which gates the stage's entry clocks,
    // starts from a register and not from a 15-bit compare.
    logic coded_single;

    assign coded_single = (coded_data[15:1] == 15'd0);

    spine_merger_stage #(
      .WIDTH (66)
    ) u_coded_stage (
      .clk       (clk),
      .rst_n     (core_rst_n),
      .in_valid  (coded_valid),
      .in_ready  (coded_ready),
      .in_data   ({coded_single, coded_last, coded_data}),
      .out_valid (spine_coded_valid[lane]),
      .out_ready (spine_coded_ready[lane]),
      .out_data  ({spine_coded_single[lane], spine_coded_last[lane], spine_coded_data[64 * lane +: 64]})
    );

  end

  // ==========================================================================
  // Lane instances
  // ==========================================================================

  brc_lane u_lane0 (
    .clk              (clk),
    .rst_n            (lane_rst_n[0]),
    .smp_valid        (g_lane[0].smp_valid),
    .smp_window_start (g_lane[0].smp_window_start),
    .smp_data         (g_lane[0].smp_data),
    .trial_valid      (g_lane[0].trial_valid),
    .trial_size_a     (g_lane[0].trial_size_a),
    .trial_size_b     (g_lane[0].trial_size_b),
    .scale_valid      (g_lane[0].scale_valid),
    .scale_value      (g_lane[0].scale_value),
    .scale_recip      (g_lane[0].scale_recip),
    .scale_window     (g_lane[0].scale_window),
    .cfg_write        (g_lane[0].cfg_write),
    .cfg_addr         (g_lane[0].cfg_addr),
    .cfg_data         (g_lane[0].cfg_data),
    .cfg_load         (g_lane[0].cfg_load),
    .coded_valid      (g_lane[0].coded_valid),
    .coded_ready      (g_lane[0].coded_ready),
    .coded_data       (g_lane[0].coded_data),
    .coded_last       (g_lane[0].coded_last),
    .stat_valid       (g_lane[0].stat_valid),
    .stat_coded_bits  (g_lane[0].stat_coded_bits),
    .stat_overflow    (g_lane[0].stat_overflow),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .scan_in          (scan_in[3:0]),
    .scan_out         (scan_out[3:0])
  );

  brc_lane u_lane1 (
    .clk              (clk),
    .rst_n            (lane_rst_n[1]),
    .smp_valid        (g_lane[1].smp_valid),
    .smp_window_start (g_lane[1].smp_window_start),
    .smp_data         (g_lane[1].smp_data),
    .trial_valid      (g_lane[1].trial_valid),
    .trial_size_a     (g_lane[1].trial_size_a),
    .trial_size_b     (g_lane[1].trial_size_b),
    .scale_valid      (g_lane[1].scale_valid),
    .scale_value      (g_lane[1].scale_value),
    .scale_recip      (g_lane[1].scale_recip),
    .scale_window     (g_lane[1].scale_window),
    .cfg_write        (g_lane[1].cfg_write),
    .cfg_addr         (g_lane[1].cfg_addr),
    .cfg_data         (g_lane[1].cfg_data),
    .cfg_load         (g_lane[1].cfg_load),
    .coded_valid      (g_lane[1].coded_valid),
    .coded_ready      (g_lane[1].coded_ready),
    .coded_data       (g_lane[1].coded_data),
    .coded_last       (g_lane[1].coded_last),
    .stat_valid       (g_lane[1].stat_valid),
    .stat_coded_bits  (g_lane[1].stat_coded_bits),
    .stat_overflow    (g_lane[1].stat_overflow),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .scan_in          (scan_in[7:4]),
    .scan_out         (scan_out[7:4])
  );

  brc_lane u_lane2 (
    .clk              (clk),
    .rst_n            (lane_rst_n[2]),
    .smp_valid        (g_lane[2].smp_valid),
    .smp_window_start (g_lane[2].smp_window_start),
    .smp_data         (g_lane[2].smp_data),
    .trial_valid      (g_lane[2].trial_valid),
    .trial_size_a     (g_lane[2].trial_size_a),
    .trial_size_b     (g_lane[2].trial_size_b),
    .scale_valid      (g_lane[2].scale_valid),
    .scale_value      (g_lane[2].scale_value),
    .scale_recip      (g_lane[2].scale_recip),
    .scale_window     (g_lane[2].scale_window),
    .cfg_write        (g_lane[2].cfg_write),
    .cfg_addr         (g_lane[2].cfg_addr),
    .cfg_data         (g_lane[2].cfg_data),
    .cfg_load         (g_lane[2].cfg_load),
    .coded_valid      (g_lane[2].coded_valid),
    .coded_ready      (g_lane[2].coded_ready),
    .coded_data       (g_lane[2].coded_data),
    .coded_last       (g_lane[2].coded_last),
    .stat_valid       (g_lane[2].stat_valid),
    .stat_coded_bits  (g_lane[2].stat_coded_bits),
    .stat_overflow    (g_lane[2].stat_overflow),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .scan_in          (scan_in[11:8]),
    .scan_out         (scan_out[11:8])
  );

  brc_lane u_lane3 (
    .clk              (clk),
    .rst_n            (lane_rst_n[3]),
    .smp_valid        (g_lane[3].smp_valid),
    .smp_window_start (g_lane[3].smp_window_start),
    .smp_data         (g_lane[3].smp_data),
    .trial_valid      (g_lane[3].trial_valid),
    .trial_size_a     (g_lane[3].trial_size_a),
    .trial_size_b     (g_lane[3].trial_size_b),
    .scale_valid      (g_lane[3].scale_valid),
    .scale_value      (g_lane[3].scale_value),
    .scale_recip      (g_lane[3].scale_recip),
    .scale_window     (g_lane[3].scale_window),
    .cfg_write        (g_lane[3].cfg_write),
    .cfg_addr         (g_lane[3].cfg_addr),
    .cfg_data         (g_lane[3].cfg_data),
    .cfg_load         (g_lane[3].cfg_load),
    .coded_valid      (g_lane[3].coded_valid),
    .coded_ready      (g_lane[3].coded_ready),
    .coded_data       (g_lane[3].coded_data),
    .coded_last       (g_lane[3].coded_last),
    .stat_valid       (g_lane[3].stat_valid),
    .stat_coded_bits  (g_lane[3].stat_coded_bits),
    .stat_overflow    (g_lane[3].stat_overflow),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .scan_in          (scan_in[15:12]),
    .scan_out         (scan_out[15:12])
  );

  // Spine chains are stitched after synthesis
  assign scan_out[19:16] = 4'd0;

endmodule
