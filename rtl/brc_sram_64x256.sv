// ============================================================================
// brc_sram_64x256.sv    64x256 single-port SRAM with port registers
// ============================================================================

// Request inputs are registered at the macro's pin channel and read data is
// registered as it leaves, so read data can be loaded three cycles after the
// request. The macro's output is never used by logic before that register.
// The macro holds its read data until the next read, so the output register
// can load it in any later cycle.
module brc_sram_64x256 (
  input  logic          clk,
  input  logic          scan_en,
  input  logic          request,
  input  logic          write_enable,
  input  logic [5:0]    address,
  input  logic [255:0]  write_data,
  input  logic          read_load,
  output logic [255:0]  read_data
);

  // Input registers
  logic          request_q;
  logic          write_enable_q;
  logic [5:0]    address_q;
  logic [255:0]  write_data_q;

  always_ff @(posedge clk) begin
    request_q      <= request;
    write_enable_q <= request & write_enable;
    address_q      <= address;
    write_data_q   <= write_data;
  end

  // Macro
  logic [255:0]  macro_data;

  fakeram7_64x256 u_macro (
    .clk     (clk),
    .ce_in   (request_q),
    .we_in   (write_enable_q),
    .addr_in (address_q),
    .wd_in   (write_data_q),
    .rd_out  (macro_data)
  );

  // Output register
  logic          read_clk;

  brc_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_load),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk)
    read_data <= macro_data;

endmodule
