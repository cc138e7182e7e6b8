// ============================================================================
// brc_reset_sync.sv     Two-stage reset synchronizer with scan bypass
// ============================================================================

module brc_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst_n_out
);

  // Both edges are synchronized: no asynchronous clear on either stage, so a
  // reset that falls mid-cycle never reaches the synchronous-reset logic
  // outside a clock edge.
  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= rst_n_in;
    stage2 <= stage1;
  end

  assign rst_n_out = scan_mode ? rst_n_in : stage2;

endmodule
