// ============================================================================
// spine_regs_loader.sv   Configuration copy and frame-boundary load
// ============================================================================

module spine_regs_loader (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        register_rst_n,
  input  logic        commit,
  input  logic        enable,
  input  logic [31:0] setting_frame_budget,
  input  logic [11:0] setting_frame_windows,
  input  logic [19:0] setting_frame_gap,
  input  logic [7:0]  setting_trial_a,
  input  logic [7:0]  setting_trial_b,
  input  logic [7:0]  setting_scale_min,
  input  logic [7:0]  setting_scale_max,
  input  logic        read_matrix,
  input  logic [7:0]  read_index,
  input  logic [7:0]  matrix_value,
  output logic [7:0]  matrix_select,
  output logic        commit_done,

  input  logic        frame_boundary,
  input  logic        config_load,
  output logic        configured,
  output logic        armed,

  output logic [31:0] frame_budget,
  output logic [11:0] frame_windows,
  output logic [19:0] frame_gap,
  output logic [7:0]  trial_scale_a,
  output logic [7:0]  trial_scale_b,
  output logic [7:0]  scale_min,
  output logic [7:0]  scale_max,
  output logic [16:0] inv_d,

  output logic [3:0]  cfg_write,
  output logic [6:0]  cfg_addr,
  output logic [19:0] cfg_data,
  output logic        cfg_load
);

  localparam logic [19:0] GAP_MIN      = 20'(brc_pkg::FRAME_GAP_MIN);
  localparam logic [8:0]  JOB_LAST     = 9'd257;
  localparam logic [2:0]  PHASE_LAST   = 3'd6;
  localparam logic [6:0]  ADDR_TRIAL_A = 7'd64;
  localparam logic [6:0]  ADDR_TRIAL_B = 7'd65;

  // Register file reset values
  localparam logic [31:0] RESET_FRAME_BUDGET  = 32'h1000_0000;
  localparam logic [11:0] RESET_FRAME_WINDOWS = 12'd2025;
  localparam logic [19:0] RESET_FRAME_GAP     = 20'd20000;
  localparam logic [7:0]  RESET_TRIAL_A       = 8'h20;
  localparam logic [7:0]  RESET_TRIAL_B       = 8'h30;
  localparam logic [7:0]  RESET_SCALE_MIN     = 8'h00;
  localparam logic [7:0]  RESET_SCALE_MAX     = 8'hA0;
  localparam logic [7:0]  RESET_MATRIX        = 8'd16;
  localparam logic [16:0] RESET_INV_D         = 17'd4096;

  // Scale reciprocal {e, RSM[f]} of a scale index
  function automatic logic [19:0] scale_reciprocal(input logic [7:0] scale);
    logic [15:0] mantissa;
    case (scale[3:0])
      4'd0:    mantissa = 16'd65535;
      4'd1:    mantissa = 16'd62757;
      4'd2:    mantissa = 16'd60097;
      4'd3:    mantissa = 16'd57549;
      4'd4:    mantissa = 16'd55109;
      4'd5:    mantissa = 16'd52773;
      4'd6:    mantissa = 16'd50535;
      4'd7:    mantissa = 16'd48393;
      4'd8:    mantissa = 16'd46341;
      4'd9:    mantissa = 16'd44376;
      4'd10:   mantissa = 16'd42495;
      4'd11:   mantissa = 16'd40693;
      4'd12:   mantissa = 16'd38968;
      4'd13:   mantissa = 16'd37316;
      4'd14:   mantissa = 16'd35734;
      default: mantissa = 16'd34219;
    endcase
    scale_reciprocal = {scale[7:4], mantissa};
  endfunction

  // --------------------------------------------------------------------------
  // Copy requests
  // --------------------------------------------------------------------------

  // A copy restarts from its first step on a new COMMIT, and for as long as
  // the register file is in reset, so the reset values become active at the
  // boundary after an AXI reset. Setting writes never restart a copy.
  logic       commit_seen;
  logic       commit_restart;
  logic       register_restart;
  logic       restart;
  logic [2:0] settle;

  assign commit_restart   = commit & ~commit_seen;
  assign register_restart = ~register_rst_n;
  assign restart          = commit_restart | register_restart;

  always_ff @(posedge clk) begin
    if (!rst_n)
      commit_seen <= 1'b0;
    else
      commit_seen <= commit;
  end

  // The first copy after a core reset waits until the lanes, whose reset
  // pipeline is longer than the spine's, take configuration writes
  always_ff @(posedge clk) begin
    if (!rst_n)
      settle <= '0;
    else if (settle != 3'd7)
      settle <= settle + 3'd1;
  end

  // --------------------------------------------------------------------------
  // Copy sequence
  // --------------------------------------------------------------------------

  // Job 0 divides for inv_d, jobs 1 to 256 for the matrix entries in address
  // order. Each job takes a load cycle (phase 0) and six step cycles, and the
  // load cycle of job n+1 also sends the result of job n. Job 257 only sends
  // the last result, 1800 cycles after the start.
  logic        copying;
  logic [8:0]  job;
  logic [2:0]  phase;
  logic        copy_ready;
  logic        load_armed;
  logic        load_waiting;
  logic        copy_for_commit;
  logic        prefetch_valid;
  logic [7:0]  prefetch_value;
  logic        copy_go;
  logic        job_start;
  logic        matrix_job;
  logic        stall;
  logic        job_load;
  logic        copy_finish;
  logic        trial_b_write;
  logic        load_now;

  assign copy_go       = (settle == 3'd7) & ~restart;
  assign job_start     = copying & (job == 9'd0) & (phase == 3'd0) & copy_go;
  assign matrix_job    = (job != 9'd0) & (job != JOB_LAST);
  assign stall         = matrix_job & ~prefetch_valid;
  assign job_load      = copying & (phase == 3'd0) & ~stall & copy_go;
  assign copy_finish   = job_load & (job == JOB_LAST);
  assign trial_b_write = copying & (job == 9'd1) & (phase == 3'd1) & ~restart;
  assign load_now      = load_armed & copy_ready & ~restart & (config_load | load_waiting);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      copying <= 1'b1;
      job     <= '0;
      phase   <= '0;
    end else if (restart) begin
      copying <= 1'b1;
      job     <= '0;
      phase   <= '0;
    end else if (copy_finish) begin
      copying <= 1'b0;
    end else if (job_load) begin
      job     <= job + 9'd1;
      phase   <= 3'd1;
    end else if (copying && phase != 3'd0) begin
      if (phase == PHASE_LAST)
        phase <= 3'd0;
      else
        phase <= phase + 3'd1;
    end
  end

  // A boundary arms the load when a copy is ready, and also when a COMMIT
  // has thrown away a finished copy that no boundary has loaded yet: the
  // first copy after a core reset, before which the core has no
  // configuration of its own, or the reset values' copy after an AXI reset.
  // The load then waits for the COMMIT's copy, and the spine holds the start
  // of the next frame until it is made, so that boundary still loads a
  // complete copy.
  logic loaded;
  logic copy_owed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      copy_ready      <= 1'b0;
      copy_owed       <= 1'b0;
      load_armed      <= 1'b0;
      load_waiting    <= 1'b0;
      copy_for_commit <= 1'b0;
    end else begin
      if (job_start)
        copy_for_commit <= commit;

      if (restart || load_now)
        copy_ready <= 1'b0;
      else if (copy_finish)
        copy_ready <= 1'b1;

      if (load_now)
        copy_owed <= 1'b0;
      else if (commit_restart && copy_ready)
        copy_owed <= 1'b1;

      if (load_now || (restart && loaded && !copy_owed && !load_waiting))
        load_armed <= 1'b0;
      else if (frame_boundary && (copy_ready || copy_owed || !loaded))
        load_armed <= 1'b1;

      if (load_now)
        load_waiting <= 1'b0;
      else if (config_load && load_armed && (copy_owed || !loaded))
        load_waiting <= 1'b1;
    end
  end

  // After an AXI reset the copy takes the reset values from constants, not
  // from the register file, so that no write made after the reset gets into
  // it. A copy after a core reset or a COMMIT reads the register file.
  logic copy_reset_values;

  always_ff @(posedge clk) begin
    if (!rst_n)
      copy_reset_values <= 1'b0;
    else if (register_restart)
      copy_reset_values <= 1'b1;
    else if (commit_restart)
      copy_reset_values <= 1'b0;
  end

  // Copy sources
  logic [31:0] source_frame_budget;
  logic [11:0] source_frame_windows;
  logic [19:0] source_frame_gap;
  logic [7:0]  source_trial_a;
  logic [7:0]  source_trial_b;
  logic [7:0]  source_scale_min;
  logic [7:0]  source_scale_max;
  logic [7:0]  source_matrix;

  assign source_frame_budget  = copy_reset_values ? RESET_FRAME_BUDGET  : setting_frame_budget;
  assign source_frame_windows = copy_reset_values ? RESET_FRAME_WINDOWS : setting_frame_windows;
  assign source_frame_gap     = copy_reset_values ? RESET_FRAME_GAP     : setting_frame_gap;
  assign source_trial_a       = copy_reset_values ? RESET_TRIAL_A       : setting_trial_a;
  assign source_trial_b       = copy_reset_values ? RESET_TRIAL_B       : setting_trial_b;
  assign source_scale_min     = copy_reset_values ? RESET_SCALE_MIN     : setting_scale_min;
  assign source_scale_max     = copy_reset_values ? RESET_SCALE_MAX     : setting_scale_max;
  assign source_matrix        = copy_reset_values ? RESET_MATRIX        : matrix_value;

  // --------------------------------------------------------------------------
  // Matrix prefetch
  // --------------------------------------------------------------------------

  // The matrix read multiplexer is shared with AXI reads. Its select is a
  // core register, so both readers see a path of one core cycle from it and
  // none through the AXI address decode. An AXI read takes the select for
  // its one AXI cycle, at most once in three, and the next entry is fetched
  // in any other cycle of the current division, so a job never waits for it.
  logic [7:0] matrix_index;
  logic       select_fresh;
  logic       prefetch_take;
  logic       index_change;

  assign prefetch_take = job_load & matrix_job;
  assign index_change  = restart | job_start | prefetch_take;

  always_ff @(posedge clk) begin
    if (read_matrix)
      matrix_select <= read_index;
    else
      matrix_select <= matrix_index;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      select_fresh <= 1'b0;
    else
      select_fresh <= ~read_matrix & ~index_change;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prefetch_valid <= 1'b0;
      matrix_index   <= '0;
    end else if (restart || job_start) begin
      prefetch_valid <= 1'b0;
      matrix_index   <= '0;
    end else if (prefetch_take) begin
      prefetch_valid <= 1'b0;
      matrix_index   <= matrix_index + 8'd1;
    end else if (copying && select_fresh) begin
      prefetch_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!prefetch_valid && select_fresh)
      prefetch_value <= source_matrix;
  end

  // --------------------------------------------------------------------------
  // Divider
  // --------------------------------------------------------------------------

  logic [7:0]  trial_difference;
  logic [7:0]  divisor;
  logic [7:0]  remainder_init;
  logic [17:0] quotient_init;
  logic [17:0] quotient;
  logic [16:0] quotient_rounded;
  logic [15:0] matrix_reciprocal;

  // Job 0 divides 2^16 by TRIAL_B - TRIAL_A, the others 2^21 by M
  assign trial_difference = source_trial_b - source_trial_a;
  assign divisor          = job_start ? trial_difference : prefetch_value;
  assign remainder_init   = job_start ? 8'd0 : 8'd8;
  assign quotient_init    = job_start ? 18'h10000 : 18'h00000;

  spine_regs_divider u_divider (
    .clk            (clk),
    .load           (job_load & (job != JOB_LAST)),
    .step           (copying & (phase != 3'd0)),
    .divisor        (divisor),
    .remainder_init (remainder_init),
    .quotient_init  (quotient_init),
    .quotient       (quotient)
  );

  // RM = min(65535, floor((floor(2^21 / M) + 1) / 2))
  assign quotient_rounded  = quotient[17:1] + {16'd0, quotient[0]};
  assign matrix_reciprocal = quotient_rounded[16] ? 16'hFFFF : quotient_rounded[15:0];

  // --------------------------------------------------------------------------
  // Pending spine settings
  // --------------------------------------------------------------------------

  logic [31:0] pending_frame_budget;
  logic [11:0] pending_frame_windows;
  logic [19:0] pending_frame_gap;
  logic [7:0]  pending_trial_a;
  logic [7:0]  pending_trial_b;
  logic [7:0]  pending_scale_min;
  logic [7:0]  pending_scale_max;
  logic [16:0] pending_inv_d;

  always_ff @(posedge clk) begin
    if (job_start) begin
      pending_frame_budget  <= source_frame_budget;
      pending_frame_windows <= source_frame_windows;
      pending_trial_a       <= source_trial_a;
      pending_trial_b       <= source_trial_b;
      pending_scale_min     <= source_scale_min;
      pending_scale_max     <= source_scale_max;
      if (source_frame_gap < GAP_MIN)
        pending_frame_gap <= GAP_MIN;
      else
        pending_frame_gap <= source_frame_gap;
    end
  end

  always_ff @(posedge clk) begin
    if (job_load && job == 9'd1)
      pending_inv_d <= quotient[16:0];
  end

  // --------------------------------------------------------------------------
  // Lane configuration writes
  // --------------------------------------------------------------------------

  logic [7:0] entry_out;
  logic       matrix_write;

  // The entry whose reciprocal is sent trails the prefetch index by one
  assign entry_out    = matrix_index - 8'd1;
  assign matrix_write = job_load & (job >= 9'd2);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_write <= '0;
    end else if (job_start) begin
      cfg_write <= 4'b1111;
    end else if (trial_b_write) begin
      cfg_write <= 4'b1111;
    end else if (matrix_write) begin
      cfg_write <= 4'b0001 << entry_out[7:6];
    end else begin
      cfg_write <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (job_start) begin
      cfg_addr <= ADDR_TRIAL_A;
      cfg_data <= scale_reciprocal(source_trial_a);
    end else if (trial_b_write) begin
      cfg_addr <= ADDR_TRIAL_B;
      cfg_data <= scale_reciprocal(pending_trial_b);
    end else if (matrix_write) begin
      cfg_addr <= {1'b0, entry_out[5:0]};
      cfg_data <= {4'd0, matrix_reciprocal};
    end
  end

  // --------------------------------------------------------------------------
  // Frame-boundary load
  // --------------------------------------------------------------------------

  // configured tells the spine that the next frame may start
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_load <= 1'b0;
      loaded   <= 1'b0;
    end else begin
      cfg_load <= load_now;
      if (load_now)
        loaded <= 1'b1;
    end
  end

  assign configured = loaded & ~load_waiting;

  // COMMIT is a level of the register file and stays high until the load
  // that applies it, so commit_done is held until COMMIT is seen low.
  always_ff @(posedge clk) begin
    if (!rst_n)
      commit_done <= 1'b0;
    else if (!commit)
      commit_done <= 1'b0;
    else if (load_now && copy_for_commit)
      commit_done <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      armed <= 1'b0;
    else
      armed <= enable;
  end

  // --------------------------------------------------------------------------
  // Active spine settings
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_budget  <= RESET_FRAME_BUDGET;
      frame_windows <= RESET_FRAME_WINDOWS;
      trial_scale_a <= RESET_TRIAL_A;
      trial_scale_b <= RESET_TRIAL_B;
      scale_min     <= RESET_SCALE_MIN;
      scale_max     <= RESET_SCALE_MAX;
      inv_d         <= RESET_INV_D;
    end else if (load_now) begin
      frame_budget  <= pending_frame_budget;
      frame_windows <= pending_frame_windows;
      trial_scale_a <= pending_trial_a;
      trial_scale_b <= pending_trial_b;
      scale_min     <= pending_scale_min;
      scale_max     <= pending_scale_max;
      inv_d         <= pending_inv_d;
    end
  end

  // The frame gap applies as soon as a copy is complete
  always_ff @(posedge clk) begin
    if (!rst_n)
      frame_gap <= RESET_FRAME_GAP;
    else if (copy_finish)
      frame_gap <= pending_frame_gap;
  end

endmodule
