// ============================================================================
// spine_regs_status.sv  Core-domain status bits and event counters
// ============================================================================

module spine_regs_status (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        register_rst_n,
  input  logic        clear_request,
  input  logic [10:0] clear_mask,

  input  logic        frame_error,
  input  logic        result_valid,
  input  logic        result_nofit,
  input  logic [3:0]  stat_overflow,
  input  logic        frame_bits_valid,
  input  logic [31:0] frame_bits,

  output logic        status_frame_error,
  output logic        status_overflow,
  output logic        status_nofit,
  output logic [63:0] overflow_count,
  output logic [31:0] frame_count,
  output logic [31:0] last_frame_bits
);

  // --------------------------------------------------------------------------
  // Clear requests
  // --------------------------------------------------------------------------

  // clear_request rises at the edge that accepts the write and lasts one AXI
  // cycle, two core cycles. The clear acts at the end of the second, the edge
  // at which a read accepted beside it samples, so the read returns the value
  // that is cleared and no later event is lost. An AXI reset at that edge
  // abandons the write and clears nothing.
  logic clear_seen;
  logic clear_now;

  assign clear_now = clear_request & clear_seen & register_rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n)
      clear_seen <= 1'b0;
    else
      clear_seen <= clear_request;
  end

  // --------------------------------------------------------------------------
  // Sticky bits
  // --------------------------------------------------------------------------

  // An event in the cycle of a clear wins, so no event is lost
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_frame_error <= 1'b0;
      status_overflow    <= 1'b0;
      status_nofit       <= 1'b0;
    end else begin
      if (frame_error)
        status_frame_error <= 1'b1;
      else if (clear_now && clear_mask[0])
        status_frame_error <= 1'b0;
      if (stat_overflow != 4'd0)
        status_overflow <= 1'b1;
      else if (clear_now && clear_mask[1])
        status_overflow <= 1'b0;
      if (result_valid && result_nofit)
        status_nofit <= 1'b1;
      else if (clear_now && clear_mask[2])
        status_nofit <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Overflow counters
  // --------------------------------------------------------------------------

  // A write clears the bytes that its strobes enable, and an event in the
  // same cycle counts after the clear.
  for (genvar lane = 0; lane < 4; lane++) begin : g_overflow
    logic [15:0] count;
    logic [15:0] kept;

    always_comb begin
      kept = count;
      if (clear_now && clear_mask[3 + 2 * lane])
        kept[7:0] = 8'd0;
      if (clear_now && clear_mask[4 + 2 * lane])
        kept[15:8] = 8'd0;
    end

    always_ff @(posedge clk) begin
      if (!rst_n)
        count <= '0;
      else if (stat_overflow[lane] && kept != 16'hFFFF)
        count <= kept + 16'd1;
      else
        count <= kept;
    end

    assign overflow_count[16 * lane +: 16] = count;
  end

  // --------------------------------------------------------------------------
  // Frame counters
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_count     <= '0;
      last_frame_bits <= '0;
    end else if (frame_bits_valid) begin
      frame_count     <= frame_count + 32'd1;
      last_frame_bits <= frame_bits;
    end
  end

endmodule
