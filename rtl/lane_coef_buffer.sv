// ============================================================================
// lane_coef_buffer.sv   Two-window coefficient store on eight macros
// ============================================================================

module lane_coef_buffer (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  input  logic               coef_valid,
  input  logic signed [15:0] coef_data,
  input  logic [5:0]         coef_index,
  input  logic [5:0]         coef_block,

  input  logic               scale_valid,
  input  logic [7:0]         scale_value,
  input  logic [19:0]        scale_recip,
  input  logic [11:0]        scale_window,

  output logic               out_valid,
  output logic signed [15:0] out_coef,
  output logic [5:0]         out_position,
  output logic               out_first,
  output logic               out_last,

  output logic [19:0]        slice_recip,
  output logic [7:0]         slice_scale,
  output logic [11:0]        slice_window,
  output logic [4:0]         slice_number
);

  // --------------------------------------------------------------------------
  // Access phase
  // --------------------------------------------------------------------------
  // Writes are issued only in phase 0 and reads only in phase 2, so no macro
  // ever sees a write and a read in one cycle.
  logic [1:0] phase;
  logic       write_slot;
  logic       read_slot;

  always_ff @(posedge clk) begin
    if (!rst_n)
      phase <= 2'd0;
    else
      phase <= phase + 2'd1;
  end

  assign write_slot = (phase == 2'd0);
  assign read_slot  = (phase == 2'd2);

  // ==========================================================================
  // Write side
  // ==========================================================================

  // --------------------------------------------------------------------------
  // Word gather
  // --------------------------------------------------------------------------
  logic [15:0] gather [3];

  for (genvar lane = 0; lane < 3; lane++) begin : g_gather
    logic        gather_clk;
    logic [15:0] gather_coef;

    brc_clock_gate u_gather_gate (
      .clk         (clk),
      .enable      (coef_valid & (coef_index[1:0] == 2'(lane))),
      .test_enable (scan_en),
      .gated_clk   (gather_clk)
    );

    always_ff @(posedge gather_clk)
      gather_coef <= coef_data;

    assign gather[lane] = gather_coef;
  end

  // --------------------------------------------------------------------------
  // Pending word
  // --------------------------------------------------------------------------
  // A word completes at most every fourth cycle and waits at most three
  // cycles for its write slot, so one pending register is enough.
  logic        word_complete;
  logic        window_complete;
  logic        write_window;
  logic        pending_valid;
  logic        pending_clk;
  logic [63:0] pending_word;
  logic [10:0] pending_address;

  assign word_complete   = coef_valid & (coef_index[1:0] == 2'd3);
  assign window_complete = word_complete & (coef_block == 6'd63) & (coef_index[5:2] == 4'd15);

  brc_clock_gate u_pending_gate (
    .clk         (clk),
    .enable      (word_complete),
    .test_enable (scan_en),
    .gated_clk   (pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    pending_word    <= {coef_data, gather[2], gather[1], gather[0]};
    pending_address <= {write_window, coef_block, coef_index[5:2]};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
      write_window  <= 1'b0;
    end else begin
      pending_valid <= word_complete | (pending_valid & ~write_slot);
      write_window  <= write_window ^ window_complete;
    end
  end

  // ==========================================================================
  // Scale queue
  // ==========================================================================

  // The final scale of window w can arrive while window w-1 is still being
  // read, so the queue holds two windows. Entry i serves the windows whose
  // store half is i.
  logic        scale_select;
  logic [1:0]  scale_count;
  logic [7:0]  stored_value [2];
  logic [19:0] stored_recip [2];
  logic [11:0] stored_window [2];
  logic        read_done;

  for (genvar entry = 0; entry < 2; entry++) begin : g_scale
    logic        scale_clk;
    logic [7:0]  entry_value;
    logic [19:0] entry_recip;
    logic [11:0] entry_window;

    brc_clock_gate u_scale_gate (
      .clk         (clk),
      .enable      (scale_valid & (scale_select == 1'(entry))),
      .test_enable (scan_en),
      .gated_clk   (scale_clk)
    );

    always_ff @(posedge scale_clk) begin
      entry_value  <= scale_value;
      entry_recip  <= scale_recip;
      entry_window <= scale_window;
    end

    assign stored_value[entry]  = entry_value;
    assign stored_recip[entry]  = entry_recip;
    assign stored_window[entry] = entry_window;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scale_select <= 1'b0;
      scale_count  <= 2'd0;
    end else begin
      scale_select <= scale_select ^ scale_valid;
      scale_count  <= scale_count + 2'(scale_valid) - 2'(read_done);
    end
  end

  // ==========================================================================
  // Read side
  // ==========================================================================

  // --------------------------------------------------------------------------
  // Read sequencer
  // --------------------------------------------------------------------------
  // A window is read once its scale is queued and the window before it has
  // been read, then one word in every read slot until its 1,024 words are out.
  logic       read_active;
  logic       read_window;
  logic [9:0] read_word;
  logic       read_issue;

  assign read_issue = read_slot & read_active;
  assign read_done  = read_issue & (read_word == 10'd1023);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_active <= 1'b0;
      read_window <= 1'b0;
      read_word   <= 10'd0;
    end else if (read_issue) begin
      read_active <= ~read_done;
      read_window <= read_window ^ read_done;
      read_word   <= read_word + 10'd1;
    end else if (scale_count != 2'd0) begin
      read_active <= 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Macros
  // --------------------------------------------------------------------------
  logic [7:0]  macro_request;
  logic [7:0]  macro_row;
  logic [63:0] macro_data [8];

  assign macro_row = write_slot ? pending_address[7:0] : read_word[7:0];

  for (genvar macro = 0; macro < 8; macro++) begin : g_macro
    logic write_hit;
    logic read_hit;

    assign write_hit            = write_slot & pending_valid & (pending_address[10:8] == 3'(macro));
    assign read_hit             = read_issue & ({read_window, read_word[9:8]} == 3'(macro));
    assign macro_request[macro] = write_hit | read_hit;

    brc_sram_256x64 u_sram (
      .clk          (clk),
      .request      (macro_request[macro]),
      .write_enable (write_slot),
      .address      (macro_row),
      .write_data   (pending_word),
      .read_data    (macro_data[macro])
    );
  end

  // --------------------------------------------------------------------------
  // Read tracking
  // --------------------------------------------------------------------------
  // Read data of a request in cycle n is at the wrapper output in cycle n+3,
  // which is always phase 1.
  logic [2:0]  track_valid;
  logic [10:0] track_word [3];

  always_ff @(posedge clk) begin
    if (!rst_n)
      track_valid <= 3'd0;
    else
      track_valid <= {track_valid[1:0], read_issue};
  end

  always_ff @(posedge clk) begin
    track_word[0] <= {read_window, read_word};
    track_word[1] <= track_word[0];
    track_word[2] <= track_word[1];
  end

  // --------------------------------------------------------------------------
  // Word select
  // --------------------------------------------------------------------------
  logic        word_valid;
  logic        word_clk;
  logic [63:0] word_data;
  logic [10:0] word_number;

  brc_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (track_valid[2]),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word_data   <= macro_data[track_word[2][10:8]];
    word_number <= track_word[2];
  end

  // The selected word is held for the four cycles from phase 2 to phase 1
  // while its coefficients leave, one a cycle.
  always_ff @(posedge clk) begin
    if (!rst_n)
      word_valid <= 1'b0;
    else if (phase == 2'd1)
      word_valid <= track_valid[2];
  end

  // --------------------------------------------------------------------------
  // Coefficient output
  // --------------------------------------------------------------------------
  logic [1:0] word_lane;
  logic [5:0] lane_index;
  logic       lane_odd_block;
  logic       lane_first;
  logic       lane_last;

  assign word_lane      = phase + 2'd2;
  assign lane_index     = {word_number[3:0], word_lane};
  assign lane_odd_block = word_number[4];
  assign lane_first     = word_valid & ~lane_odd_block & (lane_index == 6'd0);
  assign lane_last      = word_valid & lane_odd_block & (lane_index == 6'd63);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_first <= 1'b0;
      out_last  <= 1'b0;
    end else begin
      out_valid <= word_valid;
      out_first <= lane_first;
      out_last  <= lane_last;
    end
  end

  always_ff @(posedge clk) begin
    out_coef     <= word_data[16 * word_lane +: 16];
    out_position <= {lane_index[2:0], lane_index[5:3]};
  end

  // --------------------------------------------------------------------------
  // Slice parameters
  // --------------------------------------------------------------------------
  // Loaded with the first coefficient of each slice and held until the next
  // slice starts, at least 128 cycles, which covers every later pipeline
  // stage that reads them.
  logic slice_clk;

  brc_clock_gate u_slice_gate (
    .clk         (clk),
    .enable      (lane_first),
    .test_enable (scan_en),
    .gated_clk   (slice_clk)
  );

  always_ff @(posedge slice_clk) begin
    slice_recip  <= stored_recip[word_number[10]];
    slice_scale  <= stored_value[word_number[10]];
    slice_window <= stored_window[word_number[10]];
    slice_number <= word_number[9:5];
  end

endmodule
