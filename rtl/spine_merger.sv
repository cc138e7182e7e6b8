// ============================================================================
// spine_merger.sv       Round-robin merge of the lane coded streams
// ============================================================================

module spine_merger (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [3:0]   coded_valid,
  output logic [3:0]   coded_ready,
  input  logic [255:0] coded_data,
  input  logic [3:0]   coded_last,
  input  logic [3:0]   coded_single,

  output logic         out_valid,
  input  logic         out_ready,
  output logic [127:0] out_data,
  output logic         out_last
);

  // --------------------------------------------------------------------------
  // Drop runs
  // --------------------------------------------------------------------------

  // A drop entry of count n stays at the head of its lane for n turns. Each
  // of the first n-1 turns sends a header-only beat built here without
  // taking the entry, and the last turn takes it like a normal slice, so its
  // zero word follows from the lane. Every lane keeps how many turns its run
  // has left, so whether a turn is the last one comes straight from
  // registers and not from the selected lane's data. The index of a turn in
  // its run is count - 1 - left. Both tests of a turn being final come from
  // stored flags (coded_single from the coded stage, drop_done here),
  // because ready gates the stages' entry clocks.
  logic [1:0]  lane;
  logic        drop_active [4];
  logic [3:0]  drop_final;
  logic [15:0] drop_left [4];
  logic [3:0]  drop_done;

  for (genvar index = 0; index < 4; index++) begin : g_drop_final
    assign drop_final[index] = drop_active[index] ? drop_done[index] : coded_single[index];
  end

  // --------------------------------------------------------------------------
  // Current lane
  // --------------------------------------------------------------------------

  logic        second_word;
  logic        slice_start;
  logic [63:0] first_word;

  logic        current_valid;
  logic [63:0] current_data;
  logic        current_last;
  logic        current_final;
  logic [15:0] current_index;

  assign current_valid = coded_valid[lane];
  assign current_data  = coded_data[64 * lane +: 64];
  assign current_last  = coded_last[lane];
  assign current_final = drop_final[lane];
  assign current_index = drop_active[lane] ? (current_data[15:0] + ~drop_left[lane]) : 16'd0;

  logic        drop_entry;
  logic        drop_repeat;
  logic [63:0] header;
  logic [63:0] lead_word;
  logic        beat_valid;
  logic        beat_free;
  logic        take;
  logic        repeat_emit;
  logic        emit;

  assign drop_entry  = slice_start & current_data[53];
  assign drop_repeat = ~second_word & drop_entry & ~current_final;
  assign header      = {current_data[63:56], lane, current_data[53:16], drop_entry ? current_index : current_data[15:0]};
  assign lead_word   = slice_start ? header : current_data;
  assign beat_free   = ~beat_valid;
  assign take        = current_valid & (second_word ? beat_free : ~drop_repeat);
  assign repeat_emit = current_valid & drop_repeat & beat_free;
  assign emit        = (take & second_word) | repeat_emit;

  always_comb begin
    coded_ready = '0;
    coded_ready[lane] = second_word ? beat_free : ~drop_repeat;
  end

  // --------------------------------------------------------------------------
  // Slice sequencing
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane        <= '0;
      second_word <= 1'b0;
      slice_start <= 1'b1;
    end else if (repeat_emit) begin
      lane        <= lane + 2'd1;
    end else if (take && !second_word) begin
      second_word <= 1'b1;
      slice_start <= 1'b0;
    end else if (take) begin
      second_word <= 1'b0;
      if (current_last) begin
        lane        <= lane + 2'd1;
        slice_start <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take && !second_word)
      first_word <= lead_word;
  end

  for (genvar index = 0; index < 4; index++) begin : g_drop_run
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        drop_active[index] <= 1'b0;
      end else if (lane == 2'(index) && repeat_emit) begin
        drop_active[index] <= 1'b1;
      end else if (lane == 2'(index) && take && drop_entry) begin
        drop_active[index] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (lane == 2'(index) && repeat_emit && drop_active[index]) begin
        drop_left[index] <= drop_left[index] - 16'd1;
        drop_done[index] <= (drop_left[index] == 16'd1);
      end else if (lane == 2'(index) && repeat_emit) begin
        drop_left[index] <= coded_data[64 * index +: 16] - 16'd2;
        drop_done[index] <= (coded_data[64 * index +: 16] == 16'd2);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Output register
  // --------------------------------------------------------------------------

  // A beat is written only while the register is empty, so out_ready reaches
  // nothing but the valid flag. The flag is masked by the reset itself, so
  // no beat is offered in the cycle in which the reset first acts.
  always_ff @(posedge clk) begin
    if (!rst_n)
      beat_valid <= 1'b0;
    else
      beat_valid <= emit | (beat_valid & ~out_ready);
  end

  assign out_valid = beat_valid & rst_n;

  always_ff @(posedge clk) begin
    if (emit && second_word)
      out_data <= {first_word, current_data};
    else if (emit)
      out_data <= {header, 64'd0};
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      out_last <= 1'b0;
    else if (emit && second_word)
      out_last <= current_last;
    else if (emit)
      out_last <= 1'b1;
  end

endmodule
