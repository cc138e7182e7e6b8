// ============================================================================
// lane_input.sv         Sample port registers and window counting
// ============================================================================

module lane_input (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        smp_valid,
  input  logic        smp_window_start,
  input  logic [13:0] smp_data,

  output logic        sample_valid,
  output logic [13:0] sample_data,
  output logic [5:0]  sample_index,
  output logic [5:0]  sample_block
);

  // --------------------------------------------------------------------------
  // Port registers
  // --------------------------------------------------------------------------
  logic        port_valid;
  logic        port_window_start;
  logic [13:0] port_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid        <= 1'b0;
      port_window_start <= 1'b0;
    end else begin
      port_valid        <= smp_valid;
      port_window_start <= smp_valid & smp_window_start;
    end
  end

  always_ff @(posedge clk)
    port_data <= smp_data;

  // --------------------------------------------------------------------------
  // Window count
  // --------------------------------------------------------------------------
  // The count restarts at every window start, so a window that arrives early
  // or late realigns the block index at once.
  logic [11:0] sample_count;
  logic [11:0] sample_position;

  assign sample_position = port_window_start ? 12'd0 : sample_count;

  always_ff @(posedge clk) begin
    if (!rst_n)
      sample_count <= 12'd0;
    else if (port_valid)
      sample_count <= sample_position + 12'd1;
  end

  // --------------------------------------------------------------------------
  // Sample stream
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n)
      sample_valid <= 1'b0;
    else
      sample_valid <= port_valid;
  end

  always_ff @(posedge clk) begin
    sample_data  <= port_data;
    sample_index <= sample_position[5:0];
    sample_block <= sample_position[11:6];
  end

endmodule
