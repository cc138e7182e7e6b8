// ======================================================================
// brc_xcheck_tb.sv         Four-state check of the outputs after reset
// ======================================================================

`timescale 1ns/1ps

module brc_xcheck_tb;

  // ====================================================================
  // Constants
  // ====================================================================

  localparam real         PERIOD_NS         = 0.8417;
  localparam int          CORE_RESET_CYCLES = 16;
  localparam int          WINDOW_QUADS      = 4096;
  localparam int          AXI_TIMEOUT       = 200;
  localparam int          CYCLE_LIMIT       = 9000;

  localparam logic [11:0] REG_CTRL          = 12'h000;
  localparam logic [11:0] REG_STATUS        = 12'h004;
  localparam logic [11:0] REG_FRAME_WINDOWS = 12'h00C;
  localparam logic [11:0] REG_FRAME_GAP     = 12'h010;
  localparam logic [11:0] REG_OVF_COUNT1    = 12'h024;
  localparam logic [11:0] REG_FRAME_COUNT   = 12'h030;
  localparam logic [11:0] REG_UNMAPPED      = 12'h01C;
  localparam logic [11:0] REG_MATRIX        = 12'h400;

  // ====================================================================
  // Design under test
  // ====================================================================

  logic         clk;
  logic         rst_n;
  logic         axi_rst_n;
  logic         axi_clk_en;
  logic         pix_valid;
  logic         pix_window_start;
  logic [55:0]  pix_data;
  logic         out_valid;
  logic         out_ready;
  logic [127:0] out_data;
  logic         out_last;
  logic         s_axil_awvalid;
  logic         s_axil_awready;
  logic [11:0]  s_axil_awaddr;
  logic         s_axil_wvalid;
  logic         s_axil_wready;
  logic [31:0]  s_axil_wdata;
  logic [3:0]   s_axil_wstrb;
  logic         s_axil_bvalid;
  logic         s_axil_bready;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_arvalid;
  logic         s_axil_arready;
  logic [11:0]  s_axil_araddr;
  logic         s_axil_rvalid;
  logic         s_axil_rready;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;
  logic         scan_en;
  logic         scan_mode;
  logic [19:0]  scan_in;
  logic [19:0]  scan_out;

  brc_top dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .axi_rst_n        (axi_rst_n),
    .axi_clk_en       (axi_clk_en),
    .pix_valid        (pix_valid),
    .pix_window_start (pix_window_start),
    .pix_data         (pix_data),
    .out_valid        (out_valid),
    .out_ready        (out_ready),
    .out_data         (out_data),
    .out_last         (out_last),
    .s_axil_awvalid   (s_axil_awvalid),
    .s_axil_awready   (s_axil_awready),
    .s_axil_awaddr    (s_axil_awaddr),
    .s_axil_wvalid    (s_axil_wvalid),
    .s_axil_wready    (s_axil_wready),
    .s_axil_wdata     (s_axil_wdata),
    .s_axil_wstrb     (s_axil_wstrb),
    .s_axil_bvalid    (s_axil_bvalid),
    .s_axil_bready    (s_axil_bready),
    .s_axil_bresp     (s_axil_bresp),
    .s_axil_arvalid   (s_axil_arvalid),
    .s_axil_arready   (s_axil_arready),
    .s_axil_araddr    (s_axil_araddr),
    .s_axil_rvalid    (s_axil_rvalid),
    .s_axil_rready    (s_axil_rready),
    .s_axil_rdata     (s_axil_rdata),
    .s_axil_rresp     (s_axil_rresp),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // ====================================================================
  // Clocks
  // ====================================================================

  int   cycle;
  logic fabric_clk;

  initial begin
    clk   = 1'b0;
    cycle = -1;
    forever begin
      #(PERIOD_NS / 2.0);
      cycle = cycle + 1;
      clk   = 1'b1;
      #(PERIOD_NS / 2.0);
      clk   = 1'b0;
    end
  end

  // SoC fabric clock, rising with every other core edge
  initial begin
    fabric_clk = 1'b0;
    #(PERIOD_NS / 2.0);
    forever begin
      fabric_clk = 1'b1;
      #(PERIOD_NS);
      fabric_clk = 1'b0;
      #(PERIOD_NS);
    end
  end

  // ====================================================================
  // Output checks
  // ====================================================================

  bit checking;
  int unknown_count;
  bit reported [12];

  function automatic void check_known(int id, string name, bit unknown_now);
    if (!unknown_now)
      return;
    unknown_count++;
    if (!reported[id])
      $display("XCHECK FAIL t=%0.3fns cycle=%0d: %s is unknown", $realtime, cycle, name);
    reported[id] = 1'b1;
  endfunction

  // Control outputs must be known in every cycle after reset, and data
  // outputs whenever their valid is high.
  always @(negedge clk) begin
    if (checking) begin
      check_known(0,  "out_valid",      $isunknown(out_valid));
      check_known(1,  "out_last",       $isunknown(out_last));
      check_known(2,  "s_axil_awready", $isunknown(s_axil_awready));
      check_known(3,  "s_axil_wready",  $isunknown(s_axil_wready));
      check_known(4,  "s_axil_bvalid",  $isunknown(s_axil_bvalid));
      check_known(5,  "s_axil_bresp",   $isunknown(s_axil_bresp));
      check_known(6,  "s_axil_arready", $isunknown(s_axil_arready));
      check_known(7,  "s_axil_rvalid",  $isunknown(s_axil_rvalid));
      check_known(8,  "s_axil_rresp",   $isunknown(s_axil_rresp));
      check_known(9,  "scan_out",       $isunknown(scan_out));
      check_known(10, "out_data with out_valid high",
                  out_valid === 1'b1 && $isunknown(out_data));
      check_known(11, "s_axil_rdata with s_axil_rvalid high",
                  s_axil_rvalid === 1'b1 && $isunknown(s_axil_rdata));
    end
  end

  // ====================================================================
  // Stimulus
  // ====================================================================

  // Inputs change at falling core edges. Payload inputs are driven X
  // whenever their valid is low, so the check also shows that nothing
  // unqualified leaks into the control.
  int          quads_left;
  int          quad_index;
  int          beats;
  event        axi_drive_event;
  event        axi_sample_event;

  function automatic logic [55:0] quad_value(int index);
    logic [55:0] value;
    for (int p = 0; p < 4; p++)
      value[14 * p +: 14] = 14'(3000 + 1700 * p + 13 * (index % 64) + 29 * (index / 64) % 4000);
    return value;
  endfunction

  always @(negedge clk) begin
    axi_clk_en = fabric_clk;
    out_ready  = (cycle % 5 != 0);
    if (out_valid === 1'b1 && out_ready)
      beats++;
    if (quads_left > 0) begin
      pix_valid        = 1'b1;
      pix_window_start = (quad_index % WINDOW_QUADS == 0);
      pix_data         = quad_value(quad_index);
      quad_index++;
      quads_left--;
    end else begin
      pix_valid        = 1'b0;
      pix_window_start = 1'bx;
      pix_data         = 'x;
    end
    if (fabric_clk)
      -> axi_drive_event;
    else
      -> axi_sample_event;
  end

  // ====================================================================
  // AXI4-Lite master
  // ====================================================================

  // Drives half a core period after a fabric edge and samples the
  // handshake half a core period before the next one.
  task automatic axi_write(logic [11:0] address, logic [31:0] data);
    bit address_done;
    bit data_done;
    bit response_done;
    int waited;
    @(axi_drive_event);
    s_axil_awaddr  = address;
    s_axil_awvalid = 1'b1;
    s_axil_wdata   = data;
    s_axil_wstrb   = 4'hF;
    s_axil_wvalid  = 1'b1;
    s_axil_bready  = 1'b1;
    address_done   = 1'b0;
    data_done      = 1'b0;
    response_done  = 1'b0;
    for (waited = 0; waited < AXI_TIMEOUT && !response_done; waited++) begin
      @(axi_sample_event);
      if (s_axil_awvalid && s_axil_awready === 1'b1)
        address_done = 1'b1;
      if (s_axil_wvalid && s_axil_wready === 1'b1)
        data_done = 1'b1;
      if (s_axil_bvalid === 1'b1)
        response_done = 1'b1;
      @(axi_drive_event);
      if (address_done) begin
        s_axil_awvalid = 1'b0;
        s_axil_awaddr  = 'x;
      end
      if (data_done) begin
        s_axil_wvalid = 1'b0;
        s_axil_wdata  = 'x;
        s_axil_wstrb  = 'x;
      end
    end
    s_axil_bready = 1'b0;
    if (!response_done) begin
      $display("XCHECK FAIL t=%0.3fns cycle=%0d: write to %h not answered", $realtime, cycle, address);
      unknown_count++;
    end
  endtask

  task automatic axi_read(logic [11:0] address);
    bit address_done;
    bit response_done;
    int waited;
    @(axi_drive_event);
    s_axil_araddr  = address;
    s_axil_arvalid = 1'b1;
    s_axil_rready  = 1'b1;
    address_done   = 1'b0;
    response_done  = 1'b0;
    for (waited = 0; waited < AXI_TIMEOUT && !response_done; waited++) begin
      @(axi_sample_event);
      if (s_axil_arvalid && s_axil_arready === 1'b1)
        address_done = 1'b1;
      if (s_axil_rvalid === 1'b1)
        response_done = 1'b1;
      @(axi_drive_event);
      if (address_done) begin
        s_axil_arvalid = 1'b0;
        s_axil_araddr  = 'x;
      end
    end
    s_axil_rready = 1'b0;
    if (!response_done) begin
      $display("XCHECK FAIL t=%0.3fns cycle=%0d: read of %h not answered", $realtime, cycle, address);
      unknown_count++;
    end
  endtask

  // ====================================================================
  // Main
  // ====================================================================

  initial begin
    int release_cycle;

    rst_n          = 1'b0;
    axi_rst_n      = 1'b0;
    axi_clk_en     = 1'b0;
    pix_valid      = 1'b0;
    out_ready      = 1'b0;
    s_axil_awvalid = 1'b0;
    s_axil_awaddr  = 'x;
    s_axil_wvalid  = 1'b0;
    s_axil_wdata   = 'x;
    s_axil_wstrb   = 'x;
    s_axil_bready  = 1'b0;
    s_axil_arvalid = 1'b0;
    s_axil_araddr  = 'x;
    s_axil_rready  = 1'b0;
    scan_en        = 1'b0;
    scan_mode      = 1'b0;
    scan_in        = '0;
    checking       = 1'b0;
    unknown_count  = 0;
    quads_left     = 0;
    quad_index     = 0;
    beats          = 0;

    // Both resets at their minimum lengths from power-up. The AXI clock has
    // its first known edge at core edge 2, so releasing both after core
    // edge 16 gives the AXI reset exactly 8 edges and the core reset 17.
    while (cycle < CORE_RESET_CYCLES)
      @(negedge clk);
    rst_n         = 1'b1;
    axi_rst_n     = 1'b1;
    release_cycle = cycle;
    checking      = 1'b1;
    $display("[cycle %0d] both resets released after %0d core cycles", cycle, cycle);

    // Settings, then ENABLE with COMMIT, since a setting written while the
    // copy after the reset runs reaches that copy only by chance, and
    // register reads, one write with a read beside it
    axi_write(REG_FRAME_GAP, 32'd1024);
    axi_write(REG_FRAME_WINDOWS, 32'd2);
    axi_write(REG_MATRIX + 12'h014, 32'd40);
    fork
      axi_write(REG_CTRL, 32'h3);
      axi_read(REG_STATUS);
    join
    axi_read(REG_CTRL);
    axi_read(REG_FRAME_GAP);
    axi_read(REG_OVF_COUNT1);
    axi_read(REG_UNMAPPED);
    axi_read(REG_MATRIX + 12'h014);
    axi_read(REG_FRAME_COUNT);
    $display("[cycle %0d] AXI traffic done", cycle);

    // One window of quads once the first boundary has started coding
    while (cycle < release_cycle + 3600)
      @(negedge clk);
    quads_left = WINDOW_QUADS;
    while (quads_left > 0)
      @(negedge clk);
    axi_read(REG_STATUS);
    while (cycle < CYCLE_LIMIT)
      @(negedge clk);

    $display("[cycle %0d] %0d output beats taken", cycle, beats);
    if (beats == 0) begin
      $display("XCHECK FAIL: no output beat, so out_data was never checked");
      unknown_count++;
    end
    if (unknown_count == 0)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL: %0d unknown output samples or unanswered requests", unknown_count);
    $finish;
  end

endmodule
