// Receiver-side stage

module rx_stage #(
  parameter int PRODUCTS_PER_CYCLE = 8
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  // run broadcast
  input  logic         run_active,
  input  logic         run_prologue,
  input  logic         channel_running,
  input  logic         last_pass,
  input  logic         linear_phase,
  input  logic [6:0]   slot_cycle,
  input  logic [8:0]   symbol,
  input  logic [7:0]   rx_step,

  // replayed beats, and gradient samples read back two cycles after the request
  input  logic         beat_valid,
  input  logic [127:0] beat_data,
  output logic         sample_request,
  output logic [7:0]   sample_beat,

  // derotation phase of the next symbol, theta[23:14]
  input  logic         derotation_valid,
  input  logic [8:0]   derotation_symbol,
  input  logic [9:0]   derotation_angle,

  // derotated samples to the main filter
  output logic         u_valid,
  output logic [63:0]  u_data,

  // main tap words read in the idle window
  input  logic         idle_valid,
  input  logic         idle_user,
  input  logic         idle_q,
  input  logic [63:0]  idle_word0,
  input  logic [63:0]  idle_word1,

  // back-rotated error
  input  logic         error_valid,
  input  logic [8:0]   error_symbol,
  input  logic [47:0]  error_back,

  // register access to the taps
  input  logic         rx_tap_write,
  input  logic [5:0]   rx_tap_index,
  input  logic [15:0]  rx_tap_wdata,
  output logic [15:0]  rx_tap_rdata
);

  localparam int READ_CYCLES = 256 / PRODUCTS_PER_CYCLE;
  localparam int SLOT = READ_CYCLES + 14;

  // Multiplier use within the slot
  localparam logic [6:0] LOAD_CYCLE = 7'd2;
  localparam logic [6:0] GAIN_FIRST = 7'd0;
  localparam logic [6:0] GAIN_LAST = 7'd3;
  localparam logic [6:0] FILTER_FIRST = 7'd4;
  localparam logic [6:0] FILTER_LAST = 7'd19;
  localparam logic [6:0] TURN_FIRST = 7'd20;
  localparam logic [6:0] TURN_LAST = 7'd21;
  localparam logic [6:0] DEROTATE_FIRST = 7'd25;
  localparam logic [6:0] DEROTATE_LAST = 7'd28;
  localparam logic [6:0] GRADIENT_FIRST = 7'd29;
  localparam logic [6:0] GRADIENT_LAST = 7'd36;
  localparam logic [6:0] SAMPLE_CYCLE = 7'd39;
  localparam logic [6:0] HELD_CYCLE = 7'd20;
  localparam logic [6:0] COPY_FIRST = 7'd20;
  localparam logic [6:0] COPY_LAST = 7'd43;
  localparam logic [6:0] OUTPUT_CYCLE = 7'(SLOT - 2);

  // Symbols within each group of 64
  localparam logic [5:0] CHOSEN_SYMBOL = 6'd16;
  localparam logic [5:0] WINDOW_FIRST = 6'd18;
  localparam logic [5:0] WINDOW_LAST = 6'd33;
  localparam logic [5:0] SCALE_SYMBOL = 6'd34;
  localparam logic [5:0] COPY_SYMBOL = 6'd46;

  localparam logic [2:0] KIND_NONE = 3'd0;
  localparam logic [2:0] KIND_FILTER = 3'd1;
  localparam logic [2:0] KIND_GAIN = 3'd2;
  localparam logic [2:0] KIND_ROTATE = 3'd3;
  localparam logic [2:0] KIND_GRADIENT = 3'd4;

  function automatic logic signed [15:0] widen_sample(input logic [7:0] sample);
    return 16'(signed'(sample));
  endfunction

  function automatic logic [7:0] saturate8(input logic signed [19:0] value);
    if (value > 20'sd127) begin
      return 8'h7f;
    end else if (value < -20'sd128) begin
      return 8'h80;
    end
    return value[7:0];
  endfunction

  function automatic logic signed [15:0] saturate16(input logic signed [25:0] value);
    if (value > 26'sd32767) begin
      return 16'sh7fff;
    end else if (value < -26'sd32768) begin
      return 16'sh8000;
    end
    return value[15:0];
  endfunction

  // Decode the slot roles
  logic [5:0] group_symbol;
  logic       compute_slot;
  logic       pass_next;
  logic       fresh_beat;
  logic       chosen_next;
  logic       window_slot;
  logic       first_window;
  logic       copy_slot;

  // Each slot computes the samples of the following symbol, and the slot
  // before a run (the prologue) computes symbol 0.
  assign group_symbol = symbol[5:0];
  assign compute_slot = run_prologue || (run_active && !(symbol == 9'd511 && last_pass));
  assign pass_next = run_prologue || symbol == 9'd511;
  assign fresh_beat = run_prologue || symbol[0];
  assign chosen_next = run_active && linear_phase && group_symbol == CHOSEN_SYMBOL - 6'd1;
  assign window_slot = run_active && linear_phase && group_symbol >= WINDOW_FIRST && group_symbol <= WINDOW_LAST;
  assign first_window = group_symbol == WINDOW_FIRST;
  assign copy_slot = run_active && linear_phase && group_symbol == COPY_SYMBOL;

  // Pick the next symbol's samples
  logic [63:0] next_symbol;
  logic [63:0] beat_high;
  logic        beat_high_clk;
  logic        load;

  clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (beat_valid),
    .test_enable (scan_en),
    .reset       (reset),
    .gated_clk   (beat_high_clk)
  );

  always_ff @(posedge beat_high_clk) begin
    beat_high <= beat_data[127:64];
  end

  assign next_symbol = fresh_beat ? beat_data[63:0] : beat_high;
  assign load = compute_slot && slot_cycle == LOAD_CYCLE;

  // Shift in the raw samples, newest first
  logic [7:0] history [4][6];
  logic       history_clk;

  clock_gate u_history_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .reset       (reset),
    .gated_clk   (history_clk)
  );

  always_ff @(posedge history_clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      history[lane][0] <= next_symbol[32 + 8 * lane +: 8];
      history[lane][1] <= next_symbol[8 * lane +: 8];
      for (int x = 2; x < 6; x++) begin
        history[lane][x] <= pass_next ? 8'd0 : history[lane][x - 2];
      end
    end
  end

  // Gradient samples: window[lane][x] = r[2s + 1 - t - x] in window t. The
  // five samples of window 0 are taken as symbol s is loaded, and each later
  // window drops the newest and reads the next older one back from the
  // capture buffer, which is idle in the middle of the slot.
  logic [7:0]  window [4][5];
  logic        window_load;
  logic        window_shift;
  logic        window_clk;
  logic [6:0]  older_offset;
  logic [1:0]  older_position;
  logic [31:0] older_sample;

  assign window_load = load && chosen_next;
  assign window_shift = window_slot && slot_cycle == SAMPLE_CYCLE;

  // Sample 2s - 4 - t sits at 128 j + 46 - (symbol mod 64) in slot s + 2 + t
  assign older_offset = 7'(7'd46 - {1'b0, group_symbol});
  assign older_position = older_offset[1:0];
  assign older_sample = beat_data[32 * older_position +: 32];

  always_ff @(posedge clk) begin
    if (reset) begin
      sample_request <= 1'b0;
      sample_beat <= 8'd0;
    end else begin
      sample_request <= window_slot && slot_cycle == SAMPLE_CYCLE - 7'd3;
      if (window_slot && slot_cycle == SAMPLE_CYCLE - 7'd3) begin
        sample_beat <= {symbol[8:6], older_offset[6:2]};
      end
    end
  end

  clock_gate u_window_gate (
    .clk         (clk),
    .enable      (window_load | window_shift),
    .test_enable (scan_en),
    .reset       (reset),
    .gated_clk   (window_clk)
  );

  always_ff @(posedge window_clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (window_load) begin
        window[lane][0] <= next_symbol[32 + 8 * lane +: 8];
        window[lane][1] <= next_symbol[8 * lane +: 8];
        for (int x = 2; x < 5; x++) begin
          window[lane][x] <= history[lane][x - 2];
        end
      end else begin
        for (int x = 0; x < 4; x++) begin
          window[lane][x] <= window[lane][x + 1];
        end
        window[lane][4] <= older_sample[8 * lane +: 8];
      end
    end
  end

  // Look up the derotation angle
  logic [9:0]         angle;
  logic signed [11:0] turn_cos;
  logic signed [11:0] turn_sin;

  always_ff @(posedge clk) begin
    if (reset || !run_active) begin
      angle <= 10'd0;
    end else if (derotation_valid) begin
      angle <= derotation_angle;
    end
  end

  trig_rom u_trig_rom (
    .clk       (clk),
    .angle     (angle),
    .cos_value (turn_cos),
    .sin_value (turn_sin)
  );

  // Hold e(s) and the angle of theta_s
  logic signed [11:0] error_held [4];
  logic signed [11:0] held_cos;
  logic signed [11:0] held_sin;

  always_ff @(posedge clk) begin
    if (error_valid && error_symbol == {symbol[8:6], CHOSEN_SYMBOL}) begin
      for (int lane = 0; lane < 4; lane++) begin
        error_held[lane] <= error_back[12 * lane +: 12];
      end
    end
    if (chosen_next && slot_cycle == HELD_CYCLE && derotation_symbol == {symbol[8:6], CHOSEN_SYMBOL}) begin
      held_cos <= turn_cos;
      held_sin <= turn_sin;
    end
  end

  // Hold the gradient word pairs
  logic [127:0] pair [2];

  for (genvar q = 0; q < 2; q++) begin : g_pair
    logic         pair_clk;
    logic [127:0] pair_words;

    clock_gate u_pair_gate (
      .clk         (clk),
      .enable      (idle_valid & idle_user & (idle_q == 1'(q))),
      .test_enable (scan_en),
      .reset       (reset),
      .gated_clk   (pair_clk)
    );

    always_ff @(posedge pair_clk) begin
      pair_words <= {idle_word1, idle_word0};
    end

    assign pair[q] = pair_words;
  end

  // Decode the dispatch windows
  logic       dispatch_gain;
  logic       dispatch_filter;
  logic       dispatch_turn;
  logic       dispatch_derotate;
  logic       dispatch_gradient;
  logic       dispatch_copy;
  logic [1:0] gain_step;
  logic [3:0] filter_step;
  logic       turn_step;
  logic [1:0] derotate_step;
  logic [2:0] gradient_step;
  logic [2:0] copy_group;
  logic [1:0] copy_part;

  assign dispatch_gain = window_slot && slot_cycle <= GAIN_LAST;
  assign dispatch_filter = compute_slot && slot_cycle >= FILTER_FIRST && slot_cycle <= FILTER_LAST;
  assign dispatch_turn = window_slot && slot_cycle >= TURN_FIRST && slot_cycle <= TURN_LAST;
  assign dispatch_derotate = compute_slot && slot_cycle >= DEROTATE_FIRST && slot_cycle <= DEROTATE_LAST;
  assign dispatch_gradient = window_slot && slot_cycle >= GRADIENT_FIRST && slot_cycle <= GRADIENT_LAST;
  assign dispatch_copy = copy_slot && slot_cycle >= COPY_FIRST && slot_cycle <= COPY_LAST;
  assign gain_step = 2'(slot_cycle - GAIN_FIRST);
  assign filter_step = 4'(slot_cycle - FILTER_FIRST);
  assign turn_step = 1'(slot_cycle - TURN_FIRST);
  assign derotate_step = 2'(slot_cycle - DEROTATE_FIRST);
  assign gradient_step = 3'(slot_cycle - GRADIENT_FIRST);

  // Step the copy through the tap groups
  always_ff @(posedge clk) begin
    if (reset || !dispatch_copy) begin
      copy_group <= 3'd0;
      copy_part <= 2'd0;
    end else if (copy_part == 2'd2) begin
      copy_group <= copy_group + 3'd1;
      copy_part <= 2'd0;
    end else begin
      copy_part <= copy_part + 2'd1;
    end
  end

  // Select a tap and gradient group
  logic signed [15:0] taps [8][5];
  logic signed [27:0] gradient [8][5];
  logic [2:0]         register_group;
  logic [2:0]         register_tap;
  logic [2:0]         tap_group;
  logic signed [15:0] tap_row [5];
  logic [2:0]         gradient_group;
  logic signed [27:0] gradient_row [5];
  logic [2:0]         product_kind;
  logic [3:0]         product_tag;
  logic [2:0]         scale_group;

  always_comb begin
    register_group = 3'd0;
    for (int g = 1; g < 8; g++) begin
      if (rx_tap_index >= 6'(5 * g)) begin
        register_group = 3'(g);
      end
    end
    register_tap = 3'(rx_tap_index - 6'(5 * register_group));
  end

  always_comb begin
    if (!channel_running) begin
      tap_group = register_group;
    end else if (dispatch_copy) begin
      tap_group = copy_group;
    end else begin
      tap_group = filter_step[2:0];
    end
    for (int l = 0; l < 5; l++) begin
      tap_row[l] = taps[tap_group][l];
    end
  end

  // Read 0 past the fifth tap, so no index leaves the array
  assign rx_tap_rdata = register_tap < 3'd5 ? tap_row[register_tap] : 16'sd0;

  always_comb begin
    if (product_kind == KIND_GRADIENT) begin
      gradient_group = product_tag[2:0];
    end else if (dispatch_copy) begin
      gradient_group = copy_group;
    end else begin
      gradient_group = scale_group;
    end
    for (int l = 0; l < 5; l++) begin
      gradient_row[l] = gradient[gradient_group][l];
    end
  end

  // Select the operands
  logic               filter_odd;
  logic [1:0]         filter_input;
  logic [63:0]        gain_word0;
  logic [63:0]        gain_word1;
  logic signed [15:0] gain_value [4];
  logic [2:0]         dispatch_kind;
  logic [3:0]         dispatch_tag;
  logic signed [15:0] dispatch_a [5];
  logic signed [11:0] dispatch_b [5];
  logic signed [15:0] turn_x;
  logic signed [15:0] turn_y;
  logic signed [11:0] turn_c;
  logic signed [11:0] turn_s;

  assign filter_odd = filter_step[3];
  assign filter_input = {filter_step[2], filter_step[0]};
  assign gain_word0 = pair[gain_step[1]][63:0];
  assign gain_word1 = pair[gain_step[1]][127:64];

  // Both rotations take x C + y S and y C - x S. The gain pair turns forward
  // by theta_s, so it takes -S.
  always_comb begin
    if (dispatch_turn) begin
      turn_x = gain_value[{turn_step, 1'b0}];
      turn_y = gain_value[{turn_step, 1'b1}];
      turn_c = held_cos;
      turn_s = -held_sin;
    end else begin
      turn_x = widen_sample(u_data[16 * derotate_step +: 8]);
      turn_y = widen_sample(u_data[16 * derotate_step + 8 +: 8]);
      turn_c = turn_cos;
      turn_s = turn_sin;
    end
  end

  always_comb begin
    dispatch_kind = KIND_NONE;
    dispatch_tag = 4'd0;
    for (int l = 0; l < 5; l++) begin
      dispatch_a[l] = 16'sd0;
      dispatch_b[l] = 12'sd0;
    end
    if (dispatch_gain) begin
      // bI takes fields a and c, bQ fields b and d
      dispatch_kind = KIND_GAIN;
      dispatch_tag = {2'd0, gain_step};
      dispatch_a[0] = gain_step[0] ? gain_word0[31:16] : gain_word0[15:0];
      dispatch_a[1] = gain_step[0] ? gain_word0[63:48] : gain_word0[47:32];
      dispatch_a[2] = gain_step[0] ? gain_word1[31:16] : gain_word1[15:0];
      dispatch_a[3] = gain_step[0] ? gain_word1[63:48] : gain_word1[47:32];
      for (int l = 0; l < 4; l++) begin
        dispatch_b[l] = error_held[l];
      end
    end else if (dispatch_filter) begin
      dispatch_kind = KIND_FILTER;
      dispatch_tag = {1'b0, filter_step[2:0]};
      for (int l = 0; l < 5; l++) begin
        dispatch_a[l] = tap_row[l];
        dispatch_b[l] = 12'(widen_sample(history[filter_input][filter_odd ? l : l + 1]));
      end
    end else if (dispatch_turn || dispatch_derotate) begin
      dispatch_kind = KIND_ROTATE;
      dispatch_tag = {dispatch_turn, 1'b0, dispatch_turn ? {1'b0, turn_step} : derotate_step};
      dispatch_a[0] = turn_x;
      dispatch_b[0] = turn_c;
      dispatch_a[1] = turn_y;
      dispatch_b[1] = turn_s;
      dispatch_a[2] = turn_y;
      dispatch_b[2] = turn_c;
      dispatch_a[3] = turn_x;
      dispatch_b[3] = turn_s;
    end else if (dispatch_gradient) begin
      dispatch_kind = KIND_GRADIENT;
      dispatch_tag = {first_window, gradient_step};
      for (int l = 0; l < 5; l++) begin
        dispatch_a[l] = gain_value[gradient_step[2:1]];
        dispatch_b[l] = 12'(widen_sample(window[{gradient_step[2], gradient_step[0]}][l]));
      end
    end
  end

  // Register the operands
  logic [2:0]         operand_kind;
  logic [3:0]         operand_tag;
  logic signed [15:0] operand_a [5];
  logic signed [11:0] operand_b [5];
  logic               operand_clk;

  clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (dispatch_kind != KIND_NONE),
    .test_enable (scan_en),
    .reset       (reset),
    .gated_clk   (operand_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      operand_kind <= KIND_NONE;
    end else begin
      operand_kind <= dispatch_kind;
    end
  end

  always_ff @(posedge operand_clk) begin
    operand_tag <= dispatch_tag;
    for (int l = 0; l < 5; l++) begin
      operand_a[l] <= dispatch_a[l];
      operand_b[l] <= dispatch_b[l];
    end
  end

  // Multiply by halves of operand b
  logic [2:0]         partial_kind;
  logic [3:0]         partial_tag;
  logic signed [22:0] partial_low [5];
  logic signed [21:0] partial_high [5];
  logic               partial_clk;

  clock_gate u_partial_gate (
    .clk         (clk),
    .enable      (operand_kind != KIND_NONE),
    .test_enable (scan_en),
    .reset       (reset),
    .gated_clk   (partial_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      partial_kind <= KIND_NONE;
    end else begin
      partial_kind <= operand_kind;
    end
  end

  always_ff @(posedge partial_clk) begin
    partial_tag <= operand_tag;
    for (int l = 0; l < 5; l++) begin
      partial_low[l] <= operand_a[l] * $signed({1'b0, operand_b[l][5:0]});
      partial_high[l] <= operand_a[l] * $signed(operand_b[l][11:6]);
    end
  end

  // Add the partial products
  logic signed [27:0] product [5];
  logic               product_clk;

  clock_gate u_product_gate (
    .clk         (clk),
    .enable      (partial_kind != KIND_NONE),
    .test_enable (scan_en),
    .reset       (reset),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      product_kind <= KIND_NONE;
    end else begin
      product_kind <= partial_kind;
    end
  end

  always_ff @(posedge product_clk) begin
    product_tag <= partial_tag;
    for (int l = 0; l < 5; l++) begin
      product[l] <= (28'(partial_high[l]) <<< 6) + 28'(partial_low[l]);
    end
  end

  // Scale each gradient by RX_STEP, one tap at a time, shift and add over the
  // eight step bits. The delta rnd(g * RX_STEP, 12) replaces the gradient.
  logic               scale_busy;
  logic               scale_write;
  logic [2:0]         scale_tap;
  logic [3:0]         scale_bit;
  logic signed [35:0] scale_sum;
  logic signed [27:0] scale_delta;

  assign scale_write = scale_busy && scale_bit == 4'd8;
  assign scale_delta = 28'((scale_sum + 36'sd2048) >>> 12);

  always_ff @(posedge clk) begin
    if (reset || !run_active) begin
      scale_busy <= 1'b0;
      scale_group <= 3'd0;
      scale_tap <= 3'd0;
      scale_bit <= 4'd0;
      scale_sum <= 36'sd0;
    end else if (!scale_busy) begin
      scale_busy <= linear_phase && group_symbol == SCALE_SYMBOL && slot_cycle == 7'd0;
      scale_group <= 3'd0;
      scale_tap <= 3'd0;
      scale_bit <= 4'd0;
      scale_sum <= 36'sd0;
    end else if (scale_write) begin
      scale_bit <= 4'd0;
      scale_sum <= 36'sd0;
      if (scale_tap == 3'd4) begin
        scale_tap <= 3'd0;
        scale_group <= scale_group + 3'd1;
        scale_busy <= scale_group != 3'd7;
      end else begin
        scale_tap <= scale_tap + 3'd1;
      end
    end else begin
      if (rx_step[scale_bit[2:0]]) begin
        scale_sum <= scale_sum + (scale_tap < 3'd5 ? 36'(gradient_row[scale_tap]) <<< scale_bit[2:0] : 36'sd0);
      end
      scale_bit <= scale_bit + 4'd1;
    end
  end

  // Gradient accumulators, one clock gate a tap group. The first window of
  // each chosen symbol loads the products and the later ones add to them.
  logic signed [27:0] gradient_next [5];

  always_comb begin
    for (int l = 0; l < 5; l++) begin
      if (product_kind == KIND_GRADIENT) begin
        gradient_next[l] = product_tag[3] ? product[l] : gradient_row[l] + product[l];
      end else begin
        gradient_next[l] = scale_tap == 3'(l) ? scale_delta : gradient_row[l];
      end
    end
  end

  for (genvar g = 0; g < 8; g++) begin : g_gradient
    logic               gradient_clk;
    logic signed [27:0] sums [5];

    clock_gate u_gradient_gate (
      .clk         (clk),
      .enable      ((product_kind == KIND_GRADIENT && product_tag[2:0] == 3'(g))
                    || (scale_write && scale_group == 3'(g))),
      .test_enable (scan_en),
      .reset       (reset),
      .gated_clk   (gradient_clk)
    );

    always_ff @(posedge gradient_clk) begin
      for (int l = 0; l < 5; l++) begin
        sums[l] <= gradient_next[l];
      end
    end

    for (genvar l = 0; l < 5; l++) begin : g_sum
      assign gradient[g][l] = sums[l];
    end
  end

  // Sum the products
  logic [2:0]         sum_kind;
  logic [2:0]         sum_tag;
  logic signed [30:0] sum;
  logic signed [29:0] turned_real;
  logic signed [29:0] turned_imag;
  logic               sum_clk;

  clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (product_kind == KIND_FILTER || product_kind == KIND_GAIN || product_kind == KIND_ROTATE),
    .test_enable (scan_en),
    .reset       (reset),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      sum_kind <= KIND_NONE;
    end else begin
      sum_kind <= product_kind == KIND_GRADIENT ? KIND_NONE : product_kind;
    end
  end

  always_ff @(posedge sum_clk) begin
    sum_tag <= {product_tag[3], product_tag[1:0]};
    if (product_kind == KIND_ROTATE) begin
      turned_real <= 30'(product[0]) + 30'(product[1]) + 30'sd512;
      turned_imag <= 30'(product[2]) - 30'(product[3]) + 30'sd512;
    end else begin
      sum <= 31'(product[0]) + 31'(product[1]) + 31'(product[2]) + 31'(product[3]) + 31'(product[4])
             + (product_kind == KIND_GAIN ? 31'sd4096 : 31'sd0);
    end
  end

  // Round and turn the gain values
  always_ff @(posedge clk) begin
    if (sum_kind == KIND_GAIN) begin
      gain_value[sum_tag[1:0]] <= saturate16(26'(sum >>> 13));
    end
    if (sum_kind == KIND_ROTATE && sum_tag[2]) begin
      gain_value[{sum_tag[0], 1'b0}] <= saturate16(26'(turned_real >>> 10));
      gain_value[{sum_tag[0], 1'b1}] <= saturate16(26'(turned_imag >>> 10));
    end
  end

  // Accumulate the filter outputs
  logic signed [26:0] filter_total;
  logic               filter_done;
  logic               derotate_write;

  always_ff @(posedge clk) begin
    if (reset) begin
      filter_done <= 1'b0;
    end else begin
      filter_done <= sum_kind == KIND_FILTER && sum_tag[0];
    end
    if (sum_kind == KIND_FILTER) begin
      filter_total <= (sum_tag[0] ? filter_total : 27'sd8192) + 27'(sum);
    end
  end

  assign derotate_write = sum_kind == KIND_ROTATE && !sum_tag[2];

  // Output samples: the filter shifts them in in byte order, then the
  // derotation replaces each lane pair in place.
  logic u_clk;

  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (filter_done | derotate_write),
    .test_enable (scan_en),
    .reset       (reset),
    .gated_clk   (u_clk)
  );

  always_ff @(posedge u_clk) begin
    if (filter_done) begin
      u_data <= {saturate8(20'(filter_total >>> 14)), u_data[63:8]};
    end else begin
      for (int pair_index = 0; pair_index < 4; pair_index++) begin
        if (sum_tag[1:0] == 2'(pair_index)) begin
          u_data[16 * pair_index +: 8] <= saturate8(20'(turned_real >>> 10));
          u_data[16 * pair_index + 8 +: 8] <= saturate8(20'(turned_imag >>> 10));
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      u_valid <= 1'b0;
    end else begin
      u_valid <= compute_slot && slot_cycle == OUTPUT_CYCLE;
    end
  end

  // Form the new taps
  logic               copy_write;
  logic [2:0]         copy_write_group;
  logic [1:0]         copy_write_part;
  logic signed [15:0] copy_value [2];
  logic signed [15:0] tap_input [2];

  always_ff @(posedge clk) begin
    if (reset) begin
      copy_write <= 1'b0;
    end else begin
      copy_write <= dispatch_copy;
    end
    copy_write_group <= copy_group;
    copy_write_part <= copy_part;
    for (int x = 0; x < 2; x++) begin
      copy_value[x] <= 16'sd0;
      if (2 * int'(copy_part) + x < 5) begin
        copy_value[x] <= saturate16(26'(tap_row[2 * int'(copy_part) + x])
                                    + 26'(gradient_row[2 * int'(copy_part) + x]));
      end
    end
  end

  // Share the reset to zero across the taps, so that only the four identity
  // taps need a reset value of their own.
  always_comb begin
    for (int x = 0; x < 2; x++) begin
      tap_input[x] = reset ? 16'sd0 : copy_write ? copy_value[x] : rx_tap_wdata;
    end
  end

  // Hold the taps, one clock gate a tap
  for (genvar g = 0; g < 8; g++) begin : g_tap_group
    for (genvar l = 0; l < 5; l++) begin : g_tap
      localparam logic signed [15:0] RESET_VALUE = (l == 2 && (g == 0 || g == 3 || g == 4 || g == 7)) ? 16'sh4000 : 16'sh0000;
      logic               tap_write;
      logic               tap_clk;
      logic signed [15:0] tap;

      assign tap_write = (rx_tap_write && rx_tap_index == 6'(5 * g + l))
                         || (copy_write && copy_write_group == 3'(g) && (l / 2) == int'(copy_write_part));

      clock_gate u_tap_gate (
        .clk         (clk),
        .enable      (tap_write),
        .test_enable (scan_en),
        .reset       (reset),
        .gated_clk   (tap_clk)
      );

      always_ff @(posedge tap_clk) begin
        if (reset && RESET_VALUE != 16'sd0) begin
          tap <= RESET_VALUE;
        end else begin
          tap <= tap_input[l % 2];
        end
      end

      assign taps[g][l] = tap;
    end
  end

endmodule
