// Snapshot averaging and history port

module snapshot_average #(
  parameter int PRODUCTS_PER_CYCLE = 8
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  // run broadcast
  input  logic         run_active,
  input  logic         channel_running,
  input  logic         run_abort,
  input  logic [6:0]   slot_cycle,
  input  logic [8:0]   symbol,
  input  logic [1:0]   history_slot,

  // main tap words read in the idle window
  input  logic         idle_valid,
  input  logic         idle_user,
  input  logic         idle_q,
  input  logic [3:0]   idle_delay,
  input  logic [63:0]  idle_word0,
  input  logic [63:0]  idle_word1,
  input  logic [8:0]   idle_symbol,

  // carrier phase of each symbol
  input  logic         phase_valid,
  input  logic [8:0]   phase_symbol,
  input  logic [8:0]   phase_angle,

  // snapshot port
  input  logic [19:0]  reference_result,
  input  logic         snap_req,
  input  logic [5:0]   snap_addr,
  output logic         snap_rvalid,
  output logic [63:0]  snap_rdata,

  output logic         snapshot_done
);

  localparam int READ_CYCLES = 256 / PRODUCTS_PER_CYCLE;
  localparam int SLOT = READ_CYCLES + 14;
  localparam logic [6:0] LAST_CYCLE = 7'(SLOT - 1);

  // Steps of one averaging job, counted from the cycle after the window slot
  localparam logic [4:0] STEP_READ = 5'd0;
  localparam logic [4:0] STEP_DISPATCH_FIRST = 5'd1;
  localparam logic [4:0] STEP_DISPATCH_LAST = 5'd8;

  function automatic logic [15:0] saturate16(input logic signed [19:0] value);
    if (value > 20'sd32767) begin
      return 16'h7fff;
    end else if (value < -20'sd32768) begin
      return 16'h8000;
    end
    return value[15:0];
  endfunction

  function automatic logic [15:0] negate16(input logic [15:0] value);
    if (value == 16'h8000) begin
      return 16'h7fff;
    end
    return -value;
  endfunction

  // Hold the snapshot word pairs
  logic [127:0] pair [2];

  for (genvar q = 0; q < 2; q++) begin : g_pair
    logic         pair_clk;
    logic [127:0] pair_words;

    clock_gate u_pair_gate (
      .clk         (clk),
      .enable      (idle_valid & !idle_user & (idle_q == 1'(q))),
      .test_enable (scan_en),
      .reset       (reset),
      .gated_clk   (pair_clk)
    );

    always_ff @(posedge pair_clk) begin
      pair_words <= {idle_word1, idle_word0};
    end

    assign pair[q] = pair_words;
  end

  // Note the symbol, delay and phase
  logic [8:0] window_symbol;
  logic [3:0] window_delay;
  logic [8:0] window_phase;

  always_ff @(posedge clk) begin
    if (idle_valid && !idle_user) begin
      window_symbol <= idle_symbol;
      window_delay <= idle_delay;
    end
    if (phase_valid && phase_symbol == symbol && symbol[4]) begin
      window_phase <= phase_angle;
    end
  end

  // Sequence one averaging job
  logic       trigger;
  logic       busy;
  logic [4:0] step;
  logic [5:0] job_address;
  logic       job_first;
  logic       job_last;
  logic [9:0] angle;
  logic       write_now;

  assign trigger = run_active && symbol[4] && slot_cycle == LAST_CYCLE;

  always_ff @(posedge clk) begin
    if (reset || run_abort) begin
      busy <= 1'b0;
      step <= 5'd0;
    end else if (trigger) begin
      busy <= 1'b1;
      step <= 5'd0;
    end else if (write_now) begin
      busy <= 1'b0;
    end else if (busy) begin
      step <= step + 5'd1;
    end
  end

  // Latch the job at the end of the window slot
  always_ff @(posedge clk) begin
    if (trigger) begin
      job_address <= {history_slot, window_delay};
      job_first <= window_symbol[8:5] == 4'd0;
      job_last <= window_symbol == 9'd511;
      angle <= {window_phase, 1'b0};
    end
  end

  // Look up cos and sin of 2 phi
  logic signed [11:0] cos_double;
  logic signed [11:0] sin_double;

  trig_rom u_trig_rom (
    .clk       (clk),
    .angle     (angle),
    .cos_value (cos_double),
    .sin_value (sin_double)
  );

  // Select each block
  logic               dispatch_valid;
  logic [1:0]         dispatch_block;
  logic               dispatch_phase;
  logic [2:0]         dispatch_index;
  logic [63:0]        dispatch_word;
  logic signed [15:0] field_a;
  logic signed [15:0] field_b;
  logic signed [15:0] field_c;
  logic signed [15:0] field_d;

  assign dispatch_valid = busy && step >= STEP_DISPATCH_FIRST && step <= STEP_DISPATCH_LAST;
  assign dispatch_index = 3'(step - STEP_DISPATCH_FIRST);
  assign dispatch_block = dispatch_index[2:1];
  assign dispatch_phase = dispatch_index[0];

  // Block k takes word p = k[0] of the pair with q = k[1]
  assign dispatch_word = dispatch_block[0] ? pair[dispatch_block[1]][127:64] : pair[dispatch_block[1]][63:0];
  assign field_a = dispatch_word[15:0];
  assign field_b = dispatch_word[31:16];
  assign field_c = dispatch_word[47:32];
  assign field_d = dispatch_word[63:48];

  logic               a_valid;
  logic [1:0]         a_block;
  logic               a_phase;
  logic signed [16:0] sum_ad;
  logic signed [16:0] diff_cb;
  logic signed [16:0] diff_ad;
  logic signed [16:0] sum_cb;
  logic signed [16:0] a_sum_ad;
  logic signed [16:0] a_diff_cb;
  logic signed [16:0] multiplicand [2];
  logic               a_clk;

  assign sum_ad = 17'(field_a) + 17'(field_d);
  assign diff_cb = 17'(field_c) - 17'(field_b);
  assign diff_ad = 17'(field_a) - 17'(field_d);
  assign sum_cb = 17'(field_c) + 17'(field_b);

  clock_gate u_a_gate (
    .clk         (clk),
    .enable      (dispatch_valid),
    .test_enable (scan_en),
    .reset       (reset),
    .gated_clk   (a_clk)
  );

  always_ff @(posedge clk) begin
    if (reset || run_abort) begin
      a_valid <= 1'b0;
    end else begin
      a_valid <= dispatch_valid;
    end
  end

  // Form sums and differences
  always_ff @(posedge a_clk) begin
    a_block <= dispatch_block;
    a_phase <= dispatch_phase;
    a_sum_ad <= sum_ad;
    a_diff_cb <= diff_cb;
    multiplicand[0] <= dispatch_phase ? sum_cb : diff_ad;
    multiplicand[1] <= dispatch_phase ? diff_ad : sum_cb;
  end

  // Multiply by halves of the table value
  logic signed [11:0] multiplier [2];

  assign multiplier[0] = cos_double;
  assign multiplier[1] = sin_double;

  logic               b_valid;
  logic [1:0]         b_block;
  logic               b_phase;
  logic signed [16:0] b_sum_ad;
  logic signed [16:0] b_diff_cb;
  logic signed [23:0] partial_low [2];
  logic signed [22:0] partial_high [2];
  logic               b_clk;

  clock_gate u_b_gate (
    .clk         (clk),
    .enable      (a_valid),
    .test_enable (scan_en),
    .reset       (reset),
    .gated_clk   (b_clk)
  );

  always_ff @(posedge clk) begin
    if (reset || run_abort) begin
      b_valid <= 1'b0;
    end else begin
      b_valid <= a_valid;
    end
  end

  always_ff @(posedge b_clk) begin
    b_block <= a_block;
    b_phase <= a_phase;
    b_sum_ad <= a_sum_ad;
    b_diff_cb <= a_diff_cb;
    for (int x = 0; x < 2; x++) begin
      partial_low[x] <= multiplicand[x] * $signed({1'b0, multiplier[x][5:0]});
      partial_high[x] <= multiplicand[x] * $signed(multiplier[x][11:6]);
    end
  end

  // Add the partial products
  logic               c_valid;
  logic [1:0]         c_block;
  logic               c_phase;
  logic signed [16:0] c_sum_ad;
  logic signed [16:0] c_diff_cb;
  logic signed [28:0] product [2];
  logic               c_clk;

  clock_gate u_c_gate (
    .clk         (clk),
    .enable      (b_valid),
    .test_enable (scan_en),
    .reset       (reset),
    .gated_clk   (c_clk)
  );

  always_ff @(posedge clk) begin
    if (reset || run_abort) begin
      c_valid <= 1'b0;
    end else begin
      c_valid <= b_valid;
    end
  end

  always_ff @(posedge c_clk) begin
    c_block <= b_block;
    c_phase <= b_phase;
    c_sum_ad <= b_sum_ad;
    c_diff_cb <= b_diff_cb;
    for (int x = 0; x < 2; x++) begin
      product[x] <= (29'(partial_high[x]) <<< 6) + 29'(partial_low[x]);
    end
  end

  // Round the conjugate part
  logic               d_valid;
  logic [1:0]         d_block;
  logic signed [16:0] d_sum_ad;
  logic signed [16:0] d_diff_cb;
  logic signed [19:0] rotated_real;
  logic signed [19:0] rotated_imag;

  always_ff @(posedge clk) begin
    if (reset || run_abort) begin
      d_valid <= 1'b0;
    end else begin
      d_valid <= c_valid && c_phase;
    end
  end

  always_ff @(posedge clk) begin
    if (c_valid && !c_phase) begin
      rotated_real <= 20'((30'(product[0]) + 30'(product[1]) + 30'sd512) >>> 10);
    end
    if (c_valid && c_phase) begin
      rotated_imag <= 20'((30'(product[0]) - 30'(product[1]) + 30'sd512) >>> 10);
      d_block <= c_block;
      d_sum_ad <= c_sum_ad;
      d_diff_cb <= c_diff_cb;
    end
  end

  // Rotate into the decision frame
  logic               e_valid;
  logic [1:0]         e_block;
  logic [3:0][15:0]   rotated;

  always_ff @(posedge clk) begin
    if (reset || run_abort) begin
      e_valid <= 1'b0;
    end else begin
      e_valid <= d_valid;
    end
    if (d_valid) begin
      e_block <= d_block;
      rotated[0] <= saturate16((20'(d_sum_ad) + rotated_real) >>> 1);
      rotated[1] <= saturate16((rotated_imag - 20'(d_diff_cb)) >>> 1);
      rotated[2] <= saturate16((20'(d_diff_cb) + rotated_imag) >>> 1);
      rotated[3] <= saturate16((20'(d_sum_ad) - rotated_real) >>> 1);
    end
  end

  // Accumulate the history fields
  logic               snap_request;
  logic [5:0]         snap_address;
  logic               snap_zero;
  logic               snap_load;
  logic               job_load;
  logic [255:0]       word;
  logic [255:0]       read_word;
  logic [1:0]         e_slice;
  logic [63:0]        accumulated;

  // Field 4 (2p + q) + e sits in 64-bit slice 2p + q
  assign e_slice = {e_block[0], e_block[1]};

  always_comb begin
    for (int e = 0; e < 4; e++) begin
      accumulated[16 * e +: 16] = saturate16(20'(signed'(word[64 * e_slice + 16 * e +: 16]))
                                             + ((20'(signed'(rotated[e])) + 20'sd8) >>> 4));
    end
  end

  for (genvar slice = 0; slice < 4; slice++) begin : g_word
    logic        slice_clk;
    logic [63:0] slice_bits;

    clock_gate u_slice_gate (
      .clk         (clk),
      .enable      (job_load || snap_load || (e_valid && e_slice == 2'(slice))),
      .test_enable (scan_en),
      .reset       (reset),
      .gated_clk   (slice_clk)
    );

    always_ff @(posedge slice_clk) begin
      if (job_load) begin
        slice_bits <= job_first ? 64'd0 : read_word[64 * slice +: 64];
      end else if (snap_load) begin
        slice_bits <= read_word[64 * slice +: 64];
      end else begin
        slice_bits <= accumulated;
      end
    end

    assign word[64 * slice +: 64] = slice_bits;
  end

  assign job_load = busy && step == STEP_READ + 5'd1;

  always_ff @(posedge clk) begin
    if (reset || run_abort) begin
      write_now <= 1'b0;
      snapshot_done <= 1'b0;
    end else begin
      write_now <= e_valid && e_block == 2'd3;
      snapshot_done <= write_now && job_last;
    end
  end

  // Register the snapshot pins
  logic       snap_read;
  logic       snap_pending;
  logic [2:0] beats_left;
  logic [1:0] beat;
  logic       snap_exchange;
  logic [1:0] snap_odd;
  logic [63:0] source_block;
  logic [63:0] turned_block;

  // The port needs only the parity of each turn.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [4:0] slot_reference;
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge clk) begin
    if (reset) begin
      snap_request <= 1'b0;
    end else begin
      snap_request <= snap_req;
    end
    snap_address <= snap_addr;
  end

  // While the channel runs the history port belongs to the averaging, and a
  // request is answered with zero beats.
  assign snap_read = snap_request && !channel_running && !busy;
  assign snap_load = snap_pending && !snap_zero;

  // Turn each word by its slot's reference. An exchange starts the beats at
  // the stored output Y, and an odd turn of a beat's stored output maps each
  // block (a, b, c, d) to (d, -c, -b, a), saturated.
  assign slot_reference = reference_result[5 * snap_address[5:4] +: 5];
  assign source_block = word[64 * beat +: 64];
  assign turned_block = snap_odd[beat[1]] ? {source_block[15:0], negate16(source_block[31:16]),
                                             negate16(source_block[47:32]), source_block[63:48]}
                                          : source_block;

  always_ff @(posedge clk) begin
    if (reset) begin
      snap_pending <= 1'b0;
      snap_zero <= 1'b0;
      beats_left <= 3'd0;
      beat <= 2'd0;
      snap_rvalid <= 1'b0;
      snap_rdata <= 64'd0;
    end else begin
      snap_pending <= snap_request;
      if (snap_request) begin
        snap_zero <= !snap_read;
      end
      if (snap_pending) begin
        beats_left <= 3'd4;
        beat <= {snap_exchange, 1'b0};
      end else if (beats_left != 3'd0) begin
        beats_left <= beats_left - 3'd1;
        beat <= beat + 2'd1;
      end
      snap_rvalid <= beats_left != 3'd0;
      snap_rdata <= (beats_left != 3'd0 && !snap_zero) ? turned_block : 64'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (snap_request) begin
      snap_exchange <= slot_reference[4];
      snap_odd <= {slot_reference[2], slot_reference[0]};
    end
  end

  // Share the history port
  logic job_read;

  assign job_read = busy && step == STEP_READ;

  sram_history u_sram (
    .clk          (clk),
    .chip_enable  (job_read | write_now | snap_read),
    .write_enable (write_now),
    .address      ((busy || write_now) ? job_address : snap_address),
    .write_data   (word),
    .read_data    (read_word)
  );

endmodule
