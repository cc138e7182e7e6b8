// ============================================================================
// spine_regs.sv         AXI4-Lite registers and configuration loader
// ============================================================================

module spine_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        axi_clk,
  input  logic        axi_rst_n,

  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [11:0] s_axil_awaddr,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  output logic [1:0]  s_axil_bresp,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  input  logic [11:0] s_axil_araddr,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,

  input  logic        frame_boundary,
  input  logic        config_load,
  output logic        configured,
  output logic        armed,

  output logic [31:0] frame_budget,
  output logic [11:0] frame_windows,
  output logic [19:0] frame_gap,
  output logic [7:0]  trial_scale_a,
  output logic [7:0]  trial_scale_b,
  output logic [7:0]  scale_min,
  output logic [7:0]  scale_max,
  output logic [16:0] inv_d,

  output logic [3:0]  cfg_write,
  output logic [6:0]  cfg_addr,
  output logic [19:0] cfg_data,
  output logic        cfg_load,

  input  logic        frame_error,
  input  logic        coding,
  input  logic        table_valid,
  input  logic        result_valid,
  input  logic        result_nofit,
  input  logic [3:0]  stat_overflow,
  input  logic        frame_bits_valid,
  input  logic [31:0] frame_bits
);

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // Word offsets
  localparam logic [9:0] WORD_CTRL            = 10'h000;
  localparam logic [9:0] WORD_STATUS          = 10'h001;
  localparam logic [9:0] WORD_FRAME_BUDGET    = 10'h002;
  localparam logic [9:0] WORD_FRAME_WINDOWS   = 10'h003;
  localparam logic [9:0] WORD_FRAME_GAP       = 10'h004;
  localparam logic [9:0] WORD_TRIAL_SCALE     = 10'h005;
  localparam logic [9:0] WORD_SCALE_LIMITS    = 10'h006;
  localparam logic [9:0] WORD_FRAME_COUNT     = 10'h00C;
  localparam logic [9:0] WORD_LAST_FRAME_BITS = 10'h00D;

  function automatic logic [31:0] merge_bytes(input logic [31:0] old_value,
                                              input logic [31:0] new_value,
                                              input logic [3:0]  strobe);
    for (int lane = 0; lane < 4; lane++)
      merge_bytes[8 * lane +: 8] = strobe[lane] ? new_value[8 * lane +: 8] : old_value[8 * lane +: 8];
  endfunction

  // --------------------------------------------------------------------------
  // Write channels
  // --------------------------------------------------------------------------

  // Address and data are taken independently and held until both are in.
  // A ready is raised only when the response slot is free, so an access is
  // always carried out in the cycle after its last part is taken. The ready
  // registers are masked by the reset itself, so no transfer is taken at the
  // edge at which the reset first acts.
  logic        awready;
  logic        wready;
  logic        arready;
  logic        aw_pending;
  logic [9:0]  write_word;
  logic        w_pending;
  logic [31:0] w_data;
  logic [3:0]  w_strobe;
  logic        write_go;
  logic        aw_pending_next;
  logic        w_pending_next;
  logic        bvalid_next;

  assign write_go        = aw_pending & w_pending;
  assign aw_pending_next = (aw_pending & ~write_go) | (s_axil_awvalid & s_axil_awready);
  assign w_pending_next  = (w_pending & ~write_go) | (s_axil_wvalid & s_axil_wready);
  assign bvalid_next     = write_go | (s_axil_bvalid & ~s_axil_bready);

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      aw_pending     <= 1'b0;
      w_pending      <= 1'b0;
      awready        <= 1'b0;
      wready         <= 1'b0;
      s_axil_bvalid  <= 1'b0;
    end else begin
      aw_pending     <= aw_pending_next;
      w_pending      <= w_pending_next;
      awready        <= ~aw_pending_next & ~bvalid_next;
      wready         <= ~w_pending_next & ~bvalid_next;
      s_axil_bvalid  <= bvalid_next;
    end
  end

  assign s_axil_awready = awready & axi_rst_n;
  assign s_axil_wready  = wready & axi_rst_n;

  always_ff @(posedge axi_clk) begin
    if (s_axil_awvalid && s_axil_awready)
      write_word <= s_axil_awaddr[11:2];
    if (s_axil_wvalid && s_axil_wready) begin
      w_data   <= s_axil_wdata;
      w_strobe <= s_axil_wstrb;
    end
  end

  // --------------------------------------------------------------------------
  // Read channels
  // --------------------------------------------------------------------------

  logic        ar_pending;
  logic [9:0]  read_word;
  logic        read_go;
  logic        ar_pending_next;
  logic        rvalid_next;

  assign read_go         = ar_pending;
  assign ar_pending_next = s_axil_arvalid & s_axil_arready;
  assign rvalid_next     = read_go | (s_axil_rvalid & ~s_axil_rready);

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      ar_pending     <= 1'b0;
      arready        <= 1'b0;
      s_axil_rvalid  <= 1'b0;
    end else begin
      ar_pending     <= ar_pending_next;
      arready        <= ~ar_pending_next & ~rvalid_next;
      s_axil_rvalid  <= rvalid_next;
    end
  end

  assign s_axil_arready = arready & axi_rst_n;

  always_ff @(posedge axi_clk) begin
    if (s_axil_arvalid && s_axil_arready)
      read_word <= s_axil_araddr[11:2];
  end

  // --------------------------------------------------------------------------
  // Write decode
  // --------------------------------------------------------------------------

  logic        ctrl_enable;
  logic        ctrl_commit;
  logic [31:0] setting_frame_budget;
  logic [11:0] setting_frame_windows;
  logic [19:0] setting_frame_gap;
  logic [7:0]  setting_trial_a;
  logic [7:0]  setting_trial_b;
  logic [7:0]  setting_scale_min;
  logic [7:0]  setting_scale_max;
  logic        commit_done;

  logic        write_ctrl;
  logic        write_status;
  logic        write_budget;
  logic        write_windows;
  logic        write_gap;
  logic        write_trial;
  logic        write_limits;
  logic        write_overflow;
  logic        write_matrix;
  logic        write_read_only;
  logic        write_setting;
  logic        write_mapped;
  logic        scales_consistent;
  logic        commit_request;
  logic        write_error;
  logic        write_apply;

  assign write_ctrl        = (write_word == WORD_CTRL);
  assign write_status      = (write_word == WORD_STATUS);
  assign write_budget      = (write_word == WORD_FRAME_BUDGET);
  assign write_windows     = (write_word == WORD_FRAME_WINDOWS);
  assign write_gap         = (write_word == WORD_FRAME_GAP);
  assign write_trial       = (write_word == WORD_TRIAL_SCALE);
  assign write_limits      = (write_word == WORD_SCALE_LIMITS);
  assign write_overflow    = (write_word[9:2] == 8'h02);
  assign write_matrix      = (write_word[9:8] == 2'b01);
  assign write_read_only   = (write_word == WORD_FRAME_COUNT) | (write_word == WORD_LAST_FRAME_BITS);
  assign write_setting     = write_budget | write_windows | write_gap | write_trial | write_limits | write_matrix;
  assign write_mapped      = write_setting | write_ctrl | write_status | write_overflow | write_read_only;
  assign scales_consistent = (setting_scale_min <= setting_trial_a) & (setting_trial_a < setting_trial_b) & (setting_trial_b <= setting_scale_max);
  assign commit_request    = write_ctrl & w_strobe[0] & w_data[1] & ~ctrl_commit;
  assign write_error       = ~write_mapped | (write_setting & ctrl_commit) | (commit_request & ~scales_consistent);
  assign write_apply       = write_go & ~write_error;

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      s_axil_bresp <= RESP_OKAY;
    end else if (write_go) begin
      if (write_error)
        s_axil_bresp <= RESP_SLVERR;
      else
        s_axil_bresp <= RESP_OKAY;
    end
  end

  // --------------------------------------------------------------------------
  // Control and settings
  // --------------------------------------------------------------------------

  logic [31:0] setting_current;
  logic [31:0] merged_data;
  logic [11:0] clamped_windows;

  always_comb begin
    if (write_windows)
      setting_current = {20'd0, setting_frame_windows};
    else if (write_gap)
      setting_current = {12'd0, setting_frame_gap};
    else
      setting_current = setting_frame_budget;
  end

  assign merged_data = merge_bytes(setting_current, w_data, w_strobe);

  always_comb begin
    if (merged_data[11:0] < 12'd2)
      clamped_windows = 12'd2;
    else if (merged_data[11:0] > 12'd2048)
      clamped_windows = 12'd2048;
    else
      clamped_windows = merged_data[11:0];
  end

  // COMMIT stays set until the core reports the load that applied it
  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      ctrl_enable <= 1'b0;
      ctrl_commit <= 1'b0;
    end else begin
      if (write_apply && write_ctrl && w_strobe[0])
        ctrl_enable <= w_data[0];
      if (commit_done)
        ctrl_commit <= 1'b0;
      else if (write_apply && commit_request)
        ctrl_commit <= 1'b1;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      setting_frame_budget  <= 32'h1000_0000;
      setting_frame_windows <= 12'd2025;
      setting_frame_gap     <= 20'd20000;
      setting_trial_a       <= 8'h20;
      setting_trial_b       <= 8'h30;
      setting_scale_min     <= 8'h00;
      setting_scale_max     <= 8'hA0;
    end else if (write_apply) begin
      if (write_budget)
        setting_frame_budget <= merged_data;
      if (write_windows)
        setting_frame_windows <= clamped_windows;
      if (write_gap)
        setting_frame_gap <= merged_data[19:0];
      if (write_trial && w_strobe[0])
        setting_trial_a <= w_data[7:0];
      if (write_trial && w_strobe[1])
        setting_trial_b <= w_data[15:8];
      if (write_limits && w_strobe[0])
        setting_scale_min <= w_data[7:0];
      if (write_limits && w_strobe[1])
        setting_scale_max <= w_data[15:8];
    end
  end

  // --------------------------------------------------------------------------
  // Matrix
  // --------------------------------------------------------------------------

  logic [7:0] matrix [256];
  logic [7:0] matrix_write_value;
  logic       read_matrix;
  logic [7:0] matrix_select;
  logic [7:0] matrix_value;

  assign matrix_write_value = (w_data[7:0] < 8'd16) ? 8'd16 : w_data[7:0];

  for (genvar entry = 0; entry < 256; entry++) begin : g_matrix
    always_ff @(posedge axi_clk) begin
      if (!axi_rst_n)
        matrix[entry] <= 8'd16;
      else if (write_apply && write_matrix && w_strobe[0] && write_word[7:0] == 8'(entry))
        matrix[entry] <= matrix_write_value;
    end
  end

  // One read multiplexer serves AXI reads and the loader, which owns its
  // select register
  assign read_matrix  = ar_pending & (read_word[9:8] == 2'b01);
  assign matrix_value = matrix[matrix_select];

  // --------------------------------------------------------------------------
  // Clear requests to the core
  // --------------------------------------------------------------------------

  // A clear is decoded from the write as it is accepted, so that it reaches
  // the core for the whole AXI cycle in which the write is carried out and
  // the core can clear at the edge where a read beside it samples. Writes to
  // STATUS and OVF_COUNTn are never refused.
  logic        clear_request;
  logic [10:0] clear_mask;
  logic        accept_go;
  logic        accept_aw;
  logic        accept_w;
  logic [9:0]  accept_word;
  logic [2:0]  accept_data;
  logic [1:0]  accept_strobe;
  logic        accept_status;
  logic        accept_overflow;

  assign accept_go       = aw_pending_next & w_pending_next;
  assign accept_aw       = s_axil_awvalid & s_axil_awready;
  assign accept_w        = s_axil_wvalid & s_axil_wready;
  assign accept_word     = accept_aw ? s_axil_awaddr[11:2] : write_word;
  assign accept_data     = accept_w ? s_axil_wdata[2:0] : w_data[2:0];
  assign accept_strobe   = accept_w ? s_axil_wstrb[1:0] : w_strobe[1:0];
  assign accept_status   = (accept_word == WORD_STATUS);
  assign accept_overflow = (accept_word[9:2] == 8'h02);

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n)
      clear_request <= 1'b0;
    else
      clear_request <= accept_go & (accept_status | accept_overflow);
  end

  // Each counter's mask bits are decoded with a constant index. A part-select
  // at a variable index left the unselected bits undefined in the netlist
  // that Yosys reads, and a clear of OVF_COUNT0 could then be lost.
  always_ff @(posedge axi_clk) begin
    if (accept_go) begin
      clear_mask[2:0] <= accept_status ? (accept_data & {3{accept_strobe[0]}}) : 3'b000;
      for (int lane = 0; lane < 4; lane++)
        clear_mask[3 + 2 * lane +: 2] <= (accept_overflow && accept_word[1:0] == 2'(lane)) ? accept_strobe : 2'b00;
    end
  end

  // --------------------------------------------------------------------------
  // Core-domain status
  // --------------------------------------------------------------------------

  logic        status_frame_error;
  logic        status_overflow;
  logic        status_nofit;
  logic [63:0] overflow_count;
  logic [31:0] frame_count;
  logic [31:0] last_frame_bits;

  spine_regs_status u_status (
    .clk                (clk),
    .rst_n              (rst_n),
    .register_rst_n     (axi_rst_n),
    .clear_request      (clear_request),
    .clear_mask         (clear_mask),
    .frame_error        (frame_error),
    .result_valid       (result_valid),
    .result_nofit       (result_nofit),
    .stat_overflow      (stat_overflow),
    .frame_bits_valid   (frame_bits_valid),
    .frame_bits         (frame_bits),
    .status_frame_error (status_frame_error),
    .status_overflow    (status_overflow),
    .status_nofit       (status_nofit),
    .overflow_count     (overflow_count),
    .frame_count        (frame_count),
    .last_frame_bits    (last_frame_bits)
  );

  // --------------------------------------------------------------------------
  // Read data
  // --------------------------------------------------------------------------

  // Core-domain values reach this register one core period after they change
  logic [31:0] read_value;
  logic        read_error;

  always_comb begin
    read_value = '0;
    read_error = 1'b0;
    if (read_word[9:8] == 2'b01) begin
      read_value = {24'd0, matrix_value};
    end else if (read_word[9:2] == 8'h02) begin
      read_value = {16'd0, overflow_count[16 * read_word[1:0] +: 16]};
    end else begin
      case (read_word)
        WORD_CTRL:            read_value = {30'd0, ctrl_commit, ctrl_enable};
        WORD_STATUS:          read_value = {21'd0, table_valid, coding, armed, 5'd0, status_nofit, status_overflow, status_frame_error};
        WORD_FRAME_BUDGET:    read_value = setting_frame_budget;
        WORD_FRAME_WINDOWS:   read_value = {20'd0, setting_frame_windows};
        WORD_FRAME_GAP:       read_value = {12'd0, setting_frame_gap};
        WORD_TRIAL_SCALE:     read_value = {16'd0, setting_trial_b, setting_trial_a};
        WORD_SCALE_LIMITS:    read_value = {16'd0, setting_scale_max, setting_scale_min};
        WORD_FRAME_COUNT:     read_value = frame_count;
        WORD_LAST_FRAME_BITS: read_value = last_frame_bits;
        default:              read_error = 1'b1;
      endcase
    end
  end

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      s_axil_rdata <= '0;
      s_axil_rresp <= RESP_OKAY;
    end else if (read_go) begin
      s_axil_rdata <= read_value;
      if (read_error)
        s_axil_rresp <= RESP_SLVERR;
      else
        s_axil_rresp <= RESP_OKAY;
    end
  end

  // --------------------------------------------------------------------------
  // Loader
  // --------------------------------------------------------------------------

  spine_regs_loader u_loader (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .register_rst_n        (axi_rst_n),
    .commit                (ctrl_commit),
    .enable                (ctrl_enable),
    .setting_frame_budget  (setting_frame_budget),
    .setting_frame_windows (setting_frame_windows),
    .setting_frame_gap     (setting_frame_gap),
    .setting_trial_a       (setting_trial_a),
    .setting_trial_b       (setting_trial_b),
    .setting_scale_min     (setting_scale_min),
    .setting_scale_max     (setting_scale_max),
    .read_matrix           (read_matrix),
    .read_index            (read_word[7:0]),
    .matrix_value          (matrix_value),
    .matrix_select         (matrix_select),
    .commit_done           (commit_done),
    .frame_boundary        (frame_boundary),
    .config_load           (config_load),
    .configured            (configured),
    .armed                 (armed),
    .frame_budget          (frame_budget),
    .frame_windows         (frame_windows),
    .frame_gap             (frame_gap),
    .trial_scale_a         (trial_scale_a),
    .trial_scale_b         (trial_scale_b),
    .scale_min             (scale_min),
    .scale_max             (scale_max),
    .inv_d                 (inv_d),
    .cfg_write             (cfg_write),
    .cfg_addr              (cfg_addr),
    .cfg_data              (cfg_data),
    .cfg_load              (cfg_load)
  );

endmodule
