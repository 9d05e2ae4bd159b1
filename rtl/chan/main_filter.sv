// Main 4x4 MIMO filter

module main_filter #(
  parameter int PRODUCTS_PER_CYCLE = 8
) (
  input  logic                                clk,
  input  logic                                reset,
  input  logic                                scan_en,

  input  logic                                run_active,
  input  logic [6:0]                          slot_cycle,
  input  logic                                pass_start,

  input  logic                                u_valid,
  input  logic [63:0]                         u_data,

  input  logic                                tap_valid,
  input  logic [5:0]                          tap_index,
  input  logic [16*PRODUCTS_PER_CYCLE-1:0]    tap_words,
  output logic [15:0]                         update_samples,
  output logic                                filter_valid,
  output logic [47:0]                         filter_out
);

  localparam int READ_CYCLES = 256 / PRODUCTS_PER_CYCLE;
  localparam int SLOT = READ_CYCLES + 14;
  localparam int WORDS = PRODUCTS_PER_CYCLE / 4;
  localparam int DEPTH = 18;

  // Gate the window and the run datapath
  logic shift_window;
  logic window_clk;
  logic loop_clk;

  assign shift_window = run_active && (slot_cycle == 7'd0);

  clock_gate u_window_gate (
    .clk         (clk),
    .enable      (shift_window),
    .test_enable (scan_en),
    .reset       (reset),
    .gated_clk   (window_clk)
  );

  clock_gate u_loop_gate (
    .clk         (clk),
    .enable      (run_active),
    .test_enable (scan_en),
    .reset       (reset),
    .gated_clk   (loop_clk)
  );

  // Hold the next symbol until its slot starts
  logic [63:0] next_samples;

  always_ff @(posedge clk) begin
    if (u_valid) begin
      next_samples <= u_data;
    end
  end

  // Shift the window by one symbol at slot cycle 0, clearing it at a pass start.
  // The two extra delays keep the previous symbol's samples for the tap update.
  logic [7:0] window [4][DEPTH];

  for (genvar lane = 0; lane < 4; lane++) begin : g_window
    always_ff @(posedge window_clk) begin
      window[lane][0] <= next_samples[32 + 8*lane +: 8];
      window[lane][1] <= next_samples[8*lane +: 8];
      for (int delay = 2; delay < DEPTH; delay++) begin
        window[lane][delay] <= pass_start ? 8'd0 : window[lane][delay - 2];
      end
    end
  end

  // Select the samples for the update of the next word read. They belong to the previous symbol,
  // which sits at delay k until the window moves at the end of slot cycle 0 and at k + 2 after.
  logic [5:0] update_index;
  logic       update_q;
  logic [3:0] update_delay;
  logic [4:0] update_depth;
  logic       window_current;

  assign update_index = (slot_cycle == 7'(SLOT - 1)) ? 6'd0 : 6'(slot_cycle + 7'd1);
  assign update_q = (WORDS == 2) ? update_index[4] : update_index[5];
  assign update_delay = (WORDS == 2) ? update_index[3:0] : update_index[4:1];
  assign window_current = (slot_cycle != 7'd0) && (slot_cycle != 7'(SLOT - 1));
  assign update_depth = {1'b0, update_delay} + (window_current ? 5'd2 : 5'd0);

  always_ff @(posedge loop_clk) begin
    update_samples[7:0] <= window[{update_q, 1'b0}][update_depth];
    update_samples[15:8] <= window[{update_q, 1'b1}][update_depth];
  end

  // Select the product samples, registered to meet the updated word
  logic [5:0]        product_index;
  logic              product_q;
  logic [3:0]        product_delay;
  logic signed [7:0] product_sample_i;
  logic signed [7:0] product_sample_q;

  assign product_index = 6'(slot_cycle - 7'd2);
  assign product_q = (WORDS == 2) ? product_index[4] : product_index[5];
  assign product_delay = (WORDS == 2) ? product_index[3:0] : product_index[4:1];

  always_ff @(posedge loop_clk) begin
    product_sample_i <= window[{product_q, 1'b0}][{1'b0, product_delay}];
    product_sample_q <= window[{product_q, 1'b1}][{1'b0, product_delay}];
  end

  // Stage the word tags
  logic       first_word;
  logic       last_word;
  logic       product_valid;
  logic       product_first;
  logic       product_last;
  logic       product_bank;
  logic       pair_valid;
  logic       pair_first;
  logic       pair_last;
  logic       pair_bank;
  logic       sums_done;

  assign first_word = (WORDS == 2) ? (tap_index[4:0] == 5'd0) : (tap_index[5:1] == 5'd0);
  assign last_word = (tap_index == 6'(READ_CYCLES - 1));

  always_ff @(posedge clk) begin
    if (reset) begin
      product_valid <= 1'b0;
      pair_valid <= 1'b0;
      sums_done <= 1'b0;
      filter_valid <= 1'b0;
    end else begin
      product_valid <= tap_valid;
      pair_valid <= product_valid;
      sums_done <= pair_valid && pair_last;
      filter_valid <= sums_done;
    end
  end

  always_ff @(posedge loop_clk) begin
    product_first <= first_word;
    product_last <= last_word;
    product_bank <= tap_index[0];
    pair_first <= product_first;
    pair_last <= product_last;
    pair_bank <= product_bank;
  end

  // Multiply and add in pairs, one lane a word
  logic signed [24:0] pair_i [2];
  logic signed [24:0] pair_q [2];

  for (genvar lane = 0; lane < WORDS; lane++) begin : g_lane
    logic signed [15:0] tap_a;
    logic signed [15:0] tap_b;
    logic signed [15:0] tap_c;
    logic signed [15:0] tap_d;
    logic signed [23:0] product_a;
    logic signed [23:0] product_b;
    logic signed [23:0] product_c;
    logic signed [23:0] product_d;

    assign tap_a = tap_words[64*lane +: 16];
    assign tap_b = tap_words[64*lane + 16 +: 16];
    assign tap_c = tap_words[64*lane + 32 +: 16];
    assign tap_d = tap_words[64*lane + 48 +: 16];

    always_ff @(posedge loop_clk) begin
      product_a <= tap_a * product_sample_i;
      product_b <= tap_b * product_sample_q;
      product_c <= tap_c * product_sample_i;
      product_d <= tap_d * product_sample_q;
    end

    always_ff @(posedge loop_clk) begin
      pair_i[lane] <= 25'(product_a) + 25'(product_b);
      pair_q[lane] <= 25'(product_c) + 25'(product_d);
    end
  end

  if (WORDS == 1) begin : g_unused_lane
    assign pair_i[1] = '0;
    assign pair_q[1] = '0;
  end

  // Accumulate the four outputs
  logic signed [29:0] accumulator [4];

  for (genvar output_index = 0; output_index < 4; output_index++) begin : g_accumulate
    localparam int POLARIZATION = output_index / 2;
    localparam int LANE = (WORDS == 2) ? POLARIZATION : 0;

    logic               accumulate;
    logic signed [24:0] pair;

    assign accumulate = pair_valid && ((WORDS == 2) || (pair_bank == 1'(POLARIZATION)));
    assign pair = (output_index % 2 == 1) ? pair_q[LANE] : pair_i[LANE];

    always_ff @(posedge loop_clk) begin
      if (accumulate) begin
        accumulator[output_index] <= pair_first ? 30'(pair) : accumulator[output_index] + 30'(pair);
      end
    end

    // Round and saturate the output
    logic signed [18:0] rounded;

    assign rounded = 19'((accumulator[output_index] + 30'sd1024) >>> 11);

    always_ff @(posedge loop_clk) begin
      if (sums_done) begin
        filter_out[12*output_index +: 12] <= saturate12(rounded);
      end
    end
  end

  function automatic logic [11:0] saturate12(input logic signed [18:0] value);
    if (value > 19'sd2047) begin
      saturate12 = 12'h7ff;
    end else if (value < -19'sd2048) begin
      saturate12 = 12'h800;
    end else begin
      saturate12 = value[11:0];
    end
  endfunction

endmodule
