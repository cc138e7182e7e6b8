// ======================================================================
// scan_flush_tb.sv         Scan shift through every chain of a netlist
// ======================================================================

`timescale 1ns/1ps

module scan_flush_tb;

  // Chain table from the chain reports
  `include "scan_flush_chains.svh"

  localparam real PERIOD_NS     = 10.0;
  localparam int  TOGGLE_CYCLES = 64;
  localparam int  WALK_SPACING  = 4;
  localparam int  WALK_CYCLES   = 16 + WALK_SPACING * NUM_CHAINS;
  localparam int  PRBS_START    = TOGGLE_CYCLES + 2 * WALK_CYCLES;
  localparam int  SNAPSHOTS     = 32;
  localparam int  TOTAL_CYCLES  = PRBS_START + MAX_LENGTH + SNAPSHOTS + 16;
  localparam int  SEARCH_LIMIT  = MAX_LENGTH + 64;
  localparam int  SHOW_LIMIT    = 8;

  // ====================================================================
  // Design under test
  // ====================================================================

  logic                  clk = 1'b0;
  logic                  scan_en;
  logic                  scan_mode;
  logic [NUM_CHAINS-1:0] scan_in;
  wire  [NUM_CHAINS-1:0] scan_out;

  // Functional inputs idle, resets inactive
