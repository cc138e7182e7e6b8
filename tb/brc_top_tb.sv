// ======================================================================
// brc_top_tb.sv            Self-checking top-level testbench
// ======================================================================

`timescale 1ns/1fs

module brc_top_tb;

  import brc_tb_pkg::*;

  // ====================================================================
  // Register map and constants
  // ====================================================================

  localparam logic [11:0] REG_CTRL            = 12'h000;
  localparam logic [11:0] REG_STATUS          = 12'h004;
  localparam logic [11:0] REG_FRAME_BUDGET    = 12'h008;
  localparam logic [11:0] REG_FRAME_WINDOWS   = 12'h00C;
  localparam logic [11:0] REG_FRAME_GAP       = 12'h010;
  localparam logic [11:0] REG_TRIAL_SCALE     = 12'h014;
  localparam logic [11:0] REG_SCALE_LIMITS    = 12'h018;
  localparam logic [11:0] REG_OVF_COUNT       = 12'h020;
  localparam logic [11:0] REG_FRAME_COUNT     = 12'h030;
  localparam logic [11:0] REG_LAST_FRAME_BITS = 12'h034;
  localparam logic [11:0] REG_MATRIX          = 12'h400;

  localparam logic [31:0] RESET_FRAME_BUDGET  = 32'h1000_0000;
  localparam logic [31:0] RESET_FRAME_WINDOWS = 32'd2025;
  localparam logic [31:0] RESET_FRAME_GAP     = 32'd20000;
  localparam logic [31:0] RESET_TRIAL_SCALE   = 32'h0000_3020;
  localparam logic [31:0] RESET_SCALE_LIMITS  = 32'h0000_A000;

  localparam logic [1:0]  RESP_OKAY           = 2'b00;
  localparam logic [1:0]  RESP_SLVERR         = 2'b10;

  localparam int          STATUS_FRAME_ERR    = 0;
  localparam int          STATUS_OVERFLOW     = 1;
  localparam int          STATUS_NOFIT        = 2;
  localparam int          STATUS_ARMED        = 8;
  localparam int          STATUS_CODING       = 9;

  localparam int          READY_HIGH          = 0;
  localparam int          READY_SPARSE        = 1;
  localparam int          READY_RANDOM        = 2;
  localparam int          READY_LOW           = 3;

  localparam int          PATTERN_SCENE       = 0;
  localparam int          PATTERN_NOISE_OUTER = 1;

  localparam int          WINDOW_QUADS        = 4096;
  localparam int          SLICE_QUADS         = 128;
  localparam int          CORE_RESET_MIN      = 16;
  localparam int          AXI_TIMEOUT         = 400;
  localparam int          ERROR_LIMIT         = 20;
  localparam logic [55:0] GREY_QUAD           = {4{14'd8192}};

  // ====================================================================
  // Design under test
  // ====================================================================

  logic         clk;
  logic         rst_n;
  logic         axi_rst_n;
  logic         axi_clk_en;
  logic         pix_valid;
  logic         pix_window_start;
  logic [55:0]  pix_data;
  logic         out_valid;
  logic         out_ready;
  logic [127:0] out_data;
  logic         out_last;
  logic         s_axil_awvalid;
  logic         s_axil_awready;
  logic [11:0]  s_axil_awaddr;
  logic         s_axil_wvalid;
  logic         s_axil_wready;
  logic [31:0]  s_axil_wdata;
  logic [3:0]   s_axil_wstrb;
  logic         s_axil_bvalid;
  logic         s_axil_bready;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_arvalid;
  logic         s_axil_arready;
  logic [11:0]  s_axil_araddr;
  logic         s_axil_rvalid;
  logic         s_axil_rready;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;
  logic         scan_en;
  logic         scan_mode;
  logic [19:0]  scan_in;
  logic [19:0]  scan_out;

  brc_top dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .axi_rst_n        (axi_rst_n),
    .axi_clk_en       (axi_clk_en),
    .pix_valid        (pix_valid),
    .pix_window_start (pix_window_start),
    .pix_data         (pix_data),
    .out_valid        (out_valid),
    .out_ready        (out_ready),
    .out_data         (out_data),
    .out_last         (out_last),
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
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // ====================================================================
  // Clocks
  // ====================================================================

  real    period_ns;
  logic   fabric_clk;
  longint cycle;
  longint axi_cycle;

  function automatic real core_period();
    real value;
    if (!$value$plusargs("period_ns=%f", value))
      value = 0.8417;
    return value;
  endfunction

  // Core clock, first rising edge at half a period
  initial begin
    clk       = 1'b0;
    cycle     = -1;
    period_ns = core_period();
    forever begin
      #(period_ns / 2.0);
      cycle = cycle + 1;
      clk   = 1'b1;
      #(period_ns / 2.0);
      clk   = 1'b0;
    end
  end

  // SoC fabric clock at half the core rate, rising with every other core edge
  initial begin
    fabric_clk = 1'b0;
    #(core_period() / 2.0);
    forever begin
      fabric_clk = 1'b1;
      #(core_period());
      fabric_clk = 1'b0;
      #(core_period());
    end
  end

  // ====================================================================
  // Reporting and watchdog
  // ====================================================================

  string  test_name;
  int     error_count;
  int     error_limit;
  longint cycle_limit;

  function automatic string stamp();
    return $sformatf("t=%0.3fns cycle=%0d", $realtime, cycle);
  endfunction

  function automatic void fail(string message);
    error_count++;
    $display("BENCH FAIL %s: %s", stamp(), message);
    if (error_count >= error_limit) begin
      $display("BENCH FAIL: stopped after %0d errors", error_count);
      $finish;
    end
  endfunction

  function automatic void note(string message);
    $display("[%s] %s", stamp(), message);
  endfunction

  initial begin
    error_count = 0;
    if (!$value$plusargs("error_limit=%d", error_limit))
      error_limit = ERROR_LIMIT;
    cycle_limit = 300_000;
    @(posedge clk);
    forever begin
      @(posedge clk);
      if (cycle >= cycle_limit) begin
        $display("BENCH FAIL %s: watchdog, run longer than %0d cycles", stamp(), cycle_limit);
        $finish;
      end
    end
  end

  // ====================================================================
  // Stimulus state
  // ====================================================================

  // Requests are taken over at the next falling core edge
  logic   rst_n_request;
  logic   axi_rst_n_request;
  longint core_reset_fall;
  longint core_reset_rise;
  longint axi_reset_fall;
  longint axi_reset_rise;

  // Stream records as in the case files, plus markers (kind 3)
  logic [63:0] stream [$];
  int          play_idle;
  int          marker_seen;
  bit          pix_random;
  logic [43:0] stream_writes [$];

  bit          pix_random_gaps;
  int          ready_mode;

  event        axi_drive_event;
  event        axi_sample_event;
  bit          alignment_armed;
  logic [40:0] axi_outputs_at_drive;

  // Handshakes since the last AXI reset, to match responses to requests
  longint      taken_aw;
  longint      taken_w;
  longint      taken_b;
  longint      taken_ar;
  longint      taken_r;

  // ====================================================================
  // Input framing model
  // ====================================================================
  //
  // Follows the spine's frame rules on the stimulus, so that each coded
  // slice can be traced to its samples.

  int          frame_gap_belief;
  int          track_state;          // 0 wait for boundary, 1 between frames, 2 in frame
  int          track_idle;
  bit          track_passed;
  int          track_frame;
  bit          track_started;
  int          frames_seen;
  logic [55:0] frame_quads [int][$];
  int          frame_windows [int];
  bit          frame_closed [int];
  bit          frame_aborted [int];

  function automatic int gap_threshold();
    return (frame_gap_belief < 1024) ? 1024 : frame_gap_belief;
  endfunction

  function automatic void track_close();
    int count;
    count = frame_quads[track_frame].size();
    while (count % WINDOW_QUADS != 0) begin
      frame_quads[track_frame].push_back(GREY_QUAD);
      count++;
    end
    frame_windows[track_frame] = count / WINDOW_QUADS;
    frame_closed[track_frame]  = 1'b1;
  endfunction

  function automatic void track_reset();
    if (track_state == 2) begin
      frame_aborted[track_frame] = 1'b1;
      frame_closed[track_frame]  = 1'b1;
      frame_windows[track_frame] = frame_quads[track_frame].size() / WINDOW_QUADS;
    end
    track_state  = 0;
    track_idle   = 0;
    track_passed = 1'b0;
  endfunction

  function automatic void track_step(logic valid, logic window_start, logic [55:0] quad);
    if (!valid) begin
      track_idle++;

      // A FRAME_GAP that drops below a running idle count ends the run at once
      if (track_idle > gap_threshold() && !track_passed) begin
        track_passed = 1'b1;
        if (track_state == 2)
          track_close();
        track_state = 1;
      end
      return;
    end
    track_idle   = 0;
    track_passed = 1'b0;
    if (track_state == 0)
      return;
    if (track_state == 1) begin
      track_frame   = frames_seen;
      frames_seen++;
      track_state   = 2;
      track_started = 1'b0;
      frame_quads[track_frame]   = {};
      frame_closed[track_frame]  = 1'b0;
      frame_aborted[track_frame] = 1'b0;
      frame_windows[track_frame] = 0;
    end
    if (!track_started) begin
      if (!window_start)
        return;
      track_started = 1'b1;
    end
    frame_quads[track_frame].push_back(quad);
  endfunction

  // ====================================================================
  // Quantizer matrix sets
  // ====================================================================
  //
  // A set holds the matrix and scale range that the bench expects to be
  // active. Frames from set_first_frame[n] on use set n.

  int set_recip [int][256];
  int set_entry [int][256];
  int set_scale_min [int];
  int set_scale_max [int];
  longint set_budget [int];
  int set_first_frame [$];
  int set_of_switch [$];

  function automatic void set_default(int set_id);
    for (int i = 0; i < 256; i++) begin
      set_entry[set_id][i] = 16;
      set_recip[set_id][i] = matrix_reciprocal(16);
    end
    set_scale_min[set_id] = 0;
    set_scale_max[set_id] = 160;
    set_budget[set_id]    = 64'd196608 * RESET_FRAME_WINDOWS;
  endfunction

  function automatic void set_copy(int from_id, int to_id);
    for (int i = 0; i < 256; i++) begin
      set_entry[to_id][i] = set_entry[from_id][i];
      set_recip[to_id][i] = set_recip[from_id][i];
    end
    set_scale_min[to_id] = set_scale_min[from_id];
    set_scale_max[to_id] = set_scale_max[from_id];
    set_budget[to_id]    = set_budget[from_id];
  endfunction

  function automatic void set_put(int set_id, int lane, int position, int value);
    int stored;
    stored = (value & 255) < 16 ? 16 : (value & 255);
    set_entry[set_id][64 * lane + position] = stored;
    set_recip[set_id][64 * lane + position] = matrix_reciprocal(stored);
  endfunction

  function automatic void set_schedule(int first_frame, int set_id);
    set_first_frame.push_back(first_frame);
    set_of_switch.push_back(set_id);
  endfunction

  function automatic int set_for_frame(int frame);
    int chosen;
    chosen = -1;
    foreach (set_first_frame[i])
      if (set_first_frame[i] <= frame)
        chosen = set_of_switch[i];
    return chosen;
  endfunction

  // ====================================================================
  // Output stream check
  // ====================================================================

  bit           check_enabled;
  bit           levels_enabled;
  bit           case_compare;
  logic [131:0] case_out [int];
  int           case_out_count;
  int           case_beat;
  logic [127:0] slice_beats [$];
  int           expected_lane;
  int           lane_next [4];
  int           lane_output_frame [4];
  bit           lane_drop_run [4];
  int           lane_drop_first [4];
  int           lane_drop_next [4];
  int           lane_drop_offset [4];
  int           lane_drops [4];
  int           lane_truncated [4];
  int           output_bound [int];
  longint       output_bits [int];
  int           output_window_scale [longint];
  longint       output_window_end [longint];
  int           output_windows_done [int];
  int           output_frames_done;
  int           bound_frames [$];
  int           next_candidate;
  longint       beats_accepted;
  longint       beats_discarded;
  longint       last_beat_cycle;
  int           expected_frames [$];
  int           overflow_frames [$];
  int           first_loss [int];

  // After a core reset the output starts a new frame; numbering goes on
  function automatic void output_reset();
    int last;
    slice_beats.delete();
    expected_lane = 0;
    last = -1;
    for (int l = 0; l < 4; l++)
      if (lane_output_frame[l] > last)
        last = lane_output_frame[l];
    for (int l = 0; l < 4; l++) begin
      lane_next[l]         = -1;
      lane_output_frame[l] = last;
      lane_drop_run[l]     = 1'b0;
      lane_drop_offset[l]  = 0;
    end
  endfunction

  function automatic void output_clear_all();
    for (int l = 0; l < 4; l++)
      lane_output_frame[l] = -1;
    output_reset();
    output_bound.delete();
    output_bits.delete();
    output_window_scale.delete();
    output_window_end.delete();
    output_windows_done.delete();
    output_frames_done = 0;
    bound_frames.delete();
    first_loss.delete();
    for (int l = 0; l < 4; l++) begin
      lane_drops[l]     = 0;
      lane_truncated[l] = 0;
    end
  endfunction

  function automatic int output_frame_windows(int output_frame);
    if (output_bound.exists(output_frame) && output_bound[output_frame] >= 0 &&
        frame_closed[output_bound[output_frame]])
      return frame_windows[output_bound[output_frame]];
    return 4096;
  endfunction

  function automatic bit overflow_frame(int output_frame);
    foreach (overflow_frames[i])
      if (overflow_frames[i] == output_frame)
        return 1'b1;
    return 1'b0;
  endfunction

  // Levels of one lane slice from the stimulus
  function automatic bit reference_levels(int frame, int position, int lane, int scale,
                                          output int levels [128]);
    int set_id;
    int base;
    int samples [64];
    int coefficients [64];
    set_id = set_for_frame(frame);
    if (set_id < 0 || !frame_quads.exists(frame))
      return 1'b0;
    base = (position / 32) * WINDOW_QUADS + (position % 32) * SLICE_QUADS;
    if (frame_quads[frame].size() < base + SLICE_QUADS)
      return 1'b0;
    for (int block = 0; block < 2; block++) begin
      for (int j = 0; j < 64; j++)
        samples[j] = int'(frame_quads[frame][base + 64 * block + j][14 * lane +: 14]);
      dct_block(samples, coefficients);
      for (int i = 0; i < 64; i++)
        levels[64 * block + i] = quantize(coefficients[i],
                                          set_recip[set_id][64 * lane + matrix_position(i)], scale);
    end
    return 1'b1;
  endfunction

  function automatic int first_difference(const ref int a [128], const ref int b [128]);
    for (int i = 0; i < 128; i++)
      if (a[i] != b[i])
        return i;
    return -1;
  endfunction

  // Binds an output frame to the stimulus frame whose samples it codes
  function automatic void bind_frame(int output_frame, int position, int lane, int scale,
                                     const ref int levels [128]);
    int reference [128];
    int difference;
    int first_candidate;
    first_candidate = -1;
    for (int frame = next_candidate; frame < frames_seen; frame++) begin
      if (!reference_levels(frame, position, lane, scale, reference))
        continue;
      if (first_candidate < 0)
        first_candidate = frame;
      if (first_difference(reference, levels) < 0) begin
        output_bound[output_frame] = frame;
        bound_frames.push_back(frame);
        next_candidate = frame + 1;
        return;
      end
    end
    output_bound[output_frame] = -2;
    if (first_candidate < 0) begin
      fail($sformatf("output frame %0d lane %0d window %0d slice %0d: no stimulus frame holds it",
                     output_frame, lane, position / 32, position % 32));
      return;
    end
    void'(reference_levels(first_candidate, position, lane, scale, reference));
    difference = first_difference(reference, levels);
    fail($sformatf("output frame %0d lane %0d window %0d slice %0d scale %0d matches no stimulus frame; against frame %0d coefficient %0d expected %0d got %0d",
                   output_frame, lane, position / 32, position % 32, scale, first_candidate,
                   difference, reference[difference], levels[difference]));
  endfunction

  function automatic void check_levels(int output_frame, int position, int lane, int scale,
                                       const ref int levels [128]);
    int reference [128];
    int difference;
    int frame;
    if (!output_bound.exists(output_frame)) begin
      bind_frame(output_frame, position, lane, scale, levels);
      return;
    end
    frame = output_bound[output_frame];
    if (frame < 0)
      return;
    if (scale < set_scale_min[set_for_frame(frame)] || scale > set_scale_max[set_for_frame(frame)])
      fail($sformatf("stimulus frame %0d window %0d: scale %0d outside %0d to %0d", frame,
                     position / 32, scale, set_scale_min[set_for_frame(frame)],
                     set_scale_max[set_for_frame(frame)]));
    if (!reference_levels(frame, position, lane, scale, reference)) begin
      fail($sformatf("output frame %0d (stimulus frame %0d) lane %0d window %0d slice %0d has no samples",
                     output_frame, frame, lane, position / 32, position % 32));
      return;
    end
    difference = first_difference(reference, levels);
    if (difference >= 0)
      fail($sformatf("stimulus frame %0d lane %0d window %0d slice %0d scale %0d coefficient %0d: expected level %0d got %0d",
                     frame, lane, position / 32, position % 32, scale, difference,
                     reference[difference], levels[difference]));
  endfunction

  // One complete slice of the output
  function automatic void process_slice();
    logic [63:0] header;
    logic [63:0] words [$];
    int          lane;
    int          window;
    int          slice;
    int          scale;
    int          index;
    bit          drop;
    int          beats;
    int          position;
    int          output_frame;
    int          windows;
    int          levels [128];
    int          codes;
    int          used_bits;
    bit          canonical;
    bit          complete;
    longint      key;

    beats  = slice_beats.size();
    header = slice_beats[0][127:64];
    lane   = int'(header[55:54]);
    drop   = header[53];
    window = int'(header[52:41]);
    slice  = int'(header[40:36]);
    scale  = int'(header[35:28]);
    index  = int'(header[15:0]);

    // header fields
    if (header[63:56] != 8'hB5)
      fail($sformatf("slice header %h: marker is not B5", header));
    if (lane != expected_lane)
      fail($sformatf("slice header %h: lane %0d out of round-robin turn, expected lane %0d",
                     header, lane, expected_lane));
    expected_lane = (lane + 1) % 4;
    if (header[27:16] != 12'd0)
      fail($sformatf("slice header %h: bits 27:16 not zero", header));

    // drop runs
    complete = 1'b0;
    if (drop) begin
      if (beats != 1 || slice_beats[0][63:0] != 64'd0)
        fail($sformatf("drop slice of lane %0d: %0d beats, second word %h", lane, beats,
                       slice_beats[0][63:0]));
      if (lane_drop_run[lane] && index == lane_drop_next[lane] &&
          window * 32 + slice == lane_drop_first[lane]) begin
        lane_drop_next[lane]++;
      end else begin
        if (index != 0)
          fail($sformatf("drop slice of lane %0d window %0d slice %0d: run starts at index %0d",
                         lane, window, slice, index));
        lane_drop_run[lane]    = 1'b1;
        lane_drop_first[lane]  = window * 32 + slice;
        lane_drop_next[lane]   = index + 1;
        lane_drop_offset[lane] = 0;
      end
      position = window * 32 + slice + index - lane_drop_offset[lane];
      lane_drops[lane]++;
    end else begin
      lane_drop_run[lane] = 1'b0;
      if (index != 0)
        fail($sformatf("coded slice of lane %0d window %0d slice %0d: bits 15:0 = %0d, not zero",
                       lane, window, slice, index));
      position = window * 32 + slice;
    end

    // order within the lane and frame boundaries
    output_frame = lane_output_frame[lane];
    windows      = (output_frame >= 0) ? output_frame_windows(output_frame) : 4096;
    if (lane_next[lane] >= 0 && lane_next[lane] < windows * 32) begin
      if (position != lane_next[lane]) begin
        if (position == 0 && !(drop && index > 0))
          fail($sformatf("lane %0d: output frame %0d ends after %0d of %0d slices",
                         lane, output_frame, lane_next[lane], windows * 32));
        else
          fail($sformatf("lane %0d: expected window %0d slice %0d, got window %0d slice %0d%s",
                         lane, lane_next[lane] / 32, lane_next[lane] % 32, position / 32,
                         position % 32, drop ? $sformatf(" (drop index %0d)", index) : ""));
      end
    end
    if (lane_next[lane] < 0 || lane_next[lane] >= windows * 32 || position == 0) begin
      if (drop && index > 0 && lane_next[lane] >= windows * 32) begin
        lane_drop_offset[lane] += windows * 32;
        position -= windows * 32;
      end
      if (position != 0)
        fail($sformatf("lane %0d: output frame starts at window %0d slice %0d",
                       lane, position / 32, position % 32));
      lane_output_frame[lane]++;
      output_frame = lane_output_frame[lane];
      if (!output_bits.exists(output_frame))
        output_bits[output_frame] = 0;
      position = 0;
    end
    lane_next[lane] = position + 1;
    if (drop && (!first_loss.exists(output_frame) || first_loss[output_frame] > position))
      first_loss[output_frame] = position;

    // one scale per window, within the active range
    key = longint'(output_frame) * 4096 + longint'(position / 32);
    if (!drop || lane_drop_offset[lane] == 0) begin
      if (!drop) begin
        if (output_window_scale.exists(key)) begin
          if (output_window_scale[key] != scale)
            fail($sformatf("output frame %0d window %0d: lane %0d scale %0d, other lanes %0d",
                           output_frame, position / 32, lane, scale, output_window_scale[key]));
        end else
          output_window_scale[key] = scale;
      end
    end

    // coded payload
    if (!drop) begin
      words = {};
      for (int b = 0; b < beats; b++) begin
        if (b > 0)
          words.push_back(slice_beats[b][127:64]);
        words.push_back(slice_beats[b][63:0]);
      end
      codes = rice_decode(words, levels, used_bits, canonical);
      if (codes < 128) begin
        lane_truncated[lane]++;
        if (!first_loss.exists(output_frame) || first_loss[output_frame] > position)
          first_loss[output_frame] = position;
        if (!overflow_frame(output_frame))
          fail($sformatf("lane %0d window %0d slice %0d: %0d beats hold only %0d of 128 codes",
                         lane, window, slice, beats, codes));
      end else begin
        complete = 1'b1;
        if ((64 + used_bits + 127) / 128 != beats)
          fail($sformatf("lane %0d window %0d slice %0d: %0d code bits in %0d beats",
                         lane, window, slice, used_bits, beats));
        for (int p = used_bits; p < words.size() * 64; p++)
          if (payload_bit(words, p)) begin
            fail($sformatf("lane %0d window %0d slice %0d: padding bit %0d not zero",
                           lane, window, slice, p));
            break;
          end
        if (!canonical)
          fail($sformatf("lane %0d window %0d slice %0d: escape code for a short-code value",
                         lane, window, slice));
      end
      output_bits[output_frame] += 128 * beats;
    end

    if (complete && levels_enabled)
      check_levels(output_frame, position, lane, scale, levels);

    // window and frame completion on the last lane
    if (lane == 3 && position % 32 == 31) begin
      output_window_end[key] = cycle;
      output_windows_done[output_frame] = position / 32 + 1;
      if (position + 1 == output_frame_windows(output_frame) * 32)
        output_frames_done++;
    end
  endfunction

  bit trace_beats;

  function automatic void accept_beat(logic [127:0] data, logic last);
    if (trace_beats)
      note($sformatf("beat %0d last=%0b %h", beats_accepted, last, data));
    beats_accepted++;
    last_beat_cycle = cycle;
    if (case_compare) begin
      if (case_beat >= case_out_count)
        fail($sformatf("output beat %0d beyond the %0d of the case: got last=%0b %h",
                       case_beat, case_out_count, last, data));
      else if (case_out[case_beat + 1][128:0] != {last, data})
        fail($sformatf("output beat %0d: expected last=%0b %h, got last=%0b %h", case_beat,
                       case_out[case_beat + 1][128], case_out[case_beat + 1][127:0], last, data));
      case_beat++;
    end
    if (!check_enabled)
      return;
    slice_beats.push_back(data);
    if (last) begin
      process_slice();
      slice_beats.delete();
    end else if (slice_beats.size() > 33) begin
      fail($sformatf("slice of more than 33 beats, header %h", slice_beats[0][127:64]));
      slice_beats.delete();
    end
  endfunction

  // ====================================================================
  // Stimulus generation
  // ====================================================================

  function automatic logic [55:0] stimulus_quad(int seed, int index, int pattern);
    logic [55:0] quad;
    int          block;
    int          offset;
    int          x;
    int          y;
    int          value;
    int unsigned noise;
    block  = index / 64;
    offset = index % 64;
    x      = (block % 32) * 8 + offset % 8;
    y      = (block / 32) * 8 + offset / 8;
    for (int p = 0; p < 4; p++) begin
      noise = mix32(32'(seed * 7919 + index * 4 + p) ^ 32'h9e3779b9);
      if (pattern == PATTERN_NOISE_OUTER)
        value = (p == 0 || p == 3) ? int'(noise % 16384) : 8192;
      else begin
        value = 3000 + 1500 * p + 11 * x + 37 * y + int'(noise % 400);
        if (((x / 16) + (y / 8) + seed) % 3 == 0)
          value += 5000;
        if ((x + seed) % 61 < 3)
          value = 16383;
        if (value > 16383)
          value = 16383;
      end
      quad[14 * p +: 14] = 14'(value);
    end
    return quad;
  endfunction

  function automatic void push_idle(int cycles);
    stream.push_back({2'b00, 30'd0, 32'(cycles)});
  endfunction

  function automatic void push_marker(int id);
    stream.push_back({2'b11, 30'd0, 32'(id)});
  endfunction

  function automatic void push_write(logic [11:0] address, logic [31:0] data);
    stream.push_back({2'b01, 18'd0, address, data});
  endfunction

  // A frame of quads; lost_pulse drops the window-start pulse of that window
  function automatic void push_frame(int seed, int windows, int pattern, int lost_pulse = -1);
    logic start;
    for (int i = 0; i < windows * WINDOW_QUADS; i++) begin
      start = (i % WINDOW_QUADS == 0) && (i / WINDOW_QUADS != lost_pulse);
      stream.push_back({2'b10, start, 5'd0, stimulus_quad(seed, i, pattern)});
    end
  endfunction

  function automatic void player_step();
    logic [63:0] record;
    pix_valid        = 1'b0;
    pix_window_start = 1'b0;
    pix_data         = {mix32(32'(cycle)), mix32(32'(cycle) ^ 32'h55)} >> 8;
    if (pix_random) begin
      if (play_idle > 0) begin
        play_idle--;
        return;
      end
      if (pix_random_gaps && $urandom_range(0, 999) == 0)
        play_idle = $urandom_range(900, 2500);
      pix_valid        = ($urandom_range(0, 9) != 0);
      pix_window_start = pix_valid && ($urandom_range(0, 255) == 0);
      return;
    end
    if (play_idle > 0) begin
      play_idle--;
      return;
    end
    while (stream.size() > 0) begin
      record = stream.pop_front();
      case (record[63:62])
        2'b10: begin
          pix_valid        = 1'b1;
          pix_window_start = record[61];
          pix_data         = record[55:0];
          return;
        end
        2'b00: begin
          if (record[31:0] != 0) begin
            play_idle = int'(record[31:0]) - 1;
            return;
          end
        end
        2'b01: stream_writes.push_back(record[43:0]);
        default: marker_seen = int'(record[31:0]);
      endcase
    end
  endfunction

  function automatic bit stream_done();
    return stream.size() == 0 && play_idle == 0;
  endfunction

  // ====================================================================
  // Per-cycle driver and monitors
  // ====================================================================
  //
  // Every input changes at a falling core edge, half a period away from
  // the edges that sample it. Core outputs are read there as well; a
  // transfer happens at the next rising edge when valid and ready are high.

  // The scan inputs carry noise in every run, and the run's checks show
  // that none reaches functional state while scan_en is low.
  logic [19:0] scan_noise = 20'h5a3c1;

  always @(negedge clk) begin

    // scan inputs
    scan_in    = scan_noise;
    scan_noise = {scan_noise[18:0], scan_noise[19] ^ scan_noise[16]};

    // coded output
    case (ready_mode)
      READY_HIGH:   out_ready = 1'b1;
      READY_SPARSE: out_ready = ($urandom_range(0, 7) != 0);
      READY_RANDOM: out_ready = ($urandom_range(0, 1) != 0);
      default:      out_ready = 1'b0;
    endcase
    if (out_valid && out_ready) begin
      if (!rst_n || !rst_n_request)
        beats_discarded++;
      else
        accept_beat(out_data, out_last);
    end

    // resets
    if (rst_n && !rst_n_request) begin
      core_reset_fall = cycle;
      output_reset();
    end
    if (!rst_n && rst_n_request)
      core_reset_rise = cycle;
    if (axi_rst_n && !axi_rst_n_request) begin
      axi_reset_fall = cycle;
      taken_aw       = 0;
      taken_w        = 0;
      taken_b        = 0;
      taken_ar       = 0;
      taken_r        = 0;
      s_axil_awvalid = 1'b0;
      s_axil_wvalid  = 1'b0;
      s_axil_arvalid = 1'b0;
      s_axil_bready  = 1'b0;
      s_axil_rready  = 1'b0;
    end
    if (!axi_rst_n && axi_rst_n_request)
      axi_reset_rise = cycle;
    rst_n     = rst_n_request;
    axi_rst_n = axi_rst_n_request;

    // no output transfer offered while the core is in reset
    if (!rst_n && cycle >= core_reset_fall + 6 && out_valid)
      fail("out_valid high while the core is in reset");

    // samples
    player_step();
    if (!rst_n)
      track_reset();
    else
      track_step(pix_valid, pix_window_start, pix_data);

    // AXI clock enable, one core cycle ahead of each fabric rising edge
    axi_clk_en = fabric_clk;

    // AXI outputs may change only on fabric rising edges
    if (fabric_clk) begin
      axi_cycle++;
      axi_outputs_at_drive = {s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_bresp,
                              s_axil_arready, s_axil_rvalid, s_axil_rresp, s_axil_rdata};
      -> axi_drive_event;
    end else begin
      if (alignment_armed &&
          axi_outputs_at_drive != {s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_bresp,
                                   s_axil_arready, s_axil_rvalid, s_axil_rresp, s_axil_rdata})
        fail($sformatf("AXI outputs changed on the core edge between fabric edges: %h -> %h",
                       axi_outputs_at_drive,
                       {s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_bresp,
                        s_axil_arready, s_axil_rvalid, s_axil_rresp, s_axil_rdata}));
      if (!axi_rst_n && cycle >= axi_reset_fall + 6 &&
          (s_axil_awready || s_axil_wready || s_axil_arready))
        fail($sformatf("AXI ready high while the AXI domain is in reset (aw %0b w %0b ar %0b)",
                       s_axil_awready, s_axil_wready, s_axil_arready));

      // no response without an accepted request, so none is duplicated
      taken_aw += (s_axil_awvalid && s_axil_awready);
      taken_w  += (s_axil_wvalid && s_axil_wready);
      taken_b  += (s_axil_bvalid && s_axil_bready);
      taken_ar += (s_axil_arvalid && s_axil_arready);
      taken_r  += (s_axil_rvalid && s_axil_rready);
      if (taken_b > taken_aw || taken_b > taken_w)
        fail($sformatf("write response %0d taken with %0d addresses and %0d data accepted",
                       taken_b, taken_aw, taken_w));
      if (taken_r > taken_ar)
        fail($sformatf("read response %0d taken with %0d addresses accepted", taken_r, taken_ar));
      -> axi_sample_event;
    end
  end

  // ====================================================================
  // AXI4-Lite master
  // ====================================================================

  // Requests from every part of the bench go through one server per
  // channel, so that each channel driver exists once in the model.
  typedef struct {
    logic [11:0] address;
    logic [31:0] data;
    logic [3:0]  strobe;
    int          address_delay;
    int          data_delay;
    int          hold;
    bit          check_response;
    logic [1:0]  expected_response;
    bit          check_value;
    logic [31:0] expected_value;
    logic [31:0] mask;
    string       name;
  } axi_request_t;

  bit           write_busy;
  bit           read_busy;
  event         write_done_event;
  event         read_done_event;
  longint       write_accept_cycle;
  longint       read_accept_cycle;
  int           slverr_count;
  axi_request_t write_queue [$];
  axi_request_t read_queue [$];
  int           write_issued;
  int           write_completed;
  int           read_issued;
  int           read_completed;
  logic [1:0]   write_result [int];
  bit           write_result_done [int];
  logic [33:0]  read_result [int];
  bit           read_result_done [int];

  // Core edge at which each request was accepted
  longint       write_accept_edge;
  longint       read_accept_edge;
  longint       write_result_edge [int];
  longint       read_result_edge [int];

  // Called at a drive point with the write channel owned
  task automatic drive_write(input axi_request_t request, output logic [1:0] response,
                             output bit done);
    bit     address_pending;
    bit     data_pending;
    bit     address_taken;
    bit     data_taken;
    bit     response_taken;
    bit     response_seen;
    logic [1:0] held_response;
    int     waited;
    logic [11:0] address;
    int     address_delay;
    int     data_delay;
    int     response_hold;

    address       = request.address;
    address_delay = request.address_delay;
    data_delay    = request.data_delay;
    response_hold = request.hold;
    done          = 1'b0;
    response      = 2'bxx;
    if (!axi_rst_n)
      return;

    // address and data
    address_pending = 1'b1;
    data_pending    = 1'b1;
    s_axil_awaddr   = address;
    s_axil_wdata    = request.data;
    s_axil_wstrb    = request.strobe;
    s_axil_awvalid  = (address_delay == 0);
    s_axil_wvalid   = (data_delay == 0);
    s_axil_bready   = (response_hold == 0);
    waited          = 0;
    while (address_pending || data_pending) begin
      @(axi_sample_event);
      address_taken = s_axil_awvalid && s_axil_awready;
      data_taken    = s_axil_wvalid && s_axil_wready;
      @(axi_drive_event);
      if (!axi_rst_n)
        return;
      waited++;
      if (address_taken) begin
        s_axil_awvalid  = 1'b0;
        address_pending = 1'b0;
      end
      if (data_taken) begin
        s_axil_wvalid = 1'b0;
        data_pending  = 1'b0;
      end
      if (!address_pending && !data_pending) begin
        write_accept_cycle = axi_cycle - 1;
        write_accept_edge  = cycle;
      end
      if (address_pending && !s_axil_awvalid && waited >= address_delay)
        s_axil_awvalid = 1'b1;
      if (data_pending && !s_axil_wvalid && waited >= data_delay)
        s_axil_wvalid = 1'b1;
      if (waited > AXI_TIMEOUT) begin
        fail($sformatf("AXI write %h: address or data not accepted in %0d cycles", address, waited));
        s_axil_awvalid = 1'b0;
        s_axil_wvalid  = 1'b0;
        return;
      end
    end

    // response
    waited        = 0;
    response_seen = 1'b0;
    forever begin
      @(axi_sample_event);
      response_taken = s_axil_bvalid && s_axil_bready;
      if (response_seen && !s_axil_bvalid)
        fail($sformatf("AXI write %h: bvalid withdrawn before bready", address));
      if (response_seen && s_axil_bvalid && s_axil_bresp != held_response)
        fail($sformatf("AXI write %h: bresp changed while held", address));
      if (s_axil_bvalid && !response_seen) begin
        response_seen = 1'b1;
        held_response = s_axil_bresp;
      end
      if (response_taken)
        response = s_axil_bresp;
      @(axi_drive_event);
      if (!axi_rst_n)
        return;
      waited++;
      if (response_taken) begin
        s_axil_bready = 1'b0;
        break;
      end
      if (response_seen && waited > response_hold)
        s_axil_bready = 1'b1;
      if (waited > AXI_TIMEOUT + response_hold) begin
        fail($sformatf("AXI write %h: no write response in %0d cycles", address, waited));
        s_axil_bready = 1'b0;
        return;
      end
    end
    if (response == RESP_SLVERR)
      slverr_count++;
    done = 1'b1;
  endtask

  // Called at a drive point with the read channel owned
  task automatic drive_read(input axi_request_t request, output logic [31:0] data,
                            output logic [1:0] response, output bit done);
    bit          address_taken;
    bit          response_taken;
    bit          response_seen;
    logic [33:0] held;
    int          waited;
    logic [11:0] address;
    int          response_hold;

    address       = request.address;
    response_hold = request.hold;
    done          = 1'b0;
    data          = 'x;
    response      = 2'bxx;
    if (!axi_rst_n)
      return;

    s_axil_araddr  = address;
    s_axil_arvalid = 1'b1;
    s_axil_rready  = (response_hold == 0);
    waited         = 0;
    forever begin
      @(axi_sample_event);
      address_taken = s_axil_arvalid && s_axil_arready;
      @(axi_drive_event);
      if (!axi_rst_n)
        return;
      waited++;
      if (address_taken) begin
        s_axil_arvalid    = 1'b0;
        read_accept_cycle = axi_cycle - 1;
        read_accept_edge  = cycle;
        break;
      end
      if (waited > AXI_TIMEOUT) begin
        fail($sformatf("AXI read %h: address not accepted in %0d cycles", address, waited));
        s_axil_arvalid = 1'b0;
        return;
      end
    end

    waited        = 0;
    response_seen = 1'b0;
    forever begin
      @(axi_sample_event);
      response_taken = s_axil_rvalid && s_axil_rready;
      if (response_seen && !s_axil_rvalid)
        fail($sformatf("AXI read %h: rvalid withdrawn before rready", address));
      if (response_seen && s_axil_rvalid && {s_axil_rresp, s_axil_rdata} != held)
        fail($sformatf("AXI read %h: rdata or rresp changed while held (%h -> %h)", address,
                       held, {s_axil_rresp, s_axil_rdata}));
      if (s_axil_rvalid && !response_seen) begin
        response_seen = 1'b1;
        held          = {s_axil_rresp, s_axil_rdata};
      end
      if (response_taken) begin
        data     = s_axil_rdata;
        response = s_axil_rresp;
      end
      @(axi_drive_event);
      if (!axi_rst_n)
        return;
      waited++;
      if (response_taken) begin
        s_axil_rready = 1'b0;
        break;
      end
      if (response_seen && waited > response_hold)
        s_axil_rready = 1'b1;
      if (waited > AXI_TIMEOUT + response_hold) begin
        fail($sformatf("AXI read %h: no read data in %0d cycles", address, waited));
        s_axil_rready = 1'b0;
        return;
      end
    end
    done = 1'b1;
  endtask


  task automatic write_server();
    axi_request_t request;
    logic [1:0]   response;
    bit           done;
    forever begin
      while (write_queue.size() == 0 || write_busy)
        @(axi_drive_event);
      write_busy = 1'b1;
      request    = write_queue.pop_front();
      drive_write(request, response, done);
      if (done && request.check_response && response !== request.expected_response)
        fail($sformatf("write %h to %h (strobe %b): response %b, expected %b", request.data,
                       request.address, request.strobe, response, request.expected_response));
      write_result[write_completed]      = response;
      write_result_done[write_completed] = done;
      write_result_edge[write_completed] = write_accept_edge;
      write_completed++;
      write_busy = 1'b0;
      -> write_done_event;
    end
  endtask

  task automatic read_server();
    axi_request_t request;
    logic [31:0]  data;
    logic [1:0]   response;
    bit           done;
    forever begin
      while (read_queue.size() == 0 || read_busy)
        @(axi_drive_event);
      read_busy = 1'b1;
      request   = read_queue.pop_front();
      drive_read(request, data, response, done);
      if (done && request.check_response && response !== request.expected_response)
        fail($sformatf("read of %h: response %b, expected %b", request.address, response,
                       request.expected_response));
      if (done && request.check_value &&
          (data & request.mask) !== (request.expected_value & request.mask))
        fail($sformatf("%s (%h): read %h, expected %h (mask %h)", request.name, request.address,
                       data, request.expected_value, request.mask));
      read_result[read_completed]      = {response, data};
      read_result_done[read_completed] = done;
      read_result_edge[read_completed] = read_accept_edge;
      read_completed++;
      read_busy = 1'b0;
      -> read_done_event;
    end
  endtask

  // done is cleared when an AXI reset cut the transfer off
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data,
                           input logic [3:0] strobe, output logic [1:0] response,
                           output bit done, input int address_delay = 0,
                           input int data_delay = 0, input int response_hold = 0);
    int id;
    id = write_issued++;
    write_queue.push_back('{address, data, strobe, address_delay, data_delay, response_hold,
                            1'b0, RESP_OKAY, 1'b0, 32'd0, 32'd0, ""});
    while (write_completed <= id)
      @(write_done_event);
    response = write_result[id];
    done     = write_result_done[id];
    write_result.delete(id);
    write_result_done.delete(id);
    write_result_edge.delete(id);
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data,
                          output logic [1:0] response, output bit done,
                          input int response_hold = 0);
    int id;
    id = read_issued++;
    read_queue.push_back('{address, 32'd0, 4'd0, 0, 0, response_hold,
                           1'b0, RESP_OKAY, 1'b0, 32'd0, 32'd0, ""});
    while (read_completed <= id)
      @(read_done_event);
    {response, data} = read_result[id];
    done             = read_result_done[id];
    read_result.delete(id);
    read_result_done.delete(id);
    read_result_edge.delete(id);
  endtask

  // As axi_write and axi_read, with the core edge at which the request was accepted
  task automatic axi_write_at(input logic [11:0] address, input logic [31:0] data,
                              output logic [1:0] response, output bit done,
                              output longint accepted);
    int id;
    id = write_issued++;
    write_queue.push_back('{address, data, 4'hF, 0, 0, 0, 1'b0, RESP_OKAY, 1'b0, 32'd0, 32'd0, ""});
    while (write_completed <= id)
      @(write_done_event);
    response = write_result[id];
    done     = write_result_done[id];
    accepted = write_result_edge[id];
    write_result.delete(id);
    write_result_done.delete(id);
    write_result_edge.delete(id);
  endtask

  task automatic axi_read_at(input logic [11:0] address, output logic [31:0] data,
                             output logic [1:0] response, output bit done,
                             output longint accepted);
    int id;
    id = read_issued++;
    read_queue.push_back('{address, 32'd0, 4'd0, 0, 0, 0, 1'b0, RESP_OKAY, 1'b0, 32'd0, 32'd0, ""});
    while (read_completed <= id)
      @(read_done_event);
    {response, data} = read_result[id];
    done             = read_result_done[id];
    accepted         = read_result_edge[id];
    read_result.delete(id);
    read_result_done.delete(id);
    read_result_edge.delete(id);
  endtask

  // Register access, checked by the channel servers
  task automatic reg_write(input logic [11:0] address, input logic [31:0] data,
                           input logic [1:0] expected = RESP_OKAY,
                           input logic [3:0] strobe = 4'hF);
    int id;
    id = write_issued++;
    write_queue.push_back('{address, data, strobe, 0, 0, 0, 1'b1, expected, 1'b0, 32'd0, 32'd0, ""});
    while (write_completed <= id)
      @(write_done_event);
    write_result.delete(id);
    write_result_done.delete(id);
    write_result_edge.delete(id);
  endtask

  task automatic reg_access(input logic [11:0] address, output logic [31:0] data,
                            input logic [1:0] expected, input bit check_value,
                            input logic [31:0] expected_value, input logic [31:0] mask,
                            input string name);
    int id;
    id = read_issued++;
    read_queue.push_back('{address, 32'd0, 4'd0, 0, 0, 0, 1'b1, expected, check_value,
                           expected_value, mask, name});
    while (read_completed <= id)
      @(read_done_event);
    data = read_result[id][31:0];
    read_result.delete(id);
    read_result_done.delete(id);
    read_result_edge.delete(id);
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data,
                          input logic [1:0] expected = RESP_OKAY);
    reg_access(address, data, expected, 1'b0, 32'd0, 32'd0, "");
  endtask

  task automatic reg_check(input logic [11:0] address, input logic [31:0] expected,
                           input string name, input logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] data;
    reg_access(address, data, RESP_OKAY, 1'b1, expected, mask, name);
  endtask

  // Straight runs of register accesses are queued as data and played by
  // one task, which keeps the compiled bench small.
  localparam int STEP_WRITE     = 0;
  localparam int STEP_CHECK     = 1;

  typedef struct {
    int          kind;
    logic [11:0] address;
    logic [31:0] data;
    logic [3:0]  strobe;
    logic [1:0]  response;
    logic [31:0] mask;
    string       name;
  } register_step_t;

  register_step_t register_script [$];

  function automatic void script_write(logic [11:0] address, logic [31:0] data,
                                       logic [1:0] response = RESP_OKAY,
                                       logic [3:0] strobe = 4'hF);
    register_script.push_back('{STEP_WRITE, address, data, strobe, response, 32'd0, ""});
  endfunction

  function automatic void script_check(logic [11:0] address, logic [31:0] expected, string name,
                                       logic [31:0] mask = 32'hFFFF_FFFF,
                                       logic [1:0] response = RESP_OKAY);
    register_script.push_back('{STEP_CHECK, address, expected, 4'hF, response, mask, name});
  endfunction

  task automatic run_script();
    register_step_t step;
    logic [31:0]    data;
    while (register_script.size() != 0) begin
      step = register_script.pop_front();
      case (step.kind)
        STEP_WRITE:
          reg_write(step.address, step.data, step.response, step.strobe);
        STEP_CHECK:
          reg_access(step.address, data, step.response, 1'b1, step.data, step.mask, step.name);
        default:
          $fatal(1, "run_script: unknown step kind %0d", step.kind);
      endcase
    end
  endtask

  // Writes made by the case stream, in order, beside the samples
  task automatic stream_writer();
    logic [1:0] response;
    bit         done;
    logic [43:0] request;
    forever begin
      while (stream_writes.size() == 0)
        @(axi_drive_event);
      request = stream_writes.pop_front();
      axi_write(request[43:32], request[31:0], 4'hF, response, done);
      note($sformatf("stream write %h to %h: %s", request[31:0], request[43:32],
                     !done ? "aborted" : (response == RESP_OKAY) ? "OKAY" : "SLVERR"));
    end
  endtask

  // ====================================================================
  // Run steps
  // ====================================================================

  task automatic wait_cycles(int count);
    repeat (count)
      @(posedge clk);
  endtask

  // parity 0: the change lands in the first core cycle of a fabric cycle
  task automatic set_core_reset(logic value, int parity = -1);
    do
      @(posedge clk);
    while (parity >= 0 && cycle % 2 != parity);
    rst_n_request = value;
  endtask

  task automatic set_axi_reset(logic value, int parity = 0);
    do
      @(posedge clk);
    while (parity >= 0 && cycle % 2 != parity);
    axi_rst_n_request = value;
  endtask

  task automatic wait_stream_done();
    while (!stream_done())
      @(posedge clk);
  endtask

  task automatic wait_marker(int id);
    while (marker_seen < id)
      @(posedge clk);
  endtask

  task automatic wait_axi_idle();
    while (write_busy || read_busy || write_queue.size() != 0 || read_queue.size() != 0 ||
           stream_writes.size() != 0)
      @(posedge clk);
  endtask

  // Waits until the output has been quiet for the given number of cycles
  task automatic wait_output_quiet(int quiet);
    while (cycle - last_beat_cycle < quiet || !stream_done())
      @(posedge clk);
  endtask

  // Both resets asserted, then the AXI side released with the core held
  task automatic reset_both_hold_core(int length = 40);
    rst_n_request     = 1'b0;
    axi_rst_n_request = 1'b0;
    wait_cycles(length);
    set_axi_reset(1'b1, 0);
    wait_cycles(8);
  endtask

  task automatic matrix_write_set(int set_id);
    for (int i = 0; i < 256; i++)
      if (set_entry[set_id][i] != 16)
        reg_write(REG_MATRIX + 12'(4 * i), 32'(set_entry[set_id][i]));
  endtask

  // Settings written while the core is held in reset
  task automatic configure(int windows, int gap, logic [31:0] trial, logic [31:0] limits,
                           logic [31:0] budget, bit enable, int set_id);
    reg_write(REG_FRAME_WINDOWS, 32'(windows));
    reg_write(REG_FRAME_GAP, 32'(gap));
    reg_write(REG_TRIAL_SCALE, trial);
    reg_write(REG_SCALE_LIMITS, limits);
    reg_write(REG_FRAME_BUDGET, budget);
    matrix_write_set(set_id);
    reg_write(REG_CTRL, {31'd0, enable});
    frame_gap_belief     = gap;
    set_scale_min[set_id] = int'(limits[7:0]);
    set_scale_max[set_id] = int'(limits[15:8]);
  endtask

  task automatic check_expected_frames(string what, bit compare_list = 1'b1);
    string bound_text;
    string wanted_text;
    bit    same;
    bound_text  = "";
    wanted_text = "";
    foreach (bound_frames[i])
      bound_text = {bound_text, $sformatf(" %0d", bound_frames[i])};
    foreach (expected_frames[i])
      wanted_text = {wanted_text, $sformatf(" %0d", expected_frames[i])};
    same = (bound_frames.size() == expected_frames.size());
    foreach (expected_frames[i])
      if (same && bound_frames[i] != expected_frames[i])
        same = 1'b0;
    if (compare_list && !same)
      fail($sformatf("%s: coded stimulus frames [%s ], expected [%s ]", what, bound_text, wanted_text));
    else
      note($sformatf("%s: coded stimulus frames [%s ]", what, bound_text));
    for (int l = 0; l < 4; l++)
      if (lane_next[l] >= 0 && lane_output_frame[l] >= 0 &&
          lane_next[l] != output_frame_windows(lane_output_frame[l]) * 32)
        fail($sformatf("lane %0d: last output frame stops after %0d slices", l, lane_next[l]));
    if (slice_beats.size() != 0)
      fail($sformatf("output ends inside a slice (%0d beats)", slice_beats.size()));
  endtask

  // Scale of a mid-grey window, which meets any target at SCALE_MIN
  function automatic void check_window_scale(int frame, int window, int expected, string what);
    int     output_frame;
    longint key;
    output_frame = -1;
    foreach (output_bound[k])
      if (output_bound[k] == frame)
        output_frame = k;
    key = longint'(output_frame) * 4096 + longint'(window);
    if (output_frame < 0 || !output_window_scale.exists(key))
      fail($sformatf("%s: window %0d of frame %0d not coded", what, window, frame));
    else if (output_window_scale[key] != expected)
      fail($sformatf("%s: mid-grey window %0d of frame %0d coded at scale %0d, expected SCALE_MIN %0d",
                     what, window, frame, output_window_scale[key], expected));
  endfunction

  task automatic check_status_bit(int bit_index, logic expected, string name);
    logic [31:0] status;
    reg_read(REG_STATUS, status);
    if (status[bit_index] !== expected)
      fail($sformatf("STATUS.%s = %0b, expected %0b (STATUS %h)", name, status[bit_index],
                     expected, status));
  endtask

  function automatic void script_setting_reset_values(string when, logic [31:0] ctrl = 32'd0);
    script_check(REG_CTRL, ctrl, {when, " CTRL"});
    script_check(REG_FRAME_BUDGET, RESET_FRAME_BUDGET, {when, " FRAME_BUDGET"});
    script_check(REG_FRAME_WINDOWS, RESET_FRAME_WINDOWS, {when, " FRAME_WINDOWS"});
    script_check(REG_FRAME_GAP, RESET_FRAME_GAP, {when, " FRAME_GAP"});
    script_check(REG_TRIAL_SCALE, RESET_TRIAL_SCALE, {when, " TRIAL_SCALE"});
    script_check(REG_SCALE_LIMITS, RESET_SCALE_LIMITS, {when, " SCALE_LIMITS"});
    for (int i = 0; i < 256; i += 17)
      script_check(REG_MATRIX + 12'(4 * i), 32'd16, $sformatf("%s MATRIX[%0d]", when, i));
  endfunction

  function automatic void script_core_status_cleared(string when);
    script_check(REG_STATUS, 32'd0, {when, " STATUS sticky bits"}, 32'h0000_0007);
    for (int l = 0; l < 4; l++)
      script_check(REG_OVF_COUNT + 12'(4 * l), 32'd0, $sformatf("%s OVF_COUNT%0d", when, l));
    script_check(REG_FRAME_COUNT, 32'd0, {when, " FRAME_COUNT"});
    script_check(REG_LAST_FRAME_BITS, 32'd0, {when, " LAST_FRAME_BITS"});
  endfunction

  task automatic check_setting_reset_values(string when);
    script_setting_reset_values(when);
    run_script();
  endtask

  task automatic check_core_status_cleared(string when);
    script_core_status_cleared(when);
    run_script();
  endtask

  // ====================================================================
  // Case files
  // ====================================================================

  logic [43:0]  case_regs [int];
  logic [63:0]  case_pix [int];
  int           case_regs_count;
  int           case_pix_count;
  int           case_set;
  int           case_switch_frame [$];
  int           case_switch_set [$];
  int           case_frames;

  function automatic bit case_file_count(string path, output int count);
    int fd;
    int items;
    count = 0;
    fd = $fopen(path, "r");
    if (fd == 0)
      return 1'b0;
    items = $fscanf(fd, "%h", count);
    $fclose(fd);
    return items == 1;
  endfunction

  task automatic load_case(string name, output bit loaded);
    string folder;
    bit    present;
    int    windows;
    int    gap;
    longint budget;
    folder = {"tests/cases/", name, "/"};
    loaded = 1'b0;
    present = case_file_count({folder, "regs.hex"}, case_regs_count) &&
              case_file_count({folder, "pix.hex"}, case_pix_count) &&
              case_file_count({folder, "out.hex"}, case_out_count);
    if (!present) begin
      fail($sformatf("case %s: files %sregs.hex, pix.hex, out.hex missing or unreadable",
                     name, folder));
      return;
    end
    $readmemh({folder, "regs.hex"}, case_regs);
    $readmemh({folder, "pix.hex"}, case_pix);
    $readmemh({folder, "out.hex"}, case_out);
    note($sformatf("case %s: %0d register writes, %0d stream records, %0d output beats",
                   name, case_regs_count, case_pix_count, case_out_count));

    // settings that the case starts from
    case_set = 0;
    set_default(case_set);
    windows = int'(RESET_FRAME_WINDOWS);
    gap     = int'(RESET_FRAME_GAP);
    budget  = longint'(RESET_FRAME_BUDGET);
    for (int i = 1; i <= case_regs_count; i++) begin
      logic [11:0] address;
      logic [31:0] data;
      address = case_regs[i][43:32];
      data    = case_regs[i][31:0];
      if (address == REG_FRAME_WINDOWS)
        windows = (data[11:0] < 2) ? 2 : (data[11:0] > 2048) ? 2048 : int'(data[11:0]);
      if (address == REG_FRAME_GAP)
        gap = int'(data[19:0]);
      if (address == REG_FRAME_BUDGET)
        budget = longint'(data);
      if (address == REG_SCALE_LIMITS) begin
        set_scale_min[case_set] = int'(data[7:0]);
        set_scale_max[case_set] = int'(data[15:8]);
      end
      if (address >= REG_MATRIX && address < 12'h800)
        set_put(case_set, int'(address[9:8]), int'(address[7:2]), int'(data[7:0]));
    end
    frame_gap_belief     = gap;
    levels_enabled       = 1'b1;
    set_budget[case_set] = (budget < 64'd196608 * windows) ? budget : 64'd196608 * windows;
    case_switch_frame    = {};
    case_switch_set      = {};

    // A COMMIT made before the first quad of frame f applies from frame f+1
    begin
      int  frames;
      int  idle;
      int  trial;
      int  limits;
      int  next_set;
      bit  in_frame;
      longint committed_budget;
      int  committed_windows;
      frames   = 0;
      idle     = 0;
      in_frame = 1'b0;
      trial    = int'(RESET_TRIAL_SCALE);
      limits   = (set_scale_max[case_set] << 8) | set_scale_min[case_set];
      next_set = case_set + 1;
      set_copy(case_set, next_set);
      committed_budget  = budget;
      committed_windows = windows;
      for (int i = 1; i <= case_regs_count; i++)
        if (case_regs[i][43:32] == REG_TRIAL_SCALE)
          trial = int'(case_regs[i][15:0]);
      for (int i = 1; i <= case_pix_count; i++) begin
        logic [11:0] address;
        logic [31:0] data;
        address = case_pix[i][43:32];
        data    = case_pix[i][31:0];
        case (case_pix[i][63:62])
          2'b00: begin
            idle += int'(case_pix[i][31:0]);
            if (idle > ((gap < 1024) ? 1024 : gap))
              in_frame = 1'b0;
          end
          2'b10: begin
            if (!in_frame)
              frames++;
            in_frame = 1'b1;
            idle     = 0;
          end
          2'b01: begin
            if (address >= REG_MATRIX && address < 12'h800)
              set_put(next_set, int'(address[9:8]), int'(address[7:2]), int'(data[7:0]));
            if (address == REG_TRIAL_SCALE)
              trial = int'(data[15:0]);
            if (address == REG_SCALE_LIMITS)
              limits = int'(data[15:0]);
            if (address == REG_FRAME_BUDGET)
              committed_budget = longint'(data);
            if (address == REG_FRAME_WINDOWS)
              committed_windows = (data[11:0] < 2) ? 2 : (data[11:0] > 2048) ? 2048 : int'(data[11:0]);
            if (address == REG_CTRL && data[1] && limits[7:0] <= trial[7:0] &&
                trial[7:0] < trial[15:8] && trial[15:8] <= limits[15:8]) begin
              set_scale_min[next_set] = limits[7:0];
              set_scale_max[next_set] = limits[15:8];
              set_budget[next_set]    = (committed_budget < 64'd196608 * committed_windows) ?
                                        committed_budget : 64'd196608 * committed_windows;
              case_switch_frame.push_back(frames + 1);
              case_switch_set.push_back(next_set);
              next_set++;
              set_copy(next_set - 1, next_set);
            end
          end
          default: ;
        endcase
      end
    end
    if (case_frames > 0)
      case_prefix(case_frames);
    loaded = 1'b1;
  endtask

  // Keeps the first frames of a loaded case: the stream up to the first
  // quad of the next frame and the output beats before its first slice.
  function automatic void case_prefix(int frames);
    int  started;
    int  idle;
    bit  in_frame;
    int  beat;
    int  seen;
    bit  slice_start;
    logic [63:0] header;
    started  = 0;
    idle     = 0;
    in_frame = 1'b0;
    for (int i = 1; i <= case_pix_count; i++) begin
      if (case_pix[i][63:62] == 2'b00) begin
        idle += int'(case_pix[i][31:0]);
        if (idle > ((frame_gap_belief < 1024) ? 1024 : frame_gap_belief))
          in_frame = 1'b0;
      end else if (case_pix[i][63:62] == 2'b10) begin
        if (!in_frame) begin
          started++;
          if (started > frames) begin
            case_pix_count = i - 1;
            break;
          end
        end
        in_frame = 1'b1;
        idle     = 0;
      end
    end
    seen        = 0;
    slice_start = 1'b1;
    for (beat = 1; beat <= case_out_count; beat++) begin
      header = case_out[beat][127:64];
      if (slice_start && header[55:54] == 2'd0 && header[52:36] == 17'd0 &&
          (!header[53] || header[15:0] == 16'd0)) begin
        seen++;
        if (seen > frames)
          break;
      end
      slice_start = case_out[beat][128];
    end
    case_out_count = beat - 1;
    note($sformatf("first %0d frames of the case: %0d stream records, %0d output beats", frames,
                   case_pix_count, case_out_count));
  endfunction

  // Plays a loaded case; the core must be in reset and the AXI side out of it
  task automatic play_case(string name, int mode);
    logic [31:0] value;
    int          last_frame;
    longint      budget;

    for (int i = 1; i <= case_regs_count; i++)
      reg_write(case_regs[i][43:32], case_regs[i][31:0]);
    wait_axi_idle();
    set_core_reset(1'b1);
    ready_mode   = mode;
    case_beat      = 0;
    case_compare   = 1'b1;
    next_candidate = frames_seen;
    set_schedule(frames_seen, case_set);
    foreach (case_switch_frame[i])
      set_schedule(frames_seen + case_switch_frame[i], case_switch_set[i]);
    for (int i = 1; i <= case_pix_count; i++)
      stream.push_back(case_pix[i]);

    wait_stream_done();
    while (case_beat < case_out_count && cycle - last_beat_cycle < 8000)
      @(posedge clk);
    wait_cycles(2000);
    wait_axi_idle();
    if (case_beat != case_out_count)
      fail($sformatf("case %s: %0d of %0d output beats received", name, case_beat, case_out_count));
    else
      note($sformatf("case %s: all %0d output beats match", name, case_out_count));
    check_expected_frames({"case ", name}, 1'b0);

    // counters against the output
    last_frame = lane_output_frame[3];
    reg_check(REG_FRAME_COUNT, 32'(output_frames_done), "FRAME_COUNT after the case");
    if (last_frame >= 0)
      reg_check(REG_LAST_FRAME_BITS, 32'(output_bits[last_frame]), "LAST_FRAME_BITS after the case");
    check_status_bit(STATUS_OVERFLOW, 1'b0, "OVERFLOW");
    reg_read(REG_STATUS, value);
    note($sformatf("case %s: STATUS %h", name, value));
    for (int k = 0; k <= last_frame; k++) begin
      if (!output_bound.exists(k) || output_bound[k] < 0)
        continue;
      budget = set_budget[set_for_frame(output_bound[k])];
      note($sformatf("output frame %0d: %0d bits against a frame budget of %0d (%0.2f%%)", k,
                     output_bits[k], budget, 100.0 * real'(output_bits[k]) / real'(budget)));
    end
  endtask

  task automatic run_case(string name, int mode);
    bit loaded;
    load_case(name, loaded);
    if (!loaded)
      return;
    reset_both_hold_core();
    play_case(name, mode);
  endtask

  // ====================================================================
  // Runs
  // ====================================================================

  // Samples coded per second from the end of window 0's output to the end
  // of the last window's output, summed over every frame that has two
  // windows or more. Each window stands for 4 x 4096 samples.
  task automatic report_throughput();
    longint samples;
    longint cycles;
    int     windows;
    longint start;
    longint stop;
    real    rate;
    samples = 0;
    cycles  = 0;
    for (int k = 0; k <= lane_output_frame[3]; k++) begin
      if (!output_windows_done.exists(k) || output_windows_done[k] < 2)
        continue;
      windows  = output_windows_done[k];
      start    = output_window_end[longint'(k) * 4096];
      stop     = output_window_end[longint'(k) * 4096 + windows - 1];
      samples += longint'(windows - 1) * 4 * WINDOW_QUADS;
      cycles  += stop - start;
      note($sformatf("workload: output frame %0d, windows 1 to %0d coded in %0d cycles (%0d per window)",
                     k, windows - 1, stop - start, (stop - start) / (windows - 1)));
    end
    if (cycles == 0) begin
      fail("workload: no output frame with two complete windows to measure");
      return;
    end
    rate = real'(samples) / (real'(cycles) * period_ns);
    $display("FIGURE gsamples_per_s %0.4f", rate);
  endtask

  task automatic run_workload();
    run_case("workload", READY_HIGH);
    report_throughput();
  endtask

  // Case search, then case knife and the search latency, each from a fresh
  // reset and register setup
  task automatic run_search();
    bit loaded;
    run_case("search", READY_HIGH);
    load_case("knife", loaded);
    if (!loaded)
      return;
    reset_both_hold_core();
    output_clear_all();
    play_case("knife", READY_HIGH);
    search_latency();
  endtask

  // ====================================================================
  // Search latency
  // ====================================================================

  localparam int     LATENCY_WINDOWS    = 6;
  localparam int     LATENCY_GAP        = 16;
  localparam int     LATENCY_SEED       = 7;
  localparam int     LATENCY_AMPLITUDE  = 64;
  localparam int     LATENCY_BUDGET     = 216000;
  localparam int     LATENCY_SET        = 120;
  localparam int     LATENCY_LIMIT      = 256;
  localparam int     LATENCY_STEPS      = 5;
  localparam int     LATENCY_QUIET      = 16;
  localparam int     WINDOW_READ_CYCLES = 4096;
  localparam longint WINDOW_OVERHEAD    = 16384;

  // Pipeline delays fixed by the RTL, in core cycles. QUAD_TO_TRIAL runs
  // from the edge that samples a window's last quad at pix_ to the edge at
  // which the top registers the last slice's trial size from the lanes.
  // SCALE_TO_BEAT runs from the edge at which the lanes' input registers
  // take the final scale to the edge that takes the window's first beat
  // from out_, less the index of the code that completes the first code
  // word of lane 0's slice 0. It holds for the earliest read slot, with the
  // buffer read and the merger free.
  localparam int     QUAD_TO_TRIAL      = 103;
  localparam int     SCALE_TO_BEAT      = 30;

  int          latency_coefficient [LATENCY_WINDOWS][4][WINDOW_QUADS];
  longint      model_log_size [$];
  longint      model_slope [$];
  longint      model_total_a;
  longint      model_total_b;

  bit          latency_active;
  int          latency_quads;
  bit          latency_slice_start;
  int          latency_slice_window;
  bit          latency_window_last;
  longint      latency_last_quad [LATENCY_WINDOWS];
  longint      latency_first_beat [LATENCY_WINDOWS];
  longint      latency_window_end [LATENCY_WINDOWS];
  int          latency_scale [LATENCY_WINDOWS];
  longint      latency_beats [LATENCY_WINDOWS];

  // Slices 0 and 31 of every window are mid grey, so that the first code
  // word of a window completes late and its last slices leave in two beats
  // each. Noise of +-64 fills the other slices.
  function automatic logic [55:0] latency_quad(int window, int index);
    logic [55:0] quad;
    int          slice;
    int unsigned noise;
    slice = index / SLICE_QUADS;
    for (int p = 0; p < 4; p++) begin
      noise = mix32(32'((LATENCY_SEED + window) * 7919 + index * 4 + p) ^ 32'h9e3779b9);
      if (slice == 0 || slice == 31)
        quad[14 * p +: 14] = 14'd8192;
      else
        quad[14 * p +: 14] = 14'(8192 - LATENCY_AMPLITUDE +
                                 int'(noise % (2 * LATENCY_AMPLITUDE + 1)));
    end
    return quad;
  endfunction

  // --------------------------------------------------------------------
  // Size model and search
  // --------------------------------------------------------------------

  function automatic int code_bits(int level, inout int k);
    int index;
    int quotient;
    int length;
    index    = (level >= 0) ? 2 * level : -2 * level - 1;
    quotient = index >> k;
    length   = (quotient < 16) ? quotient + 1 + k : 32;
    k        = (k + bit_length(index)) >> 1;
    return length;
  endfunction

  function automatic int latency_level(int window, int lane, int position, int scale);
    return quantize(latency_coefficient[window][lane][position],
                    set_recip[LATENCY_SET][64 * lane + matrix_position(position % 64)], scale);
  endfunction

  // Code bits of one lane slice as the size estimators count them, and the
  // index of the code that completes the slice's first code word
  function automatic int slice_code_bits(int window, int lane, int slice, int scale,
                                         output int first_word);
    int k;
    int total;
    k          = 0;
    total      = 0;
    first_word = -1;
    for (int i = 0; i < 128; i++) begin
      total += code_bits(latency_level(window, lane, 128 * slice + i, scale), k);
      if (first_word < 0 && total >= 64)
        first_word = i;
    end
    return total;
  endfunction

  function automatic longint log2_fixed(longint size);
    int n;
    n = 0;
    while ((size >> (n + 1)) != 0)
      n++;
    if (n >= 8)
      return 256 * n + ((size >> (n - 8)) & 255);
    return 256 * n + ((size << (8 - n)) & 255);
  endfunction

  function automatic longint exp2_fixed(longint value);
    longint n;
    longint fraction;
    n        = value >> 8;
    fraction = value & 255;
    if (n >= 8)
      return (256 + fraction) << (n - 8);
    return (256 + fraction) >> (8 - n);
  endfunction

  // Slice models of one window from the trial sizes summed over the lanes,
  // taken at TRIAL_A and TRIAL_B in turn
  function automatic void window_model(int window, int trial_a, int trial_b);
    longint size_a;
    longint size_b;
    longint inverse;
    longint product;
    int     bits;
    int     first_word;
    inverse        = 65536 / (trial_b - trial_a);
    model_total_a  = WINDOW_OVERHEAD;
    model_total_b  = WINDOW_OVERHEAD;
    model_log_size = {};
    model_slope    = {};
    size_a         = 0;
    size_b         = 0;
    for (int n = 0; n < 2 * 4 * 32; n++) begin
      bits = slice_code_bits(window, (n / 2) % 4, n / 8, (n % 2 == 0) ? trial_a : trial_b,
                             first_word);
      if (n % 2 == 0)
        size_a += bits;
      else
        size_b += bits;
      if (n % 8 == 7) begin
        model_total_a += size_a;
        model_total_b += size_b;
        product = (log2_fixed(size_a) - log2_fixed(size_b)) * inverse;
        model_log_size.push_back(log2_fixed(size_a));
        model_slope.push_back((product < 0) ? 0 : product >> 8);
        size_a = 0;
        size_b = 0;
      end
    end
  endfunction

  function automatic longint modeled_size(int scale, int trial_a);
    longint total;
    longint level;
    total = WINDOW_OVERHEAD;
    foreach (model_log_size[j]) begin
      level = model_log_size[j] - ((model_slope[j] * longint'(scale - trial_a)) >>> 8);
      level = (level < 0) ? 0 : (level > 6143) ? 6143 : level;
      total += exp2_fixed(level);
    end
    return total;
  endfunction

  // Bracketing regula falsi search, returning the chosen scale. outside is
  // set when a scale limit was evaluated to form the bracket.
  function automatic int latency_search(longint target, int trial_a, int trial_b, int scale_min,
                                        int scale_max, output longint modeled, output int steps,
                                        output bit outside);
    int     low_scale;
    int     high_scale;
    int     scale;
    longint low_size;
    longint high_size;
    longint size;
    longint step;
    steps      = 0;
    outside    = 1'b0;
    low_scale  = trial_a;
    low_size   = model_total_a;
    high_scale = trial_b;
    high_size  = model_total_b;

    // bracket
    if (model_total_a <= target) begin
      modeled = model_total_a;
      if (trial_a == scale_min)
        return trial_a;
      outside = 1'b1;
      modeled = modeled_size(scale_min, trial_a);
      if (modeled <= target)
        return scale_min;
      low_scale  = scale_min;
      low_size   = modeled;
      high_scale = trial_a;
      high_size  = model_total_a;
    end else if (model_total_b > target) begin
      modeled = model_total_b;
      if (trial_b == scale_max)
        return trial_b;
      outside = 1'b1;
      modeled = modeled_size(scale_max, trial_a);
      if (modeled > target)
        return scale_max;
      low_scale  = trial_b;
      low_size   = model_total_b;
      high_scale = scale_max;
      high_size  = modeled;
    end

    // steps, none once no scale lies inside the bracket
    while (steps < LATENCY_STEPS && high_scale - low_scale > 1) begin
      step  = ((low_size - target) * (high_scale - low_scale)) / (low_size - high_size);
      scale = low_scale + int'(step);
      if (scale < low_scale + 1)
        scale = low_scale + 1;
      if (scale > high_scale - 1)
        scale = high_scale - 1;
      size = modeled_size(scale, trial_a);
      steps++;
      if (size <= target) begin
        high_scale = scale;
        high_size  = size;
      end else begin
        low_scale = scale;
        low_size  = size;
      end
    end
    modeled = high_size;
    return high_scale;
  endfunction

  // --------------------------------------------------------------------
  // Port monitor
  // --------------------------------------------------------------------

  // Sampled at the rising edge, so each time is the edge at which the
  // design takes the quad or the beat
  always @(posedge clk) begin
    logic [63:0] header;
    if (latency_active) begin
      if (pix_valid) begin
        if (latency_quads % WINDOW_QUADS == WINDOW_QUADS - 1 &&
            latency_quads / WINDOW_QUADS < LATENCY_WINDOWS)
          latency_last_quad[latency_quads / WINDOW_QUADS] = cycle;
        latency_quads++;
      end
      if (out_valid && out_ready) begin
        if (latency_slice_start) begin
          header               = out_data[127:64];
          latency_slice_window = int'(header[52:41]);
          latency_window_last  = (header[55:54] == 2'd3 && header[40:36] == 5'd31);
          if (header[55:54] == 2'd0 && header[40:36] == 5'd0 &&
              latency_slice_window < LATENCY_WINDOWS) begin
            latency_first_beat[latency_slice_window] = cycle;
            latency_scale[latency_slice_window]      = int'(header[35:28]);
          end
        end
        if (latency_slice_window >= 0 && latency_slice_window < LATENCY_WINDOWS) begin
          latency_beats[latency_slice_window]++;
          if (out_last && latency_window_last)
            latency_window_end[latency_slice_window] = cycle;
        end
        latency_slice_start = out_last;
      end
    end
  end

  // --------------------------------------------------------------------
  // Step
  // --------------------------------------------------------------------

  // Every window's target lies below its size at TRIAL_B and above its
  // modeled size at SCALE_MAX, so the search evaluates SCALE_MAX and then
  // makes five steps. The windows come at full rate, LATENCY_GAP idle
  // cycles apart, so that the read of a window can never start in the slot
  // in which the read of the window before it ends. A read that waited for
  // the previous one would then show at the ports.
  task automatic search_latency();
    int     limit;
    int     frame;
    int     windows;
    int     trial_a;
    int     trial_b;
    int     scale_min;
    int     scale_max;
    int     scale;
    int     steps;
    int     window;
    int     lane;
    int     code;
    int     previous_code;
    int     latency;
    int     worst;
    bit     outside;
    longint budget;
    longint coded_before;
    longint modeled;
    longint modeled_last;
    longint spent;
    longint target;
    longint read_spacing;
    logic [55:0] quad;
    int     samples [64];
    int     coefficients [64];

    if (!$value$plusargs("search_limit=%d", limit))
      limit = LATENCY_LIMIT;
    trial_a   = int'(RESET_TRIAL_SCALE[7:0]);
    trial_b   = int'(RESET_TRIAL_SCALE[15:8]);
    scale_min = int'(RESET_SCALE_LIMITS[7:0]);
    scale_max = int'(RESET_SCALE_LIMITS[15:8]);

    // stimulus coefficients, lane by lane
    for (int n = 0; n < LATENCY_WINDOWS * 4 * WINDOW_QUADS; n++) begin
      window          = n / (4 * WINDOW_QUADS);
      lane            = (n / WINDOW_QUADS) % 4;
      quad            = latency_quad(window, n % WINDOW_QUADS);
      samples[n % 64] = int'(quad[14 * lane +: 14]);
      if (n % 64 == 63) begin
        dct_block(samples, coefficients);
        for (int i = 0; i < 64; i++)
          latency_coefficient[window][lane][n % WINDOW_QUADS - 63 + i] = coefficients[i];
      end
    end

    // fresh reset, so the first frame splits its budget evenly
    reset_both_hold_core();
    output_clear_all();
    case_compare = 1'b0;
    ready_mode   = READY_HIGH;
    set_default(LATENCY_SET);
    configure(LATENCY_WINDOWS, 1024, RESET_TRIAL_SCALE, RESET_SCALE_LIMITS, LATENCY_BUDGET, 1'b1,
              LATENCY_SET);
    frame           = frames_seen;
    next_candidate  = frames_seen;
    expected_frames = {frame};
    set_schedule(frame, LATENCY_SET);
    foreach (latency_last_quad[w]) begin
      latency_last_quad[w]  = -1;
      latency_first_beat[w] = -1;
      latency_window_end[w] = -1;
      latency_scale[w]      = -1;
      latency_beats[w]      = 0;
    end
    latency_quads        = 0;
    latency_slice_start  = 1'b1;
    latency_slice_window = -1;
    latency_active       = 1'b1;
    set_core_reset(1'b1);

    // one frame of back-to-back windows
    push_idle(5120);
    for (int w = 0; w < LATENCY_WINDOWS; w++) begin
      for (int i = 0; i < WINDOW_QUADS; i++)
        stream.push_back({2'b10, (w == 0 && i == 0), 5'd0, latency_quad(w, i)});
      if (w < LATENCY_WINDOWS - 1)
        push_idle(LATENCY_GAP);
    end
    push_idle(6000);
    wait_stream_done();
    wait_output_quiet(2000);
    latency_active = 1'b0;
    check_expected_frames("search latency");

    windows = 0;
    while (windows < LATENCY_WINDOWS && latency_last_quad[windows] >= 0 &&
           latency_first_beat[windows] >= 0)
      windows++;
    if (windows < LATENCY_WINDOWS)
      fail($sformatf("search latency: window %0d not seen (last quad at %0d, first beat at %0d)",
                     windows, latency_last_quad[windows], latency_first_beat[windows]));

    // each window against the model of its target and search
    budget        = (LATENCY_BUDGET < 196608 * LATENCY_WINDOWS) ? LATENCY_BUDGET :
                    196608 * LATENCY_WINDOWS;
    coded_before  = 0;
    modeled_last  = 0;
    previous_code = 0;
    worst         = -1;
    for (int w = 0; w < windows; w++) begin
      spent  = coded_before + modeled_last;
      target = (budget > spent) ? (budget - spent) / (LATENCY_WINDOWS - w) : 0;
      if (target > 262144)
        target = 262144;
      window_model(w, trial_a, trial_b);
      scale = latency_search(target, trial_a, trial_b, scale_min, scale_max, modeled, steps,
                             outside);
      if (!outside)
        fail($sformatf("search latency: window %0d, target %0d, WA %0d, WB %0d: the model evaluates no scale limit",
                       w, target, model_total_a, model_total_b));
      if (steps != LATENCY_STEPS)
        fail($sformatf("search latency: window %0d, target %0d, WA %0d, WB %0d: the model makes %0d steps, not %0d",
                       w, target, model_total_a, model_total_b, steps, LATENCY_STEPS));
      if (latency_scale[w] != scale)
        fail($sformatf("search latency: window %0d coded at scale %0d, the model chooses %0d", w,
                       latency_scale[w], scale));

      // the buffer read and the merger were free for the window's first beat
      void'(slice_code_bits(w, 0, 0, latency_scale[w], code));
      if (w > 0) begin
        read_spacing = (latency_first_beat[w] - code) - (latency_first_beat[w - 1] - previous_code);
        if (latency_window_end[w - 1] < 0 ||
            latency_first_beat[w] - latency_window_end[w - 1] <= LATENCY_QUIET)
          fail($sformatf("search latency: window %0d first beat at cycle %0d, output of window %0d ended at %0d",
                         w, latency_first_beat[w], w - 1, latency_window_end[w - 1]));
        if (read_spacing <= WINDOW_READ_CYCLES)
          fail($sformatf("search latency: window %0d starts %0d cycles after window %0d, within the %0d cycles of a read, so its read can have waited",
                         w, read_spacing, w - 1, WINDOW_READ_CYCLES));
      end

      latency = int'(latency_first_beat[w] - latency_last_quad[w]) - QUAD_TO_TRIAL -
                SCALE_TO_BEAT - code;
      note($sformatf("search latency: window %0d target %0d, WA %0d, WB %0d, scale %0d after %0d steps, %0d bits, %0d cycles",
                     w, target, model_total_a, model_total_b, scale, steps,
                     128 * latency_beats[w], latency));
      if (latency > worst)
        worst = latency;
      if (latency > limit)
        fail($sformatf("search latency: window %0d took %0d cycles, limit %0d", w, latency, limit));

      if (w >= 1)
        coded_before += 128 * latency_beats[w - 1];
      modeled_last  = modeled;
      previous_code = code;
    end

    // no figure unless every window was measured
    if (windows == LATENCY_WINDOWS)
      $display("FIGURE search_latency_cycles %0d", worst);
  endtask

  // Setting writes refused while COMMIT is pending
  task automatic commit_refusal();
    note("commit: setting writes while COMMIT is pending");
    pix_random      = 1'b1;
    pix_random_gaps = 1'b0;
    script_write(REG_FRAME_GAP, 32'd1024);
    script_write(REG_FRAME_BUDGET, 32'h0012_3456);
    script_write(REG_CTRL, 32'h0000_0002);
    script_check(REG_CTRL, 32'h0000_0002, "CTRL.COMMIT after the request", 32'h0000_0002);
    script_write(REG_FRAME_BUDGET, 32'h0065_4321, RESP_SLVERR);
    script_check(REG_FRAME_BUDGET, 32'h0012_3456, "FRAME_BUDGET after a refused write");
    script_write(REG_FRAME_WINDOWS, 32'd7, RESP_SLVERR);
    script_check(REG_FRAME_WINDOWS, RESET_FRAME_WINDOWS, "FRAME_WINDOWS after a refused write");
    script_write(REG_FRAME_GAP, 32'd4000, RESP_SLVERR);
    script_check(REG_FRAME_GAP, 32'd1024, "FRAME_GAP after a refused write");
    script_write(REG_TRIAL_SCALE, 32'h0000_2810, RESP_SLVERR);
    script_check(REG_TRIAL_SCALE, RESET_TRIAL_SCALE, "TRIAL_SCALE after a refused write");
    script_write(REG_SCALE_LIMITS, 32'h0000_9001, RESP_SLVERR);
    script_check(REG_SCALE_LIMITS, RESET_SCALE_LIMITS, "SCALE_LIMITS after a refused write");
    for (int l = 0; l < 4; l++) begin
      script_write(REG_MATRIX + 12'(256 * l + 4 * (13 * l + 5)), 32'd99, RESP_SLVERR);
      script_check(REG_MATRIX + 12'(256 * l + 4 * (13 * l + 5)), 32'd16,
                   $sformatf("MATRIX lane %0d after a refused write", l));
    end
    script_write(REG_CTRL, 32'h0000_0000);
    script_check(REG_CTRL, 32'h0000_0002, "CTRL.COMMIT after writing 0", 32'h0000_0002);
    run_script();

    // the pending request completes at the next frame boundary
    pix_random = 1'b0;
    wait_cycles(1024 + 2200);
    script_check(REG_CTRL, 32'h0000_0000, "CTRL.COMMIT after a frame boundary", 32'h0000_0002);
    script_write(REG_FRAME_BUDGET, 32'h0065_4321);
    script_check(REG_FRAME_BUDGET, 32'h0065_4321, "FRAME_BUDGET after COMMIT cleared");
    run_script();
  endtask

  task automatic run_config();
    bit loaded;
    load_case("config", loaded);
    reset_both_hold_core();
    set_core_reset(1'b1);
    wait_cycles(200);
    commit_refusal();
    if (!loaded)
      return;
    reset_both_hold_core();
    play_case("config", READY_SPARSE);
  endtask

  // ====================================================================
  // Read-and-clear races
  // ====================================================================
  //
  // A pair is a write and a read of one address accepted at one fabric
  // edge. Pairs follow each other every three fabric cycles, the fastest
  // that the slave allows, so every event falls before, at or after the
  // read's sample and the clear of some pair.

  localparam int RACE_PERIOD      = 6;
  localparam int RACE_STRETCH     = 64;
  localparam int RACE_POLL        = 17;
  localparam int RACE_WINDOWS     = 3;
  localparam int RACE_CUT_QUADS   = 256;
  localparam int RACE_LATE_QUADS  = 36;

  bit          race_running;
  bit          race_polling;
  bit          race_on_status;
  bit          race_train_busy;
  longint      race_first_edge;
  logic [31:0] race_frames;
  int          race_lane [$];
  logic [3:0]  race_strobe [$];
  logic [31:0] race_value [$];

  // The same noise in all four planes, so the lanes lose slices in step
  function automatic logic [55:0] race_quad(int seed, int index);
    return {4{14'(mix32(32'(seed * 7919 + index) ^ 32'h2545f491))}};
  endfunction

  function automatic logic [15:0] race_cleared(logic [15:0] value, logic [3:0] strobe);
    return value & ~{{8{strobe[1]}}, {8{strobe[0]}}};
  endfunction

  // Called at a drive point with both channels owned; returns at the drive
  // point at which the next pair can be presented
  task automatic race_pair(input logic [11:0] address, input logic [31:0] data,
                           input logic [3:0] strobe, input bit with_write,
                           output logic [31:0] value, output longint accepted);
    bit     address_open;
    bit     data_open;
    bit     read_open;
    bit     response_open;
    bit     read_data_open;
    bit     address_taken;
    bit     data_taken;
    bit     read_taken;
    longint address_edge;
    longint data_edge;
    int     waited;

    s_axil_awaddr  = address;
    s_axil_wdata   = data;
    s_axil_wstrb   = strobe;
    s_axil_araddr  = address;
    s_axil_awvalid = with_write;
    s_axil_wvalid  = with_write;
    s_axil_arvalid = 1'b1;
    s_axil_bready  = 1'b1;
    s_axil_rready  = 1'b1;
    address_open   = with_write;
    data_open      = with_write;
    read_open      = 1'b1;
    response_open  = with_write;
    read_data_open = 1'b1;
    address_edge   = -1;
    data_edge      = -1;
    accepted       = -1;
    value          = 'x;
    waited         = 0;
    while (response_open || read_data_open) begin
      @(axi_sample_event);
      address_taken = address_open && s_axil_awready;
      data_taken    = data_open && s_axil_wready;
      read_taken    = read_open && s_axil_arready;
      if (!read_open && read_data_open && s_axil_rvalid) begin
        value          = s_axil_rdata;
        read_data_open = 1'b0;
        if (s_axil_rresp != RESP_OKAY)
          fail($sformatf("race read of %h: response %b", address, s_axil_rresp));
      end
      if (!address_open && !data_open && response_open && s_axil_bvalid) begin
        response_open = 1'b0;
        if (s_axil_bresp != RESP_OKAY)
          fail($sformatf("race write to %h (strobe %b): response %b", address, strobe,
                         s_axil_bresp));
      end
      @(axi_drive_event);
      if (address_taken) begin
        s_axil_awvalid = 1'b0;
        address_open   = 1'b0;
        address_edge   = cycle;
      end
      if (data_taken) begin
        s_axil_wvalid = 1'b0;
        data_open     = 1'b0;
        data_edge     = cycle;
      end
      if (read_taken) begin
        s_axil_arvalid = 1'b0;
        read_open      = 1'b0;
        accepted       = cycle;
      end
      waited++;
      if (waited > AXI_TIMEOUT) begin
        fail($sformatf("race pair at %h not completed in %0d cycles", address, waited));
        s_axil_awvalid = 1'b0;
        s_axil_wvalid  = 1'b0;
        s_axil_arvalid = 1'b0;
        return;
      end
    end
    if (with_write && (address_edge != accepted || data_edge != accepted))
      fail($sformatf("race pair at %h: write accepted at edges %0d and %0d, read at edge %0d",
                     address, address_edge, data_edge, accepted));
  endtask

  // Pairs until race_running is cleared, on STATUS with all three sticky
  // bits cleared or on OVF_COUNTn. Counter pairs come in stretches of
  // RACE_STRETCH on one lane with one setting of the two low strobes and
  // random upper ones. A stretch lasts 384 cycles, three slices, and
  // whole slices are lost 128 cycles apart, so each stretch meets an event
  // at each even offset from its pairs. While race_polling is set, one
  // slot in RACE_POLL reads FRAME_COUNT alone; the odd period keeps the
  // polls from always taking the same place in a stretch.
  task automatic race_train();
    logic [1:0]  low_order [4];
    logic [31:0] value;
    longint      accepted;
    int          lane;
    logic [3:0]  strobe;
    int          slot;

    while (write_busy || read_busy || write_queue.size() != 0 || read_queue.size() != 0)
      @(axi_drive_event);
    write_busy = 1'b1;
    read_busy  = 1'b1;
    slot       = 0;
    low_order  = '{2'b01, 2'b00, 2'b11, 2'b10};
    while (race_running) begin
      if (race_polling && slot % RACE_POLL == RACE_POLL - 1) begin
        race_pair(REG_FRAME_COUNT, 32'd0, 4'h0, 1'b0, value, accepted);
        race_frames = value;
      end else begin
        lane      = race_on_status ? -1 : (slot / RACE_STRETCH) % 4;
        strobe    = race_on_status ? 4'h1 :
                    {2'($urandom_range(0, 3)), low_order[(slot / (4 * RACE_STRETCH)) % 4]};
        if (race_on_status)
          race_pair(REG_STATUS, 32'h0000_0007, strobe, 1'b1, value, accepted);
        else
          race_pair(REG_OVF_COUNT + 12'(4 * lane), $urandom, strobe, 1'b1, value, accepted);
        race_lane.push_back(lane);
        race_strobe.push_back(strobe);
        race_value.push_back(value);
      end
      if (race_first_edge < 0)
        race_first_edge = accepted;
      else if ((accepted - race_first_edge) % RACE_PERIOD != 0)
        fail($sformatf("race pair accepted at edge %0d, off the %0d-cycle grid from edge %0d",
                       accepted, RACE_PERIOD, race_first_edge));
      slot++;
    end
    s_axil_bready   = 1'b0;
    s_axil_rready   = 1'b0;
    write_busy      = 1'b0;
    read_busy       = 1'b0;
    race_train_busy = 1'b0;
  endtask

  task automatic race_start(bit on_status, bit polling);
    race_lane.delete();
    race_strobe.delete();
    race_value.delete();
    race_on_status  = on_status;
    race_polling    = polling;
    race_first_edge = -1;
    race_running    = 1'b1;
    race_train_busy = 1'b1;
    fork
      race_train();
    join_none
    while (race_first_edge < 0)
      @(posedge clk);
  endtask

  // Runs on until FRAME_COUNT has passed the given count, then stops
  task automatic race_stop_after_frame(logic [31:0] frames_before);
    race_frames  = frames_before;
    race_polling = 1'b1;
    while (race_frames == frames_before)
      @(posedge clk);
    wait_cycles(10 * RACE_PERIOD);
    race_running = 1'b0;
    while (race_train_busy)
      @(posedge clk);
  endtask

  // Core reset alone, released in the given core cycle of a fabric cycle.
  // Whole slices are lost on the lanes' free-running 4-cycle schedule,
  // whose phase against axi_clk only the release sets.
  task automatic race_reset(int session);
    note($sformatf("race session %0d: core reset released in core cycle %0d of a fabric cycle",
                   session, session));
    set_core_reset(1'b0);
    wait_cycles(CORE_RESET_MIN + 10);
    reg_write(REG_FRAME_BUDGET, 32'd0);
    reg_write(REG_TRIAL_SCALE, 32'h0000_0100);
    reg_write(REG_SCALE_LIMITS, 32'h0000_0100);
    reg_write(REG_CTRL, 32'h1);
    set_scale_min[0] = 0;
    set_scale_max[0] = 1;
    output_clear_all();
    overflow_frames = {0, 1};
    expected_frames = {};
    ready_mode      = READY_HIGH;
    set_core_reset(1'b1, session);
    wait_cycles(4);
    check_core_status_cleared($sformatf("race session %0d after the core reset", session));
  endtask

  // Two windows of noise, the same in all four lanes, with out_ready low
  // from here to the end of the session. Nothing is coded before window 0
  // is in, and pairs on OVF_COUNTn run from then until the lanes have
  // coded the frame.
  task automatic race_counters();
    logic [31:0] frames_before;
    int          frame;

    reg_read(REG_FRAME_COUNT, frames_before);
    frame = frames_seen;
    expected_frames.push_back(frame);
    push_idle(2500);
    for (int i = 0; i < 2 * WINDOW_QUADS; i++)
      stream.push_back({2'b10, i % WINDOW_QUADS == 0, 5'd0, race_quad(41, i)});
    ready_mode = READY_LOW;
    while (!(track_frame == frame && frame_quads[frame].size() >= WINDOW_QUADS))
      @(posedge clk);
    race_start(1'b0, 1'b0);
    while (!(track_state == 1 && track_frame == frame))
      @(posedge clk);
    race_stop_after_frame(frames_before);
  endtask

  // Each pair removes the strobed bytes of its read value and nothing else.
  // No counter is cleared after the pairs, so what they removed and what
  // is left must add up to every slice lost in the session.
  task automatic race_counters_check(int session, const ref int lanes [$],
                                     const ref logic [3:0] strobes [$],
                                     const ref logic [31:0] values [$]);
    logic [31:0] final_count [4];
    logic [15:0] kept [4];
    bit          kept_valid [4];
    int          removed [4];
    int          pairs [4];
    int          low_strobes [4];
    int          upper_strobes [4];
    int          lost;
    int          lane;
    logic [15:0] value;

    for (int l = 0; l < 4; l++) begin
      reg_read(REG_OVF_COUNT + 12'(4 * l), final_count[l]);
      kept_valid[l]    = 1'b0;
      removed[l]       = 0;
      pairs[l]         = 0;
      low_strobes[l]   = 0;
      upper_strobes[l] = 0;
    end
    foreach (values[i]) begin
      lane  = lanes[i];
      value = values[i][15:0];
      if (values[i][31:16] != 16'd0)
        fail($sformatf("race session %0d: OVF_COUNT%0d read %h, bits 31:16 set", session, lane,
                       values[i]));
      if (kept_valid[lane] && value < kept[lane])
        fail($sformatf("race session %0d: OVF_COUNT%0d read %0d after a pair that kept %0d",
                       session, lane, value, kept[lane]));
      removed[lane]      += int'(value) - int'(race_cleared(value, strobes[i]));
      kept[lane]          = race_cleared(value, strobes[i]);
      kept_valid[lane]    = 1'b1;
      low_strobes[lane]   |= 1 << strobes[i][1:0];
      upper_strobes[lane] |= 1 << strobes[i][3:2];
      pairs[lane]++;
    end
    for (int l = 0; l < 4; l++) begin
      lost = lane_drops[l] + lane_truncated[l];
      note($sformatf("race session %0d: OVF_COUNT%0d, %0d pairs, %0d cleared by them, %0d left, %0d slices lost",
                     session, l, pairs[l], removed[l], final_count[l], lost));
      if (removed[l] < 16)
        fail($sformatf("race session %0d: OVF_COUNT%0d pairs cleared only %0d events", session, l,
                       removed[l]));
      if (low_strobes[l] != 4'hF || upper_strobes[l] != 4'hF)
        fail($sformatf("race session %0d: OVF_COUNT%0d pairs missed a strobe combination", session,
                       l));
      if (removed[l] + int'(final_count[l]) != lost)
        fail($sformatf("race session %0d: OVF_COUNT%0d accounts for %0d events (%0d cleared by pairs, %0d left), the output shows %0d slices lost",
                       session, l, removed[l] + int'(final_count[l]), removed[l],
                       final_count[l], lost));
    end
  endtask

  // Three windows and a cut fourth, each coded at SCALE_MAX above its zero
  // target, then quads during the end-of-frame work. The FIFOs are still
  // full from the window before and out_ready stays low, so every slice of
  // every lane is lost whole, in the same cycle in all four lanes. Pairs on
  // STATUS run from before the first quad to the end.
  task automatic race_status(int session, output logic [31:0] final_status);
    logic [31:0] frames_before;
    int          frame;
    longint      boundary;
    longint      target;

    // No slice of this frame is kept, so its output frame is bound by order
    reg_read(REG_FRAME_COUNT, frames_before);
    reg_write(REG_CTRL, 32'h0);
    frame           = frames_seen;
    output_bound[1] = frame;

    // The first pair clears what the previous frame left. The first quad is
    // placed half a grid further in the second session, and each window ends
    // one cycle off the grid of the one before, so over both sessions the
    // windows end at every offset from the pairs.
    race_start(1'b1, 1'b0);
    wait_cycles(20);
    do
      @(posedge clk);
    while ((cycle + 1 - race_first_edge) % RACE_PERIOD != 3 * session);
    for (int w = 0; w <= RACE_WINDOWS; w++) begin
      for (int i = 0; i < ((w < RACE_WINDOWS) ? WINDOW_QUADS : RACE_CUT_QUADS); i++)
        stream.push_back({2'b10, i == 0, 5'd0, race_quad(42, i)});
      if (w < RACE_WINDOWS)
        push_idle(1);
    end

    // quads in the end-of-frame work, one at each offset from the pair grid in turn
    while (!(track_state == 1 && track_frame == frame))
      @(posedge clk);
    boundary = cycle;
    for (int j = 0; j < RACE_LATE_QUADS; j++) begin
      target = boundary + 200 + 150 * j;
      while ((target - race_first_edge) % RACE_PERIOD != j % RACE_PERIOD)
        target++;
      while (cycle < target - 1)
        @(posedge clk);
      stream.push_back({2'b10, 1'b0, 5'd0, GREY_QUAD});
    end
    race_stop_after_frame(frames_before);
    reg_read(REG_STATUS, final_status);
  endtask

  // Every event reported exactly once, by a pair's read or by the last read
  task automatic race_status_check(int session, logic [31:0] final_status,
                                   const ref logic [31:0] values [$]);
    int    events [3];
    int    reports [3];
    string names [3];

    names = '{"FRAME_ERR", "OVERFLOW", "NOFIT"};
    if (!output_bits.exists(1) || output_bits[1] != 0)
      fail($sformatf("race session %0d: a slice of the STATUS frame was kept, so its overflow events are not known",
                     session));
    events[STATUS_FRAME_ERR] = 1 + RACE_LATE_QUADS;
    events[STATUS_OVERFLOW]  = 32 * (RACE_WINDOWS + 1);
    events[STATUS_NOFIT]     = RACE_WINDOWS + 1;
    for (int b = 0; b < 3; b++) begin
      reports[b] = int'(final_status[b]);
      for (int i = 1; i < values.size(); i++)
        reports[b] += int'(values[i][b]);
      note($sformatf("race session %0d: STATUS.%s, %0d pairs, %0d events, %0d reported",
                     session, names[b], values.size() - 1, events[b], reports[b]));
      if (reports[b] != events[b])
        fail($sformatf("race session %0d: STATUS.%s reported %0d times by %0d pairs and the last read, for %0d events",
                       session, names[b], reports[b], values.size() - 1, events[b]));
    end
  endtask

  task automatic overflow_races();
    int          counter_lanes [$];
    logic [3:0]  counter_strobes [$];
    logic [31:0] counter_values [$];
    logic [31:0] status_values [$];
    logic [31:0] final_status;

    for (int session = 0; session < 2; session++) begin
      race_reset(session);
      race_counters();
      counter_lanes   = race_lane;
      counter_strobes = race_strobe;
      counter_values  = race_value;
      race_status(session, final_status);
      status_values = race_value;
      ready_mode      = READY_HIGH;
      last_beat_cycle = cycle;
      wait_output_quiet(500);
      race_counters_check(session, counter_lanes, counter_strobes, counter_values);
      race_status_check(session, final_status, status_values);
      check_expected_frames($sformatf("race session %0d", session));
    end
  endtask

  // Coded-slice FIFOs filled past capacity, then recovery and a recording end
  task automatic run_overflow();
    logic [31:0] count;
    int          lost [4];

    cycle_limit = 200_000;
    set_default(0);
    set_schedule(0, 0);
    reset_both_hold_core();
    configure(2, 1024, 32'h0000_1000, 32'h0000_A000, RESET_FRAME_BUDGET, 1'b1, 0);
    set_core_reset(1'b1);
    ready_mode      = READY_HIGH;
    levels_enabled  = 1'b1;
    overflow_frames = {0, 1};
    expected_frames = {0, 1};

    // lanes 0 and 3 code noise at scale 0, about 16 beats a slice; lanes 1 and 2 mid grey
    push_idle(6000);
    push_frame(1, 2, PATTERN_NOISE_OUTER);
    push_idle(13312);
    push_marker(1);
    push_frame(2, 2, PATTERN_NOISE_OUTER);
    push_idle(20000);

    // frame 0: 1,300 cycles without ready while window 0 is coded
    while (!(track_state == 2 && track_frame == 0 && frame_quads[0].size() >= 5000))
      @(posedge clk);
    ready_mode = READY_LOW;
    wait_cycles(1300);
    ready_mode = READY_HIGH;

    // frame 0: 6,000 cycles without ready while window 1 is coded
    while (!(track_state == 1 && track_frame == 0))
      @(posedge clk);
    ready_mode = READY_LOW;
    wait_cycles(6000);
    ready_mode = READY_HIGH;
    wait_marker(1);
    check_status_bit(STATUS_OVERFLOW, 1'b1, "OVERFLOW after frame 0");
    for (int l = 0; l < 4; l++) begin
      lost[l] = lane_drops[l] + lane_truncated[l];
      reg_check(REG_OVF_COUNT + 12'(4 * l), 32'(lost[l]), $sformatf("OVF_COUNT%0d after frame 0", l),
                32'h0000_FFFF);
    end
    reg_write(REG_STATUS, 32'd1 << STATUS_OVERFLOW);
    check_status_bit(STATUS_OVERFLOW, 1'b0, "OVERFLOW after clearing");
    for (int l = 0; l < 4; l += 3)
      if (lane_drops[l] == 0)
        fail($sformatf("overflow: lane %0d lost no slice whole in frame 0", l));

    // frame 1: window 0 with ready high, then ready low from the end of its
    // output until long after the last slice
    while (!(output_windows_done.exists(1) && output_windows_done[1] >= 1))
      @(posedge clk);
    ready_mode = READY_LOW;
    check_status_bit(STATUS_OVERFLOW, 1'b0, "OVERFLOW after window 0 of frame 1");
    while (!(track_state == 1 && track_idle > 12000))
      @(posedge clk);
    ready_mode = READY_HIGH;
    wait_output_quiet(2000);
    check_expected_frames("overflow");
    if (first_loss.exists(1) && first_loss[1] < 32)
      fail($sformatf("overflow: frame 1 lost window 0 slice %0d after recovery", first_loss[1]));
    for (int l = 0; l < 4; l += 3)
      if (!first_loss.exists(1) || lane_drops[l] == lost[l])
        fail($sformatf("overflow: lane %0d lost no slice whole at the end of the recording", l));
    check_status_bit(STATUS_OVERFLOW, 1'b1, "OVERFLOW after the recording end");
    for (int l = 0; l < 4; l++) begin
      reg_read(REG_OVF_COUNT + 12'(4 * l), count);
      if (count[15:0] != 16'(lane_drops[l] + lane_truncated[l]))
        fail($sformatf("OVF_COUNT%0d = %0d, output shows %0d slices lost whole and %0d truncated",
                       l, count[15:0], lane_drops[l], lane_truncated[l]));
      note($sformatf("lane %0d: %0d slices lost whole, %0d truncated, OVF_COUNT %0d",
                     l, lane_drops[l], lane_truncated[l], count[15:0]));
    end
    reg_write(REG_OVF_COUNT, 32'd0);
    reg_check(REG_OVF_COUNT, 32'd0, "OVF_COUNT0 after a write");

    overflow_races();
  endtask

  // Setting writes and COMMIT between a core reset's copy and the first
  // boundary after the reset. Quads every 400 cycles keep the idle run
  // short until then. Trial 0 writes a matrix entry and FRAME_BUDGET long
  // after the copy has ended, which must not reach the frame after the
  // boundary. Trial 1 rewrites a matrix entry with its own value and
  // trial 2 commits the settings held, 1,200 and 800 cycles before the
  // boundary, which must still start coding there. The boundary may hold
  // the next frame for its own work, so the blanking lasts FRAME_GAP +
  // 12,288 cycles and CODING is read at its end.
  task automatic reset_core_late_settings();
    logic [31:0] ctrl;
    int          blanking;
    int          checked_frame;

    // Trial 0 copies a budget that a mid-grey window meets at TRIAL_A,
    // which SCALE_MIN equals, so its grey window must be coded at 0x20.
    set_copy(1, 2);
    set_scale_min[2] = 'h20;
    set_scale_max[2] = 'h30;
    reg_write(REG_FRAME_BUDGET, RESET_FRAME_BUDGET);
    reg_write(REG_SCALE_LIMITS, 32'h0000_3020);

    blanking = gap_threshold() + 12288;
    for (int trial = 0; trial < 3; trial++) begin
      note($sformatf("late settings trial %0d: core reset of %0d cycles", trial, 16 + 10 * trial));
      set_core_reset(1'b0);
      wait_cycles(16 + 10 * trial);
      if (trial == 1) begin
        reg_write(REG_MATRIX, 32'd64);
        reg_write(REG_SCALE_LIMITS, 32'h0000_3000);
      end
      set_core_reset(1'b1);

      for (int i = 0; i < ((trial == 0) ? 11 : 6); i++) begin
        if (trial == 1 && i == 5) begin
          push_idle(224);
          push_write(REG_MATRIX + 12'(256 * 2 + 4 * 9), 32'd40);
          push_idle(175);
        end else
          push_idle(399);
        stream.push_back({2'b10, 1'b0, 5'd0, GREY_QUAD});
        if (trial == 0 && i == 7) begin
          push_write(REG_MATRIX, 32'd200);
          push_write(REG_FRAME_BUDGET, 32'd1000);
          push_write(REG_SCALE_LIMITS, 32'h0000_3010);
        end
      end
      if (trial == 2) begin
        push_idle(225);
        push_write(REG_CTRL, 32'h3);
        push_idle(blanking - 225);
      end else
        push_idle(blanking);
      if (trial != 1) begin
        checked_frame = frames_seen;
        expected_frames.push_back(checked_frame);
        set_schedule(checked_frame, (trial == 0) ? 2 : 1);
        for (int i = 0; i < WINDOW_QUADS; i++)
          stream.push_back({2'b10, i == 0, 5'd0, stimulus_quad(14 + trial, i, PATTERN_SCENE)});
        if (trial == 0)
          for (int i = 0; i < WINDOW_QUADS; i++)
            stream.push_back({2'b10, i == 0, 5'd0, GREY_QUAD});
        push_idle(1100);
      end

      // coding has started by the end of the blanking
      while (!(track_state == 1 && track_passed))
        @(posedge clk);
      wait_cycles(blanking - gap_threshold() - 100);
      check_status_bit(STATUS_CODING, 1'b1,
                       $sformatf("CODING at the end of the first blanking of late settings trial %0d",
                                 trial));
      if (trial == 1)
        continue;
      wait_output_quiet(1500);
      if (trial == 0)
        check_window_scale(checked_frame, 1, 'h20, "late settings trial 0");
      if (trial == 2) begin
        reg_read(REG_CTRL, ctrl);
        if (ctrl[1] !== 1'b0)
          fail($sformatf("late settings trial 2: COMMIT still pending two boundaries after it (CTRL %h)",
                         ctrl));
      end
    end
    check_expected_frames("reset_core late settings");
  endtask

  // ====================================================================
  // Output drain
  // ====================================================================

  localparam int WINDOW_CAP_BITS     = 262144;
  localparam int CAPPED_GREY_WINDOWS = 9;
  localparam int CAPPED_WINDOWS      = 20;
  localparam int CAPPED_SET          = 60;
  localparam int ISOLATED_BOUND_BITS = 311296;
  localparam int ISOLATED_TOP_BEATS  = 2600;
  localparam int ISOLATED_GAP        = 6144;
  localparam int ISOLATED_PROBES     = 8;
  localparam int ISOLATED_SET        = 61;
  localparam int FIXED_WINDOWS       = 24;
  localparam int FIXED_SET           = 62;

  // Beats taken on out_ while drain_watch is set, sampled at the edge
  // that transfers them
  bit          drain_watch;
  bit          drain_slice_start;
  logic [63:0] drain_header;
  longint      drain_cycle [$];
  logic [19:0] drain_slice [$];
  bit          drain_last [$];
  int          drain_window_beats [int];

  always @(posedge clk) begin
    if (drain_watch && rst_n && out_valid && out_ready) begin
      if (drain_slice_start)
        drain_header = out_data[127:64];
      drain_cycle.push_back(cycle);
      drain_slice.push_back({drain_header[53], drain_header[52:36], drain_header[55:54]});
      drain_last.push_back(out_last);
      if (!drain_window_beats.exists(int'(drain_header[52:41])))
        drain_window_beats[int'(drain_header[52:41])] = 0;
      drain_window_beats[int'(drain_header[52:41])]++;
      drain_slice_start = out_last;
    end
  end

  function automatic void drain_start();
    drain_cycle.delete();
    drain_slice.delete();
    drain_last.delete();
    drain_window_beats.delete();
    drain_slice_start = 1'b1;
    drain_watch       = 1'b1;
  endfunction

  // The lanes code in step, one slice every 128 cycles, so slice j of
  // window w is complete in every FIFO by E(w) + 128 j + 2, with E(w) the
  // least of (cycle of a whole slice's last beat - 128 x its slice number)
  // over the window. E(w) comes from the slice that left soonest, and the
  // same slice of another lane can end a cycle later, when its padding word
  // is deferred, and wait a cycle behind a beat write, hence the 2. A beat
  // of a slice complete by two cycles after the previous transfer was owed,
  // and any cycle it came later is a stall.
  function automatic void drain_gaps(string what, int windows, output int stalls,
                                     output longint owed_beats);
    longint ready [int];
    longint value;
    longint extra;
    longint owed_cycles;
    longint gap;
    int     histogram [4];
    int     window;
    int     slice;
    int     longest;
    string  first;

    foreach (drain_cycle[i]) begin
      window = int'(drain_slice[i][18:7]);
      slice  = int'(drain_slice[i][6:2]);
      if (drain_last[i] && !drain_slice[i][19] && window < windows) begin
        value = drain_cycle[i] - 128 * slice;
        if (!ready.exists(window) || value < ready[window])
          ready[window] = value;
      end
    end

    stalls      = 0;
    extra       = 0;
    owed_beats  = 0;
    owed_cycles = 0;
    longest     = 0;
    first       = "";
    histogram   = '{0, 0, 0, 0};
    for (int i = 1; i < drain_cycle.size(); i++) begin
      window = int'(drain_slice[i][18:7]);
      slice  = int'(drain_slice[i][6:2]);
      if (drain_slice[i][19] || window >= windows || !ready.exists(window) ||
          ready[window] + 128 * slice + 2 > drain_cycle[i - 1] + 2)
        continue;
      gap = drain_cycle[i] - drain_cycle[i - 1];
      owed_beats++;
      owed_cycles += gap;
      histogram[(gap > 5) ? 3 : int'(gap) - 2]++;
      if (gap > 2) begin
        if (stalls == 0)
          first = $sformatf("first at cycle %0d, lane %0d window %0d slice %0d, %0d cycles after the previous beat",
                            drain_cycle[i], drain_slice[i][1:0], window, slice, gap);
        stalls++;
        extra += gap - 2;
        if (gap > longest)
          longest = int'(gap);
      end
    end
    note($sformatf("%s: %0d beats owed in %0d cycles (%0.4f a cycle), gaps of 2, 3, 4 and 5 or more cycles %0d %0d %0d %0d",
                   what, owed_beats, owed_cycles,
                   (owed_cycles > 0) ? real'(owed_beats) / real'(owed_cycles) : 0.0,
                   histogram[0], histogram[1], histogram[2], histogram[3]));
    if (stalls > 0)
      note($sformatf("%s: %0d stalls of %0d cycles in all while the slice sent was coded, longest gap %0d cycles, %s",
                     what, stalls, extra, longest, first));
  endfunction

  function automatic int lost_slices();
    int total;
    total = 0;
    for (int l = 0; l < 4; l++)
      total += lane_drops[l] + lane_truncated[l];
    return total;
  endfunction

  task automatic check_overflow_counts(string what);
    logic [31:0] count;
    for (int l = 0; l < 4; l++) begin
      reg_read(REG_OVF_COUNT + 12'(4 * l), count);
      if (count[15:0] != 16'(lane_drops[l] + lane_truncated[l]))
        fail($sformatf("%s: OVF_COUNT%0d = %0d, output shows %0d slices lost whole and %0d truncated",
                       what, l, count[15:0], lane_drops[l], lane_truncated[l]));
    end
    check_status_bit(STATUS_OVERFLOW, lost_slices() != 0, {what, ": OVERFLOW"});
  endtask

  // --------------------------------------------------------------------
  // Capped windows back to back
  // --------------------------------------------------------------------

  // Full-range noise with 45% to 64% of the blocks mirrored top to bottom,
  // which the size model fits closely at scales of about 40 to 60
  function automatic logic [55:0] capped_quad(int window, int index);
    logic [55:0] quad;
    int          block;
    int          offset;
    int          row;
    int          share;
    bit          mirrored;
    block  = index / 64;
    offset = index % 64;
    share  = 45 + int'(mix32(32'(window * 977 + 13)) % 20);
    for (int p = 0; p < 4; p++) begin
      mirrored = (mix32(32'((window << 16) ^ (block << 4) ^ p) ^ 32'h5bd1e995) % 100) < share;
      row      = (mirrored && offset / 8 >= 4) ? 7 - offset / 8 : offset / 8;
      quad[14 * p +: 14] = 14'(mix32(32'((((window * 64 + block) * 64 + row * 8 + offset % 8) * 4 + p)) +
                                     32'h2545f491) % 16384);
    end
    return quad;
  endfunction

  // Grey windows first leave the rest of the frame budget to the windows
  // after them, whose even shares then stay above the cap to the frame end
  task automatic drain_capped_windows();
    int          windows;
    longint      budget;
    longint      coded [int];
    longint      spent;
    longint      share;
    int          run;
    int          longest;
    longint      largest;
    int          analysed;
    int          stalls;
    longint      owed;

    windows     = CAPPED_GREY_WINDOWS + CAPPED_WINDOWS;
    budget      = 64'd196608 * windows;
    cycle_limit = cycle + 180_000;
    note($sformatf("capped windows: %0d grey windows, then %0d windows at the target cap",
                   CAPPED_GREY_WINDOWS, CAPPED_WINDOWS));
    set_default(CAPPED_SET);
    reset_both_hold_core();
    output_clear_all();
    case_compare    = 1'b0;
    overflow_frames = {};
    configure(windows, 1024, 32'h0000_3828, 32'h0000_A000, 32'(budget), 1'b1, CAPPED_SET);
    set_schedule(frames_seen, CAPPED_SET);
    expected_frames = {frames_seen};
    ready_mode      = READY_HIGH;
    levels_enabled  = 1'b1;
    drain_start();
    set_core_reset(1'b1);

    push_idle(3000);
    for (int w = 0; w < windows; w++)
      for (int i = 0; i < WINDOW_QUADS; i++)
        stream.push_back({2'b10, i == 0, 5'd0,
                          (w < CAPPED_GREY_WINDOWS) ? GREY_QUAD : capped_quad(w, i)});
    push_idle(1100);
    wait_output_quiet(500);
    drain_watch = 1'b0;
    check_expected_frames("capped windows");

    // no slice lost or truncated
    for (int l = 0; l < 4; l++)
      if (lane_drops[l] + lane_truncated[l] != 0)
        fail($sformatf("capped windows: lane %0d lost %0d slices whole and truncated %0d",
                       l, lane_drops[l], lane_truncated[l]));
    if (first_loss.exists(0))
      fail($sformatf("capped windows: first slice lost at window %0d slice %0d, the capped window %0d in a row",
                     first_loss[0] / 32, first_loss[0] % 32,
                     first_loss[0] / 32 - CAPPED_GREY_WINDOWS + 1));
    check_overflow_counts("capped windows");

    // Target at the cap, from the coded sizes seen, which are known up to
    // the first loss. The modeled size of the window before is at most its
    // target, since the scale stayed below SCALE_MAX, and 32,768 bits for
    // a grey window.
    analysed = first_loss.exists(0) ? first_loss[0] / 32 : windows;
    for (int w = 0; w < windows; w++)
      coded[w] = drain_window_beats.exists(w) ? 128 * longint'(drain_window_beats[w]) : 0;
    run     = 0;
    longest = 0;
    largest = 0;
    for (int w = CAPPED_GREY_WINDOWS; w < windows && w - 2 < analysed; w++) begin
      spent = (w - 1 < CAPPED_GREY_WINDOWS) ? 32768 : WINDOW_CAP_BITS;
      for (int j = 0; j <= w - 2; j++)
        spent += coded[j];
      share = (budget - spent) / (windows - w);
      if (share >= WINDOW_CAP_BITS && output_window_scale.exists(longint'(w)) &&
          output_window_scale[longint'(w)] < set_scale_max[CAPPED_SET]) begin
        run++;
        if (coded[w] > largest)
          largest = coded[w];
      end else
        run = 0;
      if (run > longest)
        longest = run;
    end
    $display("FIGURE capped_windows %0d", longest);
    $display("FIGURE capped_window_bits %0d", largest);
    if (longest < CAPPED_WINDOWS)
      fail($sformatf("capped windows: %0d windows in a row at the target cap, expected %0d%s",
                     longest, CAPPED_WINDOWS,
                     (analysed < windows) ? "; coded sizes after the first loss are unknown" : ""));

    // one beat in two cycles while the backlog lasts
    drain_gaps("capped windows", analysed, stalls, owed);
    if (owed == 0)
      fail("capped windows: no beat was owed, so the drain rate was not measured");
    if (stalls > 0)
      fail($sformatf("capped windows: %0d stalls of out_ while the slice sent was coded", stalls));
  endtask

  // --------------------------------------------------------------------
  // Isolated windows
  // --------------------------------------------------------------------

  // Slice contents of a known size at scale 1 and a matrix of 16, keyed by
  // beats a lane slice: two noise blocks whose lower halves mirror the
  // upper ones, with the lower halves perturbed by up to spread
  int isolated_content [int][128];

  function automatic int isolated_sample(int seed, int spread, int index);
    int block;
    int offset;
    int row;
    int value;
    block  = index / 64;
    offset = index % 64;
    row    = (offset / 8 >= 4) ? 7 - offset / 8 : offset / 8;
    value  = int'(mix32(32'((seed * 2 + block) * 64 + row * 8 + offset % 8) + 32'h68e31da4) % 16384);
    if (offset / 8 >= 4)
      value += int'(mix32(32'((seed * 2 + block) * 64 + offset) ^ 32'h1b873593) %
                    (2 * spread + 1)) - spread;
    return (value < 0) ? 0 : (value > 16383) ? 16383 : value;
  endfunction

  function automatic int isolated_beats(int seed, int spread);
    int samples [64];
    int coefficients [64];
    int levels [128];
    for (int block = 0; block < 2; block++) begin
      for (int j = 0; j < 64; j++)
        samples[j] = isolated_sample(seed, spread, 64 * block + j);
      dct_block(samples, coefficients);
      for (int i = 0; i < 64; i++)
        levels[64 * block + i] = quantize(coefficients[i], matrix_reciprocal(16), 1);
    end
    return (64 + rice_bits(levels) + 127) / 128;
  endfunction

  function automatic bit isolated_library(int beats);
    int low;
    int high;
    int middle;
    int found;
    if (isolated_content.exists(beats))
      return 1'b1;
    for (int seed = 0; seed < 8; seed++) begin
      low  = 0;
      high = 8191;
      if (isolated_beats(seed, low) < beats || isolated_beats(seed, high) > beats)
        continue;
      while (high - low > 1) begin
        middle = (low + high) / 2;
        if (isolated_beats(seed, middle) > beats)
          low = middle;
        else
          high = middle;
      end
      found = (isolated_beats(seed, high) == beats) ? high :
              (isolated_beats(seed, low) == beats) ? low : -1;
      if (found < 0)
        continue;
      for (int i = 0; i < 128; i++)
        isolated_content[beats][i] = isolated_sample(seed, found, i);
      return 1'b1;
    end
    return 1'b0;
  endfunction

  // Lane slice q = 4 j + lane of a window of total beats gets the whole
  // share or one beat more, with the longer slices spread evenly
  function automatic int isolated_slice_beats(int total, int q);
    return total / 128 + ((q + 1) * (total % 128)) / 128 - (q * (total % 128)) / 128;
  endfunction

  function automatic logic [55:0] isolated_quad(int total, int index);
    logic [55:0] quad;
    for (int lane = 0; lane < 4; lane++)
      quad[14 * lane +: 14] =
        14'(isolated_content[isolated_slice_beats(total, 4 * (index / 128) + lane)][index % 128]);
    return quad;
  endfunction

  // One window, pushed once the one before has left, so that every FIFO is
  // empty when it is coded; lost counts its lost and truncated slices
  task automatic isolated_probe(int window, int total, output int lost, output bit done,
                                output longint last_quad);
    int     lost_earlier;
    done      = 1'b0;
    lost      = 0;
    last_quad = cycle;
    if (!isolated_library(total / 128) || !isolated_library(total / 128 + 1)) begin
      fail($sformatf("isolated windows: no slice content of %0d or %0d beats", total / 128,
                     total / 128 + 1));
      return;
    end
    lost_earlier = lost_slices();
    for (int i = 0; i < WINDOW_QUADS; i++)
      stream.push_back({2'b10, i == 0, 5'd0, isolated_quad(total, i)});
    wait_stream_done();
    last_quad = cycle;
    while (!(output_windows_done.exists(0) && output_windows_done[0] > window)) begin
      if (cycle - last_quad > ISOLATED_GAP - 256) begin
        fail($sformatf("isolated windows: window %0d of %0d bits not out within %0d idle cycles",
                       window, 128 * total, ISOLATED_GAP - 256));
        return;
      end
      @(posedge clk);
    end
    @(negedge clk);
    lost = lost_slices() - lost_earlier;
    if (lost == 0 && drain_window_beats[window] != total)
      fail($sformatf("isolated windows: window %0d coded in %0d beats, the bench expects %0d",
                     window, drain_window_beats[window], total));
    note($sformatf("isolated windows: window %0d of %0d bits (%0d to %0d beats a lane slice), %0d slices lost, out %0d cycles after its last quad",
                   window, 128 * total, total / 128, total / 128 + (total % 128 != 0), lost,
                   cycle - last_quad));
    done = 1'b1;
  endtask

  // Capacity for a window whose FIFOs start empty, by bisection between
  // the bound and a size that cannot be delivered, to 1% of the size
  task automatic drain_isolated_windows();
    int bound;
    int passed;
    int failed;
    int total;
    int lost;
    bit done;
    int probes;
    longint last_quad;

    if (!$value$plusargs("window_bound=%d", bound))
      bound = ISOLATED_BOUND_BITS;
    cycle_limit = cycle + 150_000;
    note($sformatf("isolated windows: bound %0d bits", bound));
    set_default(ISOLATED_SET);
    reset_both_hold_core();
    output_clear_all();
    case_compare    = 1'b0;
    overflow_frames = {0};
    configure(ISOLATED_PROBES, ISOLATED_GAP, 32'h0000_0100, 32'h0000_0100, 32'd0, 1'b1,
              ISOLATED_SET);
    set_schedule(frames_seen, ISOLATED_SET);
    expected_frames = {frames_seen};
    ready_mode      = READY_HIGH;
    levels_enabled  = 1'b1;
    drain_start();
    set_core_reset(1'b1);
    push_idle(ISOLATED_GAP + 200);

    passed = -1;
    failed = -1;
    probes = 0;
    total  = bound / 128;
    while (probes < ISOLATED_PROBES) begin
      isolated_probe(probes, total, lost, done, last_quad);
      probes++;
      if (!done)
        break;
      if (lost == 0 && total > passed)
        passed = total;
      if (lost != 0 && (failed < 0 || total < failed))
        failed = total;
      if (lost != 0 && 128 * total <= bound)
        fail($sformatf("isolated windows: a window of %0d bits, at or below the bound of %0d, lost %0d slices",
                       128 * total, bound, lost));
      if ((failed < 0 && passed >= ISOLATED_TOP_BEATS) ||
          (passed >= 0 && failed >= 0 && 100 * (failed - passed) <= passed))
        break;
      if (failed < 0)
        total = ISOLATED_TOP_BEATS;
      else if (passed < 0)
        total = failed - failed / 16;
      else
        total = (passed + failed) / 2;
    end
    push_idle(ISOLATED_GAP + 100 - int'(cycle - last_quad));
    wait_output_quiet(200);
    drain_watch = 1'b0;
    check_expected_frames("isolated windows");
    check_overflow_counts("isolated windows");

    if (passed >= 0)
      $display("FIGURE isolated_window_bits %0d", 128 * passed);
    if (failed >= 0)
      $display("FIGURE isolated_window_lost_bits %0d", 128 * failed);
    if (passed < 0 || failed < 0 || 100 * (failed - passed) > passed)
      fail($sformatf("isolated windows: capacity not resolved to 1%% in %0d windows, largest delivered %s, smallest lost %s",
                     probes, (passed < 0) ? "none" : $sformatf("%0d bits", 128 * passed),
                     (failed < 0) ? "none" : $sformatf("%0d bits", 128 * failed)));
  endtask

  // --------------------------------------------------------------------
  // Windows at SCALE_MAX back to back
  // --------------------------------------------------------------------

  // 2,035 to 2,043 beats, so 5 to 13 lane slices of each window have 15
  // beats and the rest 16. An odd count puts short slices in all four
  // lanes, and each one shifts the later slices of its lane by one beat
  // against the FIFO's entries of two beats.
  function automatic int fixed_window_beats(int window);
    return 2043 - 2 * (window % 5);
  endfunction

  // Budget 0 codes every window at scale 1, where the slice contents of
  // the isolated windows set each window's size
  task automatic drain_fixed_windows();
    int     analysed;
    int     stalls;
    longint owed;

    cycle_limit = cycle + 120_000;
    note($sformatf("fixed-scale windows: %0d windows of %0d to %0d bits at scale 1",
                   FIXED_WINDOWS, 128 * fixed_window_beats(4), 128 * fixed_window_beats(0)));
    if (!isolated_library(15) || !isolated_library(16)) begin
      fail("fixed-scale windows: no slice content of 15 or 16 beats");
      return;
    end
    set_default(FIXED_SET);
    reset_both_hold_core();
    output_clear_all();
    case_compare    = 1'b0;
    overflow_frames = {};
    configure(FIXED_WINDOWS, 1024, 32'h0000_0100, 32'h0000_0100, 32'd0, 1'b1, FIXED_SET);
    set_schedule(frames_seen, FIXED_SET);
    expected_frames = {frames_seen};
    ready_mode      = READY_HIGH;
    levels_enabled  = 1'b1;
    drain_start();
    set_core_reset(1'b1);

    push_idle(3000);
    for (int w = 0; w < FIXED_WINDOWS; w++)
      for (int i = 0; i < WINDOW_QUADS; i++)
        stream.push_back({2'b10, i == 0, 5'd0, isolated_quad(fixed_window_beats(w), i)});
    push_idle(1100);
    wait_output_quiet(500);
    drain_watch = 1'b0;
    check_expected_frames("fixed-scale windows");

    // no slice lost or truncated
    for (int l = 0; l < 4; l++)
      if (lane_drops[l] + lane_truncated[l] != 0)
        fail($sformatf("fixed-scale windows: lane %0d lost %0d slices whole and truncated %0d",
                       l, lane_drops[l], lane_truncated[l]));
    if (first_loss.exists(0))
      fail($sformatf("fixed-scale windows: first slice lost at window %0d slice %0d",
                     first_loss[0] / 32, first_loss[0] % 32));
    check_overflow_counts("fixed-scale windows");

    // sizes as sent, up to the first loss
    analysed = first_loss.exists(0) ? first_loss[0] / 32 : FIXED_WINDOWS;
    for (int w = 0; w < analysed; w++)
      if (!drain_window_beats.exists(w) || drain_window_beats[w] != fixed_window_beats(w))
        fail($sformatf("fixed-scale windows: window %0d coded in %0d beats, the bench expects %0d",
                       w, drain_window_beats.exists(w) ? drain_window_beats[w] : 0,
                       fixed_window_beats(w)));

    // one beat in two cycles while the backlog lasts
    drain_gaps("fixed-scale windows", analysed, stalls, owed);
    if (owed == 0)
      fail("fixed-scale windows: no beat was owed, so the drain rate was not measured");
    if (stalls > 0)
      fail($sformatf("fixed-scale windows: %0d stalls of out_ while the slice sent was coded",
                     stalls));
  endtask

  // Case budget, then capped windows back to back, isolated windows and
  // windows at SCALE_MAX back to back
  task automatic run_budget();
    run_case("budget", READY_HIGH);
    drain_capped_windows();
    drain_isolated_windows();
    drain_fixed_windows();
  endtask

  // Core reset alone during samples, output and AXI traffic
  task automatic run_reset_core();
    bit          traffic_on;
    int          traffic_reads;
    logic [11:0] traffic_address [$];
    logic [31:0] traffic_data [$];

    cycle_limit = 200_000;
    set_default(0);
    set_put(0, 2, 9, 40);
    set_put(0, 1, 0, 24);
    set_schedule(0, 0);
    set_copy(0, 1);
    set_schedule(1, 1);
    reset_both_hold_core();
    configure(2, 1024, RESET_TRIAL_SCALE, 32'h0000_3000, 32'd1000, 1'b1, 0);
    set_core_reset(1'b1);
    ready_mode      = READY_SPARSE;
    levels_enabled  = 1'b1;
    expected_frames = {0, 1};

    // Every window misses a target of a few hundred bits even at SCALE_MAX,
    // which equals TRIAL_B, so each is coded at 0x30 and sets NOFIT.
    for (int set_id = 0; set_id < 2; set_id++) begin
      set_scale_min[set_id] = 'h30;
      set_scale_max[set_id] = 'h30;
    end

    push_idle(6000);
    push_frame(11, 2, PATTERN_SCENE);
    push_idle(13312);
    push_frame(12, 2, PATTERN_SCENE);
    push_idle(10000);

    // matrix writes before the reset, while window 0 is coded
    while (!(track_state == 2 && track_frame == 0 && frame_quads[0].size() >= 5500))
      @(posedge clk);
    for (int p = 0; p < 6; p++) begin
      set_put(1, 1, p, 20 + 3 * p);
      reg_write(REG_MATRIX + 12'(256 + 4 * p), 32'(20 + 3 * p));
    end

    // reads and writes go on through the reset
    traffic_address = {REG_MATRIX + 12'(512), REG_MATRIX + 12'(512 + 4), REG_MATRIX + 12'(768),
                       REG_MATRIX + 12'(4 * 9)};
    traffic_data    = {32'd48, 32'd41, 32'd255, 32'd99};
    set_put(1, 2, 0, 48);
    set_put(1, 2, 1, 41);
    set_put(1, 3, 0, 255);
    set_put(1, 0, 9, 99);
    traffic_on    = 1'b1;
    traffic_reads = 0;
    fork
      begin
        for (int i = 0; i < traffic_address.size(); i++) begin
          wait_cycles(6);
          reg_write(traffic_address[i], traffic_data[i]);
        end
      end
      begin
        while (traffic_on) begin
          reg_check(REG_FRAME_BUDGET, 32'd1000, "FRAME_BUDGET read across the core reset");
          reg_check(REG_MATRIX + 12'(256 + 4 * (traffic_reads % 6)), 32'(20 + 3 * (traffic_reads % 6)),
                    "MATRIX read across the core reset");
          traffic_reads++;
        end
      end
      begin
        wait_cycles(10);
        note("core reset asserted");
        set_core_reset(1'b0, 0);
        wait_cycles(60);

        // write and sample in the first cycle after the reset
        set_core_reset(1'b1, 1);
        set_put(1, 0, 0, 64);
        reg_write(REG_MATRIX, 32'd64);
        note("core reset released, DC entry of lane 0 written in the first cycle");
        wait_cycles(40);
        traffic_on = 1'b0;
      end
    join
    wait_axi_idle();
    note($sformatf("%0d AXI read pairs made across the core reset", traffic_reads));

    // register file kept, core status cleared
    script_check(REG_CTRL, 32'h1, "CTRL after the core reset");
    script_check(REG_FRAME_WINDOWS, 32'd2, "FRAME_WINDOWS after the core reset");
    script_check(REG_FRAME_GAP, 32'd1024, "FRAME_GAP after the core reset");
    script_check(REG_MATRIX + 12'(256 * 2 + 4 * 9), 32'd40, "MATRIX lane 2 entry 9 after the core reset");
    for (int i = 0; i < traffic_address.size(); i++)
      script_check(traffic_address[i], traffic_data[i], "MATRIX written during the core reset");
    script_check(REG_MATRIX, 32'd64, "MATRIX written after the core reset");
    script_core_status_cleared("after the core reset");
    run_script();
    check_status_bit(STATUS_CODING, 1'b0, "CODING after the core reset");

    wait_output_quiet(3000);
    check_expected_frames("reset_core");
    reg_check(REG_FRAME_COUNT, 32'd1, "FRAME_COUNT after the frame that follows the core reset");
    check_status_bit(STATUS_NOFIT, 1'b1, "NOFIT after a frame coded above its budget");
    reg_write(REG_STATUS, 32'd1 << STATUS_NOFIT);
    check_status_bit(STATUS_NOFIT, 1'b0, "NOFIT after clearing");

    reset_core_late_settings();
  endtask

  // Matrix entries of lanes 1 to 3, late in the copy's order, written in
  // the first fabric cycles after an AXI reset without COMMIT. The copy
  // after the reset must keep the reset values.
  task automatic axi_reset_matrix_writes();
    int entries [6];
    entries = '{64 + 0, 64 + 63, 128 + 9, 128 + 56, 192 + 1, 192 + 62};
    foreach (entries[i])
      reg_write(REG_MATRIX + 12'(4 * entries[i]), 32'(100 + 29 * i));
    foreach (entries[i])
      script_check(REG_MATRIX + 12'(4 * entries[i]), 32'(100 + 29 * i),
                   $sformatf("MATRIX[%0d] written after the AXI reset", entries[i]));
  endtask

  // AXI reset alone during coding and AXI traffic
  task automatic run_reset_axi();
    logic [31:0] value;
    logic [1:0]  response;
    bit          done;
    bit          traffic_on;
    int          reset_blanking;

    cycle_limit = 200_000;
    set_default(0);
    for (int i = 0; i < 12; i++)
      set_put(0, i % 4, (i * 23) % 64, 17 + 9 * i);
    set_schedule(0, 0);
    set_default(1);
    set_schedule(3, 1);
    reset_both_hold_core();
    configure(2, 1024, RESET_TRIAL_SCALE, RESET_SCALE_LIMITS, RESET_FRAME_BUDGET, 1'b1, 0);
    set_core_reset(1'b1);
    ready_mode      = READY_HIGH;
    levels_enabled  = 1'b1;
    expected_frames = {0, 1, 3};

    push_idle(6000);
    push_frame(21, 2, PATTERN_SCENE);
    push_idle(13312);
    push_frame(22, 2, PATTERN_SCENE);

    // The reset values copied after the AXI reset include FRAME_GAP, so
    // frame 1 ends after 20,001 idle cycles. SCALE_LIMITS is written during
    // that idle run without COMMIT, which must not reach the coding.
    reset_blanking = int'(RESET_FRAME_GAP) + 12288;
    push_idle(15000);
    push_marker(1);
    push_write(REG_SCALE_LIMITS, 32'h0000_A018);
    push_idle(reset_blanking - 15000);
    push_marker(2);

    // Armed again, a short run of quads ends the idle run, and the next
    // boundary starts coding frame 3 with the reset values
    push_write(REG_CTRL, 32'h1);
    push_idle(200);
    for (int i = 0; i < 100; i++)
      stream.push_back({2'b10, 1'b0, 5'd0, GREY_QUAD});
    push_idle(int'(RESET_FRAME_GAP) + 200);
    for (int i = 0; i < WINDOW_QUADS; i++)
      stream.push_back({2'b10, i == 0, 5'd0, stimulus_quad(23, i, PATTERN_SCENE)});
    for (int i = 0; i < WINDOW_QUADS; i++)
      stream.push_back({2'b10, i == 0, 5'd0, GREY_QUAD});
    push_idle(reset_blanking);

    // A COMMIT's copy finishes during frame 0 and the boundary after frame 0
    // arms its load. An AXI reset just after that boundary, while frame 0 is
    // still coded, throws the copy away, and the reset values' copy is
    // active only from the next boundary, so frame 1 codes with set 0.
    while (!(track_state == 2 && track_frame == 0 && frame_quads[0].size() >= 4000))
      @(posedge clk);
    reg_write(REG_MATRIX, 32'd48);
    reg_write(REG_CTRL, 32'h3);
    reg_check(REG_CTRL, 32'h3, "CTRL with COMMIT pending during frame 0");
    while (!(track_state == 1 && track_passed))
      @(posedge clk);
    wait_cycles(20);
    note("AXI reset asserted after the boundary that ends frame 0");
    set_axi_reset(1'b0, 0);
    wait_cycles(40);
    set_axi_reset(1'b1, 0);
    wait_cycles(1);
    script_check(REG_CTRL, 32'd0, "CTRL after the AXI reset at the boundary");
    script_check(REG_MATRIX, 32'd16, "MATRIX[0] after the AXI reset at the boundary");
    run_script();

    // register file as configured, for the reset in frame 1
    reg_write(REG_FRAME_WINDOWS, 32'd2);
    reg_write(REG_FRAME_GAP, 32'd1024);
    matrix_write_set(0);
    reg_write(REG_CTRL, 32'h1);

    // mid-frame 1, while window 0 is coded, with reads in flight
    while (!(track_state == 2 && track_frame == 1 && frame_quads[1].size() >= 6000))
      @(posedge clk);
    reg_check(REG_FRAME_COUNT, 32'd1, "FRAME_COUNT before the AXI reset");
    traffic_on = 1'b1;
    fork
      begin
        while (traffic_on) begin
          axi_read(REG_FRAME_WINDOWS, value, response, done);
          if (done && value !== 32'd2)
            fail($sformatf("FRAME_WINDOWS read %h before the AXI reset", value));
        end
      end
      begin
        axi_write(REG_MATRIX + 12'(4 * 5), 32'd77, 4'hF, response, done);
      end
      begin
        wait_cycles(7);
        note("AXI reset asserted");
        set_axi_reset(1'b0, 1);
        traffic_on = 1'b0;
        wait_cycles(40);
        set_axi_reset(1'b1, 0);
        note("AXI reset released");
      end
    join

    // access in the first fabric cycle after the reset, as AXI allows
    wait_cycles(1);
    fork
      reg_write(REG_FRAME_WINDOWS, 32'd2);
      reg_check(REG_FRAME_BUDGET, RESET_FRAME_BUDGET, "FRAME_BUDGET in the first cycle after the AXI reset");
    join
    axi_reset_matrix_writes();
    script_check(REG_CTRL, 32'd0, "CTRL after the AXI reset");
    script_check(REG_FRAME_GAP, RESET_FRAME_GAP, "FRAME_GAP after the AXI reset");
    script_check(REG_TRIAL_SCALE, RESET_TRIAL_SCALE, "TRIAL_SCALE after the AXI reset");
    script_check(REG_SCALE_LIMITS, RESET_SCALE_LIMITS, "SCALE_LIMITS after the AXI reset");
    for (int i = 0; i < 12; i++)
      script_check(REG_MATRIX + 12'(4 * (64 * (i % 4) + (i * 23) % 64)), 32'd16,
                   $sformatf("MATRIX entry after the AXI reset (%0d)", i));
    script_check(REG_MATRIX + 12'(4 * 5), 32'd16, "MATRIX entry written as the AXI reset came");
    script_check(REG_FRAME_COUNT, 32'd1, "FRAME_COUNT kept through the AXI reset");
    run_script();
    check_status_bit(STATUS_CODING, 1'b1, "CODING after the AXI reset");
    frame_gap_belief = int'(RESET_FRAME_GAP);

    // frame 1 completes with the active settings, and ENABLE is now clear
    wait_marker(1);
    check_status_bit(STATUS_CODING, 1'b1, "CODING 15,000 idle cycles after frame 1, with the reset FRAME_GAP");
    wait_marker(2);
    reg_check(REG_FRAME_COUNT, 32'd2, "FRAME_COUNT after frame 1");
    check_status_bit(STATUS_CODING, 1'b0, "CODING after the boundary with ENABLE clear");
    reg_check(REG_SCALE_LIMITS, 32'h0000_A018, "SCALE_LIMITS written without COMMIT");

    // Frame 3 codes with the reset values: a matrix of 16, which the level
    // check holds it to, and SCALE_MIN 0, which a mid-grey window always
    // meets its target with
    wait_output_quiet(3000);
    check_expected_frames("reset_axi");
    reg_check(REG_FRAME_COUNT, 32'd3, "FRAME_COUNT at the end");
    check_window_scale(3, 1, 0, "reset_axi");
  endtask

  // Random AXI requests, responses not checked
  bit random_axi_on;

  task automatic random_axi_traffic();
    logic [11:0] address;
    logic [31:0] data;
    logic [1:0]  response;
    bit          done;
    while (random_axi_on) begin
      case ($urandom_range(0, 5))
        0:       address = 12'($urandom_range(0, 13) * 4);
        1:       address = REG_CTRL;
        2:       address = 12'($urandom_range(0, 4095)) & 12'hFFC;
        default: address = REG_MATRIX + (12'($urandom_range(0, 1023)) & 12'h3FC);
      endcase
      data = $urandom;
      if (address == REG_CTRL)
        data &= 32'h3;
      if (address == REG_FRAME_WINDOWS)
        data &= 32'h7;
      if (address == REG_FRAME_GAP)
        data &= 32'h7FF;
      if ($urandom_range(0, 2) == 0)
        axi_read(address, data, response, done);
      else
        axi_write(address, data, 4'($urandom_range(0, 15)), response, done);
    end
  endtask

  // Random samples, ready and AXI requests; the AXI requests go on into
  // whatever follows until random_axi_on is cleared.
  task automatic random_phase(int cycles);
    pix_random      = 1'b1;
    pix_random_gaps = 1'b1;
    ready_mode      = READY_RANDOM;
    random_axi_on   = 1'b1;
    fork
      random_axi_traffic();
    join_none
    wait_cycles(cycles);
  endtask

  task automatic stop_random_axi();
    random_axi_on = 1'b0;
    wait_axi_idle();
  endtask

  task automatic quiet_inputs();
    pix_random = 1'b0;
    play_idle  = 0;
    ready_mode = READY_HIGH;
  endtask

  // Minimum-length resets from random states, then a case
  task automatic run_reset_both();
    logic [31:0] kept;
    string       name;
    bit          loaded;

    cycle_limit = 200_000;
    if (!$value$plusargs("case=%s", name))
      name = "workload";
    if (case_frames == 0)
      case_frames = 1;
    check_enabled = 1'b0;
    reset_both_hold_core();
    set_core_reset(1'b1);
    for (int phase = 0; phase < 2; phase++) begin

      // core alone; AXI requests stop first so that the kept value is known
      random_phase($urandom_range(600, 1500));
      stop_random_axi();
      reg_read(REG_FRAME_BUDGET, kept);
      note($sformatf("core reset of %0d cycles, falling in core cycle %0d of the fabric cycle",
                     CORE_RESET_MIN, phase));
      set_core_reset(1'b0, phase);
      quiet_inputs();
      wait_cycles(CORE_RESET_MIN - 1);
      set_core_reset(1'b1, -1);
      wait_cycles(4);
      if (core_reset_rise - core_reset_fall != CORE_RESET_MIN)
        fail($sformatf("core reset lasted %0d cycles", core_reset_rise - core_reset_fall));
      reg_check(REG_FRAME_BUDGET, kept, "FRAME_BUDGET kept through the core reset");
      check_core_status_cleared("after a minimum core reset");

      // AXI alone, requests in flight
      random_phase($urandom_range(600, 1500));
      note($sformatf("AXI reset of 8 fabric cycles, falling in core cycle %0d", phase));
      set_axi_reset(1'b0, phase);
      random_axi_on = 1'b0;
      wait_cycles(CORE_RESET_MIN - 1);
      set_axi_reset(1'b1, -1);
      quiet_inputs();
      wait_cycles(2);
      wait_axi_idle();
      if (axi_reset_rise - axi_reset_fall != CORE_RESET_MIN)
        fail($sformatf("AXI reset lasted %0d core cycles", axi_reset_rise - axi_reset_fall));
      check_setting_reset_values("after a minimum AXI reset");

      // both together
      random_phase($urandom_range(600, 1500));
      note($sformatf("both resets at minimum length, falling in core cycle %0d", phase));
      fork
        set_core_reset(1'b0, phase);
        set_axi_reset(1'b0, phase);
      join
      random_axi_on = 1'b0;
      quiet_inputs();
      wait_cycles(CORE_RESET_MIN - 1);
      fork
        set_core_reset(1'b1, -1);
        set_axi_reset(1'b1, -1);
      join
      wait_axi_idle();
      wait_cycles(4);
      check_setting_reset_values("after minimum resets of both");
      check_core_status_cleared("after minimum resets of both");
    end

    // AXI reset from a random state, case settings written while samples
    // run, then a core reset from that state and the case
    load_case(name, loaded);
    if (!loaded)
      return;
    random_phase($urandom_range(600, 1500));
    set_axi_reset(1'b0, 1);
    random_axi_on = 1'b0;
    wait_cycles(CORE_RESET_MIN - 1);
    set_axi_reset(1'b1, -1);
    wait_axi_idle();
    for (int i = 1; i <= case_regs_count; i++)
      reg_write(case_regs[i][43:32], case_regs[i][31:0]);
    wait_axi_idle();
    set_core_reset(1'b0, 0);
    quiet_inputs();
    wait_cycles(CORE_RESET_MIN - 1);
    output_clear_all();
    check_enabled   = 1'b1;
    case_regs_count = 0;
    play_case(name, READY_SPARSE);
  endtask

  // Arming in mid-frame, a lost window start, disarming
  task automatic run_arming();
    cycle_limit = 200_000;
    set_default(0);
    set_schedule(0, 0);
    reset_both_hold_core();
    configure(2, 1024, RESET_TRIAL_SCALE, RESET_SCALE_LIMITS, RESET_FRAME_BUDGET, 1'b0, 0);
    set_core_reset(1'b1);
    ready_mode      = READY_SPARSE;
    levels_enabled  = 1'b1;
    expected_frames = {1, 2};

    // frame 0 armed halfway, not coded
    push_idle(6000);
    for (int i = 0; i < 3000; i++) begin
      stream.push_back({2'b10, i == 0, 5'd0, stimulus_quad(31, i, PATTERN_SCENE)});
      if (i == 1500) begin
        push_write(REG_CTRL, 32'd1);
        push_marker(1);
      end
    end
    push_idle(13312);

    // frame 1 without the window start of window 0: coded from window 1 on
    push_frame(32, 2, PATTERN_SCENE, 0);
    push_marker(2);
    push_idle(13312);

    // frame 2 realigned, disarmed halfway, and ended 2,500 quads into its
    // second window, which the spine pads with mid grey
    for (int i = 0; i < WINDOW_QUADS + 2500; i++) begin
      stream.push_back({2'b10, i % WINDOW_QUADS == 0, 5'd0, stimulus_quad(33, i, PATTERN_SCENE)});
      if (i == 3000)
        push_write(REG_CTRL, 32'd0);
    end
    push_marker(3);
    push_idle(13312);

    // frame 3 not coded
    for (int i = 0; i < 1000; i++)
      stream.push_back({2'b10, i == 0, 5'd0, stimulus_quad(34, i, PATTERN_SCENE)});
    push_idle(7000);

    wait_marker(1);
    wait_cycles(300);
    check_status_bit(STATUS_ARMED, 1'b1, "ARMED after ENABLE in mid-frame");
    check_status_bit(STATUS_CODING, 1'b0, "CODING in the frame that was armed");
    while (!(track_state == 2 && track_frame == 1 && frame_quads[1].size() >= 2000))
      @(posedge clk);
    check_status_bit(STATUS_CODING, 1'b1, "CODING in the first frame after arming");
    check_status_bit(STATUS_FRAME_ERR, 1'b0, "FRAME_ERR before the boundary of a frame with a lost window start");

    wait_marker(2);
    wait_cycles(8000);
    check_status_bit(STATUS_FRAME_ERR, 1'b1, "FRAME_ERR after a frame without its first window start");
    reg_write(REG_STATUS, 32'd1 << STATUS_FRAME_ERR);
    check_status_bit(STATUS_FRAME_ERR, 1'b0, "FRAME_ERR after clearing");

    wait_marker(3);
    wait_cycles(8000);
    check_status_bit(STATUS_FRAME_ERR, 1'b0, "FRAME_ERR after a realigned frame");
    check_status_bit(STATUS_CODING, 1'b0, "CODING after disarming");
    check_status_bit(STATUS_ARMED, 1'b0, "ARMED after disarming");
    wait_output_quiet(4000);
    check_expected_frames("arming");
    if (frame_windows[1] != 1)
      fail($sformatf("arming: stimulus frame 1 should hold one window, holds %0d", frame_windows[1]));
    if (frame_windows[2] != 2)
      fail($sformatf("arming: stimulus frame 2 should hold two windows, holds %0d", frame_windows[2]));
    reg_check(REG_FRAME_COUNT, 32'd2, "FRAME_COUNT after two coded frames");
  endtask

  // Register file: reset values, widths, errors, strobes, ordering, back-pressure
  task automatic run_regs();
    logic [31:0] value;
    logic [31:0] old_value;
    logic [31:0] read_value;
    logic [1:0]  response;
    logic [1:0]  read_response;
    bit          done;
    bit          read_done;
    logic [11:0] unmapped [$];
    logic [11:0] address;

    cycle_limit = 200_000;
    reset_both_hold_core();
    set_core_reset(1'b1);

    // samples keep flowing so that no frame boundary ends a pending COMMIT
    pix_random      = 1'b1;
    pix_random_gaps = 1'b0;
    wait_cycles(100);

    // reset values
    script_setting_reset_values("at reset");
    script_check(REG_STATUS, 32'd0, "STATUS at reset");
    for (int l = 0; l < 4; l++)
      script_check(REG_OVF_COUNT + 12'(4 * l), 32'd0, $sformatf("OVF_COUNT%0d at reset", l));
    script_check(REG_FRAME_COUNT, 32'd0, "FRAME_COUNT at reset");
    script_check(REG_LAST_FRAME_BITS, 32'd0, "LAST_FRAME_BITS at reset");
    for (int i = 0; i < 256; i++)
      script_check(REG_MATRIX + 12'(4 * i), 32'd16, $sformatf("MATRIX[%0d] at reset", i));

    // unmapped addresses
    unmapped = {12'h01C, 12'h038, 12'h03C, 12'h040, 12'h100, 12'h3FC, 12'h800, 12'h804,
                12'hC00, 12'hFFC};
    foreach (unmapped[i]) begin
      script_check(unmapped[i], 32'd0, $sformatf("read of unmapped %h", unmapped[i]),
                   32'hFFFF_FFFF, RESP_SLVERR);
      script_write(unmapped[i], 32'hFFFF_FFFF, RESP_SLVERR);
    end
    script_setting_reset_values("after writes to unmapped addresses");

    // field widths and stored values
    script_write(REG_FRAME_BUDGET, 32'hFFFF_FFFF);
    script_check(REG_FRAME_BUDGET, 32'hFFFF_FFFF, "FRAME_BUDGET all ones");
    script_write(REG_FRAME_BUDGET, 32'hA5A5_5A5A);
    script_check(REG_FRAME_BUDGET, 32'hA5A5_5A5A, "FRAME_BUDGET pattern");
    script_write(REG_FRAME_BUDGET, 32'h0);
    script_check(REG_FRAME_BUDGET, 32'h0, "FRAME_BUDGET zero");
    script_write(REG_FRAME_WINDOWS, 32'hFFFF_FFFF);
    script_check(REG_FRAME_WINDOWS, 32'd2048, "FRAME_WINDOWS all ones");
    script_write(REG_FRAME_WINDOWS, 32'd0);
    script_check(REG_FRAME_WINDOWS, 32'd2, "FRAME_WINDOWS 0");
    script_write(REG_FRAME_WINDOWS, 32'd1);
    script_check(REG_FRAME_WINDOWS, 32'd2, "FRAME_WINDOWS 1");
    script_write(REG_FRAME_WINDOWS, 32'd2049);
    script_check(REG_FRAME_WINDOWS, 32'd2048, "FRAME_WINDOWS 2049");
    script_write(REG_FRAME_WINDOWS, 32'd1234);
    script_check(REG_FRAME_WINDOWS, 32'd1234, "FRAME_WINDOWS 1234");
    script_write(REG_FRAME_GAP, 32'hFFFF_FFFF);
    script_check(REG_FRAME_GAP, 32'h000F_FFFF, "FRAME_GAP all ones");
    script_write(REG_FRAME_GAP, 32'd5);
    script_check(REG_FRAME_GAP, 32'd5, "FRAME_GAP 5");
    script_write(REG_TRIAL_SCALE, 32'hFFFF_FFFF);
    script_check(REG_TRIAL_SCALE, 32'h0000_FFFF, "TRIAL_SCALE all ones");
    script_write(REG_TRIAL_SCALE, 32'h0000_5A21);
    script_check(REG_TRIAL_SCALE, 32'h0000_5A21, "TRIAL_SCALE pattern");
    script_write(REG_SCALE_LIMITS, 32'hFFFF_FFFF);
    script_check(REG_SCALE_LIMITS, 32'h0000_FFFF, "SCALE_LIMITS all ones");
    script_write(REG_SCALE_LIMITS, 32'h0000_C30F);
    script_check(REG_SCALE_LIMITS, 32'h0000_C30F, "SCALE_LIMITS pattern");
    script_write(REG_CTRL, 32'hFFFF_FFFD);
    script_check(REG_CTRL, 32'h0000_0001, "CTRL with ENABLE");
    script_write(REG_CTRL, 32'h0);
    script_check(REG_CTRL, 32'h0, "CTRL cleared");
    script_write(REG_STATUS, 32'hFFFF_FFFF);
    script_check(REG_STATUS, 32'h0, "STATUS after writing ones");
    for (int l = 0; l < 4; l++) begin
      script_write(REG_OVF_COUNT + 12'(4 * l), 32'hFFFF_FFFF);
      script_check(REG_OVF_COUNT + 12'(4 * l), 32'h0, $sformatf("OVF_COUNT%0d after a write", l));
    end
    // Read-only registers ignore a write and answer it with OKAY
    // (Ballast-BRC Ports and Registers, section 7, register types).
    script_write(REG_FRAME_COUNT, 32'hFFFF_FFFF);
    script_check(REG_FRAME_COUNT, 32'h0, "FRAME_COUNT after a write");
    script_write(REG_LAST_FRAME_BITS, 32'hFFFF_FFFF);
    script_check(REG_LAST_FRAME_BITS, 32'h0, "LAST_FRAME_BITS after a write");

    // matrix: clamp, width and one distinct value per entry
    script_write(REG_MATRIX + 12'h004, 32'hFFFF_FFFF);
    script_check(REG_MATRIX + 12'h004, 32'd255, "MATRIX all ones");
    script_write(REG_MATRIX + 12'h004, 32'd15);
    script_check(REG_MATRIX + 12'h004, 32'd16, "MATRIX 15");
    script_write(REG_MATRIX + 12'h004, 32'd0);
    script_check(REG_MATRIX + 12'h004, 32'd16, "MATRIX 0");
    script_write(REG_MATRIX + 12'h004, 32'h0000_0111);
    script_check(REG_MATRIX + 12'h004, 32'd17, "MATRIX 0x111");
    for (int i = 0; i < 256; i++)
      script_write(REG_MATRIX + 12'(4 * i), 32'(16 + (i * 7) % 240));
    for (int i = 0; i < 256; i++)
      script_check(REG_MATRIX + 12'(4 * i), 32'(16 + (i * 7) % 240), $sformatf("MATRIX[%0d] own value", i));

    // byte strobes
    script_write(REG_FRAME_BUDGET, 32'h1122_3344);
    script_write(REG_FRAME_BUDGET, 32'hAABB_CCDD, RESP_OKAY, 4'b0101);
    script_check(REG_FRAME_BUDGET, 32'h11BB_33DD, "FRAME_BUDGET with strobes 0101");
    script_write(REG_FRAME_BUDGET, 32'h5566_7788, RESP_OKAY, 4'b1010);
    script_check(REG_FRAME_BUDGET, 32'h55BB_77DD, "FRAME_BUDGET with strobes 1010");
    script_write(REG_FRAME_BUDGET, 32'h0000_0000, RESP_OKAY, 4'b0000);
    script_check(REG_FRAME_BUDGET, 32'h55BB_77DD, "FRAME_BUDGET with no strobe");
    script_write(REG_FRAME_WINDOWS, 32'd2025);
    script_write(REG_FRAME_WINDOWS, 32'h0000_0305, RESP_OKAY, 4'b0001);
    script_check(REG_FRAME_WINDOWS, 32'h0000_0705, "FRAME_WINDOWS with strobe 0001");
    script_write(REG_FRAME_WINDOWS, 32'h0000_0F00, RESP_OKAY, 4'b0010);
    script_check(REG_FRAME_WINDOWS, 32'd2048, "FRAME_WINDOWS with strobe 0010, clamped");
    script_write(REG_FRAME_GAP, 32'h0000_0000);
    script_write(REG_FRAME_GAP, 32'hFFFF_FFFF, RESP_OKAY, 4'b0100);
    script_check(REG_FRAME_GAP, 32'h000F_0000, "FRAME_GAP with strobe 0100");
    script_write(REG_MATRIX + 12'h008, 32'd40);
    script_write(REG_MATRIX + 12'h008, 32'hFFFF_FF05, RESP_OKAY, 4'b1110);
    script_check(REG_MATRIX + 12'h008, 32'd40, "MATRIX with strobes 1110");
    script_write(REG_MATRIX + 12'h008, 32'h0000_0005, RESP_OKAY, 4'b0001);
    script_check(REG_MATRIX + 12'h008, 32'd16, "MATRIX with strobe 0001, clamped");
    script_write(REG_CTRL, 32'hFFFF_FFFF, RESP_OKAY, 4'b1110);
    script_check(REG_CTRL, 32'h0, "CTRL with strobes 1110");
    run_script();

    // address before data and data before address
    axi_write(REG_FRAME_BUDGET, 32'h0BAD_CAFE, 4'hF, response, done, 0, 4);
    reg_check(REG_FRAME_BUDGET, 32'h0BAD_CAFE, "FRAME_BUDGET written with data late");
    axi_write(REG_FRAME_BUDGET, 32'h0DEC_AF00, 4'hF, response, done, 5, 0);
    reg_check(REG_FRAME_BUDGET, 32'h0DEC_AF00, "FRAME_BUDGET written with address late");

    // response back-pressure
    axi_write(REG_FRAME_BUDGET, 32'h1357_9BDF, 4'hF, response, done, 0, 0, 12);
    if (response !== RESP_OKAY)
      fail("write with bready held low: response not OKAY");
    axi_read(REG_FRAME_BUDGET, value, response, done, 12);
    if (value !== 32'h1357_9BDF || response !== RESP_OKAY)
      fail($sformatf("read with rready held low: %h response %b", value, response));
    back_to_back_reads();
    back_to_back_writes();

    // read and write of one address issued in one cycle
    for (int trial = 0; trial < 2; trial++) begin
      address   = (trial == 0) ? REG_FRAME_BUDGET : REG_MATRIX + 12'h0F0;
      old_value = (trial == 0) ? 32'h0000_1111 : 32'd33;
      value     = (trial == 0) ? 32'h0000_2222 : 32'd44;
      reg_write(address, old_value);
      fork
        axi_write(address, value, 4'hF, response, done);
        axi_read(address, read_value, read_response, read_done);
      join
      if (read_accept_cycle <= write_accept_cycle) begin
        if (read_value !== old_value)
          fail($sformatf("read accepted %s the write to %h returned %h, expected the old %h",
                         read_accept_cycle == write_accept_cycle ? "with" : "before",
                         address, read_value, old_value));
      end else if (read_value !== value)
        fail($sformatf("read accepted after the write to %h returned %h, expected %h",
                       address, read_value, value));
      note($sformatf("read and write of %h: read accepted %0d fabric cycles after the write",
                     address, read_accept_cycle - write_accept_cycle));
    end

    // COMMIT with an inconsistent scale set is refused
    script_write(REG_SCALE_LIMITS, RESET_SCALE_LIMITS);
    script_write(REG_TRIAL_SCALE, 32'h0000_4050);
    script_write(REG_CTRL, 32'h2, RESP_SLVERR);
    script_check(REG_CTRL, 32'h0, "CTRL after a refused COMMIT (TRIAL_A above TRIAL_B)");
    script_write(REG_TRIAL_SCALE, 32'h0000_4040);
    script_write(REG_CTRL, 32'h2, RESP_SLVERR);
    script_check(REG_CTRL, 32'h0, "CTRL after a refused COMMIT (TRIAL_A equal to TRIAL_B)");
    script_write(REG_TRIAL_SCALE, 32'h0000_3020);
    script_write(REG_SCALE_LIMITS, 32'h0000_A021);
    script_write(REG_CTRL, 32'h2, RESP_SLVERR);
    script_check(REG_CTRL, 32'h0, "CTRL after a refused COMMIT (SCALE_MIN above TRIAL_A)");
    script_write(REG_SCALE_LIMITS, 32'h0000_2F00);
    script_write(REG_CTRL, 32'h2, RESP_SLVERR);
    script_check(REG_CTRL, 32'h0, "CTRL after a refused COMMIT (TRIAL_B above SCALE_MAX)");
    script_write(REG_SCALE_LIMITS, RESET_SCALE_LIMITS);
    script_write(REG_FRAME_WINDOWS, RESET_FRAME_WINDOWS);
    script_write(REG_FRAME_BUDGET, RESET_FRAME_BUDGET);
    for (int l = 0; l < 4; l++)
      script_write(REG_MATRIX + 12'(256 * l + 4 * (13 * l + 5)), 32'd16);
    script_write(REG_FRAME_GAP, RESET_FRAME_GAP);
    run_script();

    // setting writes while COMMIT is pending
    commit_refusal();
  endtask

  // A second read presented while the first read's data is held
  task automatic back_to_back_reads();
    logic [31:0] data [2];
    logic [33:0] held;
    bit          address_taken;
    bit          data_taken;
    bit          held_valid;
    int          addresses;
    int          responses;
    int          stalled;
    reg_write(REG_MATRIX + 12'h010, 32'd91);
    reg_write(REG_MATRIX + 12'h014, 32'd92);
    while (read_busy || read_queue.size() != 0)
      @(axi_drive_event);
    read_busy = 1'b1;
    s_axil_araddr  = REG_MATRIX + 12'h010;
    s_axil_arvalid = 1'b1;
    s_axil_rready  = 1'b0;
    addresses      = 0;
    responses      = 0;
    stalled        = 0;
    held_valid     = 1'b0;
    for (int t = 0; t < AXI_TIMEOUT && responses < 2; t++) begin
      @(axi_sample_event);
      address_taken = s_axil_arvalid && s_axil_arready;
      data_taken    = s_axil_rvalid && s_axil_rready;
      if (held_valid && {s_axil_rresp, s_axil_rdata} != held)
        fail($sformatf("read data changed while rready was low: %h -> %h", held,
                       {s_axil_rresp, s_axil_rdata}));
      held_valid = s_axil_rvalid && !s_axil_rready;
      held       = {s_axil_rresp, s_axil_rdata};
      if (data_taken)
        data[responses] = s_axil_rdata;
      @(axi_drive_event);
      if (address_taken) begin
        addresses++;
        s_axil_araddr  = REG_MATRIX + 12'h014;
        s_axil_arvalid = (addresses < 2);
      end
      if (data_taken)
        responses++;
      if (s_axil_rvalid)
        stalled++;
      s_axil_rready = (stalled > 10);
    end
    s_axil_arvalid = 1'b0;
    s_axil_rready  = 1'b0;
    read_busy      = 1'b0;
    if (responses < 2)
      fail($sformatf("two reads with the first response held: %0d responses", responses));
    else if (data[0] !== 32'd91 || data[1] !== 32'd92)
      fail($sformatf("reads behind a held response returned %0d and %0d, expected 91 and 92",
                     data[0], data[1]));
  endtask

  // A second write presented while the first write's response is held
  task automatic back_to_back_writes();
    logic [2:0] held;
    bit         address_taken;
    bit         data_taken;
    bit         response_taken;
    bit         held_valid;
    int         addresses;
    int         data_beats;
    int         responses;
    int         stalled;
    while (write_busy || write_queue.size() != 0)
      @(axi_drive_event);
    write_busy = 1'b1;
    s_axil_awaddr  = REG_MATRIX + 12'h018;
    s_axil_wdata   = 32'd93;
    s_axil_wstrb   = 4'hF;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid  = 1'b1;
    s_axil_bready  = 1'b0;
    addresses      = 0;
    data_beats     = 0;
    responses      = 0;
    stalled        = 0;
    held_valid     = 1'b0;
    for (int t = 0; t < AXI_TIMEOUT && responses < 2; t++) begin
      @(axi_sample_event);
      address_taken  = s_axil_awvalid && s_axil_awready;
      data_taken     = s_axil_wvalid && s_axil_wready;
      response_taken = s_axil_bvalid && s_axil_bready;
      if (held_valid && {s_axil_bvalid, s_axil_bresp} != held)
        fail("write response changed while bready was low");
      held_valid = s_axil_bvalid && !s_axil_bready;
      held       = {s_axil_bvalid, s_axil_bresp};
      if (response_taken && s_axil_bresp != RESP_OKAY)
        fail($sformatf("write behind a held response: bresp %b", s_axil_bresp));
      @(axi_drive_event);
      if (address_taken) begin
        addresses++;
        s_axil_awaddr  = REG_MATRIX + 12'h01C;
        s_axil_awvalid = (addresses < 2);
      end
      if (data_taken) begin
        data_beats++;
        s_axil_wdata  = 32'd94;
        s_axil_wvalid = (data_beats < 2);
      end
      if (response_taken)
        responses++;
      if (s_axil_bvalid)
        stalled++;
      s_axil_bready = (stalled > 10);
    end
    s_axil_awvalid = 1'b0;
    s_axil_wvalid  = 1'b0;
    s_axil_bready  = 1'b0;
    write_busy     = 1'b0;
    if (responses < 2)
      fail($sformatf("two writes with the first response held: %0d responses", responses));
    reg_check(REG_MATRIX + 12'h018, 32'd93, "MATRIX written with bready held low");
    reg_check(REG_MATRIX + 12'h01C, 32'd94, "MATRIX written behind a held response");
  endtask

  // ====================================================================
  // Reset sweeps
  // ====================================================================
  //
  // A copy sweep drops one minimum-length reset d cycles after the
  // previous one was released, for d = 1 to COPY_SPAN, so every reset cuts
  // the copy that the previous one started at another cycle. With
  // +sweep_stride=N only every N-th offset is taken between the head and
  // the tail of the span, which are still taken whole. The tail holds the
  // end of the copy, the boundary and the load.

  localparam int KIND_CORE   = 0;
  localparam int KIND_AXI    = 1;
  localparam int KIND_BOTH   = 2;

  // 2 synchronizer cycles, 7 while the lanes leave reset, 1,800 for the
  // copy, then the boundary, the load and the two lane stages
  localparam int COPY_CYCLES = 1800;
  localparam int COPY_SPAN   = 1830;
  localparam int EDGE_BINS   = 24;
  localparam int SWEEP_HEAD  = 16;
  localparam int SWEEP_TAIL  = 32;

  localparam int SET_A       = 100;
  localparam int SET_B       = 101;
  localparam int SET_RESET   = 102;

  int          sweep_stride;
  int          sweep_trial;
  bit          sweep_reading;
  longint      sweep_release;
  longint      sweep_falls [$];
  longint      sweep_rises [$];
  int          sweep_set;
  logic [31:0] sweep_gap;
  logic [31:0] sweep_status_kept;
  logic [31:0] sweep_count_kept;
  int          sweep_edge_hits [EDGE_BINS];
  int          sweep_checked;
  int          sweep_cut;
  longint      sweep_coding_after;
  longint      sweep_idle_after;

  function automatic string kind_name(int kind);
    if (kind == KIND_CORE)
      return "core";
    if (kind == KIND_AXI)
      return "AXI";
    return "both";
  endfunction

  // Matrix sets that differ in most entries, all within 16 to 79
  function automatic void set_pattern(int set_id, int step, int offset);
    set_default(set_id);
    for (int i = 0; i < 256; i++)
      set_put(set_id, i / 64, i % 64, 16 + (i * step + offset) % 64);
  endfunction

  // Spine state after core edge s, from the sweep's own resets
  function automatic bit spine_in_reset(longint s);
    for (int i = sweep_falls.size() - 1; i >= 0; i--)
      if (sweep_falls[i] + 2 <= s)
        return i >= sweep_rises.size() || s < sweep_rises[i] + 2;
    return 1'b0;
  endfunction

  function automatic longint spine_running_since(longint s);
    for (int i = sweep_rises.size() - 1; i >= 0; i--)
      if (sweep_rises[i] + 2 <= s)
        return sweep_rises[i] + 2;
    return -1;
  endfunction

  // STATUS in the core sweep: zero in reset, then ARMED, and CODING only
  // once a whole copy can have been made
  function automatic void core_status_expected(longint s, output logic [31:0] value,
                                               output logic [31:0] mask);
    longint since;
    value = 32'd0;
    mask  = 32'h0000_0707;
    if (spine_in_reset(s))
      return;
    value[STATUS_ARMED] = 1'b1;
    since = spine_running_since(s);
    if (since < 0 || s >= since + COPY_CYCLES)
      mask[STATUS_CODING] = 1'b0;
  endfunction

  // A read taken at edge A returns the state after edge A or A+1
  function automatic void check_core_status(logic [31:0] data, longint accepted);
    logic [31:0] early;
    logic [31:0] early_mask;
    logic [31:0] late;
    logic [31:0] late_mask;
    longint      offset;
    core_status_expected(accepted, early, early_mask);
    core_status_expected(accepted + 1, late, late_mask);
    if (((data ^ early) & early_mask) != 0 && ((data ^ late) & late_mask) != 0)
      fail($sformatf("core sweep: STATUS %h taken at edge %0d, expected %h (mask %h)%s", data,
                     accepted, late, late_mask,
                     spine_in_reset(accepted + 1) ? " with the spine in reset" : ""));
    if (sweep_rises.size() > 0 && accepted >= sweep_rises[$]) begin
      if (data[STATUS_CODING] && sweep_coding_after < 0)
        sweep_coding_after = accepted + 1 - sweep_rises[$];
      if (!data[STATUS_CODING])
        sweep_idle_after = accepted + 1 - sweep_rises[$];
    end
    for (int i = sweep_falls.size() - 1; i >= 0; i--) begin
      offset = accepted + 1 - sweep_falls[i];
      if (offset >= EDGE_BINS)
        break;
      if (offset >= 0)
        sweep_edge_hits[offset]++;
    end
    sweep_checked++;
  endfunction

  // One reset of minimum length, falling at the next falling core edge
  task automatic sweep_reset(int kind);
    sweep_trial++;
    fork
      if (kind != KIND_AXI)
        set_core_reset(1'b0, -1);
      if (kind != KIND_CORE)
        set_axi_reset(1'b0, -1);
    join
    if (kind != KIND_AXI)
      sweep_falls.push_back(cycle + 1);
    wait_cycles(CORE_RESET_MIN - 1);
    fork
      if (kind != KIND_AXI)
        set_core_reset(1'b1, -1);
      if (kind != KIND_CORE)
        set_axi_reset(1'b1, -1);
    join
    if (kind != KIND_AXI)
      sweep_rises.push_back(cycle + 1);
    sweep_release      = cycle;
    sweep_coding_after = -1;
    sweep_idle_after   = -1;
  endtask

  // Core sweep: STATUS read back to back, a setting and a matrix entry
  // between them
  task automatic core_sweep_reader();
    logic [31:0] data;
    logic [1:0]  response;
    logic [11:0] address;
    bit          done;
    longint      accepted;
    int          turn;
    int          entry;
    turn = 0;
    while (sweep_reading) begin
      entry = (turn / 8) % 256;
      case (turn % 8)
        3:       address = REG_FRAME_GAP;
        7:       address = REG_MATRIX + 12'(4 * entry);
        default: address = REG_STATUS;
      endcase
      turn++;
      axi_read_at(address, data, response, done, accepted);
      if (!done || response != RESP_OKAY) begin
        fail($sformatf("core sweep: read of %h not answered OKAY (%b)", address, response));
        continue;
      end
      case (address)
        REG_STATUS:
          check_core_status(data, accepted);
        REG_FRAME_GAP:
          if (data != sweep_gap)
            fail($sformatf("core sweep: FRAME_GAP read %0d, kept value %0d", data, sweep_gap));
        default:
          if (data != 32'(set_entry[sweep_set][entry]))
            fail($sformatf("core sweep: MATRIX[%0d] read %0d, kept value %0d", entry, data,
                           set_entry[sweep_set][entry]));
      endcase
    end
  endtask

  // Core sweep: a write to CTRL, STATUS or OVF_COUNT0 in the first cycle
  // after each release
  task automatic core_sweep_write(int trial);
    logic [11:0] address;
    logic [31:0] data;
    logic [1:0]  response;
    bit          done;
    longint      accepted;
    case (trial % 3)
      0:       begin address = REG_CTRL;      data = 32'h1;    end
      1:       begin address = REG_STATUS;    data = 32'h7;    end
      default: begin address = REG_OVF_COUNT; data = 32'hFFFF; end
    endcase
    axi_write_at(address, data, response, done, accepted);
    if (!done || response != RESP_OKAY)
      fail($sformatf("core sweep: write %h to %h after release %0d answered %b", data, address,
                     trial, response));
  endtask

  // AXI and both sweeps: CTRL read and ENABLE written in the first cycle
  // that AXI allows after the release, then reads until the next reset
  task automatic axi_sweep_trial(int kind, int trial, longint released);
    logic [31:0] data;
    logic [31:0] expected;
    logic [31:0] mask;
    logic [1:0]  response;
    logic [1:0]  write_response;
    logic [11:0] address;
    bit          done;
    bit          write_done;
    longint      accepted;
    longint      write_accepted;
    int          turn;

    while (cycle <= released || cycle % 2 != 0)
      @(posedge clk);
    if (trial != sweep_trial || !sweep_reading)
      return;
    fork
      axi_read_at(REG_CTRL, data, response, done, accepted);
      axi_write_at(REG_CTRL, 32'h1, write_response, write_done, write_accepted);
    join
    if (!done || !write_done) begin
      sweep_cut++;
      return;
    end
    expected = (accepted <= write_accepted) ? 32'd0 : 32'd1;
    if (data != expected || response != RESP_OKAY || write_response != RESP_OKAY)
      fail($sformatf("%s sweep: CTRL read %h (%b) with ENABLE written %0d edges later (%b) in the first cycle after release %0d, expected %h",
                     kind_name(kind), data, response, write_accepted - accepted, write_response,
                     trial, expected));
    sweep_checked++;

    turn = 0;
    while (trial == sweep_trial && sweep_reading) begin

      // clear OVERFLOW, which is clear already, so no other bit may change
      if (turn % 6 == 5) begin
        turn++;
        axi_write_at(REG_STATUS, 32'h1 << STATUS_OVERFLOW, response, done, accepted);
        if (done && response != RESP_OKAY)
          fail($sformatf("%s sweep: STATUS clear answered %b", kind_name(kind), response));
        if (!done) begin
          sweep_cut++;
          break;
        end
        continue;
      end

      mask = 32'hFFFF_FFFF;
      case (turn % 6)
        0: begin
          address  = REG_STATUS;
          mask     = 32'h0000_0707;
          expected = (kind == KIND_AXI) ? (sweep_status_kept & 32'h0000_0607) : 32'd0;
          expected[STATUS_ARMED] = 1'b1;
        end
        1: begin
          address  = REG_FRAME_COUNT;
          expected = (kind == KIND_AXI) ? sweep_count_kept : 32'd0;
        end
        2: begin
          address  = REG_FRAME_GAP;
          expected = RESET_FRAME_GAP;
        end
        3: begin
          address  = REG_MATRIX + 12'(4 * ((trial * 7) % 256));
          expected = 32'd16;
        end
        default: begin
          address  = REG_CTRL;
          expected = 32'h1;
        end
      endcase
      turn++;
      axi_read_at(address, data, response, done, accepted);
      if (!done) begin
        sweep_cut++;
        break;
      end
      if (((data ^ expected) & mask) != 0 || response != RESP_OKAY)
        fail($sformatf("%s sweep: %h read %h (%b) after release %0d, expected %h (mask %h)",
                       kind_name(kind), address, data, response, trial, expected, mask));
      sweep_checked++;
    end
  endtask

  // Offsets taken by a sweep. Between head and tail a strided sweep moves
  // every other offset on by one cycle when the spacing is even, so that
  // the taken offsets still fall in both core cycles of a fabric cycle.
  function automatic bit sweep_takes(int d, int step);
    int spacing;
    int position;
    if (sweep_stride == 1 || d <= SWEEP_HEAD || d > COPY_SPAN - SWEEP_TAIL)
      return (d - 1) % step == 0;
    spacing  = sweep_stride * step;
    position = (d - 1) % spacing;
    if (spacing % 2 == 0 && ((d - 1) / spacing) % 2 == 1)
      return position == 1;
    return position == 0;
  endfunction

  // One reset at every offset of the copy that the previous reset started.
  // An AXI reset acts only at axi_clk edges, and odd offsets alone reach
  // each of them once, so sweeps with an AXI reset step by two cycles.
  task automatic sweep_copy(int kind);
    int step;
    int taken;
    step          = (kind == KIND_CORE) ? 1 : 2;
    taken         = 0;
    sweep_reading = 1'b1;
    sweep_checked = 0;
    sweep_cut     = 0;
    foreach (sweep_edge_hits[i])
      sweep_edge_hits[i] = 0;
    if (sweep_stride == 1)
      note($sformatf("%s reset at every %s of %0d cycles after the previous release",
                     kind_name(kind), step == 1 ? "cycle" : "fabric cycle", COPY_SPAN));
    else
      note($sformatf("%s reset at one %s in %0d of %0d cycles after the previous release, the first %0d and last %0d cycles whole",
                     kind_name(kind), step == 1 ? "cycle" : "fabric cycle", sweep_stride, COPY_SPAN,
                     SWEEP_HEAD, SWEEP_TAIL));
    for (int d = 1; d <= COPY_SPAN; d++) begin
      if (!sweep_takes(d, step))
        continue;
      taken++;
      wait_cycles(d - 1);
      sweep_reset(kind);
      if (kind == KIND_CORE) begin
        if (d == 1)
          fork
            core_sweep_reader();
          join_none
        fork
          core_sweep_write(sweep_trial);
        join_none
      end else begin
        fork
          axi_sweep_trial(kind, sweep_trial, sweep_release);
        join_none
      end
    end

    // the last copy runs to its end with requests still flowing
    wait_cycles(COPY_SPAN + 200);
    sweep_reading = 1'b0;
    wait_axi_idle();
    note($sformatf("%s sweep: %0d resets, %0d accesses checked, %0d cut by a reset",
                   kind_name(kind), taken, sweep_checked, sweep_cut));
    if (kind == KIND_CORE) begin
      if (sweep_coding_after < 0)
        fail("core sweep: the copy after the last reset was never loaded");
      else if (sweep_idle_after > COPY_SPAN)
        fail($sformatf("core sweep: CODING still clear at edge m+%0d after the last reset, past the %0d swept",
                       sweep_idle_after, COPY_SPAN));
      else
        note($sformatf("core sweep: copy after the last reset loaded after edge m+%0d and by m+%0d",
                       sweep_idle_after, sweep_coding_after));
    end
    if (kind == KIND_CORE)
      for (int i = 0; i < EDGE_BINS; i++)
        if (sweep_edge_hits[i] == 0)
          fail($sformatf("core sweep: no STATUS read saw edge n+%0d of a core reset", i));
    if (kind != KIND_CORE && sweep_cut == 0)
      fail($sformatf("%s sweep: no access was cut by a reset", kind_name(kind)));
  endtask

  // ====================================================================
  // Load sweep
  // ====================================================================
  //
  // The encoder is disarmed, so a boundary loads a finished copy at once
  // and the core reports it back by clearing COMMIT. One reset falls at
  // each cycle from just before the boundary until COMMIT has cleared.

  localparam int SET_LOAD       = 103;
  localparam int KEEP_ALIVE     = 500;

  int load_marker;
  int load_clear_edge;
  int load_before;
  int load_after;

  // Quads every 500 cycles while the copy runs, so that no boundary comes
  // early, then one more whose idle run ends in the boundary; returns the
  // cycle in which that run passes FRAME_GAP
  task automatic load_boundary(output longint passing);
    for (int i = 0; i < 5; i++) begin
      stream.push_back({2'b10, 1'b0, 5'd0, GREY_QUAD});
      push_idle(KEEP_ALIVE - 1);
    end
    load_marker++;
    push_marker(load_marker);
    stream.push_back({2'b10, 1'b0, 5'd0, GREY_QUAD});
    push_idle(1500);
    wait_marker(load_marker);
    passing = cycle + 1024;
  endtask

  // COMMIT of one changed matrix entry, then the boundary
  task automatic load_commit(int trial, output longint passing, output int entry,
                             output int value);
    entry = (trial * 37 + 5) % 256;
    value = 17 + (trial * 13) % 60;
    reg_write(REG_FRAME_GAP, 32'd1024);
    reg_write(REG_MATRIX + 12'(4 * entry), 32'(value));
    reg_write(REG_CTRL, 32'h2);
    set_put(SET_LOAD, entry / 64, entry % 64, value);
    load_boundary(passing);
  endtask

  // One trial without a reset: COMMIT must hold until the boundary and
  // then clear, which gives the end of the swept range
  task automatic load_calibrate();
    longint      passing;
    longint      accepted;
    logic [31:0] data;
    logic [1:0]  response;
    bit          done;
    int          entry;
    int          value;
    load_commit(0, passing, entry, value);
    while (cycle < passing - 12)
      @(posedge clk);
    do begin
      axi_read_at(REG_CTRL, data, response, done, accepted);
      if (data[1] == 1'b0 && accepted + 1 < passing)
        fail($sformatf("load sweep: COMMIT cleared at edge %0d, before the boundary at %0d", accepted,
                       passing));
    end while (data[1] && accepted < passing + 200);
    if (data[1])
      fail("load sweep: COMMIT still set 200 cycles after the boundary");
    load_clear_edge = int'(accepted + 1 - passing);
    note($sformatf("load sweep: COMMIT seen clear at the boundary cycle + %0d", load_clear_edge));
  endtask

  task automatic load_trial(int kind, int trial, int offset);
    longint      passing;
    longint      accepted;
    logic [31:0] data;
    logic [31:0] count;
    logic [1:0]  response;
    bit          done;
    int          entry;
    int          value;
    string       what;

    what = $sformatf("load sweep, %s reset at boundary %s%0d", kind_name(kind),
                     offset < 0 ? "" : "+", offset);
    reg_read(REG_FRAME_COUNT, count);
    load_commit(trial, passing, entry, value);
    while (cycle < passing + offset - 1)
      @(posedge clk);
    sweep_reset(kind);

    // the register file and COMMIT survive a core reset alone
    if (kind == KIND_CORE) begin
      axi_read_at(REG_CTRL, data, response, done, accepted);
      if (data[0] != 1'b0)
        fail($sformatf("%s: CTRL %h in the first cycle after the reset", what, data));
      if (data[1])
        load_before++;
      else
        load_after++;
      if (data[1]) begin
        while (cycle < sweep_release + COPY_CYCLES - 20)
          @(posedge clk);
        reg_check(REG_CTRL, 32'h2, {what, ": COMMIT before the copy after the reset can finish"});
      end
      while (cycle < sweep_release + COPY_SPAN + 40)
        @(posedge clk);
      reg_check(REG_CTRL, 32'h0, {what, ": COMMIT after the first boundary after the reset"});
      reg_check(REG_MATRIX + 12'(4 * entry), 32'(value), {what, ": committed entry"});
      reg_check(REG_FRAME_COUNT, 32'd0, {what, ": FRAME_COUNT"});
      return;
    end

    // an AXI reset withdraws COMMIT and returns the settings to reset
    while (cycle <= sweep_release || cycle % 2 != 0)
      @(posedge clk);
    reg_check(REG_CTRL, 32'h0, {what, ": CTRL in the first cycle after the reset"});
    reg_check(REG_MATRIX + 12'(4 * entry), 32'd16, {what, ": committed entry"});
    reg_check(REG_FRAME_GAP, RESET_FRAME_GAP, {what, ": FRAME_GAP"});
    reg_check(REG_FRAME_COUNT, (kind == KIND_AXI) ? count : 32'd0, {what, ": FRAME_COUNT"});
    set_default(SET_LOAD);
  endtask

  // Load sweeps for each reset, then a frame coded with the register file
  task automatic sweep_load();
    int first_offset;
    int last_offset;
    int trial;
    int frame;
    int load_kinds [3];

    // disarmed, FRAME_GAP 1,024 committed, and the last coded frame drained
    reg_write(REG_CTRL, 32'h0);
    reg_write(REG_FRAME_WINDOWS, 32'd2);
    reg_write(REG_FRAME_GAP, 32'd1024);
    reg_write(REG_CTRL, 32'h2);
    wait_cycles(COPY_SPAN + 14000);
    frame_gap_belief = 1024;
    reg_check(REG_CTRL, 32'h0, "load sweep: COMMIT before the sweep");
    check_status_bit(STATUS_CODING, 1'b0, "CODING before the load sweep");
    set_default(SET_LOAD);

    load_calibrate();
    load_kinds   = '{KIND_AXI, KIND_BOTH, KIND_CORE};
    first_offset = -4;
    last_offset  = load_clear_edge + 2;
    trial        = 1;
    foreach (load_kinds[k]) begin
      note($sformatf("load sweep: %s reset at each cycle from boundary %0d to +%0d",
                     kind_name(load_kinds[k]), first_offset, last_offset));
      for (int offset = first_offset; offset <= last_offset; offset++)
        load_trial(load_kinds[k], trial++, offset);
    end

    // the core resets must fall both before and after the load
    note($sformatf("load sweep: COMMIT still set after %0d core resets, clear after %0d",
                   load_before, load_after));
    if (load_before == 0 || load_after == 0)
      fail("load sweep: the core resets did not straddle the load");

    // armed again, a frame codes with the register file as the last copy loaded it
    reg_write(REG_CTRL, 32'h1);
    stream.push_back({2'b10, 1'b0, 5'd0, GREY_QUAD});
    push_idle(1100);
    load_marker++;
    push_marker(load_marker);
    push_frame(46, 1, PATTERN_SCENE);
    push_idle(6000);
    wait_marker(load_marker);
    frame = frames_seen - 1;
    set_schedule(frame, SET_LOAD);
    expected_frames.push_back(frame);
    wait_output_quiet(2000);
  endtask

  // The steps of reset_both, then the copy sweeps, each followed by frames
  // coded with the settings that the specification makes active
  task automatic run_reset_sweep();
    int first;

    run_reset_both();
    cycle_limit     = cycle + 7_000_000;
    case_compare    = 1'b0;
    check_enabled   = 1'b1;
    levels_enabled  = 1'b1;
    ready_mode      = READY_HIGH;
    output_clear_all();
    next_candidate  = frames_seen;
    first           = frames_seen;
    expected_frames = {first, first + 1, first + 2, first + 3, first + 4};
    set_pattern(SET_A, 7, 3);
    set_pattern(SET_B, 11, 29);
    set_default(SET_RESET);

    // settings A, then frame 0 of one window of two, which sets FRAME_ERR
    reset_both_hold_core();
    configure(2, 1024, RESET_TRIAL_SCALE, RESET_SCALE_LIMITS, RESET_FRAME_BUDGET, 1'b1, SET_A);
    set_schedule(first, SET_A);
    set_core_reset(1'b1);
    push_idle(3000);
    push_frame(41, 1, PATTERN_SCENE);
    push_idle(6000);
    wait_output_quiet(2000);
    reg_read(REG_STATUS, sweep_status_kept);
    reg_read(REG_FRAME_COUNT, sweep_count_kept);
    if (!sweep_status_kept[STATUS_FRAME_ERR] || !sweep_status_kept[STATUS_CODING] ||
        sweep_count_kept != 32'd1)
      fail($sformatf("reset_sweep: frame 0 left STATUS %h and FRAME_COUNT %0d", sweep_status_kept,
                     sweep_count_kept));

    // AXI resets: settings reset every time, core status and coding kept
    sweep_copy(KIND_AXI);
    script_setting_reset_values("after the AXI sweep", 32'h1);
    script_check(REG_STATUS, sweep_status_kept, "STATUS after the AXI sweep", 32'h0000_0607);
    script_check(REG_FRAME_COUNT, sweep_count_kept, "FRAME_COUNT after the AXI sweep");
    run_script();

    // Frame 1 still codes with settings A. The reset values, FRAME_GAP
    // included, were copied after the last AXI reset and apply to frame 2.
    frame_gap_belief = int'(RESET_FRAME_GAP);
    set_schedule(first + 2, SET_RESET);
    push_frame(42, 2, PATTERN_SCENE);
    push_idle(int'(RESET_FRAME_GAP) + 12288);
    push_frame(43, 1, PATTERN_SCENE);
    push_idle(6000);
    wait_output_quiet(2000);

    // Core resets: settings B are written without COMMIT, and the copy
    // after each core reset takes them
    reg_write(REG_FRAME_WINDOWS, 32'd2);
    reg_write(REG_FRAME_GAP, 32'd1024);
    matrix_write_set(SET_B);
    sweep_set        = SET_B;
    sweep_gap        = 32'd1024;
    frame_gap_belief = 1024;
    sweep_copy(KIND_CORE);
    check_status_bit(STATUS_CODING, 1'b1, "CODING after the copy that follows the core sweep");
    check_core_status_cleared("after the core sweep");
    set_schedule(first + 3, SET_B);
    push_frame(44, 1, PATTERN_SCENE);
    push_idle(6000);
    wait_output_quiet(2000);

    // Both resets: reset values again, coded from the first boundary after
    // 20,000 idle cycles
    sweep_copy(KIND_BOTH);
    script_setting_reset_values("after the sweep of both resets", 32'h1);
    script_core_status_cleared("after the sweep of both resets");
    run_script();
    frame_gap_belief = int'(RESET_FRAME_GAP);
    set_schedule(first + 4, SET_RESET);
    push_idle(int'(RESET_FRAME_GAP) + 1000);
    push_frame(45, 1, PATTERN_SCENE);
    push_idle(6000);
    wait_output_quiet(2000);

    sweep_load();
    check_expected_frames("reset_sweep");
  endtask

  // ====================================================================
  // Main
  // ====================================================================

  event   run_start_event;
  longint start_cycle;

  task automatic finish_run();
    $display("FIGURE cycles %0d", cycle - start_cycle);
    note($sformatf("%0d output beats taken, %0d during a core reset, %0d SLVERR responses",
                   beats_accepted, beats_discarded, slverr_count));
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", error_count);
    $finish;
  endtask

  initial begin
    int     seed;

    rst_n_request     = 1'b0;
    axi_rst_n_request = 1'b0;
    rst_n             = 1'b0;
    axi_rst_n         = 1'b0;
    axi_clk_en        = 1'b0;
    pix_valid         = 1'b0;
    pix_window_start  = 1'b0;
    pix_data          = '0;
    out_ready         = 1'b0;
    s_axil_awvalid    = 1'b0;
    s_axil_awaddr     = '0;
    s_axil_wvalid     = 1'b0;
    s_axil_wdata      = '0;
    s_axil_wstrb      = '0;
    s_axil_bready     = 1'b0;
    s_axil_arvalid    = 1'b0;
    s_axil_araddr     = '0;
    s_axil_rready     = 1'b0;
    scan_en           = 1'b0;
    scan_mode         = 1'b0;
    scan_in           = '0;
    core_reset_fall   = 0;
    core_reset_rise   = 0;
    axi_reset_fall    = 0;
    axi_reset_rise    = 0;
    axi_cycle         = 0;
    stream            = {};
    stream_writes     = {};
    play_idle         = 0;
    marker_seen       = -1;
    pix_random        = 1'b0;
    ready_mode        = READY_HIGH;
    pix_random_gaps   = 1'b0;
    alignment_armed   = 1'b0;
    write_busy        = 1'b0;
    read_busy         = 1'b0;
    write_issued      = 0;
    write_completed   = 0;
    read_issued       = 0;
    read_completed    = 0;
    write_accept_cycle = 0;
    read_accept_cycle = 0;
    write_accept_edge = 0;
    read_accept_edge  = 0;
    taken_aw          = 0;
    taken_w           = 0;
    taken_b           = 0;
    taken_ar          = 0;
    taken_r           = 0;
    sweep_trial       = 0;
    sweep_reading     = 1'b0;
    sweep_release     = 0;
    sweep_set         = 0;
    sweep_gap         = RESET_FRAME_GAP;
    load_marker       = 1000;
    load_before       = 0;
    load_after        = 0;
    slverr_count      = 0;
    random_axi_on     = 1'b0;
    frame_gap_belief     = int'(RESET_FRAME_GAP);
    track_state       = 0;
    track_idle        = 0;
    track_passed      = 1'b0;
    track_frame       = -1;
    track_started     = 1'b0;
    frames_seen       = 0;
    check_enabled     = 1'b1;
    levels_enabled    = 1'b0;
    case_compare      = 1'b0;
    case_out_count    = 0;
    case_beat         = 0;
    next_candidate    = 0;
    beats_accepted    = 0;
    beats_discarded   = 0;
    last_beat_cycle   = 0;
    output_clear_all();

    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    trace_beats = $test$plusargs("trace_beats");
    if (!$value$plusargs("case_frames=%d", case_frames))
      case_frames = 0;
    if (!$value$plusargs("sweep_stride=%d", sweep_stride))
      sweep_stride = 1;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";

    @(posedge clk);
    fork
      write_server();
      read_server();
      stream_writer();
    join_none
    wait_cycles(8);
    alignment_armed = 1'b1;
    note($sformatf("run %s, core period %0.4f ns", test_name, period_ns));
    start_cycle = cycle;
    if (sweep_stride < 1) begin
      fail($sformatf("sweep_stride %0d, expected 1 or more", sweep_stride));
      finish_run();
    end

    -> run_start_event;
    if (!(test_name inside {"workload", "search", "budget", "flat", "config", "gaps", "overflow",
                            "reset_core", "reset_axi", "reset_both", "reset_sweep", "arming",
                            "regs"})) begin
      fail($sformatf("unknown run %s", test_name));
      finish_run();
    end
  end

  // One process per run keeps each compiled routine small
  initial begin
    @(run_start_event);
    if (test_name == "workload") begin
      run_workload();
      finish_run();
    end
  end

  initial begin
    @(run_start_event);
    if (test_name == "search") begin
      run_search();
      finish_run();
    end
  end

  initial begin
    @(run_start_event);
    if (test_name == "budget") begin
      run_budget();
      finish_run();
    end
  end

  initial begin
    @(run_start_event);
    if (test_name == "flat") begin
      run_case("flat", READY_SPARSE);
      finish_run();
    end
  end

  initial begin
    @(run_start_event);
    if (test_name == "config") begin
      run_config();
      finish_run();
    end
  end

  initial begin
    @(run_start_event);
    if (test_name == "gaps") begin
      run_case("gaps", READY_SPARSE);
      finish_run();
    end
  end

  initial begin
    @(run_start_event);
    if (test_name == "overflow") begin
      run_overflow();
      finish_run();
    end
  end

  initial begin
    @(run_start_event);
    if (test_name == "reset_core") begin
      run_reset_core();
      finish_run();
    end
  end

  initial begin
    @(run_start_event);
    if (test_name == "reset_axi") begin
      run_reset_axi();
      finish_run();
    end
  end

  initial begin
    @(run_start_event);
    if (test_name == "reset_both") begin
      run_reset_both();
      finish_run();
    end
  end

  initial begin
    @(run_start_event);
    if (test_name == "reset_sweep") begin
      run_reset_sweep();
      finish_run();
    end
  end

  initial begin
    @(run_start_event);
    if (test_name == "arming") begin
      run_arming();
      finish_run();
    end
  end

  initial begin
    @(run_start_event);
    if (test_name == "regs") begin
      run_regs();
      finish_run();
    end
  end

endmodule
