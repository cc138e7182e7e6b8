// ============================================================================
// lane_dct.sv           Forward 8x8 DCT, one sample per cycle
// ============================================================================

module lane_dct (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  input  logic               sample_valid,
  input  logic [13:0]        sample_data,
  input  logic [5:0]         sample_index,
  input  logic [5:0]         sample_block,

  output logic               coef_valid,
  output logic signed [15:0] coef_data,
  output logic [5:0]         coef_index,
  output logic [5:0]         coef_position,
  output logic [5:0]         coef_block
);

  // ==========================================================================
  // Cosine table
  // ==========================================================================

  // C[k][n] = round(2048 cos((2n+1) k pi / 16)) for k > 0 and 1448 for
  // k = 0. The angle (2n+1)k, in units of pi/16, folds onto 1..7, which
  // selects one of seven magnitudes, and its quadrant gives the sign. The DC
  // row uses the magnitude of angle 4. The tables hold entry (k, n) at
  // index 8k+n.
  function automatic logic [191:0] magnitude_selects();
    logic [191:0] selects;
    int           angle;
    selects = '0;
    for (int k = 0; k < 8; k++)
      for (int n = 0; n < 8; n++) begin
        angle = ((2 * n + 1) * k) % 32;
        if (angle > 16)
          angle = 32 - angle;
        if (angle > 8)
          angle = 16 - angle;
        selects[3 * (8 * k + n) +: 3] = (k == 0) ? 3'd3 : 3'(angle - 1);
      end
    return selects;
  endfunction

  function automatic logic [63:0] cosine_signs();
    logic [63:0] signs;
    int          angle;
    signs = '0;
    for (int k = 0; k < 8; k++)
      for (int n = 0; n < 8; n++) begin
        angle = ((2 * n + 1) * k) % 32;
        signs[8 * k + n] = (angle > 8) && (angle < 24);
      end
    return signs;
  endfunction

  localparam logic [191:0] SELECT   = magnitude_selects();
  localparam logic [63:0]  NEGATIVE = cosine_signs();

  // Product with magnitude 2009, 1892, 1703, 1448, 1138, 784 or 400, as a sum
  // of canonical signed digits
  function automatic logic signed [26:0] cosine_product(
    input logic signed [16:0] value,
    input int                 magnitude
  );
    logic signed [26:0] operand;
    operand = 27'(value);
    case (magnitude)
      0:       cosine_product = (operand <<< 11) - (operand <<< 5) - (operand <<< 3) + operand;
      1:       cosine_product = (operand <<< 11) - (operand <<< 7) - (operand <<< 5) + (operand <<< 2);
      2:       cosine_product = (operand <<< 11) - (operand <<< 9) + (operand <<< 7) + (operand <<< 5) + (operand <<< 3) - operand;
      3:       cosine_product = (operand <<< 10) + (operand <<< 9) - (operand <<< 7) + (operand <<< 5) + (operand <<< 3);
      4:       cosine_product = (operand <<< 10) + (operand <<< 7) - (operand <<< 4) + (operand <<< 1);
      5:       cosine_product = (operand <<< 9) + (operand <<< 8) + (operand <<< 4);
      default: cosine_product = (operand <<< 8) + (operand <<< 7) + (operand <<< 4);
    endcase
  endfunction

  // The row pass takes the raw sample, so the level shift becomes a start
  // value. The sum over x of C[u][x] is 11584 for u = 0 and zero otherwise,
  // so only the DC sum starts at -8192 * 11584, plus the rounding term.
  localparam logic signed [27:0] ROW_ROUND     = 28'sd2048;
  localparam logic signed [27:0] ROW_DC_START  = 28'sd2048 - 28'sd94896128;
  localparam logic signed [28:0] COLUMN_ROUND  = 29'sd4096;

  // One-hot choice of product for entry (k, n)
  function automatic logic [6:0] magnitude_choice(input int k, input int n);
    return 7'd1 << SELECT[3 * (8 * k + n) +: 3];
  endfunction

  // ==========================================================================
  // Row pass
  // ==========================================================================

  // Every running sum is split into a low part of the bits below the output
  // and a high part of the 16 output bits. The low carry is registered and
  // enters the high part one cycle later, so no carry runs further than 16
  // bits in a cycle. The carry of the last term stays pending and is added
  // when the result leaves the hold register.

  // --------------------------------------------------------------------------
  // Row input registers
  // --------------------------------------------------------------------------
  // The selects for each frequency are decoded here, so the column count
  // drives no wide multiplexer directly. The sample is held twice, once
  // inverted, and the products share the two copies to halve the load on
  // each bit. The copy is inverted because synthesis merges equal registers.
  logic               row_input_valid;
  logic [13:0]        row_input_sample;
  logic [13:0]        row_input_inverted;
  logic [6:0]         row_input_choice [8];
  logic               row_input_invert [8];
  logic               row_input_first;
  logic               row_input_last;
  logic [2:0]         row_input_y;
  logic [5:0]         row_input_block;

  always_ff @(posedge clk) begin
    if (sample_valid) begin
      row_input_sample   <= sample_data;
      row_input_inverted <= ~sample_data;
      for (int frequency = 0; frequency < 8; frequency++) begin
        row_input_choice[frequency] <= magnitude_choice(frequency, int'(sample_index[2:0]));
        row_input_invert[frequency] <= NEGATIVE[8 * frequency + int'(sample_index[2:0])];
      end
      row_input_first <= (sample_index[2:0] == 3'd0);
      row_input_last  <= (sample_index[2:0] == 3'd7);
      row_input_y     <= sample_index[5:3];
      row_input_block <= sample_block;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      row_input_valid <= 1'b0;
    else
      row_input_valid <= sample_valid;
  end

  // --------------------------------------------------------------------------
  // Row products and terms
  // --------------------------------------------------------------------------
  // Each term is registered already inverted when it is subtracted, and the
  // missing one of the negation rides in as the carry of the low part.
  logic [13:0]        row_operand [7];
  logic [24:0]        row_product [7];
  logic [24:0]        row_choice [8];
  logic               row_term_valid;
  logic [27:0]        row_term [8];
  logic               row_term_invert [8];
  logic               row_term_first;
  logic               row_term_last;
  logic [2:0]         row_term_y;
  logic [5:0]         row_term_block;

  always_comb begin
    for (int m = 0; m < 7; m++) begin
      row_operand[m] = (m % 2 == 0) ? row_input_sample : ~row_input_inverted;
      row_product[m] = 25'(cosine_product({3'b000, row_operand[m]}, m));
    end
    for (int frequency = 0; frequency < 8; frequency++) begin
      row_choice[frequency] = '0;
      for (int m = 0; m < 7; m++)
        row_choice[frequency] = row_choice[frequency] | (row_product[m] & {25{row_input_choice[frequency][m]}});
    end
  end

  always_ff @(posedge clk) begin
    if (row_input_valid) begin
      for (int frequency = 0; frequency < 8; frequency++) begin
        row_term[frequency]        <= 28'(row_choice[frequency]) ^ {28{row_input_invert[frequency]}};
        row_term_invert[frequency] <= row_input_invert[frequency];
      end
      row_term_first <= row_input_first;
      row_term_last  <= row_input_last;
      row_term_y     <= row_input_y;
      row_term_block <= row_input_block;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      row_term_valid <= 1'b0;
    else
      row_term_valid <= row_input_valid;
  end

  // --------------------------------------------------------------------------
  // Row sums
  // --------------------------------------------------------------------------
  logic               row_end;
  logic               row_sum_clk;
  logic               row_hold_clk;
  logic [11:0]        row_low_base [8];
  logic [15:0]        row_high_base [8];
  logic               row_carry_base [8];
  logic [11:0]        row_low_next [8];
  logic               row_carry_next [8];
  logic [15:0]        row_high_next [8];
  logic [11:0]        row_low [8];
  logic               row_carry [8];
  logic [15:0]        row_high [8];
  logic [15:0]        row_hold_high [8];
  logic               row_hold_carry [8];
  logic [2:0]         row_y;
  logic [5:0]         row_block;

  assign row_end = row_term_valid & row_term_last;

  for (genvar frequency = 0; frequency < 8; frequency++) begin : g_row_sum
    localparam logic [27:0] START = (frequency == 0) ? ROW_DC_START : ROW_ROUND;

    assign row_low_base[frequency]   = row_term_first ? START[11:0] : row_low[frequency];
    assign row_high_base[frequency]  = row_term_first ? START[27:12] : row_high[frequency];
    assign row_carry_base[frequency] = ~row_term_first & row_carry[frequency];

    assign {row_carry_next[frequency], row_low_next[frequency]} =
      13'(row_low_base[frequency]) + 13'(row_term[frequency][11:0]) + 13'(row_term_invert[frequency]);
    assign row_high_next[frequency] =
      row_high_base[frequency] + row_term[frequency][27:12] + 16'(row_carry_base[frequency]);
  end

  brc_clock_gate u_row_sum_gate (
    .clk         (clk),
    .enable      (row_term_valid),
    .test_enable (scan_en),
    .gated_clk   (row_sum_clk)
  );

  always_ff @(posedge row_sum_clk) begin
    for (int frequency = 0; frequency < 8; frequency++) begin
      row_low[frequency]   <= row_low_next[frequency];
      row_carry[frequency] <= row_carry_next[frequency];
      row_high[frequency]  <= row_high_next[frequency];
    end
  end

  // The row result r[y][u] lies in -23168..23165, so the rounded sum fits
  // 28 bits and its upper 16 bits are the result.
  brc_clock_gate u_row_hold_gate (
    .clk         (clk),
    .enable      (row_end),
    .test_enable (scan_en),
    .gated_clk   (row_hold_clk)
  );

  always_ff @(posedge row_hold_clk) begin
    for (int frequency = 0; frequency < 8; frequency++) begin
      row_hold_high[frequency]  <= row_high_next[frequency];
      row_hold_carry[frequency] <= row_carry_next[frequency];
    end
    row_y     <= row_term_y;
    row_block <= row_term_block;
  end

  // --------------------------------------------------------------------------
  // Row sequencer
  // --------------------------------------------------------------------------
  // A finished row is held for the eight cycles of its output, and the next
  // row cannot end sooner, so the sequencer never has to stall.
  logic       row_busy;
  logic [2:0] row_frequency;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_busy      <= 1'b0;
      row_frequency <= 3'd0;
    end else if (row_end) begin
      row_busy      <= 1'b1;
      row_frequency <= 3'd0;
    end else if (row_busy) begin
      row_busy      <= (row_frequency != 3'd7);
      row_frequency <= row_frequency + 3'd1;
    end
  end

  // ==========================================================================
  // Transpose store
  // ==========================================================================

  // --------------------------------------------------------------------------
  // Store write
  // --------------------------------------------------------------------------
  // The row result is completed and registered a cycle before it is written,
  // so the hold multiplexer and the pending carry do not share a cycle with
  // the fanout to the 64 words. The whole store schedule moves with it.
  logic               write_valid;
  logic [5:0]         write_step;
  logic signed [15:0] write_value;
  logic [5:0]         write_block;

  always_ff @(posedge clk) begin
    if (row_busy) begin
      write_step  <= {row_y, row_frequency};
      write_value <= row_hold_high[row_frequency] + 16'(row_hold_carry[row_frequency]);
      write_block <= row_block;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      write_valid <= 1'b0;
    else
      write_valid <= row_busy;
  end

  // --------------------------------------------------------------------------
  // Store order
  // --------------------------------------------------------------------------
  // One block is written in the order in which the previous one is read, so
  // element (y, u) sits at 8y+u in one block and at 8u+y in the next. The
  // read of a block starts after its last write and runs at one word per
  // cycle, and the next block's rows arrive no sooner, so every write lands
  // at or after the read of the same word. In the same cycle the read still
  // sees the old word.
  logic       block_written;
  logic       write_order;
  logic [5:0] write_address;
  logic       read_active;
  logic       read_order;
  logic [5:0] read_count;
  logic [5:0] read_block;
  logic       read_order_next;
  logic [5:0] read_count_next;

  assign block_written = write_valid & (write_step == 6'd63);
  assign write_address = write_order ? {write_step[2:0], write_step[5:3]} : write_step;

  always_comb begin
    read_order_next = read_order;
    read_count_next = read_count;
    if (!rst_n) begin
      read_order_next = 1'b0;
      read_count_next = 6'd0;
    end else if (block_written) begin
      read_order_next = write_order;
      read_count_next = 6'd0;
    end else if (read_active) begin
      read_count_next = read_count + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    read_order <= read_order_next;
    read_count <= read_count_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_order <= 1'b0;
      read_active <= 1'b0;
    end else if (block_written) begin
      write_order <= ~write_order;
      read_active <= 1'b1;
    end else if (read_active) begin
      read_active <= (read_count != 6'd63);
    end
  end

  always_ff @(posedge clk) begin
    if (block_written)
      read_block <= write_block;
  end

  // --------------------------------------------------------------------------
  // Store words
  // --------------------------------------------------------------------------
  logic signed [15:0] store [64];

  // Each word loads only in its own write cycle, so synthesis gives every
  // word its own clock gate.
  for (genvar word = 0; word < 64; word++) begin : g_store
    logic signed [15:0] word_value;

    always_ff @(posedge clk)
      if (write_valid && write_address == 6'(word))
        word_value <= write_value;

    assign store[word] = word_value;
  end

  // --------------------------------------------------------------------------
  // Store read
  // --------------------------------------------------------------------------
  // The word select and the column pass selects are decoded a cycle ahead
  // and registered, so no count or order bit drives a wide multiplexer. The
  // word is held twice for the products, as in the row pass.
  logic [63:0]        read_word;
  logic [15:0]        read_selected;
  logic               read_valid;
  logic signed [15:0] read_value;
  logic signed [15:0] read_inverted;
  logic [6:0]         read_choice [8];
  logic               read_invert [8];
  logic               read_first;
  logic               read_last;
  logic [2:0]         read_u;
  logic [5:0]         read_step_block;

  always_ff @(posedge clk)
    read_word <= 64'd1 << (read_order_next ? read_count_next : {read_count_next[2:0], read_count_next[5:3]});

  always_comb begin
    read_selected = '0;
    for (int word = 0; word < 64; word++)
      read_selected = read_selected | (store[word] & {16{read_word[word]}});
  end

  always_ff @(posedge clk) begin
    read_value    <= read_selected;
    read_inverted <= ~read_selected;
    for (int frequency = 0; frequency < 8; frequency++) begin
      read_choice[frequency] <= magnitude_choice(frequency, int'(read_count[2:0]));
      read_invert[frequency] <= NEGATIVE[8 * frequency + int'(read_count[2:0])];
    end
    read_first      <= (read_count[2:0] == 3'd0);
    read_last       <= (read_count[2:0] == 3'd7);
    read_u          <= read_count[5:3];
    read_step_block <= read_block;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      read_valid <= 1'b0;
    else
      read_valid <= read_active;
  end

  // ==========================================================================
  // Column pass
  // ==========================================================================

  // --------------------------------------------------------------------------
  // Column products and terms
  // --------------------------------------------------------------------------
  logic signed [15:0] column_operand [7];
  logic signed [26:0] column_product [7];
  logic signed [26:0] column_choice [8];
  logic               column_term_valid;
  logic [28:0]        column_term [8];
  logic               column_term_invert [8];
  logic               column_term_first;
  logic               column_term_last;
  logic [2:0]         column_term_u;
  logic [5:0]         column_term_block;

  always_comb begin
    for (int m = 0; m < 7; m++) begin
      column_operand[m] = (m % 2 == 0) ? read_value : ~read_inverted;
      column_product[m] = cosine_product(17'(column_operand[m]), m);
    end
    for (int frequency = 0; frequency < 8; frequency++) begin
      column_choice[frequency] = '0;
      for (int m = 0; m < 7; m++)
        column_choice[frequency] = column_choice[frequency] | (column_product[m] & {27{read_choice[frequency][m]}});
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      for (int frequency = 0; frequency < 8; frequency++) begin
        column_term[frequency]        <= 29'(column_choice[frequency]) ^ {29{read_invert[frequency]}};
        column_term_invert[frequency] <= read_invert[frequency];
      end
      column_term_first <= read_first;
      column_term_last  <= read_last;
      column_term_u     <= read_u;
      column_term_block <= read_step_block;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      column_term_valid <= 1'b0;
    else
      column_term_valid <= read_valid;
  end

  // --------------------------------------------------------------------------
  // Column sums
  // --------------------------------------------------------------------------
  logic               column_end;
  logic               column_sum_clk;
  logic               column_hold_clk;
  logic [12:0]        column_low_base [8];
  logic [15:0]        column_high_base [8];
  logic               column_carry_base [8];
  logic [12:0]        column_low_next [8];
  logic               column_carry_next [8];
  logic [15:0]        column_high_next [8];
  logic [12:0]        column_low [8];
  logic               column_carry [8];
  logic [15:0]        column_high [8];
  logic [15:0]        column_hold_high [8];
  logic               column_hold_carry [8];
  logic [2:0]         column_u;
  logic [5:0]         column_block;

  assign column_end = column_term_valid & column_term_last;

  for (genvar frequency = 0; frequency < 8; frequency++) begin : g_column_sum
    assign column_low_base[frequency]   = column_term_first ? COLUMN_ROUND[12:0] : column_low[frequency];
    assign column_high_base[frequency]  = column_term_first ? COLUMN_ROUND[28:13] : column_high[frequency];
    assign column_carry_base[frequency] = ~column_term_first & column_carry[frequency];

    assign {column_carry_next[frequency], column_low_next[frequency]} =
      14'(column_low_base[frequency]) + 14'(column_term[frequency][12:0]) + 14'(column_term_invert[frequency]);
    assign column_high_next[frequency] =
      column_high_base[frequency] + column_term[frequency][28:13] + 16'(column_carry_base[frequency]);
  end

  brc_clock_gate u_column_sum_gate (
    .clk         (clk),
    .enable      (column_term_valid),
    .test_enable (scan_en),
    .gated_clk   (column_sum_clk)
  );

  always_ff @(posedge column_sum_clk) begin
    for (int frequency = 0; frequency < 8; frequency++) begin
      column_low[frequency]   <= column_low_next[frequency];
      column_carry[frequency] <= column_carry_next[frequency];
      column_high[frequency]  <= column_high_next[frequency];
    end
  end

  // The 16-bit clamp of the column result is left out because it never acts.
  // With |r| <= 23168 and at most 11584 for the sum of |C[v][y]| over y, the
  // rounded result lies in -32761..32761.
  brc_clock_gate u_column_hold_gate (
    .clk         (clk),
    .enable      (column_end),
    .test_enable (scan_en),
    .gated_clk   (column_hold_clk)
  );

  always_ff @(posedge column_hold_clk) begin
    for (int frequency = 0; frequency < 8; frequency++) begin
      column_hold_high[frequency]  <= column_high_next[frequency];
      column_hold_carry[frequency] <= column_carry_next[frequency];
    end
    column_u     <= column_term_u;
    column_block <= column_term_block;
  end

  // --------------------------------------------------------------------------
  // Column sequencer
  // --------------------------------------------------------------------------
  logic       column_busy;
  logic [2:0] column_frequency;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      column_busy      <= 1'b0;
      column_frequency <= 3'd0;
    end else if (column_end) begin
      column_busy      <= 1'b1;
      column_frequency <= 3'd0;
    end else if (column_busy) begin
      column_busy      <= (column_frequency != 3'd7);
      column_frequency <= column_frequency + 3'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Coefficient output
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    coef_data     <= column_hold_high[column_frequency] + 16'(column_hold_carry[column_frequency]);
    coef_index    <= {column_u, column_frequency};
    coef_position <= {column_frequency, column_u};
    coef_block    <= column_block;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      coef_valid <= 1'b0;
    else
      coef_valid <= column_busy;
  end

endmodule