`ifdef BRC_TOP
  brc_top dut (
    .clk              (clk),
    .rst_n            (1'b1),
    .axi_rst_n        (1'b1),
    .axi_clk_en       (1'b0),
    .pix_valid        (1'b0),
    .pix_window_start (1'b0),
    .pix_data         (56'd0),
    .out_ready        (1'b0),
    .s_axil_awvalid   (1'b0),
    .s_axil_awaddr    (12'd0),
    .s_axil_wvalid    (1'b0),
    .s_axil_wdata     (32'd0),
    .s_axil_wstrb     (4'd0),
    .s_axil_bready    (1'b0),
    .s_axil_arvalid   (1'b0),
    .s_axil_araddr    (12'd0),
    .s_axil_rready    (1'b0),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );
`else
  brc_lane dut (
    .clk              (clk),
    .rst_n            (1'b1),
    .smp_valid        (1'b0),
    .smp_window_start (1'b0),
    .smp_data         (14'd0),
    .scale_valid      (1'b0),
    .scale_value      (8'd0),
    .scale_recip      (20'd0),
    .scale_window     (12'd0),
    .cfg_write        (1'b0),
    .cfg_addr         (7'd0),
    .cfg_data         (20'd0),
    .cfg_load         (1'b0),
    .coded_ready      (1'b0),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );
`endif

  // Every element of the reports, read at its output pin at the snapshots
  `include "scan_flush_elements.svh"

  // ====================================================================
  // Stimulus
  // ====================================================================

  logic [NUM_CHAINS-1:0] driven [TOTAL_CYCLES];
  logic [NUM_CHAINS-1:0] seen   [TOTAL_CYCLES];

  // 0011, a walking one, a walking zero, then PRBS to the end. The 0011
  // phase and the walking cycle differ from chain to chain, so two crossed
  // chains fail. The PRBS run is longer than any chain, so every element
  // holds part of it at the snapshots.
  task automatic build_stimulus;
    logic [15:0] lfsr;
    int          walk_one;
    int          walk_zero;
    for (int c = 0; c < NUM_CHAINS; c++) begin
      lfsr      = 16'hACE1 ^ 16'(c * 16'h3B1);
      walk_one  = TOGGLE_CYCLES + 8 + WALK_SPACING * c;
      walk_zero = walk_one + WALK_CYCLES;
      for (int t = 0; t < TOTAL_CYCLES; t++) begin
        if (t < TOGGLE_CYCLES)
          driven[t][c] = ((t + c) >> 1) & 1;
        else if (t < TOGGLE_CYCLES + WALK_CYCLES)
          driven[t][c] = (t == walk_one);
        else if (t < PRBS_START)
          driven[t][c] = (t != walk_zero);
        else begin
          driven[t][c] = lfsr[0];
          lfsr = {lfsr[0] ^ lfsr[2] ^ lfsr[3] ^ lfsr[5], lfsr[15:1]};
        end
      end
    end
  endtask

  // ====================================================================
  // Shift
  // ====================================================================

  // Inputs change 1 ns after the falling edge and everything is read 1 ns
  // before the rising edge, while the clock is low, so a lockup latch
  // shows the value of the flop ahead of it.
  initial begin
    load_elements();
    build_stimulus();
    scan_en   = 1'b1;
    scan_mode = 1'b1;
    scan_in   = '0;
    #(PERIOD_NS / 2);
    for (int t = 0; t < TOTAL_CYCLES; t++) begin
      #1 scan_in = driven[t];
      #(PERIOD_NS / 2 - 2);
      seen[t] = scan_out;
      if (t >= TOTAL_CYCLES - SNAPSHOTS)
        sample_elements(t - (TOTAL_CYCLES - SNAPSHOTS));
      #1 clk = 1'b1;
      #(PERIOD_NS / 2) clk = 1'b0;
    end
    report_chains();
    $finish;
  end

  // ====================================================================
  // Scan output checks
  // ====================================================================

  // A value driven in cycle t leaves the chain in cycle t + length. The
  // cycles before that hold the initial state and are not checked.
  function automatic int count_mismatches(int chain, int length, bit inverts);
    int mismatches = 0;
    for (int k = length; k < TOTAL_CYCLES; k++)
      if (seen[k][chain] !== (driven[k - length][chain] ^ inverts))
        mismatches++;
    return mismatches;
  endfunction

  // Icarus reads $isunknown wrongly on a variable bit select
  function automatic int count_unknown(int chain, int length);
    int unknown = 0;
    for (int k = length; k < TOTAL_CYCLES; k++)
      if (seen[k][chain] !== 1'b0 && seen[k][chain] !== 1'b1)
        unknown++;
    return unknown;
  endfunction

  function automatic string polarity(bit inverts);
    if (inverts)
      return "inverted";
    return "true";
  endfunction

  // Delay and polarity seen at a failing output, over every scan input
  task automatic diagnose_output(int chain);
    bit found = 1'b0;
    for (int source = 0; source < NUM_CHAINS; source++)
      for (int length = 1; length <= SEARCH_LIMIT; length++)
        for (int inverts = 0; inverts < 2; inverts++) begin
          bit match = 1'b1;
          for (int k = length; k < TOTAL_CYCLES && match; k++)
            if (seen[k][chain] !== (driven[k - length][source] ^ inverts[0]))
              match = 1'b0;
          if (match) begin
            $display("         scan_out[%0d] follows scan_in[%0d] after %0d cycles, %s",
                     chain, source, length, polarity(inverts[0]));
            found = 1'b1;
          end
        end
    if (!found)
      $display("         scan_out[%0d] follows no scan input within %0d cycles",
               chain, SEARCH_LIMIT);
  endtask

  // ====================================================================
  // Element checks
  // ====================================================================

  // A flop at stage s holds the value driven s cycles earlier, inverted
  // once for each flop up to and including it. A latch repeats the flop
  // ahead of it.
  function automatic logic [SNAPSHOTS-1:0] expected_snapshots(int chain, int stage, bit inverts);
    logic [SNAPSHOTS-1:0] expected;
    for (int i = 0; i < SNAPSHOTS; i++)
      expected[i] = driven[TOTAL_CYCLES - SNAPSHOTS + i - stage][chain] ^ inverts;
    return expected;
  endfunction

  function automatic bit element_fails(int e);
    return element_seen[e] !== expected_snapshots(element_chain[e], element_stage[e],
                                                  element_inverts[e]);
  endfunction

  // Stage and polarity that a failing element shows within its own chain
  task automatic diagnose_element(int e);
    bit found = 1'b0;
    for (int stage = 0; stage <= SEARCH_LIMIT && !found; stage++)
      for (int inverts = 0; inverts < 2 && !found; inverts++)
        if (element_seen[e] === expected_snapshots(element_chain[e], stage, inverts[0])) begin
          $display("         %s (position %0d, stage %0d) reads as stage %0d, %s",
                   element_name[e], element_position[e], element_stage[e], stage,
                   polarity(inverts[0]));
          found = 1'b1;
        end
    if (!found)
      $display("         %s (position %0d, stage %0d) reads %b",
               element_name[e], element_position[e], element_stage[e], element_seen[e]);
  endtask

  // ====================================================================
  // Report
  // ====================================================================

  task automatic report_chains;
    int failures = 0;
    int element_failures [NUM_CHAINS];
    int shown [NUM_CHAINS];
    for (int c = 0; c < NUM_CHAINS; c++) begin
      element_failures[c] = 0;
      shown[c] = 0;
    end
    for (int e = 0; e < NUM_ELEMENTS; e++)
      if (element_fails(e))
        element_failures[element_chain[e]]++;

    $display("chain  name                    length  inverts  mismatches  unknown  elements  failed  result");
    for (int c = 0; c < NUM_CHAINS; c++) begin
      int length     = chain_length(c);
      bit inverts    = chain_inverts(c);
      int mismatches = count_mismatches(c, length, inverts);
      int unknown    = count_unknown(c, length);
      bit pass       = length > 0 && mismatches == 0 && element_failures[c] == 0;
      $display("%5d  %-22s  %6d  %7d  %10d  %7d  %8d  %6d  %s",
               c, chain_name(c), length, inverts, mismatches, unknown,
               chain_elements(c), element_failures[c], pass ? "pass" : "FAIL");
      if (pass)
        continue;
      failures++;
      if (length == 0)
        $display("         no chain in the reports");
      if (mismatches > 0)
        diagnose_output(c);
      for (int e = 0; e < NUM_ELEMENTS && shown[c] < SHOW_LIMIT; e++)
        if (element_chain[e] == c && element_fails(e)) begin
          diagnose_element(e);
          shown[c]++;
        end
    end

    $display("%0d cycles shifted, %0d elements read at %0d cycles, %0d of %0d chains failed",
             TOTAL_CYCLES, NUM_ELEMENTS, SNAPSHOTS, failures, NUM_CHAINS);
    if (failures == 0)
      $display("SCAN FLUSH PASS");
    else
      $display("SCAN FLUSH FAIL");
  endtask

endmodule
