// ============================================================================
// spine_search.sv       Secant search for the window scale
// ============================================================================

module spine_search #(
  parameter int NUM_EVALUATORS = 2
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               frame_start,
  input  logic [3:0]         trial_valid,
  input  logic [3:0][12:0]   trial_size_a,
  input  logic [3:0][12:0]   trial_size_b,
  input  logic [7:0]         trial_scale_a,
  input  logic [7:0]         trial_scale_b,
  input  logic [7:0]         scale_min,
  input  logic [7:0]         scale_max,
  input  logic [16:0]        inv_d,
  input  logic               target_valid,
  input  logic [31:0]        target_value,
  output logic               result_valid,
  output logic [11:0]        result_window,
  output logic [7:0]         result_scale,
  output logic [31:0]        result_modeled,
  output logic               result_nofit,
  output logic [19:0]        result_trial_a,
  output logic               scale_valid,
  output logic [7:0]         scale_value,
  output logic [19:0]        scale_recip,
  output logic [11:0]        scale_window
);

  import brc_pkg::*;

  localparam int SLICES       = SLICES_PER_WINDOW;
  localparam int GROUPS       = (SLICES + NUM_EVALUATORS - 1) / NUM_EVALUATORS;
  localparam int GROUP_BITS   = $clog2(GROUPS);
  localparam int PADDING      = GROUPS * NUM_EVALUATORS - SLICES;
  localparam int TREE_WIDTH   = 24 + $clog2(NUM_EVALUATORS);
  localparam int ITERATIONS   = 5;

  localparam logic [19:0] OVERHEAD = 20'(WINDOW_OVERHEAD_BITS);

  // Padding slots read a zero model, which evaluates to exactly 1, so the
  // accumulator starts that much below the overhead.
  localparam logic [31:0] ACCUMULATOR_START = 32'(WINDOW_OVERHEAD_BITS - PADDING);

  // --------------------------------------------------------------------------
  // Slice sums
  // --------------------------------------------------------------------------

  logic          slice_valid;
  logic [4:0]    slice_count;
  logic [4:0]    slice_index;
  logic [14:0]   slice_sum_a;
  logic [14:0]   slice_sum_b;
  logic          slice_first;
  logic          slice_last;
  logic          trial_any;

  assign trial_any = |trial_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_valid <= 1'b0;
      slice_count <= 5'd0;
    end
    else begin
      slice_valid <= trial_any;
      if (frame_start)
        slice_count <= 5'd0;
      else if (trial_any)
        slice_count <= slice_count + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (trial_any) begin
      slice_index <= slice_count;
      slice_first <= (slice_count == 5'd0);
      slice_last  <= (slice_count == 5'(SLICES - 1));
      slice_sum_a <= {2'd0, trial_size_a[0]} + {2'd0, trial_size_a[1]} + {2'd0, trial_size_a[2]} + {2'd0, trial_size_a[3]};
      slice_sum_b <= {2'd0, trial_size_b[0]} + {2'd0, trial_size_b[1]} + {2'd0, trial_size_b[2]} + {2'd0, trial_size_b[3]};
    end
  end

  // --------------------------------------------------------------------------
  // Window sums at the trial scales
  // --------------------------------------------------------------------------

  logic [19:0]   running_a;
  logic [19:0]   running_b;
  logic [19:0]   next_a;
  logic [19:0]   next_b;
  logic [19:0]   window_a;
  logic [19:0]   window_b;

  assign next_a = (slice_first ? OVERHEAD : running_a) + {5'd0, slice_sum_a};
  assign next_b = (slice_first ? OVERHEAD : running_b) + {5'd0, slice_sum_b};

  always_ff @(posedge clk) begin
    if (slice_valid) begin
      running_a <= next_a;
      running_b <= next_b;
      if (slice_last) begin
        window_a <= next_a;
        window_b <= next_b;
      end
    end
  end

  assign result_trial_a = window_a;

  // --------------------------------------------------------------------------
  // Slice models
  // --------------------------------------------------------------------------

  logic          model_valid;
  logic [4:0]    model_index;
  logic [11:0]   model_log_size;
  logic [19:0]   model_slope;
  logic [31:0]   model_entry;

  spine_search_slice_model u_slice_model (
    .clk            (clk),
    .rst_n          (rst_n),
    .slice_valid    (slice_valid),
    .slice_index    (slice_index),
    .size_a         (slice_sum_a),
    .size_b         (slice_sum_b),
    .inv_d          (inv_d),
    .model_valid    (model_valid),
    .model_index    (model_index),
    .model_log_size (model_log_size),
    .model_slope    (model_slope)
  );

  assign model_entry = {model_log_size, model_slope};

  // --------------------------------------------------------------------------
  // Model store and staging queue
  // --------------------------------------------------------------------------

  // The store holds one window. While its search runs, the first two models
  // of the next window wait in the staging queue and move into the store in
  // the cycle that the search releases it.
  logic [31:0]   model_store [SLICES];
  logic [31:0]   staged_model [2];
  logic [1:0]    staged_valid;
  logic          store_full;
  logic          release_store;
  logic          store_write;
  logic          stage_write;

  assign store_write = model_valid && (!store_full || release_store);
  assign stage_write = model_valid && store_full && !release_store && (model_index < 5'd2);

  always_ff @(posedge clk) begin
    for (int slice = 0; slice < 2; slice++) begin
      if (store_write && model_index == 5'(slice))
        model_store[slice] <= model_entry;
      else if (release_store && staged_valid[slice])
        model_store[slice] <= staged_model[slice];
    end
    for (int slice = 2; slice < SLICES; slice++) begin
      if (store_write && model_index == 5'(slice))
        model_store[slice] <= model_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (stage_write)
      staged_model[model_index[0]] <= model_entry;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staged_valid <= 2'b00;
      store_full   <= 1'b0;
    end
    else begin
      if (release_store)
        staged_valid <= 2'b00;
      else if (stage_write)
        staged_valid[model_index[0]] <= 1'b1;

      if (store_write && model_index == 5'(SLICES - 1))
        store_full <= 1'b1;
      else if (release_store)
        store_full <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Evaluation sweep
  // --------------------------------------------------------------------------

  // The group counter rests at zero, so the first group is already in the
  // select registers when a sweep starts. One token bit follows each group
  // through the select, the four evaluator stages and the adder tree.
  logic                      sweep_start;
  logic                      sweep_active;
  logic [GROUP_BITS-1:0]     group;
  logic                      group_presented;
  logic [5:0]                token;
  logic                      evaluation_done;
  logic signed [8:0]         scale_offset;

  assign group_presented = sweep_start || sweep_active;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_active    <= 1'b0;
      group           <= '0;
      token           <= 6'd0;
      evaluation_done <= 1'b0;
    end
    else begin
      token           <= {token[4:0], group_presented};
      evaluation_done <= token[5] && !token[4];
      if (group_presented && group != GROUP_BITS'(GROUPS - 1)) begin
        sweep_active <= 1'b1;
        group        <= group + 1'b1;
      end
      else begin
        sweep_active <= 1'b0;
        group        <= '0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Evaluators
  // --------------------------------------------------------------------------

  logic [23:0]   evaluator_size [NUM_EVALUATORS];

  for (genvar unit = 0; unit < NUM_EVALUATORS; unit++) begin : g_evaluator
    logic [31:0]   candidate [GROUPS];
    logic [31:0]   selected;

    for (genvar slot = 0; slot < GROUPS; slot++) begin : g_candidate
      if (slot * NUM_EVALUATORS + unit < SLICES) begin : g_model
        assign candidate[slot] = model_store[slot * NUM_EVALUATORS + unit];
      end
      else begin : g_padding
        assign candidate[slot] = 32'd0;
      end
    end

    always_ff @(posedge clk)
      selected <= candidate[group];

    spine_search_evaluator u_evaluator (
      .clk          (clk),
      .slope        (selected[19:0]),
      .log_size     (selected[31:20]),
      .scale_offset (scale_offset),
      .size         (evaluator_size[unit])
    );
  end

  // --------------------------------------------------------------------------
  // Adder tree and accumulator
  // --------------------------------------------------------------------------

  logic [TREE_WIDTH-1:0]   tree_sum;
  logic [31:0]             accumulator;

  logic [TREE_WIDTH-1:0]   unit_total;

  always_comb begin
    unit_total = '0;
    for (int unit = 0; unit < NUM_EVALUATORS; unit++)
      unit_total = unit_total + TREE_WIDTH'(evaluator_size[unit]);
  end

  always_ff @(posedge clk)
    tree_sum <= unit_total;

  always_ff @(posedge clk) begin
    if (sweep_start)
      accumulator <= ACCUMULATOR_START;
    else if (token[5])
      accumulator <= accumulator + 32'(tree_sum);
  end

  // --------------------------------------------------------------------------
  // Secant step
  // --------------------------------------------------------------------------

  logic [31:0]   target;
  logic [7:0]    low_scale;
  logic [31:0]   low_size;
  logic [7:0]    high_scale;
  logic [31:0]   high_size;
  logic [31:0]   step_excess;
  logic [7:0]    step_span;
  logic [31:0]   step_range;
  logic [39:0]   numerator_sum;
  logic [39:0]   numerator_carry;
  logic          divider_start;
  logic          divider_done;
  logic [7:0]    quotient;

  // Excess times span, eight rows reduced to carry-save form. The divider
  // adds the two halves as it loads its numerator.
  function automatic logic [39:0] majority(input logic [39:0] a, input logic [39:0] b, input logic [39:0] c);
    majority = (a & b) | (a & c) | (b & c);
  endfunction

  logic [39:0]   span_row [8];
  logic [39:0]   span_sum_a;
  logic [39:0]   span_sum_b;
  logic [39:0]   span_sum_c;
  logic [39:0]   span_sum_d;
  logic [39:0]   span_sum_e;
  logic [39:0]   span_carry_a;
  logic [39:0]   span_carry_b;
  logic [39:0]   span_carry_c;
  logic [39:0]   span_carry_d;
  logic [39:0]   span_carry_e;

  always_comb begin
    for (int bit_index = 0; bit_index < 8; bit_index++)
      span_row[bit_index] = step_span[bit_index] ? ({8'd0, step_excess} << bit_index) : 40'd0;
  end

  assign span_sum_a   = span_row[0] ^ span_row[1] ^ span_row[2];
  assign span_carry_a = majority(span_row[0], span_row[1], span_row[2]) << 1;
  assign span_sum_b   = span_row[3] ^ span_row[4] ^ span_row[5];
  assign span_carry_b = majority(span_row[3], span_row[4], span_row[5]) << 1;

  assign span_sum_c   = span_sum_a ^ span_carry_a ^ span_sum_b;
  assign span_carry_c = majority(span_sum_a, span_carry_a, span_sum_b) << 1;
  assign span_sum_d   = span_carry_b ^ span_row[6] ^ span_row[7];
  assign span_carry_d = majority(span_carry_b, span_row[6], span_row[7]) << 1;

  assign span_sum_e   = span_sum_c ^ span_carry_c ^ span_sum_d;
  assign span_carry_e = majority(span_sum_c, span_carry_c, span_sum_d) << 1;

  always_ff @(posedge clk) begin
    numerator_sum   <= span_sum_e ^ span_carry_e ^ span_carry_d;
    numerator_carry <= majority(span_sum_e, span_carry_e, span_carry_d) << 1;
  end

  spine_search_divider u_divider (
    .clk         (clk),
    .rst_n       (rst_n),
    .start       (divider_start),
    .numerator   (numerator_sum + numerator_carry),
    .denominator (step_range),
    .done        (divider_done),
    .quotient    (quotient)
  );

  // Next scale, kept strictly inside the bracket. With lo + q clamped to
  // [lo + 1, hi - 1], a zero quotient gives lo + 1 and a quotient of the span
  // or more gives hi - 1, so the comparisons look at the quotient alone and
  // the offsets from TRIAL_A are prepared in the step state.
  logic signed [8:0]   low_offset;
  logic signed [8:0]   floor_offset;
  logic signed [8:0]   ceiling_offset;
  logic                quotient_zero;
  logic                quotient_full;
  logic [7:0]          next_scale;
  logic signed [8:0]   next_offset;

  assign quotient_zero = (quotient == 8'd0);
  assign quotient_full = (quotient >= step_span);

  always_comb begin
    if (quotient_zero) begin
      next_scale  = low_scale + 8'd1;
      next_offset = floor_offset;
    end
    else if (quotient_full) begin
      next_scale  = high_scale - 8'd1;
      next_offset = ceiling_offset;
    end
    else begin
      next_scale  = low_scale + quotient;
      next_offset = low_offset + $signed({1'b0, quotient});
    end
  end

  // --------------------------------------------------------------------------
  // Search control
  // --------------------------------------------------------------------------

  typedef enum logic [3:0] {
    IDLE,
    COMPARE,
    DECIDE,
    EVALUATE,
    UPDATE,
    STEP,
    MULTIPLY,
    LOAD,
    DIVIDE,
    FINISH
  } search_state_t;

  search_state_t   state;
  logic [7:0]      evaluation_scale;
  logic            evaluating_minimum;
  logic            evaluating_maximum;
  logic [2:0]      iteration;
  logic            choose_low;
  logic            trial_a_fits;
  logic            trial_b_over;
  logic            evaluation_fits;
  logic [7:0]      bracket_span;

  assign bracket_span = high_scale - low_scale;

  // Comparisons against the target are registered before they steer the
  // bracket registers
  always_ff @(posedge clk) begin
    if (state == COMPARE) begin
      trial_a_fits <= {12'd0, window_a} <= target;
      trial_b_over <= {12'd0, window_b} > target;
    end
    if (evaluation_done)
      evaluation_fits <= accumulator <= target;
  end

  assign sweep_start   = (state == DECIDE && (trial_a_fits ? trial_scale_a != scale_min : (trial_b_over && trial_scale_b != scale_max)))
                      || (state == DIVIDE && divider_done);
  assign divider_start = (state == LOAD);
  assign release_store = (state == FINISH);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state              <= IDLE;
      evaluating_minimum <= 1'b0;
      evaluating_maximum <= 1'b0;
      iteration          <= 3'd0;
      choose_low         <= 1'b0;
    end
    else begin
      case (state)
        IDLE: begin
          if (store_full && target_valid)
            state <= COMPARE;
        end

        COMPARE: begin
          state <= DECIDE;
        end

        DECIDE: begin
          iteration          <= 3'd0;
          choose_low         <= 1'b0;
          evaluating_minimum <= 1'b0;
          evaluating_maximum <= 1'b0;
          if (trial_a_fits) begin
            if (trial_scale_a == scale_min)
              state <= FINISH;
            else begin
              evaluating_minimum <= 1'b1;
              state              <= EVALUATE;
            end
          end
          else if (trial_b_over) begin
            if (trial_scale_b == scale_max) begin
              choose_low <= 1'b1;
              state      <= FINISH;
            end
            else begin
              evaluating_maximum <= 1'b1;
              state              <= EVALUATE;
            end
          end
          else
            state <= STEP;
        end

        EVALUATE: begin
          if (evaluation_done)
            state <= UPDATE;
        end

        UPDATE: begin
          evaluating_minimum <= 1'b0;
          evaluating_maximum <= 1'b0;
          if (evaluating_minimum && evaluation_fits)
            state <= FINISH;
          else if (evaluating_maximum && !evaluation_fits) begin
            choose_low <= 1'b1;
            state      <= FINISH;
          end
          else if (!evaluating_minimum && !evaluating_maximum && iteration == 3'(ITERATIONS - 1))
            state <= FINISH;
          else begin
            if (!evaluating_minimum && !evaluating_maximum)
              iteration <= iteration + 3'd1;
            state <= STEP;
          end
        end

        STEP: begin
          if (bracket_span <= 8'd1)
            state <= FINISH;
          else
            state <= MULTIPLY;
        end

        MULTIPLY: begin
          state <= LOAD;
        end

        LOAD: begin
          state <= DIVIDE;
        end

        DIVIDE: begin
          if (divider_done)
            state <= EVALUATE;
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Bracket and step registers
  always_ff @(posedge clk) begin
    case (state)
      IDLE: begin
        target <= target_value;
      end

      DECIDE: begin
        if (trial_a_fits) begin
          high_scale       <= trial_scale_a;
          high_size        <= {12'd0, window_a};
          evaluation_scale <= scale_min;
          scale_offset     <= $signed({1'b0, scale_min}) - $signed({1'b0, trial_scale_a});
        end
        else if (trial_b_over) begin
          low_scale        <= trial_scale_b;
          low_size         <= {12'd0, window_b};
          evaluation_scale <= scale_max;
          scale_offset     <= $signed({1'b0, scale_max}) - $signed({1'b0, trial_scale_a});
        end
        else begin
          low_scale  <= trial_scale_a;
          low_size   <= {12'd0, window_a};
          high_scale <= trial_scale_b;
          high_size  <= {12'd0, window_b};
        end
      end

      UPDATE: begin
        if (evaluation_fits) begin
          high_scale <= evaluation_scale;
          high_size  <= accumulator;
        end
        else begin
          low_scale <= evaluation_scale;
          low_size  <= accumulator;
        end
      end

      STEP: begin
        step_excess    <= low_size - target;
        step_span      <= bracket_span;
        step_range     <= low_size - high_size;
        low_offset     <= $signed({1'b0, low_scale}) - $signed({1'b0, trial_scale_a});
        floor_offset   <= $signed({1'b0, low_scale}) - $signed({1'b0, trial_scale_a}) + 9'sd1;
        ceiling_offset <= $signed({1'b0, high_scale}) - $signed({1'b0, trial_scale_a}) - 9'sd1;
      end

      DIVIDE: begin
        if (divider_done) begin
          evaluation_scale <= next_scale;
          scale_offset     <= next_offset;
        end
      end

      default: begin
      end
    endcase
  end

  // --------------------------------------------------------------------------
  // Result
  // --------------------------------------------------------------------------

  function automatic logic [15:0] scale_mantissa(input logic [3:0] fraction);
    case (fraction)
      4'd0:    scale_mantissa = 16'hFFFF;
      4'd1:    scale_mantissa = 16'hF525;
      4'd2:    scale_mantissa = 16'hEAC1;
      4'd3:    scale_mantissa = 16'hE0CD;
      4'd4:    scale_mantissa = 16'hD745;
      4'd5:    scale_mantissa = 16'hCE25;
      4'd6:    scale_mantissa = 16'hC567;
      4'd7:    scale_mantissa = 16'hBD09;
      4'd8:    scale_mantissa = 16'hB505;
      4'd9:    scale_mantissa = 16'hAD58;
      4'd10:   scale_mantissa = 16'hA5FF;
      4'd11:   scale_mantissa = 16'h9EF5;
      4'd12:   scale_mantissa = 16'h9838;
      4'd13:   scale_mantissa = 16'h91C4;
      4'd14:   scale_mantissa = 16'h8B96;
      default: scale_mantissa = 16'h85AB;
    endcase
  endfunction

  logic [7:0]    chosen_scale;
  logic [11:0]   window_index;

  assign chosen_scale = choose_low ? low_scale : high_scale;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      window_index <= 12'd0;
    end
    else begin
      result_valid <= (state == FINISH);
      if (frame_start)
        window_index <= 12'd0;
      else if (result_valid)
        window_index <= window_index + 12'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (state == FINISH) begin
      result_scale   <= chosen_scale;
      result_modeled <= choose_low ? low_size : high_size;
      result_nofit   <= choose_low;
      scale_recip    <= {chosen_scale[7:4], scale_mantissa(chosen_scale[3:0])};
    end
  end

  assign result_window = window_index;
  assign scale_valid   = result_valid;
  assign scale_value   = result_scale;
  assign scale_window  = window_index;

endmodule
