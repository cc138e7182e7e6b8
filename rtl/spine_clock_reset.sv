// ============================================================================
// spine_clock_reset.sv   AXI clock gate and reset distribution
// ============================================================================

module spine_clock_reset (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       axi_rst_n,
  input  logic       axi_clk_en,
  input  logic       scan_mode,
  output logic       axi_clk,
  output logic       core_rst_n,
  output logic       axi_domain_rst_n,
  output logic [3:0] lane_rst_n
);

  // --------------------------------------------------------------------------
  // AXI clock gate
  // --------------------------------------------------------------------------

  // The enable register has no reset, so axi_clk keeps its phase through
  // either reset. It follows axi_clk_en one cycle later, which is why the
  // controller asserts that input one core cycle ahead of each AXI edge.
  logic axi_clock_enable;

  always_ff @(posedge clk)
    axi_clock_enable <= axi_clk_en;

  brc_clock_gate u_axi_clock_gate (
    .clk         (clk),
    .enable      (axi_clock_enable),
    .test_enable (scan_mode),
    .gated_clk   (axi_clk)
  );

  // --------------------------------------------------------------------------
  // Reset synchronizers
  // --------------------------------------------------------------------------

  brc_reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_rst_n)
  );

  brc_reset_sync u_axi_reset_sync (
    .clk       (axi_clk),
    .rst_n_in  (axi_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (axi_domain_rst_n)
  );

  // --------------------------------------------------------------------------
  // Lane reset pipeline
  // --------------------------------------------------------------------------

  // Two stages for every lane, placed along each lane's own route, so the
  // south lanes see the reset release in the same cycle as the north ones.
  logic [3:0] lane_reset_stage;

  always_ff @(posedge clk) begin
    lane_reset_stage <= {4{core_rst_n}};
    lane_rst_n       <= lane_reset_stage;
  end

endmodule
