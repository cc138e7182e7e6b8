// ============================================================================
// spine_input.sv        Sample input, frame boundaries and windowing
// ============================================================================

module spine_input (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        pix_valid,
  input  logic        pix_window_start,
  input  logic [55:0] pix_data,

  input  logic        armed,
  input  logic        configured,
  input  logic [19:0] frame_gap,
  input  logic [11:0] frame_windows,

  input  logic        result_valid,
  input  logic [3:0]  stat_valid,

  output logic        frame_boundary,
  output logic        config_load,
  output logic        frame_start,
  output logic        frame_continued,
  output logic        frame_stop,
  output logic        frame_error,
  output logic        coding,

  output logic        smp_valid,
  output logic        smp_window_start,
  output logic [55:0] smp_data
);

  localparam logic [13:0] MID_GREY = 14'd8192;

  typedef enum logic [2:0] {
    PHASE_RUN,
    PHASE_PAD,
    PHASE_DRAIN,
    PHASE_LOAD,
    PHASE_SETTLE,
    PHASE_START
  } phase_t;

  // --------------------------------------------------------------------------
  // Port registers
  // --------------------------------------------------------------------------

  logic        quad_valid;
  logic        quad_window_start;
  logic [55:0] quad_data;

  always_ff @(posedge clk) begin
    if (!rst_n)
      quad_valid <= 1'b0;
    else
      quad_valid <= pix_valid;
  end

  always_ff @(posedge clk) begin
    quad_window_start <= pix_window_start;
    quad_data         <= pix_data;
  end

  // --------------------------------------------------------------------------
  // Frame boundary detection
  // --------------------------------------------------------------------------

  // idle_count holds the idle cycles before the current one, so the current
  // cycle ends a run longer than frame_gap when idle_count >= frame_gap. The
  // compare is made a cycle ahead into gap_reached to keep it off the frame
  // control paths. One boundary is taken per blanking interval.
  phase_t      phase;
  logic [19:0] idle_count;
  logic [20:0] idle_count_next;
  logic        gap_reached;
  logic        in_blanking;
  logic        boundary;

  assign idle_count_next = {1'b0, idle_count} + 21'd1;
  assign boundary        = (phase == PHASE_RUN) & ~quad_valid & ~in_blanking & gap_reached;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle_count  <= '0;
      gap_reached <= 1'b0;
    end else if (quad_valid) begin
      idle_count  <= '0;
      gap_reached <= 1'b0;
    end else begin
      if (!idle_count_next[20])
        idle_count <= idle_count_next[19:0];
      gap_reached <= (idle_count_next >= {1'b0, frame_gap});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      in_blanking <= 1'b0;
    else if (quad_valid)
      in_blanking <= 1'b0;
    else if (boundary)
      in_blanking <= 1'b1;
  end

  // --------------------------------------------------------------------------
  // Windowing
  // --------------------------------------------------------------------------

  logic        window_open;
  logic [11:0] quad_index;
  logic        take;
  logic        padding;
  logic        emit;
  logic        window_begin;
  logic        pad_done;

  assign take         = quad_valid & coding & (phase == PHASE_RUN);
  assign padding      = (phase == PHASE_PAD);
  assign window_begin = take & (window_open ? (quad_index == 12'd0) : quad_window_start);
  assign emit         = (take & (window_open | quad_window_start)) | padding;
  assign pad_done     = padding & (quad_index == 12'hFFF);

  // --------------------------------------------------------------------------
  // Frame counters
  // --------------------------------------------------------------------------

  logic [11:0] windows_started;
  logic [11:0] window_pulses;
  logic [11:0] results_seen;
  logic [11:0] stats_seen;
  logic        stop_sent;
  logic        frame_reset;
  logic        count_mismatch;

  assign frame_reset    = (phase == PHASE_START);
  assign count_mismatch = (window_pulses != frame_windows) | (windows_started != frame_windows);

  always_ff @(posedge clk) begin
    if (!rst_n || frame_reset) begin
      window_open <= 1'b0;
      quad_index  <= '0;
    end else if (emit) begin
      window_open <= 1'b1;
      quad_index  <= quad_index + 12'd1;
    end
  end

  // Window and pulse counts saturate, so a long stream never wraps onto FW
  always_ff @(posedge clk) begin
    if (!rst_n || frame_reset)
      windows_started <= '0;
    else if (window_begin && windows_started != '1)
      windows_started <= windows_started + 12'd1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || frame_reset)
      window_pulses <= '0;
    else if (take && quad_window_start && window_pulses != '1)
      window_pulses <= window_pulses + 12'd1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || frame_reset)
      results_seen <= '0;
    else if (result_valid)
      results_seen <= results_seen + 12'd1;
  end

  // A window counts as coded once all four lanes have reported it. The
  // lanes' reports of one window can land a few cycles apart.
  logic [3:0] lanes_reported;
  logic       window_coded;

  assign window_coded = &(lanes_reported | stat_valid);

  always_ff @(posedge clk) begin
    if (!rst_n || frame_reset || window_coded)
      lanes_reported <= '0;
    else
      lanes_reported <= lanes_reported | stat_valid;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || frame_reset)
      stats_seen <= '0;
    else if (window_coded)
      stats_seen <= stats_seen + 12'd1;
  end

  // --------------------------------------------------------------------------
  // Frame end sequence
  // --------------------------------------------------------------------------

  // A coded frame ends in order: pad the cut window, wait for the search to
  // finish every window (frame_stop), wait for the lanes to code them all,
  // load the configuration, then start the next frame. Quads that arrive
  // before this has finished are dropped and flagged. When the load waits for
  // a copy that a COMMIT restarted, coding starts once the load is made.
  logic start_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase      <= PHASE_RUN;
      start_next <= 1'b0;
      stop_sent  <= 1'b0;
      coding     <= 1'b0;
    end else begin
      case (phase)
        PHASE_RUN: begin
          if (boundary) begin
            start_next <= armed;
            stop_sent  <= 1'b0;
            if (!coding)
              phase <= PHASE_LOAD;
            else if (quad_index != 12'd0)
              phase <= PHASE_PAD;
            else
              phase <= PHASE_DRAIN;
          end
        end
        PHASE_PAD: begin
          if (pad_done)
            phase <= PHASE_DRAIN;
        end
        PHASE_DRAIN: begin
          if (results_seen == windows_started)
            stop_sent <= 1'b1;
          if (stop_sent && stats_seen == windows_started)
            phase <= PHASE_LOAD;
        end
        PHASE_LOAD: begin
          phase <= PHASE_SETTLE;
        end
        PHASE_SETTLE: begin
          phase <= PHASE_START;
        end
        default: begin
          if (!start_next || configured) begin
            coding <= start_next;
            phase  <= PHASE_RUN;
          end
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Control outputs
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_boundary  <= 1'b0;
      config_load     <= 1'b0;
      frame_start     <= 1'b0;
      frame_continued <= 1'b0;
      frame_stop      <= 1'b0;
      frame_error     <= 1'b0;
    end else begin
      frame_boundary  <= boundary;
      config_load     <= (phase == PHASE_LOAD);
      frame_start     <= frame_reset & start_next & configured;
      frame_continued <= frame_reset & start_next & configured & coding;
      frame_stop      <= (phase == PHASE_DRAIN) & ~stop_sent & (results_seen == windows_started);
      frame_error     <= (boundary & coding & count_mismatch) | (quad_valid & (phase != PHASE_RUN));
    end
  end

  // --------------------------------------------------------------------------
  // Sample outputs
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n)
      smp_valid <= 1'b0;
    else
      smp_valid <= emit;
  end

  always_ff @(posedge clk) begin
    smp_window_start <= window_begin;
    if (padding)
      smp_data <= {4{MID_GREY}};
    else
      smp_data <= quad_data;
  end

endmodule
