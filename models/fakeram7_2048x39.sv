// ============================================================================
// fakeram7_2048x39.sv    Behavioral model of the 2048x39 macro
// ============================================================================

// The platform's model ORs a write into the old word; this one replaces it.
// Read data changes only on a read and holds otherwise.
module fakeram7_2048x39 (
  input  logic          clk,
  input  logic          ce_in,
  input  logic          we_in,
  input  logic [10:0]   addr_in,
  input  logic [38:0]  wd_in,
  output logic [38:0]  rd_out
);

  logic [38:0] memory [2048];

  always_ff @(posedge clk)
    if (ce_in) begin
      if (we_in)
        memory[addr_in] <= wd_in;
      else
        rd_out <= memory[addr_in];
    end

endmodule
