// ============================================================================
// lane_slice_fifo.sv    Coded-slice FIFO with overflow accounting
// ============================================================================

// The macro holds two beats an entry. A beat is written as soon as it
// completes, together with the even beat of its entry, which is kept in a
// register, so the macro needs no write mask. coded_valid can be high in
// cycle t only if coded_ready was high at the lane port in cycle t-2, and
// every cycle with coded_valid high transfers a word.
module lane_slice_fifo
  import brc_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         beat_valid,
  input  logic [127:0] beat_data,
  input  logic         beat_last,

  input  logic         start_valid,
  input  logic [11:0]  start_window,
  input  logic [4:0]   start_number,
  input  logic [7:0]   start_scale,

  input  logic         out_ready,
  output logic         coded_valid,
  output logic [63:0]  coded_data,
  output logic         coded_last,

  output logic         overflow
);

  // ==========================================================================
  // Write side
  // ==========================================================================

  // --------------------------------------------------------------------------
  // Write control
  // --------------------------------------------------------------------------
  logic        slice_open;
  logic        slice_kept;
  logic        slice_ends;
  logic        beat_write;
  logic        truncate;
  logic        admit;
  logic        lost;
  logic        drop_pending;
  logic        drop_write;
  logic        drop_restart;
  logic        drop_clk;
  logic [15:0] drop_count;
  logic [11:0] drop_window;
  logic [4:0]  drop_number;
  logic [7:0]  drop_scale;
  logic [63:0] drop_header;
  logic        write_any;

  // --------------------------------------------------------------------------
  // Occupancy
  // --------------------------------------------------------------------------
  // An even beat is written with its whole entry, so a beat counts as freed
  // only once both beats of its entry have been fetched. Otherwise a write
  // one lap ahead would overwrite an odd beat that is still waiting. The
  // count is kept in its own register to keep the subtraction of the two
  // pointers out of the admission path.
  logic [7:0] write_beat;
  logic [7:0] read_beat;
  logic [7:0] occupancy;
  logic       entry_freed;
  logic       full;
  logic       one_left;

  assign full     = (occupancy == 8'd128);
  assign one_left = (occupancy == 8'd127);

  always_ff @(posedge clk) begin
    if (!rst_n)
      occupancy <= 8'd0;
    else
      occupancy <= occupancy + 8'(write_any) - {6'd0, entry_freed, 1'b0};
  end

  // --------------------------------------------------------------------------
  // Slice admission and truncation
  // --------------------------------------------------------------------------
  // A slice is admitted at its header if one beat fits after any pending
  // drop entry, and an admitted slice is cut at the first beat that does not
  // fit. Beats of lost and cut slices are counted by the packer only. A beat
  // of the previous slice or the drop entry can be written in the cycle of a
  // header, so the header then needs two free beats.
  logic between;
  logic room_after;

  assign slice_ends = beat_valid & beat_last;
  assign between    = ~slice_open | slice_ends;
  assign beat_write = beat_valid & slice_kept & ~full;
  assign truncate   = beat_valid & slice_kept & full;
  assign room_after = drop_pending ? (between & ~one_left) : ~(one_left & beat_write);
  assign admit      = start_valid & ~full & room_after;
  assign lost       = start_valid & ~admit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_open <= 1'b0;
      slice_kept <= 1'b0;
    end else begin
      slice_open <= start_valid | (slice_open & ~slice_ends);
      slice_kept <= start_valid ? admit : (slice_kept & ~truncate & ~(beat_write & beat_last));
    end
  end

  // --------------------------------------------------------------------------
  // Lost slices
  // --------------------------------------------------------------------------
  // The drop entry waits for a gap between the packer's slices, and it takes
  // the write port only in a cycle without a beat write. A slice lost while
  // an entry is still pending adds to its count, otherwise it starts a new
  // entry with its own header fields.
  assign drop_write   = drop_pending & between & ~beat_write & ~full;
  assign drop_restart = lost & (~drop_pending | drop_write);
  assign drop_header  = {HEADER_MARKER, 3'b001, drop_window, drop_number, drop_scale, 12'd0, drop_count};

  always_ff @(posedge clk) begin
    if (!rst_n)
      drop_pending <= 1'b0;
    else
      drop_pending <= lost | (drop_pending & ~drop_write);
  end

  always_ff @(posedge clk) begin
    if (drop_restart)
      drop_count <= 16'd1;
    else if (lost & (drop_count != 16'hFFFF))
      drop_count <= drop_count + 16'd1;
  end

  brc_clock_gate u_drop_gate (
    .clk         (clk),
    .enable      (drop_restart),
    .test_enable (scan_en),
    .gated_clk   (drop_clk)
  );

  always_ff @(posedge drop_clk) begin
    drop_window <= start_window;
    drop_number <= start_number;
    drop_scale  <= start_scale;
  end

  // --------------------------------------------------------------------------
  // Overflow events
  // --------------------------------------------------------------------------
  // A truncation and a lost header can fall in one cycle, so events wait in
  // a small backlog and leave one pulse per cycle.
  logic [1:0] overflow_backlog;
  logic [1:0] overflow_total;

  assign overflow_total = overflow_backlog + 2'(truncate) + 2'(lost);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      overflow_backlog <= 2'd0;
      overflow         <= 1'b0;
    end else begin
      overflow_backlog <= overflow_total - 2'(overflow_total != 2'd0);
      overflow         <= (overflow_total != 2'd0);
    end
  end

  // --------------------------------------------------------------------------
  // Beat write
  // --------------------------------------------------------------------------
  logic [127:0] write_beat_data;
  logic [127:0] even_beat;
  logic         even_clk;
  logic [127:0] last_flags;

  assign write_any       = beat_write | drop_write;
  assign write_beat_data = drop_write ? {drop_header, 64'd0} : beat_data;

  brc_clock_gate u_even_gate (
    .clk         (clk),
    .enable      (write_any & ~write_beat[0]),
    .test_enable (scan_en),
    .gated_clk   (even_clk)
  );

  always_ff @(posedge even_clk)
    even_beat <= write_beat_data;

  always_ff @(posedge clk) begin
    if (!rst_n)
      write_beat <= 8'd0;
    else
      write_beat <= write_beat + 8'(write_any);
  end

  // A cut slice ends on its last written beat. That beat is always still in
  // the macro, since a cut happens only with all 128 beats unfetched.
  for (genvar beat = 0; beat < 128; beat++) begin : g_flag
    always_ff @(posedge clk) begin
      if (write_any & (write_beat[6:0] == 7'(beat)))
        last_flags[beat] <= drop_write | beat_last;
      else if (truncate & (write_beat[6:0] == 7'(beat + 1)))
        last_flags[beat] <= 1'b1;
    end
  end

  // ==========================================================================
  // Macro
  // ==========================================================================
  logic         fetch;
  logic         read_load;
  logic [255:0] macro_data;

  brc_sram_64x256 u_sram (
    .clk          (clk),
    .scan_en      (scan_en),
    .request      (write_any | fetch),
    .write_enable (write_any),
    .address      (write_any ? write_beat[6:1] : read_beat[6:1]),
    .write_data   ({write_beat[0] ? even_beat : write_beat_data, write_beat_data}),
    .read_load    (read_load),
    .read_data    (macro_data)
  );

  // ==========================================================================
  // Read side
  // ==========================================================================

  // --------------------------------------------------------------------------
  // Fetch
  // --------------------------------------------------------------------------
  // Two entries can wait ahead of the split register: one at the macro
  // output, which holds its read data until the next read, and one in the
  // wrapper's output register, which loads only while it is free. A fetch
  // reaches the macro output two cycles after it is issued, so it is issued
  // only while fewer than two entries are in flight or waiting. An entry
  // waits at the macro output only while the wrapper's register is full, so
  // macro_valid implies landing_valid. A fetch takes both beats of an entry
  // when both are written.
  //
  // A lone even beat, whose odd partner is not written yet, is fetched only
  // while the lane is drained, nothing else is in flight or waiting, and the
  // split register is empty or on its last word. Otherwise the fetch waits
  // for the pair, because a lone beat fetched early fills a waiting place
  // with two words, and a lane whose turn starts on such entries cannot
  // refill its split register in time. The last beat of a slice is fetched
  // at once, since its slice has no further beat.
  logic       fetch_busy;
  logic       fetch_two;
  logic       fetch_lone;
  logic       lone_wait;
  logic [1:0] fetch_stage;
  logic [3:0] fetch_info [2];
  logic       macro_valid;
  logic [3:0] macro_info;
  logic       landing_valid;
  logic [3:0] landing_info;
  logic       split_valid;
  logic       split_end;

  assign fetch_busy  = (fetch_stage[0] & fetch_stage[1]) | macro_valid | (landing_valid & (fetch_stage[0] | fetch_stage[1]));
  assign fetch_two   = ~read_beat[0] & (occupancy[7:1] != 7'd0);
  assign fetch_lone  = ~read_beat[0] & ~fetch_two;
  assign lone_wait   = fetch_lone & ~last_flags[{read_beat[6:1], 1'b0}] &
                       (~out_ready | fetch_stage[0] | fetch_stage[1] | macro_valid | landing_valid | (split_valid & ~split_end));
  assign fetch       = ~write_any & (write_beat != read_beat) & ~fetch_busy & ~lone_wait;
  assign entry_freed = fetch & (read_beat[0] | fetch_two);

  always_ff @(posedge clk) begin
    if (!rst_n)
      read_beat <= 8'd0;
    else if (fetch)
      read_beat <= read_beat + (fetch_two ? 8'd2 : 8'd1);
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      fetch_stage <= 2'd0;
    else
      fetch_stage <= {fetch_stage[0], fetch};
  end

  always_ff @(posedge clk) begin
    fetch_info[0] <= {read_beat[0], fetch_two, last_flags[{read_beat[6:1], 1'b1}], last_flags[{read_beat[6:1], 1'b0}]};
    fetch_info[1] <= fetch_info[0];
  end

  always_ff @(posedge clk) begin
    if (fetch_stage[1])
      macro_info <= fetch_info[1];
  end

  always_ff @(posedge clk) begin
    if (read_load)
      landing_info <= macro_valid ? macro_info : fetch_info[1];
  end

  // --------------------------------------------------------------------------
  // Split register
  // --------------------------------------------------------------------------
  logic         take;
  logic [1:0]   split_word;
  logic         split_last_beat;
  logic [1:0]   split_flags;
  logic         split_drained;
  logic         split_load;
  logic         split_clk;
  logic [255:0] split_data;

  assign take          = out_ready & split_valid;
  assign split_end     = (split_word == {split_last_beat, 1'b1});
  assign split_drained = ~split_valid | (take & split_end);
  assign split_load    = landing_valid & split_drained;
  assign read_load     = (fetch_stage[1] | macro_valid) & (~landing_valid | split_load);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      macro_valid   <= 1'b0;
      landing_valid <= 1'b0;
      split_valid   <= 1'b0;
    end else begin
      macro_valid   <= (fetch_stage[1] | macro_valid) & ~read_load;
      landing_valid <= read_load | (landing_valid & ~split_load);
      split_valid   <= split_load | (split_valid & ~split_drained);
    end
  end

  always_ff @(posedge clk) begin
    if (split_load) begin
      split_word      <= {landing_info[3], 1'b0};
      split_last_beat <= landing_info[3] | landing_info[2];
      split_flags     <= landing_info[1:0];
    end else if (take) begin
      split_word <= split_word + 2'd1;
    end
  end

  brc_clock_gate u_split_gate (
    .clk         (clk),
    .enable      (split_load),
    .test_enable (scan_en),
    .gated_clk   (split_clk)
  );

  always_ff @(posedge split_clk)
    split_data <= macro_data;

  // --------------------------------------------------------------------------
  // Output register
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      coded_valid <= 1'b0;
      coded_last  <= 1'b0;
    end else begin
      coded_valid <= take;
      coded_last  <= take & split_word[0] & split_flags[split_word[1]];
    end
  end

  always_ff @(posedge clk)
    coded_data <= split_data[255 - 64 * split_word -: 64];

endmodule
