// ============================================================================
// spine_target.sv       Window bit targets from the frame budget
// ============================================================================

module spine_target (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               frame_start,
  input  logic               frame_continued,
  input  logic [11:0]        frame_windows,
  input  logic [31:0]        frame_budget,
  input  logic               frame_stop,
  input  logic               result_valid,
  input  logic [11:0]        result_window,
  input  logic [7:0]         result_scale,
  input  logic [31:0]        result_modeled,
  input  logic               result_nofit,
  input  logic [19:0]        result_trial_a,
  input  logic [3:0]         stat_valid,
  input  logic [3:0][17:0]   stat_coded_bits,
  output logic               target_valid,
  output logic [31:0]        target_value,
  output logic               table_valid,
  output logic               frame_bits_valid,
  output logic [31:0]        frame_bits
);

  import brc_pkg::*;

  // --------------------------------------------------------------------------
  // Frame budget
  // --------------------------------------------------------------------------

  // Both registers
  // follow the active settings, which are stable from frame_start on, and
  // the first target reads the budget two cycles after frame_start.
  logic [29:0]   window_cap;
  logic [31:0]   budget;

  always_ff @(posedge clk) begin
    window_cap <= 30'(frame_windows) * 30'(WINDOW_RATE_CAP_BITS);
    budget     <= (frame_budget < {2'd0, window_cap}) ? frame_budget : {2'd0, window_cap};
  end

  // --------------------------------------------------------------------------
  // Coded sizes from the lanes
  // --------------------------------------------------------------------------

  // The lanes report a window when their packers finish it, which depends on
  // their own data, so the four pulses can be cycles apart. Each lane's size
  // is held until all four are in.
  logic [3:0]        lane_reported;
  logic [3:0][17:0]  lane_bits;
  logic              all_reported;
  logic              window_reported;
  logic              stat_pending;
  logic [19:0]       coded_window;
  logic [31:0]       coded_sum;
  logic [11:0]       stat_count;

  assign all_reported = &(lane_reported | stat_valid);

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++)
      if (stat_valid[lane])
        lane_bits[lane] <= stat_coded_bits[lane];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_reported   <= 4'd0;
      window_reported <= 1'b0;
      stat_pending    <= 1'b0;
    end
    else begin
      lane_reported   <= all_reported ? 4'd0 : (lane_reported | stat_valid);
      window_reported <= all_reported;
      stat_pending    <= window_reported;
    end
  end

  always_ff @(posedge clk) begin
    if (window_reported)
      coded_window <= {2'd0, lane_bits[0]} + {2'd0, lane_bits[1]} + {2'd0, lane_bits[2]} + {2'd0, lane_bits[3]};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      coded_sum  <= 32'd0;
      stat_count <= 12'd0;
    end
    else if (frame_start) begin
      coded_sum  <= 32'd0;
      stat_count <= 12'd0;
    end
    else if (stat_pending) begin
      coded_sum  <= coded_sum + {12'd0, coded_window};
      stat_count <= stat_count + 12'd1;
    end
  end

  assign frame_bits = coded_sum;

  // --------------------------------------------------------------------------
  // Previous-frame table
  // --------------------------------------------------------------------------

  logic          table_read;
  logic [38:0]   table_data;
  logic [11:0]   window;

  brc_sram_2048x39 u_table (
    .clk          (clk),
    .request      (result_valid || table_read),
    .write_enable (result_valid),
    .address      (result_valid ? result_window[10:0] : window[10:0]),
    .write_data   ({10'd0, result_nofit, result_scale, result_trial_a}),
    .read_data    (table_data)
  );

  // --------------------------------------------------------------------------
  // Target division
  // --------------------------------------------------------------------------

  localparam logic [31:0] TARGET_CAP = 32'd262144;

  logic          divider_start;
  logic          divider_done;
  logic [31:0]   budget_left;
  logic [11:0]   even_divisor;
  logic          use_table;
  logic [31:0]   previous_rest;
  logic [31:0]   share;

  spine_target_divider u_divider (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (divider_start),
    .multiplicand (budget_left),
    .multiplier   (use_table ? table_data[19:0] : 20'd1),
    .divisor      (use_table ? previous_rest : {20'd0, even_divisor}),
    .done         (divider_done),
    .quotient     (share)
  );

  // Bits cut by the cap are not subtracted anywhere. They stay in the
  // remainder and reach the later windows through spent.
  always_ff @(posedge clk) begin
    if (divider_done)
      target_value <= (share > TARGET_CAP) ? TARGET_CAP : share;
  end

  // --------------------------------------------------------------------------
  // Target control
  // --------------------------------------------------------------------------

  typedef enum logic [2:0] {
    IDLE,
    BUDGET,
    WAIT,
    READ,
    DIVIDE,
    HOLD
  } target_state_t;

  target_state_t   state;
  logic            frame_active;
  logic            closing;
  logic [11:0]     frame_windows_active;
  logic            sizes_known;

  // Coded sizes up to window w-2 must be in before the target of window w
  assign sizes_known   = ({1'b0, stat_count} + 13'd1) >= {1'b0, window};
  assign table_read    = (state == IDLE) && frame_active && sizes_known && !result_valid && !frame_start && !frame_stop;
  assign divider_start = (state == READ);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state                <= IDLE;
      frame_active         <= 1'b0;
      closing              <= 1'b0;
      target_valid         <= 1'b0;
      table_valid          <= 1'b0;
      frame_bits_valid     <= 1'b0;
      frame_windows_active <= 12'd0;
      window               <= 12'd0;
    end
    else begin
      frame_bits_valid <= 1'b0;
      if (frame_start) begin
        table_valid          <= frame_continued && (window == frame_windows_active) && (frame_windows == frame_windows_active);
        frame_windows_active <= frame_windows;
        frame_active         <= 1'b1;
        closing              <= 1'b0;
        target_valid         <= 1'b0;
        window               <= 12'd0;
        state                <= IDLE;
      end
      else if (frame_stop) begin
        frame_active <= 1'b0;
        closing      <= 1'b1;
        target_valid <= 1'b0;
        state        <= IDLE;
      end
      else if (result_valid) begin
        target_valid <= 1'b0;
        window       <= result_window + 12'd1;
        state        <= IDLE;
      end
      else begin
        if (closing && stat_count == window) begin
          closing          <= 1'b0;
          frame_bits_valid <= 1'b1;
        end
        case (state)
          IDLE: begin
            if (table_read)
              state <= BUDGET;
          end

          BUDGET: begin
            state <= WAIT;
          end

          WAIT: begin
            state <= READ;
          end

          READ: begin
            state <= DIVIDE;
          end

          DIVIDE: begin
            if (divider_done) begin
              target_valid <= 1'b1;
              state        <= HOLD;
            end
          end

          default: begin
          end
        endcase
      end
    end
  end

  // --------------------------------------------------------------------------
  // Budget accounting
  // --------------------------------------------------------------------------

  // Window w-1 counts at its modeled size until its coded size arrives.
  logic [31:0]   modeled_last;
  logic [32:0]   spent;
  logic [31:0]   next_total;
  logic [19:0]   previous_window;

  always_ff @(posedge clk) begin
    if (frame_start) begin
      previous_rest <= next_total;
      next_total    <= 32'd0;
      modeled_last  <= 32'd0;
    end
    else if (result_valid) begin
      previous_rest <= (previous_rest > {12'd0, previous_window}) ? previous_rest - {12'd0, previous_window} : 32'd0;
      next_total    <= next_total + {12'd0, result_trial_a};
      modeled_last  <= result_modeled;
    end
  end

  always_ff @(posedge clk) begin
    case (state)
      IDLE: begin
        spent <= {1'b0, coded_sum} + {1'b0, modeled_last};
      end

      BUDGET: begin
        budget_left  <= ({1'b0, budget} > spent) ? budget - spent[31:0] : 32'd0;
        even_divisor <= (frame_windows_active > window) ? frame_windows_active - window : 12'd1;
        use_table    <= table_valid && (previous_rest != 32'd0);
      end

      READ: begin
        previous_window <= table_data[19:0];
      end

      default: begin
      end
    endcase
  end

endmodule
