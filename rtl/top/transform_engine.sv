// Transform engine

module transform_engine (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  // job control
  input  logic        start,
  input  logic [2:0]  channel,
  input  logic [1:0]  slot,
  input  logic        abort,
  input  logic [2:0]  response_channel,
  output logic        busy,
  output logic        done,

  // snapshot bus
  output logic        fetch_valid,
  output logic [2:0]  fetch_channel,
  output logic [5:0]  fetch_address,
  input  logic        beat_valid,
  input  logic [63:0] beat_data,

  // result reads
  input  logic [6:0]  result_address,
  output logic [31:0] result_data
);

  localparam logic [1:0] MODE_COMPLEX = 2'd0;
  localparam logic [1:0] MODE_REAL_X = 2'd1;
  localparam logic [1:0] MODE_REAL_Y = 2'd2;

  localparam logic [2:0] DEST_ENERGY = 3'd0;
  localparam logic [2:0] DEST_QF = 3'd1;
  localparam logic [2:0] DEST_PF = 3'd2;
  localparam logic [2:0] DEST_N = 3'd3;
  localparam logic [2:0] DEST_D = 3'd4;
  localparam logic [2:0] DEST_SKEW = 3'd5;

  // Start value of a sum: zero, the rounding half of a DFT part, or one less for the negated skew
  localparam logic [1:0] START_ZERO = 2'd0;
  localparam logic [1:0] START_HALF = 2'd1;
  localparam logic [1:0] START_SKEW = 2'd2;

  // Sign corrections of the Booth rows of two 17 x 17 products, -2 * sum(2^(17 + 2i), i = 0..8)
  localparam logic [47:0] ROW_CONSTANT = 48'hFFFA_AAAC_0000;

  typedef enum logic [3:0] {
    STATE_IDLE,
    STATE_ENERGY,
    STATE_ENERGY_DRAIN,
    STATE_LOAD,
    STATE_ISSUE_Q,
    STATE_ISSUE_P,
    STATE_WAIT_PF,
    STATE_ISSUE_MUL,
    STATE_ISSUE_NORM,
    STATE_POL_DRAIN,
    STATE_ISSUE_SKEW,
    STATE_SKEW_DRAIN,
    STATE_COMMIT
  } state_t;

  typedef enum logic [2:0] {
    DIVIDE_IDLE,
    DIVIDE_MAGNITUDE,
    DIVIDE_LOAD,
    DIVIDE_ITERATE,
    DIVIDE_FINISH
  } divide_state_t;

  typedef struct packed {
    logic take_0;
    logic take_12;
    logic take_24;
    logic take_cross;
  } select_t;

  typedef struct packed {
    logic [1:0] shift;
    logic [1:0] mode;
    logic       first;
    logic       last;
    logic [2:0] dest;
    logic [1:0] start;
  } accumulate_t;

  // Twiddle T[x] = round(2^14 exp(-2 pi j x / 16)), real part
  function automatic logic signed [16:0] twiddle_real(input logic [3:0] index);
    case (index)
      4'd0:    twiddle_real = 17'sd16384;
      4'd1:    twiddle_real = 17'sd15137;
      4'd2:    twiddle_real = 17'sd11585;
      4'd3:    twiddle_real = 17'sd6270;
      4'd4:    twiddle_real = 17'sd0;
      4'd5:    twiddle_real = -17'sd6270;
      4'd6:    twiddle_real = -17'sd11585;
      4'd7:    twiddle_real = -17'sd15137;
      4'd8:    twiddle_real = -17'sd16384;
      4'd9:    twiddle_real = -17'sd15137;
      4'd10:   twiddle_real = -17'sd11585;
      4'd11:   twiddle_real = -17'sd6270;
      4'd12:   twiddle_real = 17'sd0;
      4'd13:   twiddle_real = 17'sd6270;
      4'd14:   twiddle_real = 17'sd11585;
      default: twiddle_real = 17'sd15137;
    endcase
  endfunction

  // Imaginary part, the real part a quarter turn later
  function automatic logic signed [16:0] twiddle_imag(input logic [3:0] index);
    twiddle_imag = twiddle_real(index + 4'd4);
  endfunction

  // Split a spectrum part into a 12-bit low limb and a signed high limb
  function automatic logic signed [16:0] limb(input logic signed [21:0] value, input logic high);
    limb = high ? 17'($signed(value[21:12])) : {5'b0, value[11:0]};
  endfunction

  // Weight of a stored ratio in the negated skew slope, -93 m for bins 1 to 3 and 13 to 15
  function automatic logic signed [16:0] slope_weight(input logic [3:0] index);
    case (index)
      4'd0:    slope_weight = -17'sd93;
      4'd1:    slope_weight = -17'sd186;
      4'd2:    slope_weight = -17'sd279;
      4'd3:    slope_weight = 17'sd279;
      4'd4:    slope_weight = 17'sd186;
      default: slope_weight = 17'sd93;
    endcase
  endfunction

  // Recode a multiplier into radix-4 Booth digits {two, one, negative}, the sign flipped on request
  function automatic logic [26:0] booth(input logic signed [16:0] value, input logic flip);
    logic [18:0] bits;
    bits = {value[16], value, 1'b0};
    for (int digit = 0; digit < 9; digit++) begin
      booth[3 * digit] = (bits[2 * digit + 2] & ~(bits[2 * digit + 1] & bits[2 * digit])) ^ flip;
      booth[3 * digit + 1] = bits[2 * digit + 1] ^ bits[2 * digit];
      booth[3 * digit + 2] = (bits[2 * digit + 2] & ~bits[2 * digit + 1] & ~bits[2 * digit])
                           | (~bits[2 * digit + 2] & bits[2 * digit + 1] & bits[2 * digit]);
    end
  endfunction

  // Pick the multiple of one digit, inverted for a negative digit
  function automatic logic [17:0] booth_pick(input logic signed [16:0] value, input logic [2:0] digit);
    logic [17:0] multiple;
    multiple = digit[1] ? {value[16], value} : digit[2] ? {value, 1'b0} : 18'b0;
    booth_pick = multiple ^ {18{digit[0]}};
  endfunction

  // Add three rows into a sum row and a carry row
  function automatic logic [95:0] compress(input logic [47:0] first_row, input logic [47:0] second_row,
                                           input logic [47:0] third_row);
    logic [46:0] carry;
    carry = (first_row[46:0] & second_row[46:0]) | (first_row[46:0] & third_row[46:0])
          | (second_row[46:0] & third_row[46:0]);
    compress = {carry, 1'b0, first_row ^ second_row ^ third_row};
  endfunction

  // Reduce the Booth rows of two products to three rows, modulo 2^48
  function automatic logic [143:0] product_rows(input logic signed [16:0] first_value,
                                                input logic [26:0] first_digits,
                                                input logic signed [16:0] second_value,
                                                input logic [26:0] second_digits);
    logic [47:0] row [19];
    logic [95:0] pair;
    logic [17:0] picked;
    int count;
    int next;
    int rest;

    // Place the rows, with each negative digit's one in the gap below the next row
    for (int digit = 0; digit < 9; digit++) begin
      picked = booth_pick(first_value, first_digits[3 * digit +: 3]);
      row[digit] = 48'({~picked[17], picked[16:0]}) << (2 * digit);
      picked = booth_pick(second_value, second_digits[3 * digit +: 3]);
      row[9 + digit] = 48'({~picked[17], picked[16:0]}) << (2 * digit);
    end
    for (int digit = 1; digit < 9; digit++) begin
      row[digit][2 * digit - 2] = first_digits[3 * digit - 3];
      row[9 + digit][2 * digit - 2] = second_digits[3 * digit - 3];
    end
    // Add the ones of the two top digits, which have no gap, as a two-bit sum in the constant row
    row[18] = ROW_CONSTANT | {30'b0, first_digits[24] & second_digits[24], first_digits[24] ^ second_digits[24], 16'b0};

    // Compress three rows into two, five levels from nineteen rows to three
    count = 19;
    for (int level = 0; level < 5; level++) begin
      next = 0;
      for (int group = 0; group < 6; group++) begin
        if (3 * group + 2 < count) begin
          pair = compress(row[3 * group], row[3 * group + 1], row[3 * group + 2]);
          row[next] = pair[47:0];
          row[next + 1] = pair[95:48];
          next = next + 2;
        end
      end
      rest = count - count % 3;
      while (rest < count) begin
        row[next] = row[rest];
        next = next + 1;
        rest = rest + 1;
      end
      count = next;
    end
    product_rows = {row[2], row[1], row[0]};
  endfunction

  // Limit a quotient magnitude to 16 bits signed
  function automatic logic signed [15:0] limit_ratio(input logic negative, input logic [15:0] magnitude);
    if (negative) begin
      limit_ratio = (magnitude > 16'd32768) ? -16'sd32768 : 16'(-$signed({1'b0, magnitude}));
    end else begin
      limit_ratio = (magnitude > 16'd32767) ? 16'sd32767 : $signed(magnitude);
    end
  endfunction

  // control
  state_t        state;
  state_t        state_next;
  logic          issuing_q;
  logic          issuing_p;
  logic          issuing_mul;
  logic          issuing_norm;
  logic          issuing_skew;
  logic          issuing_dft;
  logic          issuing_limbs;
  logic [2:0]    job_channel;
  logic [1:0]    job_slot;
  logic          store_response;
  logic          fetch_wait;
  logic [3:0]    word;
  logic [1:0]    beat_index;
  logic          pol;
  logic [3:0]    bin_step;
  logic [3:0]    issue_count;
  logic [3:0]    twiddle_index;
  logic [3:0]    conjugate_bin;
  logic          beat_take;
  logic          last_beat;
  logic          fetch_next;
  logic          pipeline_idle;
  logic          commit;
  logic          datapath_clk;

  // block parts of each beat, {Q imag, Q real, P imag, P real}
  logic [67:0]   parts;
  logic          parts_energy;
  logic          parts_store;
  logic          parts_final;
  logic [1:0]    parts_beat;
  logic          parts_first_word;
  logic          parts_last_word;

  // snapshot block buffer
  logic [67:0]   buffer [16];
  logic          buffer_shift;
  logic [67:0]   buffer_in;
  logic          buffer_clk;

  // operand issue
  logic          issue_valid;
  accumulate_t   issue_control;
  logic          issue_negate;
  logic          issue_sigma_plus;
  logic signed [16:0] issue_a_real;
  logic signed [16:0] issue_a_imag;
  logic signed [16:0] issue_b_real;
  logic signed [16:0] issue_b_imag;
  logic          limb_a_high;
  logic          limb_b_high;
  logic signed [15:0] slope_ratio;

  // multiply-accumulate pipeline, part 0 real and part 1 imaginary
  logic          valid_selected;
  logic          valid_operand;
  logic          valid_rows;
  logic          capture_valid;
  accumulate_t   control_selected;
  accumulate_t   control_operand;
  logic signed [16:0] selected_a_real;
  logic signed [16:0] selected_a_imag;
  logic signed [16:0] selected_b_real;
  logic signed [16:0] selected_b_imag;
  logic          selected_negate;
  logic          selected_sigma_plus;
  logic [26:0]   digits_real_next;
  logic [26:0]   digits_imag_next;
  logic [26:0]   digits_cross_next;
  logic signed [16:0] a_real [2];
  logic signed [16:0] a_imag [2];
  logic [26:0]   digits_real [2];
  logic [26:0]   digits_imag [2];
  logic [143:0]  rows_next [2];
  logic [47:0]   rows [2][3];
  logic          rows_last;
  logic [2:0]    rows_dest;
  logic [1:0]    written;
  logic          crossed;
  select_t       select_next [2];
  select_t [5:0] row_select [2];
  logic [1:0]    keep_next;
  logic [3:0]    keep [2];
  logic [1:0]    start_half_next;
  logic [1:0]    start_skew_next;
  logic [1:0]    start_half;
  logic [1:0]    start_skew;
  logic [47:0]   shifted_12 [2][3];
  logic [47:0]   shifted_24 [2][3];
  logic [47:0]   addend [2][3];
  logic [47:0]   base_sum [2];
  logic [47:0]   base_carry [2];
  logic [95:0]   fold_rows [2];
  logic [95:0]   fold_sum [2];
  logic [95:0]   total [2];
  logic [47:0]   accumulator_sum [2];
  logic [47:0]   accumulator_carry [2];
  logic [2:0]    capture_dest;
  logic [3:0]    capture_load;

  // carry resolution
  logic [3:0]    resolve_valid;
  logic [2:0]    resolve_dest;
  logic [47:0]   resolve_sum [2];
  logic [47:0]   resolve_carry [2];
  logic [1:0]    resolve_bit;
  logic [12:0]   segment [2];
  logic [5:0]    store_dest;
  logic [3:0]    store_numerator;

  // captured values
  logic [1:0]    choose_y;
  logic signed [21:0] qf_real;
  logic signed [21:0] qf_imag;
  logic signed [21:0] pf_real;
  logic signed [21:0] pf_imag;
  logic [47:0]   numerator [2];
  logic [47:0]   numerator_rotated [2];
  logic [43:0]   denominator;
  logic [3:0]    pending_bin;

  // divider, two interleaved lanes for the real and imaginary parts
  divide_state_t divide_state;
  logic [5:0]    divide_step;
  logic          divide_start;
  logic          divide_idle;
  logic [3:0]    negating;
  logic [3:0]    divide_load;
  logic [3:0]    divide_bin;
  logic          divide_zero;
  logic [1:0]    divide_sign;
  logic [1:0]    negate_bit;
  logic [12:0]   negate [2];
  logic [43:0]   divide_remainder;
  logic [2:0]    divide_low;
  logic [16:0]   divide_quotient;
  logic [44:0]   divide_trial;
  logic [43:0]   divide_difference;
  logic [3:0]    divide_borrow;
  logic [3:0]    divide_equal;
  logic [43:0]   held_trial;
  logic [43:0]   held_difference;
  logic [3:0]    held_borrow;
  logic [3:0]    held_equal;
  logic [2:0]    held_low;
  logic [16:0]   held_quotient;
  logic [3:0]    borrow_in;
  logic          borrow_out;
  logic [43:0]   held_result;
  logic [43:0]   next_remainder;

  // ratio and results of the polarization
  logic          rho_valid;
  logic [3:0]    rho_bin;
  logic signed [15:0] rho_real;
  logic signed [15:0] rho_imag;
  logic signed [15:0] gain_value;
  logic signed [15:0] slope_value [6];
  logic signed [15:0] skew_x;
  logic signed [15:0] gain_x;
  logic signed [15:0] skew_y;
  logic signed [15:0] gain_y;

  // result registers
  logic [7:0]    skew_gain_write;
  logic [31:0]   response_write;
  logic [63:0]   skew_gain_next;
  logic [31:0]   response_next;
  logic [63:0]   skew_gain_word [8];
  logic [31:0]   response_word [32];
  logic [2:0]    skew_gain_channel;
  logic [63:0]   skew_gain_selected;

  // Gate the datapath while the engine is idle
  clock_gate u_datapath_gate (
    .clk         (clk),
    .enable      (busy),
    .test_enable (scan_en),
    .reset       (reset),
    .gated_clk   (datapath_clk)
  );

  // Follow the snapshot requests
  assign fetch_channel = job_channel;
  assign fetch_address = {job_slot, word};
  assign beat_take = fetch_wait & beat_valid;
  assign last_beat = beat_take & (beat_index == 2'd3);
  assign fetch_next = last_beat & (word != 4'd15);
  assign conjugate_bin = 4'd0 - bin_step;
  assign divide_idle = divide_state == DIVIDE_IDLE;
  assign pipeline_idle = ~parts_energy & ~valid_selected & ~valid_operand & ~valid_rows & ~capture_valid
                       & (resolve_valid == 4'b0) & (store_dest == 6'b0);
  assign commit = state == STATE_COMMIT;

  // Choose the next state
  always_comb begin
    state_next = state;
    case (state)
      STATE_IDLE: begin
        if (start) begin
          state_next = STATE_ENERGY;
        end
      end
      STATE_ENERGY: begin
        if (last_beat && word == 4'd15) begin
          state_next = STATE_ENERGY_DRAIN;
        end
      end
      STATE_ENERGY_DRAIN: begin
        if (pipeline_idle) begin
          state_next = STATE_LOAD;
        end
      end
      // The parts of a beat reach the buffer a cycle after the beat.
      STATE_LOAD: begin
        if (parts_final) begin
          state_next = STATE_ISSUE_Q;
        end
      end
      STATE_ISSUE_Q: begin
        if (issue_count == 4'd15) begin
          state_next = STATE_ISSUE_P;
        end
      end
      STATE_ISSUE_P: begin
        if (issue_count == 4'd15) begin
          state_next = STATE_WAIT_PF;
        end
      end
      // The products for N and D need PF, and N lands in registers that the divider reads.
      STATE_WAIT_PF: begin
        if (pipeline_idle && divide_idle) begin
          state_next = STATE_ISSUE_MUL;
        end
      end
      STATE_ISSUE_MUL: begin
        if (issue_count == 4'd4) begin
          state_next = STATE_ISSUE_NORM;
        end
      end
      STATE_ISSUE_NORM: begin
        if (issue_count == 4'd3) begin
          state_next = (bin_step == 4'd15) ? STATE_POL_DRAIN : STATE_ISSUE_Q;
        end
      end
      STATE_POL_DRAIN: begin
        if (pipeline_idle && divide_idle && !rho_valid) begin
          state_next = STATE_ISSUE_SKEW;
        end
      end
      STATE_ISSUE_SKEW: begin
        if (issue_count == 4'd5) begin
          state_next = STATE_SKEW_DRAIN;
        end
      end
      STATE_SKEW_DRAIN: begin
        if (pipeline_idle) begin
          state_next = pol ? STATE_COMMIT : STATE_LOAD;
        end
      end
      default: begin
        state_next = STATE_IDLE;
      end
    endcase
  end

  // Step through the job
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= STATE_IDLE;
      busy <= 1'b0;
      done <= 1'b0;
      fetch_valid <= 1'b0;
      fetch_wait <= 1'b0;
      word <= 4'd0;
      beat_index <= 2'd0;
      pol <= 1'b0;
      bin_step <= 4'd0;
      issue_count <= 4'd0;
      twiddle_index <= 4'd0;
    end else if (abort) begin
      state <= STATE_IDLE;
      busy <= 1'b0;
      done <= 1'b0;
      fetch_valid <= 1'b0;
      fetch_wait <= 1'b0;
    end else begin
      state <= state_next;
      done <= 1'b0;
      fetch_valid <= 1'b0;

      // Count the beats of a snapshot word
      if (beat_take) begin
        beat_index <= beat_index + 2'd1;
      end
      if (last_beat) begin
        fetch_wait <= 1'b0;
      end
      if (fetch_next) begin
        word <= word + 4'd1;
        fetch_valid <= 1'b1;
        fetch_wait <= 1'b1;
      end

      case (state)
        STATE_IDLE: begin
          if (start) begin
            busy <= 1'b1;
            word <= 4'd0;
            beat_index <= 2'd0;
            fetch_valid <= 1'b1;
            fetch_wait <= 1'b1;
          end
        end

        STATE_ENERGY_DRAIN: begin
          if (pipeline_idle) begin
            pol <= 1'b0;
            word <= 4'd0;
            fetch_valid <= 1'b1;
            fetch_wait <= 1'b1;
          end
        end

        STATE_LOAD: begin
          if (parts_final) begin
            bin_step <= 4'd0;
            issue_count <= 4'd0;
            twiddle_index <= 4'd0;
          end
        end

        STATE_ISSUE_Q: begin
          issue_count <= issue_count + 4'd1;
          twiddle_index <= twiddle_index + conjugate_bin;
          if (issue_count == 4'd15) begin
            twiddle_index <= 4'd0;
          end
        end

        STATE_ISSUE_P: begin
          issue_count <= issue_count + 4'd1;
          twiddle_index <= twiddle_index + bin_step;
        end

        STATE_WAIT_PF: begin
          issue_count <= 4'd0;
        end

        // Leave an empty slot after the N products, because a group needs five cycles to resolve.
        STATE_ISSUE_MUL: begin
          issue_count <= issue_count + 4'd1;
          if (issue_count == 4'd4) begin
            issue_count <= 4'd0;
          end
        end

        STATE_ISSUE_NORM: begin
          issue_count <= issue_count + 4'd1;
          if (issue_count == 4'd3) begin
            issue_count <= 4'd0;
            twiddle_index <= 4'd0;
            bin_step <= bin_step + 4'd1;
          end
        end

        STATE_POL_DRAIN: begin
          issue_count <= 4'd0;
        end

        STATE_ISSUE_SKEW: begin
          issue_count <= issue_count + 4'd1;
          if (issue_count == 4'd5) begin
            issue_count <= 4'd0;
          end
        end

        STATE_SKEW_DRAIN: begin
          if (pipeline_idle && pol == 1'b0) begin
            pol <= 1'b1;
            word <= 4'd0;
            fetch_valid <= 1'b1;
            fetch_wait <= 1'b1;
          end
        end

        STATE_COMMIT: begin
          busy <= 1'b0;
          done <= 1'b1;
        end

        default: begin
        end
      endcase
    end
  end

  // Flag each issuing state from the next state, so that the operand select decodes nothing
  always_ff @(posedge clk) begin
    if (reset || abort) begin
      issuing_q <= 1'b0;
      issuing_p <= 1'b0;
      issuing_mul <= 1'b0;
      issuing_norm <= 1'b0;
      issuing_skew <= 1'b0;
    end else begin
      issuing_q <= state_next == STATE_ISSUE_Q;
      issuing_p <= state_next == STATE_ISSUE_P;
      issuing_mul <= state_next == STATE_ISSUE_MUL;
      issuing_norm <= state_next == STATE_ISSUE_NORM;
      issuing_skew <= state_next == STATE_ISSUE_SKEW;
    end
  end

  // Take the job
  always_ff @(posedge clk) begin
    if (state == STATE_IDLE && start) begin
      job_channel <= channel;
      job_slot <= slot;
      store_response <= channel == response_channel;
    end
  end

  // Form the linear and conjugate parts of each beat
  always_ff @(posedge clk) begin
    if (reset || abort) begin
      parts_energy <= 1'b0;
      parts_store <= 1'b0;
      parts_final <= 1'b0;
    end else begin
      parts_energy <= beat_take & (state == STATE_ENERGY);
      parts_store <= beat_take & (state == STATE_LOAD) & (beat_index == {pol, choose_y[pol]});
      parts_final <= last_beat & (word == 4'd15);
    end
  end

  always_ff @(posedge datapath_clk) begin
    parts[16:0] <= 17'($signed(beat_data[15:0])) + 17'($signed(beat_data[63:48]));
    parts[33:17] <= 17'($signed(beat_data[47:32])) - 17'($signed(beat_data[31:16]));
    parts[50:34] <= 17'($signed(beat_data[15:0])) - 17'($signed(beat_data[63:48]));
    parts[67:51] <= 17'($signed(beat_data[47:32])) + 17'($signed(beat_data[31:16]));
    parts_beat <= beat_index;
    parts_first_word <= word == 4'd0;
    parts_last_word <= word == 4'd15;
  end

  // Keep the chosen block of each snapshot word
  assign buffer_shift = parts_store | issuing_dft;
  assign buffer_in = parts_store ? parts : buffer[0];

  clock_gate u_buffer_gate (
    .clk         (clk),
    .enable      (buffer_shift),
    .test_enable (scan_en),
    .reset       (reset),
    .gated_clk   (buffer_clk)
  );

  // Rotate the sixteen delays past the head
  always_ff @(posedge buffer_clk) begin
    for (int entry = 0; entry < 15; entry++) begin
      buffer[entry] <= buffer[entry + 1];
    end
    buffer[15] <= buffer_in;
  end

  // Select the operands of the next product, one source for each kind of issue
  assign limb_a_high = issue_count[1];
  assign limb_b_high = issue_count[0];
  assign issuing_dft = issuing_q | issuing_p;
  assign issuing_limbs = issuing_mul | issuing_norm;

  // Pick the stored ratio of the skew slope, by constant indices so that no read leaves the array
  always_comb begin
    slope_ratio = slope_value[5];
    for (int index = 0; index < 5; index++) begin
      if (issue_count == 4'(index)) begin
        slope_ratio = slope_value[index];
      end
    end
  end

  always_comb begin
    issue_valid = parts_energy | issuing_dft | (issuing_mul & ~issue_count[2]) | issuing_norm | issuing_skew;
    issue_a_real = ({17{parts_energy}} & parts[16:0])
                 | ({17{issuing_p}} & buffer[0][16:0])
                 | ({17{issuing_q}} & buffer[0][50:34])
                 | ({17{issuing_mul}} & limb(qf_real, limb_a_high))
                 | ({17{issuing_norm}} & limb(pf_real, limb_a_high))
                 | ({17{issuing_skew}} & 17'(slope_ratio));
    issue_a_imag = ({17{parts_energy}} & parts[33:17])
                 | ({17{issuing_p}} & buffer[0][33:17])
                 | ({17{issuing_q}} & buffer[0][67:51])
                 | ({17{issuing_mul}} & limb(qf_imag, limb_a_high))
                 | ({17{issuing_norm}} & limb(pf_imag, limb_a_high));
    issue_b_real = ({17{parts_energy}} & parts[16:0])
                 | ({17{issuing_dft}} & twiddle_real(twiddle_index))
                 | ({17{issuing_limbs}} & limb(pf_real, limb_b_high))
                 | ({17{issuing_skew}} & slope_weight(issue_count));
    issue_b_imag = ({17{parts_energy}} & parts[33:17])
                 | ({17{issuing_dft}} & twiddle_imag(twiddle_index))
                 | ({17{issuing_limbs}} & limb(pf_imag, limb_b_high));
    issue_negate = (parts_energy & parts_beat[0]) | issuing_mul;
    issue_sigma_plus = parts_energy | issuing_norm;

    // Describe the group that the product joins
    issue_control.shift = issuing_limbs ? {1'b0, limb_a_high} + {1'b0, limb_b_high} : 2'd0;
    if (parts_energy) begin
      issue_control.mode = parts_beat[1] ? MODE_REAL_Y : MODE_REAL_X;
    end else if (issuing_norm || issuing_skew) begin
      issue_control.mode = MODE_REAL_X;
    end else begin
      issue_control.mode = MODE_COMPLEX;
    end
    issue_control.first = parts_energy ? parts_first_word & ~parts_beat[0] : issue_count == 4'd0;
    issue_control.last = (parts_energy & parts_last_word & (parts_beat == 2'd3))
                       | (issuing_dft & (issue_count == 4'd15))
                       | (issuing_limbs & (issue_count == 4'd3))
                       | (issuing_skew & (issue_count == 4'd5));
    if (parts_energy) begin
      issue_control.dest = DEST_ENERGY;
    end else if (issuing_q) begin
      issue_control.dest = DEST_QF;
    end else if (issuing_p) begin
      issue_control.dest = DEST_PF;
    end else if (issuing_mul) begin
      issue_control.dest = DEST_N;
    end else if (issuing_norm) begin
      issue_control.dest = DEST_D;
    end else begin
      issue_control.dest = DEST_SKEW;
    end
    if (issuing_dft) begin
      issue_control.start = START_HALF;
    end else if (issuing_skew) begin
      issue_control.start = START_SKEW;
    end else begin
      issue_control.start = START_ZERO;
    end
  end

  // Register the selected operands ahead of the recoding
  always_ff @(posedge datapath_clk) begin
    selected_a_real <= issue_a_real;
    selected_a_imag <= issue_a_imag;
    selected_b_real <= issue_b_real;
    selected_b_imag <= issue_b_imag;
    selected_negate <= issue_negate;
    selected_sigma_plus <= issue_sigma_plus;
    control_selected <= issue_control;
  end

  // The real part takes the imaginary digits a second time, with the sign of the subtraction folded in.
  assign digits_real_next = booth(selected_b_real, selected_negate);
  assign digits_imag_next = booth(selected_b_imag, selected_negate);
  assign digits_cross_next = booth(selected_b_imag, selected_negate ^ ~selected_sigma_plus);

  // Track the pipeline stages
  always_ff @(posedge clk) begin
    if (reset || abort) begin
      valid_selected <= 1'b0;
      valid_operand <= 1'b0;
      valid_rows <= 1'b0;
      capture_valid <= 1'b0;
      resolve_valid <= 4'b0;
      store_dest <= 6'b0;
      store_numerator <= 4'b0;
    end else begin
      valid_selected <= issue_valid;
      valid_operand <= valid_selected;
      valid_rows <= valid_operand;
      capture_valid <= valid_rows & rows_last;
      resolve_valid <= {resolve_valid[2:0], capture_valid};
      store_dest <= resolve_valid[3] ? 6'(6'b1 << resolve_dest) : 6'b0;
      store_numerator <= {4{resolve_valid[3] & (resolve_dest == DEST_N)}};
    end
  end

  // Register the operands and the recoded multipliers once for each part, which halves the load on each bit
  always_ff @(posedge datapath_clk) begin
    for (int part = 0; part < 2; part++) begin
      a_real[part] <= selected_a_real;
      a_imag[part] <= selected_a_imag;
      digits_real[part] <= digits_real_next;
    end
    digits_imag[0] <= digits_cross_next;
    digits_imag[1] <= digits_imag_next;
    control_operand <= control_selected;
  end

  // Reduce the products of each part to three rows
  assign rows_next[0] = product_rows(a_real[0], digits_real[0], a_imag[0], digits_imag[0]);
  assign rows_next[1] = product_rows(a_real[1], digits_imag[1], a_imag[1], digits_real[1]);

  // Decode what each part adds in the next stage
  always_comb begin
    written[0] = valid_operand & (control_operand.mode != MODE_REAL_Y);
    written[1] = valid_operand & (control_operand.mode != MODE_REAL_X);
    crossed = valid_operand & (control_operand.mode == MODE_REAL_Y);
    for (int part = 0; part < 2; part++) begin
      keep_next[part] = ~(written[part] & control_operand.first);
      select_next[part].take_0 = written[part] & (control_operand.shift == 2'd0);
      select_next[part].take_12 = written[part] & (control_operand.shift == 2'd1);
      select_next[part].take_24 = written[part] & (control_operand.shift == 2'd2);
      select_next[part].take_cross = 1'b0;
      start_half_next[part] = written[part] & control_operand.first & (control_operand.start == START_HALF);
      start_skew_next[part] = written[part] & control_operand.first & (control_operand.start == START_SKEW);
    end
    select_next[1].take_0 = written[1] & ~crossed & (control_operand.shift == 2'd0);
    select_next[1].take_cross = crossed;
  end

  // Copy each decoded control once for every half row it drives, so that no control net has more than
  // 24 loads. Synthesis leaves the buffer trees of wide nets to the layout and times them unbuffered.
  always_ff @(posedge datapath_clk) begin
    for (int part = 0; part < 2; part++) begin
      for (int row = 0; row < 3; row++) begin
        rows[part][row] <= rows_next[part][48 * row +: 48];
      end
      for (int copy = 0; copy < 6; copy++) begin
        row_select[part][copy] <= select_next[part];
      end
      keep[part] <= {4{keep_next[part]}};
      start_half[part] <= start_half_next[part];
      start_skew[part] <= start_skew_next[part];
    end
    rows_last <= control_operand.last;
    rows_dest <= control_operand.dest;
  end

  // Shift the rows by whole limbs
  always_comb begin
    for (int part = 0; part < 2; part++) begin
      for (int row = 0; row < 3; row++) begin
        shifted_12[part][row] = rows[part][row] << 12;
        shifted_24[part][row] = rows[part][row] << 24;
      end
    end
  end

  // Accumulate in carry-save form. A part that takes nothing keeps its value in another form, so the
  // accumulators load on every cycle.
  always_comb begin
    select_t half_select;
    for (int part = 0; part < 2; part++) begin
      for (int row = 0; row < 3; row++) begin
        for (int half = 0; half < 2; half++) begin
          half_select = row_select[part][2 * row + half];
          addend[part][row][24 * half +: 24] = ({24{half_select.take_0}} & rows[part][row][24 * half +: 24])
                                             | ({24{half_select.take_12}} & shifted_12[part][row][24 * half +: 24])
                                             | ({24{half_select.take_24}} & shifted_24[part][row][24 * half +: 24])
                                             | ({24{half_select.take_cross}} & rows[0][row][24 * half +: 24]);
        end
      end
      for (int half = 0; half < 2; half++) begin
        base_sum[part][24 * half +: 24] = accumulator_sum[part][24 * half +: 24] & {24{keep[part][half]}};
        base_carry[part][24 * half +: 24] = accumulator_carry[part][24 * half +: 24] & {24{keep[part][2 + half]}};
      end
      base_sum[part][13] = base_sum[part][13] | start_half[part];
      base_sum[part][12:0] = base_sum[part][12:0] | {13{start_skew[part]}};
      fold_rows[part] = compress(addend[part][0], addend[part][1], addend[part][2]);
      fold_sum[part] = compress(fold_rows[part][47:0], fold_rows[part][95:48], base_sum[part]);
      total[part] = compress(fold_sum[part][47:0], fold_sum[part][95:48], base_carry[part]);
    end
  end

  always_ff @(posedge datapath_clk) begin
    for (int part = 0; part < 2; part++) begin
      accumulator_sum[part] <= total[part][47:0];
      accumulator_carry[part] <= total[part][95:48];
    end
    capture_dest <= rows_dest;
    capture_load <= {4{valid_rows & rows_last}};
  end

  // Resolve the carries of a finished group, one 12-bit segment a cycle. The registers rotate by a segment
  // on each step, so the adder always takes the lowest one, and four rotations later the sum is aligned.
  always_comb begin
    for (int part = 0; part < 2; part++) begin
      segment[part] = 13'(resolve_sum[part][11:0]) + 13'(resolve_carry[part][11:0]) + 13'(resolve_bit[part]);
    end
  end

  always_ff @(posedge datapath_clk) begin
    for (int part = 0; part < 2; part++) begin
      if (capture_load[2 * part]) begin
        resolve_sum[part] <= accumulator_sum[part];
        resolve_bit[part] <= 1'b0;
      end else begin
        resolve_sum[part] <= {segment[part][11:0], resolve_sum[part][47:12]};
        resolve_bit[part] <= segment[part][12];
      end
      if (capture_load[2 * part + 1]) begin
        resolve_carry[part] <= accumulator_carry[part];
      end else begin
        resolve_carry[part] <= {12'b0, resolve_carry[part][47:12]};
      end
    end
    if (capture_valid) begin
      resolve_dest <= capture_dest;
    end
  end

  // Store the resolved sum of a group
  assign divide_start = store_dest[DEST_D];

  always_ff @(posedge datapath_clk) begin
    if (store_dest[DEST_ENERGY]) begin
      choose_y <= {resolve_sum[1][47], resolve_sum[0][47]};
    end
    if (store_dest[DEST_QF]) begin
      qf_real <= resolve_sum[0][35:14];
      qf_imag <= resolve_sum[1][35:14];
    end
    if (store_dest[DEST_PF]) begin
      pf_real <= resolve_sum[0][35:14];
      pf_imag <= resolve_sum[1][35:14];
    end
    if (store_dest[DEST_D]) begin
      denominator <= resolve_sum[0][43:0];
    end
    if (store_dest[DEST_SKEW] && pol == 1'b0) begin
      skew_x <= resolve_sum[0][29:14];
    end
    if (store_dest[DEST_SKEW] && pol == 1'b1) begin
      skew_y <= resolve_sum[0][29:14];
    end
    if (issuing_mul) begin
      pending_bin <= conjugate_bin;
    end
  end

  // Hold N, and turn it into its magnitude while the divider starts, rotating a segment a cycle
  always_comb begin
    for (int part = 0; part < 2; part++) begin
      negate[part] = 13'(numerator[part][11:0] ^ {12{divide_sign[part]}}) + 13'(negate_bit[part]);
      numerator_rotated[part] = {negate[part][11:0], numerator[part][47:12]};
    end
  end

  always_ff @(posedge datapath_clk) begin
    for (int part = 0; part < 2; part++) begin
      for (int half = 0; half < 2; half++) begin
        if (store_numerator[2 * part + half]) begin
          numerator[part][24 * half +: 24] <= resolve_sum[part][24 * half +: 24];
        end else if (negating[2 * part + half]) begin
          numerator[part][24 * half +: 24] <= numerator_rotated[part][24 * half +: 24];
        end
      end
    end
  end

  // Step the divider through both parts of a bin
  always_ff @(posedge clk) begin
    if (reset || abort) begin
      divide_state <= DIVIDE_IDLE;
      divide_step <= 6'd0;
      negating <= 4'b0;
      divide_load <= 4'b0;
      rho_valid <= 1'b0;
    end else begin
      negating <= {4{(divide_state == DIVIDE_IDLE && divide_start)
                  || (divide_state == DIVIDE_MAGNITUDE && divide_step != 6'd3)}};
      divide_load <= {4{divide_state == DIVIDE_MAGNITUDE && divide_step == 6'd3}};
      rho_valid <= 1'b0;
      case (divide_state)
        DIVIDE_IDLE: begin
          divide_step <= 6'd0;
          if (divide_start) begin
            divide_state <= DIVIDE_MAGNITUDE;
          end
        end
        DIVIDE_MAGNITUDE: begin
          divide_step <= divide_step + 6'd1;
          if (divide_step == 6'd3) begin
            divide_state <= DIVIDE_LOAD;
          end
        end
        DIVIDE_LOAD: begin
          divide_step <= 6'd0;
          divide_state <= DIVIDE_ITERATE;
        end
        DIVIDE_ITERATE: begin
          divide_step <= divide_step + 6'd1;
          if (divide_step == 6'd34) begin
            divide_state <= DIVIDE_FINISH;
          end
        end
        DIVIDE_FINISH: begin
          rho_valid <= 1'b1;
          divide_state <= DIVIDE_IDLE;
        end
        default: begin
          divide_state <= DIVIDE_IDLE;
        end
      endcase
    end
  end

  // Subtract D from the trial of one lane, each 12-bit segment without its borrow in
  assign divide_trial = {divide_remainder, divide_low[2]};

  always_comb begin
    for (int segment_index = 0; segment_index < 3; segment_index++) begin
      {divide_borrow[segment_index], divide_difference[12 * segment_index +: 12]} =
        {1'b0, divide_trial[12 * segment_index +: 12]} - {1'b0, denominator[12 * segment_index +: 12]};
      divide_equal[segment_index] = divide_trial[12 * segment_index +: 12] == denominator[12 * segment_index +: 12];
    end
    divide_difference[43:36] = divide_trial[43:36] - denominator[43:36];
    divide_borrow[3] = divide_trial[44:36] < {1'b0, denominator[43:36]};
    divide_equal[3] = divide_trial[44:36] == {1'b0, denominator[43:36]};
  end

  // Pass the borrows along the held segments of the other lane and restore where the trial was short
  always_comb begin
    borrow_out = 1'b0;
    for (int segment_index = 0; segment_index < 4; segment_index++) begin
      borrow_in[segment_index] = borrow_out;
      borrow_out = held_borrow[segment_index] | (held_equal[segment_index] & borrow_out);
    end
    for (int segment_index = 0; segment_index < 3; segment_index++) begin
      held_result[12 * segment_index +: 12] = held_difference[12 * segment_index +: 12] - 12'(borrow_in[segment_index]);
    end
    held_result[43:36] = held_difference[43:36] - 8'(borrow_in[3]);
    next_remainder = borrow_out ? held_trial : held_result;
  end

  // Lanes take turns: one subtracts while the other, subtracted last cycle, takes its quotient bit.
  // The first trial is |N| >> 2 itself, so the top quotient bit flags a quotient of 2^16 or more.
  // Outside a division the lanes run on with values that nothing reads.
  always_ff @(posedge datapath_clk) begin
    if (divide_state == DIVIDE_IDLE && divide_start) begin
      divide_bin <= pending_bin;
      for (int part = 0; part < 2; part++) begin
        divide_sign[part] <= numerator[part][47];
        negate_bit[part] <= numerator[part][47];
      end
    end else if (negating[0]) begin
      for (int part = 0; part < 2; part++) begin
        negate_bit[part] <= negate[part][12];
      end
    end

    if (divide_load[0]) begin
      divide_remainder <= 44'(numerator[0][43:3]);
    end else begin
      divide_remainder <= next_remainder;
    end

    if (divide_load[1]) begin
      held_trial <= 44'(numerator[1][43:3]);
    end else begin
      held_trial <= divide_trial[43:0];
    end

    if (divide_load[2]) begin
      divide_zero <= denominator == 44'd0;
      divide_low <= numerator[0][2:0];
      divide_quotient <= 17'd0;
      held_borrow <= 4'b1000;
      held_equal <= 4'b0000;
    end else begin
      divide_low <= held_low;
      divide_quotient <= {held_quotient[15:0], ~borrow_out};
      held_borrow <= divide_borrow;
      held_equal <= divide_equal;
    end

    if (divide_load[3]) begin
      held_low <= numerator[1][2:0];
      held_quotient <= 17'd0;
    end else begin
      held_low <= {divide_low[1:0], 1'b0};
      held_quotient <= divide_quotient;
    end

    held_difference <= divide_difference;

    if (divide_state == DIVIDE_FINISH) begin
      rho_real <= divide_zero ? 16'sd0
                : held_quotient[16] ? (divide_sign[0] ? -16'sd32768 : 16'sd32767)
                : limit_ratio(divide_sign[0], held_quotient[15:0]);
      rho_imag <= divide_zero ? 16'sd0
                : divide_quotient[16] ? (divide_sign[1] ? -16'sd32768 : 16'sd32767)
                : limit_ratio(divide_sign[1], divide_quotient[15:0]);
      rho_bin <= divide_bin;
    end
  end

  // Fold each ratio into the gain and keep the ratios that the skew slope weighs
  always_comb begin
    if (rho_real > 16'sd16383) begin
      gain_value = 16'sd32767;
    end else if (rho_real < -16'sd16384) begin
      gain_value = -16'sd32768;
    end else begin
      gain_value = rho_real <<< 1;
    end
  end

  always_ff @(posedge datapath_clk) begin
    if (rho_valid) begin
      case (rho_bin)
        4'd1:    slope_value[0] <= rho_imag;
        4'd2:    slope_value[1] <= rho_imag;
        4'd3:    slope_value[2] <= rho_imag;
        4'd13:   slope_value[3] <= rho_imag;
        4'd14:   slope_value[4] <= rho_imag;
        4'd15:   slope_value[5] <= rho_imag;
        default: begin
        end
      endcase
    end

    if (rho_valid && rho_bin == 4'd0) begin
      if (pol == 1'b0) begin
        gain_x <= gain_value;
      end else begin
        gain_y <= gain_value;
      end
    end
  end

  // Write the results, each register group behind its own gate
  assign skew_gain_next = reset ? 64'b0 : {gain_y, skew_y, gain_x, skew_x};
  assign response_next = reset ? 32'b0 : {rho_imag, rho_real};

  always_comb begin
    for (int index = 0; index < 8; index++) begin
      skew_gain_write[index] = commit & (job_channel == 3'(index));
    end
    for (int index = 0; index < 32; index++) begin
      response_write[index] = rho_valid & store_response & ({pol, rho_bin} == 5'(index));
    end
  end

  for (genvar index = 0; index < 8; index++) begin : g_skew_gain
    logic gated_clk;
    logic [63:0] value;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (skew_gain_write[index]),
      .test_enable (scan_en),
      .reset       (reset),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      value <= skew_gain_next;
    end

    assign skew_gain_word[index] = value;
  end

  for (genvar index = 0; index < 32; index++) begin : g_response
    logic gated_clk;
    logic [31:0] value;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (response_write[index]),
      .test_enable (scan_en),
      .reset       (reset),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      value <= response_next;
    end

    assign response_word[index] = value;
  end

  // Read a result register
  // Map 0x10 to 0x2F onto channel and field
  assign skew_gain_channel = {result_address[5], result_address[3:2]};
  assign skew_gain_selected = skew_gain_word[skew_gain_channel];

  always_ff @(posedge clk) begin
    if (result_address[6]) begin
      result_data <= response_word[result_address[4:0]];
    end else begin
      result_data <= {16'b0, skew_gain_selected[16 * result_address[1:0] +: 16]};
    end
  end

endmodule
