// ============================================================================
// brc_sram_2048x39.sv    2048x39 single-port SRAM with port registers
// ============================================================================

// Request inputs are registered at the macro's pin channel and read data is
// registered as it leaves, so read data appears three cycles after the
// request. The macro's output is never used by logic before that register.
module brc_sram_2048x39 (
  input  logic          clk,
  input  logic          request,
  input  logic          write_enable,
  input  logic [10:0]   address,
  input  logic [38:0]   write_data,
  output logic [38:0]   read_data
);

  // Input registers
  logic          request_q;
  logic          write_enable_q;
  logic [10:0]   address_q;
  logic [38:0]   write_data_q;

  always_ff @(posedge clk) begin
    request_q      <= request;
    write_enable_q <= request & write_enable;
    address_q      <= address;
    write_data_q   <= write_data;
  end

  // Macro
  logic [38:0]   macro_data;

  fakeram7_2048x39 u_macro (
    .clk     (clk),
    .ce_in   (request_q),
    .we_in   (write_enable_q),
    .addr_in (address_q),
    .wd_in   (write_data_q),
    .rd_out  (macro_data)
  );

  // Output register
  always_ff @(posedge clk)
    read_data <= macro_data;

endmodule
