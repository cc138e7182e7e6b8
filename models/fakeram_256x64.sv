// ============================================================================
// fakeram_256x64.sv    Behavioral model of the 256x64 macro
// ============================================================================

// The platform's model ORs a write into the old word; this one replaces it.
// Read data changes only on a read and holds otherwise.
module fakeram_256x64 (
  input  logic          clk,
  input  logic          ce_in,
  input  logic          we_in,
  input  logic [7:0]   addr_in,
  input  logic [63:0]  wd_in,
  output logic [63:0]  rd_out
);

  logic [63:0] memory [256];

  always_ff @(posedge clk)
    if (ce_in) begin
      if (we_in)
        memory[addr_in] <= wd_in;
      else
        rd_out <= memory[addr_in];
    end

endmodule
