// ============================================================================
// lane_config.sv        Pending and active quantizer tables
// ============================================================================

module lane_config (
  input  logic        clk,

  input  logic        cfg_write,
  input  logic [6:0]  cfg_addr,
  input  logic [19:0] cfg_data,
  input  logic        cfg_load,

  input  logic [5:0]  trial_position,
  output logic [15:0] trial_rm,

  input  logic [5:0]  final_position,
  output logic [15:0] final_rm,

  output logic [19:0] trial_a_recip,
  output logic [19:0] trial_b_recip
);

  localparam logic [6:0] TRIAL_A_ADDRESS = 7'd64;
  localparam logic [6:0] TRIAL_B_ADDRESS = 7'd65;

  // --------------------------------------------------------------------------
  // Pending copy
  // --------------------------------------------------------------------------
  logic [15:0] pending_rm [64];
  logic [19:0] pending_trial_a;
  logic [19:0] pending_trial_b;

  // Entries load only on their own write, so synthesis gives each entry and
  // the active copy their own clock gates.
  for (genvar position = 0; position < 64; position++) begin : g_pending
    logic [15:0] entry_rm;

    always_ff @(posedge clk)
      if (cfg_write && cfg_addr == 7'(position))
        entry_rm <= cfg_data[15:0];

    assign pending_rm[position] = entry_rm;
  end

  always_ff @(posedge clk)
    if (cfg_write && cfg_addr == TRIAL_A_ADDRESS)
      pending_trial_a <= cfg_data;

  always_ff @(posedge clk)
    if (cfg_write && cfg_addr == TRIAL_B_ADDRESS)
      pending_trial_b <= cfg_data;

  // --------------------------------------------------------------------------
  // Active copy
  // --------------------------------------------------------------------------
  logic [15:0] active_rm [64];

  always_ff @(posedge clk)
    if (cfg_load) begin
      active_rm     <= pending_rm;
      trial_a_recip <= pending_trial_a;
      trial_b_recip <= pending_trial_b;
    end

  // --------------------------------------------------------------------------
  // Read ports
  // --------------------------------------------------------------------------
  // Each port decodes its position to one select line per entry and ORs the
  // selected entries. A plain multiplexer tree would load each position bit
  // with hundreds of select pins, and its buffer tree would take most of the
  // cycle.
  logic [63:0] trial_select;
  logic [63:0] final_select;
  logic [15:0] trial_value;
  logic [15:0] final_value;

  assign trial_select = 64'd1 << trial_position;
  assign final_select = 64'd1 << final_position;

  always_comb begin
    trial_value = 16'd0;
    final_value = 16'd0;
    for (int position = 0; position < 64; position++) begin
      trial_value = trial_value | (active_rm[position] & {16{trial_select[position]}});
      final_value = final_value | (active_rm[position] & {16{final_select[position]}});
    end
  end

  always_ff @(posedge clk) begin
    trial_rm <= trial_value;
    final_rm <= final_value;
  end

endmodule
