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

  // ==========================================================================
  // Row pass
  // ==========================================================================

  // --------------------------------------------------------------------------
  // Row products
  // --------------------------------------------------------------------------
  logic              row_product_valid;
  logic [24:0]       row_product [7];
  logic [2:0]        row_product_column;
  logic [2:0]        row_product_y;
  logic [5:0]        row_product_block;

  always_ff @(posedge clk) begin
    for (int m = 0; m < 7; m++)
      row_product[m] <= 25'(cosine_product({3'b000, sample_data}, m));
    row_product_column <= sample_index[2:0];
    row_product_y      <= sample_index[5:3];
    row_product_block  <= sample_block;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      row_product_valid <= 1'b0;
    else
      row_product_valid <= sample_valid;
  end

  // --------------------------------------------------------------------------
  // Row sums
  // --------------------------------------------------------------------------
  // Each term is added or subtracted in one adder by inverting it and
  // carrying in its sign.
  logic               row_end;
  logic               row_sum_clk;
  logic               row_hold_clk;
  logic signed [27:0] row_base [8];
  logic signed [27:0] row_term [8];
  logic               row_negative [8];
  logic signed [27:0] row_sum_next [8];
  logic signed [27:0] row_sum [8];
  logic signed [15:0] row_hold [8];
  logic [2:0]         row_y;
  logic [5:0]         row_block;

  assign row_end = row_product_valid & (row_product_column == 3'd7);

  always_comb begin
    for (int frequency = 0; frequency < 8; frequency++) begin
      if (row_product_column != 3'd0)
        row_base[frequency] = row_sum[frequency];
      else if (frequency == 0)
        row_base[frequency] = ROW_DC_START;
      else
        row_base[frequency] = ROW_ROUND;
      row_term[frequency]     = 28'(row_product[SELECT[3 * (8 * frequency + int'(row_product_column)) +: 3]]);
      row_negative[frequency] = NEGATIVE[8 * frequency + int'(row_product_column)];
      row_sum_next[frequency] = row_base[frequency] + (row_term[frequency] ^ {28{row_negative[frequency]}}) + 28'(row_negative[frequency]);
    end
  end

  brc_clock_gate u_row_sum_gate (
    .clk         (clk),
    .enable      (row_product_valid),
    .test_enable (scan_en),
    .gated_clk   (row_sum_clk)
  );

  always_ff @(posedge row_sum_clk) begin
    for (int frequency = 0; frequency < 8; frequency++)
      row_sum[frequency] <= row_sum_next[frequency];
  end

  // The row result r[y][u] lies in -23168..23165, so the rounded sum fits
  // 28 bits and its shifted value fits 16.
  brc_clock_gate u_row_hold_gate (
    .clk         (clk),
    .enable      (row_end),
    .test_enable (scan_en),
    .gated_clk   (row_hold_clk)
  );

  always_ff @(posedge row_hold_clk) begin
    for (int frequency = 0; frequency < 8; frequency++)
      row_hold[frequency] <= 16'(row_sum_next[frequency] >>> 12);
    row_y     <= row_product_y;
    row_block <= row_product_block;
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
  // Store order
  // --------------------------------------------------------------------------
  // One block is written in the order in which the previous one is read, so
  // element (y, u) sits at 8y+u in one block and at 8u+y in the next. The
  // read of a block starts after its last write and runs at one word per
  // cycle, and the next block's rows arrive no sooner, so every write lands
  // at or after the read of the same word. In the same cycle the read still
  // sees the old word.
  logic [5:0] row_step;
  logic       block_written;
  logic       write_order;
  logic [5:0] write_address;
  logic       read_active;
  logic       read_order;
  logic [5:0] read_count;
  logic [5:0] read_block;
  logic [5:0] read_address;

  assign row_step      = {row_y, row_frequency};
  assign block_written = row_busy & (row_step == 6'd63);
  assign write_address = write_order ? {row_step[2:0], row_step[5:3]} : row_step;
  assign read_address  = read_order ? read_count : {read_count[2:0], read_count[5:3]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_order <= 1'b0;
      read_order  <= 1'b0;
      read_active <= 1'b0;
      read_count  <= 6'd0;
    end else if (block_written) begin
      write_order <= ~write_order;
      read_order  <= write_order;
      read_active <= 1'b1;
      read_count  <= 6'd0;
    end else if (read_active) begin
      read_active <= (read_count != 6'd63);
      read_count  <= read_count + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (block_written)
      read_block <= row_block;
  end

  // --------------------------------------------------------------------------
  // Store words
  // --------------------------------------------------------------------------
  logic signed [15:0] row_value;
  logic signed [15:0] store [64];

  assign row_value = row_hold[row_frequency];

  // Each word loads only in its own write cycle, so synthesis gives every
  // word its own clock gate.
  for (genvar word = 0; word < 64; word++) begin : g_store
    logic signed [15:0] word_value;

    always_ff @(posedge clk)
      if (row_busy && write_address == 6'(word))
        word_value <= row_value;

    assign store[word] = word_value;
  end

  // --------------------------------------------------------------------------
  // Store read
  // --------------------------------------------------------------------------
  logic               read_valid;
  logic signed [15:0] read_value;
  logic [5:0]         read_step;
  logic [5:0]         read_step_block;

  always_ff @(posedge clk) begin
    read_value      <= store[read_address];
    read_step       <= read_count;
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
  // Column products
  // --------------------------------------------------------------------------
  logic               column_product_valid;
  logic signed [26:0] column_product [7];
  logic [2:0]         column_product_y;
  logic [2:0]         column_product_u;
  logic [5:0]         column_product_block;

  always_ff @(posedge clk) begin
    for (int m = 0; m < 7; m++)
      column_product[m] <= cosine_product(17'(read_value), m);
    column_product_y     <= read_step[2:0];
    column_product_u     <= read_step[5:3];
    column_product_block <= read_step_block;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      column_product_valid <= 1'b0;
    else
      column_product_valid <= read_valid;
  end

  // --------------------------------------------------------------------------
  // Column sums
  // --------------------------------------------------------------------------
  logic               column_end;
  logic               column_sum_clk;
  logic               column_hold_clk;
  logic signed [28:0] column_base [8];
  logic signed [28:0] column_term [8];
  logic               column_negative [8];
  logic signed [28:0] column_sum_next [8];
  logic signed [28:0] column_sum [8];
  logic signed [15:0] column_hold [8];
  logic [2:0]         column_u;
  logic [5:0]         column_block;

  assign column_end = column_product_valid & (column_product_y == 3'd7);

  always_comb begin
    for (int frequency = 0; frequency < 8; frequency++) begin
      column_base[frequency]     = (column_product_y == 3'd0) ? COLUMN_ROUND : column_sum[frequency];
      column_term[frequency]     = 29'(column_product[SELECT[3 * (8 * frequency + int'(column_product_y)) +: 3]]);
      column_negative[frequency] = NEGATIVE[8 * frequency + int'(column_product_y)];
      column_sum_next[frequency] = column_base[frequency] + (column_term[frequency] ^ {29{column_negative[frequency]}}) + 29'(column_negative[frequency]);
    end
  end

  brc_clock_gate u_column_sum_gate (
    .clk         (clk),
    .enable      (column_product_valid),
    .test_enable (scan_en),
    .gated_clk   (column_sum_clk)
  );

  always_ff @(posedge column_sum_clk) begin
    for (int frequency = 0; frequency < 8; frequency++)
      column_sum[frequency] <= column_sum_next[frequency];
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
    for (int frequency = 0; frequency < 8; frequency++)
      column_hold[frequency] <= 16'(column_sum_next[frequency] >>> 13);
    column_u     <= column_product_u;
    column_block <= column_product_block;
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
    coef_data     <= column_hold[column_frequency];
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
