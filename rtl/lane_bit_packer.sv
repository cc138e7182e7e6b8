// ============================================================================
// lane_bit_packer.sv    Slice header, code packing and beat padding
// ============================================================================

// Beats leave two cycles after the code that completes them. start_valid
// marks the cycle in which a slice's header word is packed, and the start_
// fields hold that slice's header until its last beat has left.
module lane_bit_packer
  import brc_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         in_valid,
  input  logic [31:0]  in_code,
  input  logic [5:0]   in_length,
  input  logic         in_first,
  input  logic         in_last,

  input  logic [11:0]  slice_window,
  input  logic [4:0]   slice_number,
  input  logic [7:0]   slice_scale,

  output logic         beat_valid,
  output logic [127:0] beat_data,
  output logic         beat_last,

  output logic         start_valid,
  output logic [11:0]  start_window,
  output logic [4:0]   start_number,
  output logic [7:0]   start_scale,

  output logic         stat_valid,
  output logic [17:0]  stat_coded_bits
);

  // ==========================================================================
  // Position stage
  // ==========================================================================

  // --------------------------------------------------------------------------
  // Bit position loop
  // --------------------------------------------------------------------------
  // Only the 6-bit position and the word parity close in one cycle. The
  // header fills word 0 of a slice, so its first code starts at bit 0 of
  // word 1 with an odd word count.
  logic [5:0] bit_position;
  logic       word_odd;
  logic [5:0] start_position;
  logic [6:0] end_position;
  logic       word_full;
  logic       odd_after;
  logic       flush_needed;
  logic       zero_needed;

  assign start_position = in_first ? 6'd0 : bit_position;
  assign end_position   = 7'(start_position) + 7'(in_length);
  assign word_full      = end_position[6];
  assign odd_after      = (in_first | word_odd) ^ word_full;
  assign flush_needed   = in_last & (end_position[5:0] != 6'd0);
  assign zero_needed    = in_last & (odd_after ^ flush_needed);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bit_position <= 6'd0;
      word_odd     <= 1'b0;
    end else if (in_valid) begin
      bit_position <= in_last ? 6'd0 : end_position[5:0];
      word_odd     <= ~in_last & odd_after;
    end
  end

  // --------------------------------------------------------------------------
  // Slice header fields
  // --------------------------------------------------------------------------
  logic header_clk;

  brc_clock_gate u_header_gate (
    .clk         (clk),
    .enable      (in_valid & in_first),
    .test_enable (scan_en),
    .gated_clk   (header_clk)
  );

  always_ff @(posedge header_clk) begin
    start_window <= slice_window;
    start_number <= slice_number;
    start_scale  <= slice_scale;
  end

  // --------------------------------------------------------------------------
  // Position stage registers
  // --------------------------------------------------------------------------
  logic        pack_valid;
  logic        pack_first;
  logic        pack_last;
  logic        pack_full;
  logic        pack_flush;
  logic        pack_zero;
  logic        pack_final;
  logic [31:0] pack_code;
  logic [5:0]  pack_position;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pack_valid <= 1'b0;
      pack_first <= 1'b0;
      pack_last  <= 1'b0;
      pack_full  <= 1'b0;
      pack_flush <= 1'b0;
      pack_zero  <= 1'b0;
    end else begin
      pack_valid <= in_valid;
      pack_first <= in_valid & in_first;
      pack_last  <= in_valid & in_last;
      pack_full  <= in_valid & word_full;
      pack_flush <= in_valid & flush_needed;
      pack_zero  <= in_valid & zero_needed;
    end
  end

  always_ff @(posedge clk) begin
    pack_code     <= in_code;
    pack_position <= start_position;
    pack_final    <= (start_number == 5'd31);
  end

  // ==========================================================================
  // Word stage
  // ==========================================================================

  // --------------------------------------------------------------------------
  // Code placement
  // --------------------------------------------------------------------------
  logic [95:0] code_placed;
  logic [63:0] accumulator;
  logic [63:0] accumulator_base;
  logic [63:0] merged_high;
  logic [63:0] merged_low;
  logic [63:0] header_word;

  assign code_placed      = {pack_code, 64'd0} >> pack_position;
  assign accumulator_base = pack_first ? 64'd0 : accumulator;
  assign merged_high      = accumulator_base | code_placed[95:32];
  assign merged_low       = {code_placed[31:0], 32'd0};
  assign header_word      = {HEADER_MARKER, 3'b000, start_window, start_number, start_scale, 28'd0};

  always_ff @(posedge clk) begin
    if (pack_valid)
      accumulator <= pack_full ? merged_low : merged_high;
  end

  // --------------------------------------------------------------------------
  // Words of this cycle
  // --------------------------------------------------------------------------
  // At most two words complete in a cycle: a full word and the flushed
  // partial word at a slice's last code, or the padding word deferred from
  // that code and the next slice's header.
  logic        zero_pending;
  logic        zero_final;
  logic [1:0]  word_count;
  logic [63:0] first_word;
  logic [63:0] second_word;
  logic        first_last;
  logic        second_last;
  logic        first_final;

  assign word_count  = 2'(zero_pending) + 2'(pack_first) + 2'(pack_full) + 2'(pack_flush);
  assign first_word  = zero_pending ? 64'd0 : (pack_first ? header_word : merged_high);
  assign second_word = zero_pending ? header_word : merged_low;
  assign first_last  = zero_pending | (pack_last & ~pack_zero & ~(pack_full & pack_flush));
  assign second_last = ~zero_pending & pack_flush & ~pack_zero;
  assign first_final = zero_pending ? zero_final : pack_final;

  always_ff @(posedge clk) begin
    if (!rst_n)
      zero_pending <= 1'b0;
    else
      zero_pending <= pack_zero;
  end

  always_ff @(posedge clk)
    zero_final <= pack_final;

  // --------------------------------------------------------------------------
  // Beat assembly
  // --------------------------------------------------------------------------
  logic         held_valid;
  logic [63:0]  held_word;
  logic         beat_complete;
  logic [127:0] beat_next;
  logic         beat_last_next;
  logic         beat_final_next;
  logic         beat_final;
  logic         beat_clk;

  assign beat_complete   = (word_count == 2'd2) | ((word_count == 2'd1) & held_valid);
  assign beat_next       = held_valid ? {held_word, first_word} : {first_word, second_word};
  assign beat_last_next  = held_valid ? first_last : second_last;
  assign beat_final_next = held_valid ? first_final : pack_final;

  always_ff @(posedge clk) begin
    if (!rst_n)
      held_valid <= 1'b0;
    else
      held_valid <= held_valid ^ (word_count == 2'd1);
  end

  always_ff @(posedge clk) begin
    if ((word_count == 2'd1) & ~held_valid)
      held_word <= first_word;
    else if ((word_count == 2'd2) & held_valid)
      held_word <= second_word;
  end

  brc_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (beat_complete),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk)
    beat_data <= beat_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid  <= 1'b0;
      beat_last   <= 1'b0;
      beat_final  <= 1'b0;
      start_valid <= 1'b0;
    end else begin
      beat_valid  <= beat_complete;
      beat_last   <= beat_complete & beat_last_next;
      beat_final  <= beat_complete & beat_last_next & beat_final_next;
      start_valid <= pack_first;
    end
  end

  // ==========================================================================
  // Window size
  // ==========================================================================
  // Every beat counts, whether or not the slice FIFO keeps it. The window
  // ends with the last beat of slice 31.
  logic [10:0] window_beats;
  logic [10:0] window_beats_next;

  assign window_beats_next = window_beats + 11'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_beats <= 11'd0;
      stat_valid   <= 1'b0;
    end else begin
      stat_valid <= beat_final;
      if (beat_final)
        window_beats <= 11'd0;
      else if (beat_valid)
        window_beats <= window_beats_next;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_final)
      stat_coded_bits <= {window_beats_next, 7'd0};
  end

endmodule
