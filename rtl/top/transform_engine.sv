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
    STATE_SKEW_PRODUCT,
    STATE_SKEW_ROUND,
    STATE_COMMIT
  } state_t;

  typedef enum logic [2:0] {
    DIVIDE_IDLE,
    DIVIDE_SETUP,
    DIVIDE_CHECK,
    DIVIDE_ITERATE,
    DIVIDE_FINISH
  } divide_state_t;

  typedef struct packed {
    logic [1:0] shift;
    logic       negate;
    logic [1:0] mode;
    logic       first;
    logic       last;
    logic [2:0] dest;
  } accumulate_t;

  typedef struct packed {
    logic        sigma_plus;
    accumulate_t accumulate;
  } control_t;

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

  // Round a DFT sum by 14 bits
  function automatic logic signed [21:0] round14(input logic signed [47:0] value);
    round14 = 22'((value + 48'sd8192) >>> 14);
  endfunction

  // Limit a quotient magnitude to 16 bits signed
  function automatic logic signed [15:0] limit_ratio(input logic negative, input logic [15:0] magnitude);
    if (negative) begin
      limit_ratio = (magnitude > 16'd32768) ? -16'sd32768 : 16'(-$signed({1'b0, magnitude}));
    end else begin
      limit_ratio = (magnitude > 16'd32767) ? 16'sd32767 : $signed(magnitude);
    end
  endfunction

  // Weight of a bin in the skew slope, m for bins -3 to 3
  function automatic logic signed [19:0] slope_term(input logic [3:0] bin, input logic signed [15:0] value);
    logic signed [19:0] single;
    single = 20'(value);
    case (bin)
      4'd1:    slope_term = single;
      4'd2:    slope_term = single <<< 1;
      4'd3:    slope_term = (single <<< 1) + single;
      4'd13:   slope_term = -((single <<< 1) + single);
      4'd14:   slope_term = -(single <<< 1);
      4'd15:   slope_term = -single;
      default: slope_term = 20'sd0;
    endcase
  endfunction

  // control
  state_t        state;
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

  // operand issue
  logic          issue_valid;
  control_t      issue_control;
  logic signed [16:0] issue_a_real;
  logic signed [16:0] issue_a_imag;
  logic signed [16:0] issue_b_real;
  logic signed [16:0] issue_b_imag;
  logic signed [15:0] beat_a;
  logic signed [15:0] beat_b;
  logic signed [15:0] beat_c;
  logic signed [15:0] beat_d;
  logic signed [15:0] head_a;
  logic signed [15:0] head_b;
  logic signed [15:0] head_c;
  logic signed [15:0] head_d;
  logic          limb_a_high;
  logic          limb_b_high;

  // snapshot block buffer
  logic [63:0]   buffer [16];
  logic          buffer_shift;
  logic [63:0]   buffer_in;
  logic          buffer_clk;

  // multiply-accumulate pipeline
  logic          datapath_clk;
  logic          valid_operand;
  logic          valid_partial;
  logic          valid_sum;
  logic          capture_valid;
  control_t      control_operand;
  control_t      control_partial;
  accumulate_t   control_sum;
  logic [2:0]    capture_dest;
  logic signed [16:0] a_real;
  logic signed [16:0] a_imag;
  logic signed [16:0] b_real;
  logic signed [16:0] b_imag;
  logic signed [26:0] rr_low;
  logic signed [24:0] rr_high;
  logic signed [26:0] ii_low;
  logic signed [24:0] ii_high;
  logic signed [26:0] ri_low;
  logic signed [24:0] ri_high;
  logic signed [26:0] ir_low;
  logic signed [24:0] ir_high;
  logic signed [35:0] product_rr;
  logic signed [35:0] product_ii;
  logic signed [35:0] product_ri;
  logic signed [35:0] product_ir;
  logic signed [35:0] sum_real;
  logic signed [35:0] sum_imag;
  logic signed [47:0] addend_real;
  logic signed [47:0] addend_imag;
  logic signed [47:0] accumulator_real;
  logic signed [47:0] accumulator_imag;
  logic signed [47:0] base_real;
  logic signed [47:0] base_imag;

  // captured values
  logic [1:0]    choose_y;
  logic signed [21:0] qf_real;
  logic signed [21:0] qf_imag;
  logic signed [21:0] pf_real;
  logic signed [21:0] pf_imag;
  logic signed [44:0] numerator_real;
  logic signed [44:0] numerator_imag;
  logic [43:0]   denominator;
  logic [3:0]    pending_bin;

  // divider
  divide_state_t divide_state;
  logic          divide_part;
  logic [3:0]    divide_count;
  logic          divide_start;
  logic          divide_idle;
  logic          divide_sign;
  logic [43:0]   divide_magnitude;
  logic [43:0]   divide_remainder;
  logic [15:0]   divide_quotient;
  logic [1:0]    divide_low_bits;
  logic          divide_over;
  logic          divide_zero;
  logic [3:0]    divide_bin;
  logic signed [44:0] divide_numerator;
  logic [44:0]   divide_trial;
  logic          divide_bit;
  logic signed [15:0] divide_value;

  // ratio and results of the polarization
  logic          rho_valid;
  logic [3:0]    rho_bin;
  logic signed [15:0] rho_real;
  logic signed [15:0] rho_imag;
  logic signed [15:0] gain_value;
  logic signed [19:0] slope_sum;
  logic signed [26:0] skew_product;
  logic signed [15:0] skew_rounded;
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
  assign pipeline_idle = ~valid_operand & ~valid_partial & ~valid_sum & ~capture_valid;
  assign commit = state == STATE_COMMIT;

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
            state <= STATE_ENERGY;
          end
        end

        STATE_ENERGY: begin
          if (last_beat && word == 4'd15) begin
            state <= STATE_ENERGY_DRAIN;
          end
        end

        STATE_ENERGY_DRAIN: begin
          if (pipeline_idle) begin
            pol <= 1'b0;
            word <= 4'd0;
            fetch_valid <= 1'b1;
            fetch_wait <= 1'b1;
            state <= STATE_LOAD;
          end
        end

        STATE_LOAD: begin
          if (last_beat && word == 4'd15) begin
            bin_step <= 4'd0;
            issue_count <= 4'd0;
            twiddle_index <= 4'd0;
            state <= STATE_ISSUE_Q;
          end
        end

        STATE_ISSUE_Q: begin
          issue_count <= issue_count + 4'd1;
          twiddle_index <= twiddle_index + conjugate_bin;
          if (issue_count == 4'd15) begin
            twiddle_index <= 4'd0;
            state <= STATE_ISSUE_P;
          end
        end

        STATE_ISSUE_P: begin
          issue_count <= issue_count + 4'd1;
          twiddle_index <= twiddle_index + bin_step;
          if (issue_count == 4'd15) begin
            state <= STATE_WAIT_PF;
          end
        end

        // The products for N and D need PF, and N lands in registers that the divider reads.
        STATE_WAIT_PF: begin
          issue_count <= 4'd0;
          if (pipeline_idle && divide_idle) begin
            state <= STATE_ISSUE_MUL;
          end
        end

        STATE_ISSUE_MUL: begin
          issue_count <= issue_count + 4'd1;
          if (issue_count == 4'd3) begin
            issue_count <= 4'd0;
            state <= STATE_ISSUE_NORM;
          end
        end

        STATE_ISSUE_NORM: begin
          issue_count <= issue_count + 4'd1;
          if (issue_count == 4'd3) begin
            issue_count <= 4'd0;
            twiddle_index <= 4'd0;
            bin_step <= bin_step + 4'd1;
            state <= (bin_step == 4'd15) ? STATE_POL_DRAIN : STATE_ISSUE_Q;
          end
        end

        STATE_POL_DRAIN: begin
          if (pipeline_idle && divide_idle && !rho_valid) begin
            state <= STATE_SKEW_PRODUCT;
          end
        end

        STATE_SKEW_PRODUCT: begin
          state <= STATE_SKEW_ROUND;
        end

        STATE_SKEW_ROUND: begin
          if (pol == 1'b0) begin
            pol <= 1'b1;
            word <= 4'd0;
            fetch_valid <= 1'b1;
            fetch_wait <= 1'b1;
            state <= STATE_LOAD;
          end else begin
            state <= STATE_COMMIT;
          end
        end

        STATE_COMMIT: begin
          busy <= 1'b0;
          done <= 1'b1;
          state <= STATE_IDLE;
        end

        default: begin
          state <= STATE_IDLE;
        end
      endcase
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

  // Keep the chosen block of each snapshot word
  assign head_a = buffer[0][15:0];
  assign head_b = buffer[0][31:16];
  assign head_c = buffer[0][47:32];
  assign head_d = buffer[0][63:48];

  assign buffer_shift = ((state == STATE_LOAD) & beat_take & (beat_index == {pol, choose_y[pol]}))
                      | (state == STATE_ISSUE_Q)
                      | (state == STATE_ISSUE_P);
  assign buffer_in = (state == STATE_LOAD) ? beat_data : buffer[0];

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

  // Select the operands of the next product
  assign beat_a = beat_data[15:0];
  assign beat_b = beat_data[31:16];
  assign beat_c = beat_data[47:32];
  assign beat_d = beat_data[63:48];
  assign limb_a_high = issue_count[1];
  assign limb_b_high = issue_count[0];

  always_comb begin
    issue_valid = 1'b0;
    issue_control = '0;
    issue_a_real = 17'(head_a) + 17'(head_d);
    issue_a_imag = 17'(head_c) - 17'(head_b);
    issue_b_real = twiddle_real(twiddle_index);
    issue_b_imag = twiddle_imag(twiddle_index);
    case (state)
      STATE_ENERGY: begin
        issue_valid = beat_take;
        issue_a_real = 17'(beat_a) + 17'(beat_d);
        issue_a_imag = 17'(beat_c) - 17'(beat_b);
        issue_b_real = issue_a_real;
        issue_b_imag = issue_a_imag;
        issue_control.sigma_plus = 1'b1;
        issue_control.accumulate.negate = beat_index[0];
        issue_control.accumulate.mode = beat_index[1] ? MODE_REAL_Y : MODE_REAL_X;
        issue_control.accumulate.first = (word == 4'd0) & ~beat_index[0];
        issue_control.accumulate.last = (word == 4'd15) & (beat_index == 2'd3);
        issue_control.accumulate.dest = DEST_ENERGY;
      end
      STATE_ISSUE_Q: begin
        issue_valid = 1'b1;
        issue_a_real = 17'(head_a) - 17'(head_d);
        issue_a_imag = 17'(head_c) + 17'(head_b);
        issue_control.accumulate.mode = MODE_COMPLEX;
        issue_control.accumulate.first = issue_count == 4'd0;
        issue_control.accumulate.last = issue_count == 4'd15;
        issue_control.accumulate.dest = DEST_QF;
      end
      STATE_ISSUE_P: begin
        issue_valid = 1'b1;
        issue_control.accumulate.mode = MODE_COMPLEX;
        issue_control.accumulate.first = issue_count == 4'd0;
        issue_control.accumulate.last = issue_count == 4'd15;
        issue_control.accumulate.dest = DEST_PF;
      end
      STATE_ISSUE_MUL: begin
        issue_valid = 1'b1;
        issue_a_real = limb(qf_real, limb_a_high);
        issue_a_imag = limb(qf_imag, limb_a_high);
        issue_b_real = limb(pf_real, limb_b_high);
        issue_b_imag = limb(pf_imag, limb_b_high);
        issue_control.accumulate.shift = {1'b0, limb_a_high} + {1'b0, limb_b_high};
        issue_control.accumulate.negate = 1'b1;
        issue_control.accumulate.mode = MODE_COMPLEX;
        issue_control.accumulate.first = issue_count == 4'd0;
        issue_control.accumulate.last = issue_count == 4'd3;
        issue_control.accumulate.dest = DEST_N;
      end
      STATE_ISSUE_NORM: begin
        issue_valid = 1'b1;
        issue_a_real = limb(pf_real, limb_a_high);
        issue_a_imag = limb(pf_imag, limb_a_high);
        issue_b_real = limb(pf_real, limb_b_high);
        issue_b_imag = limb(pf_imag, limb_b_high);
        issue_control.sigma_plus = 1'b1;
        issue_control.accumulate.shift = {1'b0, limb_a_high} + {1'b0, limb_b_high};
        issue_control.accumulate.mode = MODE_REAL_X;
        issue_control.accumulate.first = issue_count == 4'd0;
        issue_control.accumulate.last = issue_count == 4'd3;
        issue_control.accumulate.dest = DEST_D;
      end
      default: begin
        issue_valid = 1'b0;
      end
    endcase
  end

  // Track the pipeline stages
  always_ff @(posedge clk) begin
    if (reset || abort) begin
      valid_operand <= 1'b0;
      valid_partial <= 1'b0;
      valid_sum <= 1'b0;
      capture_valid <= 1'b0;
    end else begin
      valid_operand <= issue_valid;
      valid_partial <= valid_operand;
      valid_sum <= valid_partial;
      capture_valid <= valid_sum & control_sum.last;
    end
  end

  // Register the operands
  always_ff @(posedge datapath_clk) begin
    a_real <= issue_a_real;
    a_imag <= issue_a_imag;
    b_real <= issue_b_real;
    b_imag <= issue_b_imag;
    control_operand <= issue_control;
  end

  // Form the partial products, B split at bit 9
  always_ff @(posedge datapath_clk) begin
    rr_low <= a_real * $signed({1'b0, b_real[8:0]});
    rr_high <= a_real * $signed(b_real[16:9]);
    ii_low <= a_imag * $signed({1'b0, b_imag[8:0]});
    ii_high <= a_imag * $signed(b_imag[16:9]);
    ri_low <= a_real * $signed({1'b0, b_imag[8:0]});
    ri_high <= a_real * $signed(b_imag[16:9]);
    ir_low <= a_imag * $signed({1'b0, b_real[8:0]});
    ir_high <= a_imag * $signed(b_real[16:9]);
    control_partial <= control_operand;
  end

  // Add the partial products into the real and imaginary sums
  assign product_rr = 36'(rr_low) + (36'(rr_high) <<< 9);
  assign product_ii = 36'(ii_low) + (36'(ii_high) <<< 9);
  assign product_ri = 36'(ri_low) + (36'(ri_high) <<< 9);
  assign product_ir = 36'(ir_low) + (36'(ir_high) <<< 9);

  always_ff @(posedge datapath_clk) begin
    sum_real <= control_partial.sigma_plus ? product_rr + product_ii : product_rr - product_ii;
    sum_imag <= product_ri + product_ir;
    control_sum <= control_partial.accumulate;
  end

  // Accumulate, shifted by whole limbs
  always_comb begin
    addend_real = 48'(sum_real) <<< (12 * control_sum.shift);
    addend_imag = 48'(sum_imag) <<< (12 * control_sum.shift);
    if (control_sum.negate) begin
      addend_real = -addend_real;
      addend_imag = -addend_imag;
    end
    base_real = control_sum.first ? 48'sd0 : accumulator_real;
    base_imag = control_sum.first ? 48'sd0 : accumulator_imag;
  end

  always_ff @(posedge datapath_clk) begin
    if (valid_sum) begin
      case (control_sum.mode)
        MODE_REAL_X: begin
          accumulator_real <= base_real + addend_real;
        end
        MODE_REAL_Y: begin
          accumulator_imag <= base_imag + addend_real;
        end
        default: begin
          accumulator_real <= base_real + addend_real;
          accumulator_imag <= base_imag + addend_imag;
        end
      endcase
    end
    capture_dest <= control_sum.dest;
  end

  // Capture the result of a finished group
  assign divide_start = capture_valid & (capture_dest == DEST_D);

  always_ff @(posedge datapath_clk) begin
    if (capture_valid) begin
      case (capture_dest)
        DEST_ENERGY: begin
          choose_y <= {accumulator_imag[47], accumulator_real[47]};
        end
        DEST_QF: begin
          qf_real <= round14(accumulator_real);
          qf_imag <= round14(accumulator_imag);
        end
        DEST_PF: begin
          pf_real <= round14(accumulator_real);
          pf_imag <= round14(accumulator_imag);
        end
        DEST_N: begin
          numerator_real <= accumulator_real[44:0];
          numerator_imag <= accumulator_imag[44:0];
        end
        default: begin
          denominator <= accumulator_real[43:0];
        end
      endcase
    end
    if (state == STATE_ISSUE_MUL) begin
      pending_bin <= conjugate_bin;
    end
  end

  // Step the divider through both parts of a bin
  always_ff @(posedge clk) begin
    if (reset || abort) begin
      divide_state <= DIVIDE_IDLE;
      divide_part <= 1'b0;
      divide_count <= 4'd0;
      rho_valid <= 1'b0;
    end else begin
      rho_valid <= 1'b0;
      case (divide_state)
        DIVIDE_IDLE: begin
          if (divide_start) begin
            divide_part <= 1'b0;
            divide_state <= DIVIDE_SETUP;
          end
        end
        DIVIDE_SETUP: begin
          divide_state <= DIVIDE_CHECK;
        end
        DIVIDE_CHECK: begin
          divide_count <= 4'd15;
          divide_state <= DIVIDE_ITERATE;
        end
        DIVIDE_ITERATE: begin
          divide_count <= divide_count - 4'd1;
          if (divide_count == 4'd0 || divide_over || divide_zero) begin
            divide_state <= DIVIDE_FINISH;
          end
        end
        DIVIDE_FINISH: begin
          if (divide_part == 1'b0) begin
            divide_part <= 1'b1;
            divide_state <= DIVIDE_SETUP;
          end else begin
            rho_valid <= 1'b1;
            divide_state <= DIVIDE_IDLE;
          end
        end
        default: begin
          divide_state <= DIVIDE_IDLE;
        end
      endcase
    end
  end

  // Divide |N| * 2^14 by D one quotient bit a cycle
  assign divide_numerator = divide_part ? numerator_imag : numerator_real;
  assign divide_bit = (divide_count == 4'd15) ? divide_low_bits[1]
                    : (divide_count == 4'd14) ? divide_low_bits[0]
                    : 1'b0;
  assign divide_trial = {divide_remainder, divide_bit};

  always_comb begin
    if (divide_zero) begin
      divide_value = 16'sd0;
    end else if (divide_over) begin
      divide_value = divide_sign ? -16'sd32768 : 16'sd32767;
    end else begin
      divide_value = limit_ratio(divide_sign, divide_quotient);
    end
  end

  // A quotient of 2^16 or more saturates either way, so |N| >= 4 D ends the division early.
  always_ff @(posedge datapath_clk) begin
    case (divide_state)
      DIVIDE_IDLE: begin
        if (divide_start) begin
          divide_bin <= pending_bin;
        end
      end
      DIVIDE_SETUP: begin
        divide_sign <= divide_numerator[44];
        divide_magnitude <= divide_numerator[44] ? 44'(-divide_numerator) : 44'(divide_numerator);
      end
      DIVIDE_CHECK: begin
        divide_zero <= denominator == 44'd0;
        divide_over <= {2'b00, divide_magnitude} >= {denominator, 2'b00};
        divide_remainder <= {2'b00, divide_magnitude[43:2]};
        divide_low_bits <= divide_magnitude[1:0];
        divide_quotient <= 16'd0;
      end
      DIVIDE_ITERATE: begin
        if (divide_trial >= {1'b0, denominator}) begin
          divide_remainder <= 44'(divide_trial - {1'b0, denominator});
          divide_quotient <= {divide_quotient[14:0], 1'b1};
        end else begin
          divide_remainder <= divide_trial[43:0];
          divide_quotient <= {divide_quotient[14:0], 1'b0};
        end
      end
      DIVIDE_FINISH: begin
        if (divide_part == 1'b0) begin
          rho_real <= divide_value;
        end else begin
          rho_imag <= divide_value;
          rho_bin <= divide_bin;
        end
      end
      default: begin
      end
    endcase
  end

  // Fold each ratio into gain and slope
  always_comb begin
    if (rho_real > 16'sd16383) begin
      gain_value = 16'sd32767;
    end else if (rho_real < -16'sd16384) begin
      gain_value = -16'sd32768;
    end else begin
      gain_value = rho_real <<< 1;
    end
  end

  // The slope sum stays below 2^19, so the skew never reaches the 16-bit limits.
  always_ff @(posedge datapath_clk) begin
    if (state == STATE_LOAD) begin
      slope_sum <= 20'sd0;
    end else if (rho_valid) begin
      slope_sum <= slope_sum + slope_term(rho_bin, rho_imag);
    end

    if (rho_valid && rho_bin == 4'd0) begin
      if (pol == 1'b0) begin
        gain_x <= gain_value;
      end else begin
        gain_y <= gain_value;
      end
    end

    if (state == STATE_SKEW_PRODUCT) begin
      skew_product <= 27'(slope_sum) * 27'sd93;
    end

    if (state == STATE_SKEW_ROUND) begin
      if (pol == 1'b0) begin
        skew_x <= -skew_rounded;
      end else begin
        skew_y <= -skew_rounded;
      end
    end
  end

  assign skew_rounded = 16'((skew_product + 27'sd8192) >>> 14);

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
