// Partition control

module chan_control #(
  parameter int PRODUCTS_PER_CYCLE = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  output logic        reset,
  input  logic        scan_en,

  // control port
  input  logic        ctl_valid,
  input  logic        ctl_write,
  input  logic [7:0]  ctl_addr,
  input  logic [31:0] ctl_wdata,
  output logic        ctl_rvalid,
  output logic [31:0] ctl_rdata,
  output logic        ctl_done,

  // run broadcast
  output logic        run_active,
  output logic        run_prologue,
  output logic        channel_running,
  output logic        run_abort,
  output logic [6:0]  slot_cycle,
  output logic [8:0]  symbol,
  output logic        pass_start,
  output logic        fill,
  output logic        linear_phase,
  output logic        last_pass,
  output logic        tap_copy,
  output logic [1:0]  history_slot,
  output logic        first_run_symbol,
  output logic [1:0]  format,
  output logic [7:0]  mu_step,
  output logic [7:0]  rx_step,
  output logic [3:0]  kp,
  output logic [3:0]  kf,
  output logic [23:0] freq_init,

  // capture
  output logic        capture_arm,
  input  logic        capture_full,

  // snapshot averaging
  input  logic        snapshot_done,

  // quadrant and polarization reference
  input  logic        decision_valid,
  input  logic [3:0]  decision_sign,
  output logic [19:0] reference_result,

  // tap bank access
  output logic        tap_access_req,
  output logic        tap_access_write,
  output logic        tap_access_bank,
  output logic [4:0]  tap_access_word,
  output logic [63:0] tap_access_wdata,
  input  logic        tap_access_done,
  input  logic [63:0] tap_access_rdata,

  // receiver-side taps
  output logic        rx_tap_write,
  output logic [5:0]  rx_tap_index,
  output logic [15:0] rx_tap_wdata,
  input  logic [15:0] rx_tap_rdata,

  // carrier loop
  input  logic [23:0] phase_now,
  input  logic [23:0] freq_now
);

  localparam int READ_CYCLES = 256 / PRODUCTS_PER_CYCLE;
  localparam int SLOT = READ_CYCLES + 14;
  localparam logic [6:0] LAST_CYCLE = 7'(SLOT - 1);
  localparam logic [31:0] CAPS_VALUE = {16'd0, 8'(SLOT), 8'(PRODUCTS_PER_CYCLE)};

  localparam logic [1:0] STATE_IDLE = 2'd0;
  localparam logic [1:0] STATE_ARMED = 2'd1;
  localparam logic [1:0] STATE_CAPTURED = 2'd2;
  localparam logic [1:0] STATE_RUNNING = 2'd3;

  localparam logic [7:0] ADDRESS_CONTROL = 8'h00;
  localparam logic [7:0] ADDRESS_STATUS = 8'h01;
  localparam logic [7:0] ADDRESS_CONFIG = 8'h02;
  localparam logic [7:0] ADDRESS_STEP = 8'h03;
  localparam logic [7:0] ADDRESS_FREQ_INIT = 8'h04;
  localparam logic [7:0] ADDRESS_PHASE = 8'h05;
  localparam logic [7:0] ADDRESS_FREQ = 8'h06;
  localparam logic [7:0] ADDRESS_CAPS = 8'h07;
  localparam logic [7:0] ADDRESS_TAP_ADDR = 8'h08;
  localparam logic [7:0] ADDRESS_TAP_LO = 8'h09;
  localparam logic [7:0] ADDRESS_TAP_HI = 8'h0A;
  localparam logic [7:0] ADDRESS_PILOT_CFG = 8'h0B;
  localparam logic [7:0] ADDRESS_PILOT = 8'h0C;
  localparam logic [7:0] ADDRESS_RX_TAP = 8'h10;
  localparam logic [7:0] ADDRESS_RX_TAP_END = 8'h38;
  localparam logic [7:0] ADDRESS_REF_RESULT = 8'h38;
  localparam logic [7:0] ADDRESS_REF_MATCH = 8'h39;

  // Register the reset pin
  always_ff @(posedge clk) begin
    reset <= !rst_n;
  end

  // Register the request pins
  logic        request_valid;
  logic        request_write;
  logic [7:0]  request_address;
  logic [31:0] request_data;

  always_ff @(posedge clk) begin
    if (reset) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= ctl_valid;
    end
    request_write <= ctl_write;
    request_address <= ctl_addr;
    request_data <= ctl_wdata;
  end

  // Decode the request
  logic [1:0]  state;
  logic        running;
  logic        write_strobe;
  logic        rx_tap_hit;
  logic        control_write;
  logic        arm_request;
  logic        run_request;
  logic        abort_request;
  logic        arm_accepted;

  assign running = state == STATE_RUNNING;
  assign write_strobe = request_valid & request_write;
  assign rx_tap_hit = request_address >= ADDRESS_RX_TAP && request_address < ADDRESS_RX_TAP_END;
  assign control_write = write_strobe && request_address == ADDRESS_CONTROL;
  assign arm_request = control_write & request_data[0];
  assign run_request = control_write & request_data[1];
  assign abort_request = control_write & request_data[2];
  assign arm_accepted = arm_request & !abort_request & !running;

  // Hold the configuration registers
  logic [17:0] config_value;
  logic [15:0] step_value;
  logic [23:0] freq_init_value;
  logic [31:0] tap_low;
  logic [31:0] tap_high;

  always_ff @(posedge clk) begin
    if (reset) begin
      config_value <= 18'h2_0812;
      step_value <= 16'h0020;
      freq_init_value <= 24'd0;
    end else if (write_strobe) begin
      if (request_address == ADDRESS_CONFIG) begin
        config_value <= request_data[17:0];
      end
      if (request_address == ADDRESS_STEP) begin
        step_value <= request_data[15:0];
      end
      if (request_address == ADDRESS_FREQ_INIT) begin
        freq_init_value <= request_data[23:0];
      end
    end
  end

  // Stage the tap word
  always_ff @(posedge clk) begin
    if (reset) begin
      tap_low <= 32'd0;
      tap_high <= 32'd0;
    end else if (tap_access_done && !tap_access_write) begin
      tap_low <= tap_access_rdata[31:0];
      tap_high <= tap_access_rdata[63:32];
    end else if (write_strobe && !running) begin
      if (request_address == ADDRESS_TAP_LO) begin
        tap_low <= request_data;
      end
      if (request_address == ADDRESS_TAP_HI) begin
        tap_high <= request_data;
      end
    end
  end

  assign tap_access_wdata = {tap_high, tap_low};

  // Hold the pilot registers
  logic [23:0]  pilot_config_value;
  logic [127:0] pilot_value;
  logic         pilot_config_clk;

  clock_gate u_pilot_config_gate (
    .clk         (clk),
    .enable      (write_strobe && request_address == ADDRESS_PILOT_CFG),
    .test_enable (scan_en),
    .reset       (reset),
    .gated_clk   (pilot_config_clk)
  );

  always_ff @(posedge pilot_config_clk) begin
    if (reset) begin
      pilot_config_value <= 24'd0;
    end else begin
      pilot_config_value <= request_data[23:0];
    end
  end

  for (genvar w = 0; w < 4; w++) begin : g_pilot_word
    logic        word_clk;
    logic [31:0] word_bits;

    clock_gate u_word_gate (
      .clk         (clk),
      .enable      (write_strobe && request_address == ADDRESS_PILOT + 8'(w)),
      .test_enable (scan_en),
      .reset       (reset),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      if (reset) begin
        word_bits <= 32'd0;
      end else begin
        word_bits <= request_data;
      end
    end

    assign pilot_value[32 * w +: 32] = word_bits;
  end

  // Request a tap bank access
  always_ff @(posedge clk) begin
    if (reset) begin
      tap_access_req <= 1'b0;
      tap_access_write <= 1'b0;
      tap_access_bank <= 1'b0;
      tap_access_word <= 5'd0;
    end else begin
      tap_access_req <= write_strobe && request_address == ADDRESS_TAP_ADDR && !running;
      if (write_strobe && request_address == ADDRESS_TAP_ADDR && !running) begin
        tap_access_write <= request_data[8];
        tap_access_bank <= request_data[5];
        tap_access_word <= request_data[4:0];
      end
    end
  end

  // Pass on receiver-side tap accesses
  always_ff @(posedge clk) begin
    if (reset) begin
      rx_tap_write <= 1'b0;
      rx_tap_index <= 6'd0;
      rx_tap_wdata <= 16'd0;
    end else begin
      rx_tap_write <= write_strobe & rx_tap_hit & !running;
      if (request_valid && rx_tap_hit) begin
        rx_tap_index <= 6'(request_address - ADDRESS_RX_TAP);
        rx_tap_wdata <= request_data[15:0];
      end
    end
  end

  // Step the channel state
  logic [3:0]  pass_index;
  logic        run_pending;
  logic        done;
  logic [3:0]  passes_done;
  logic [1:0]  last_slot;
  logic [3:0]  passes_total;
  logic [3:0]  rx_passes;
  logic        capture_complete;
  logic        run_finished;
  logic        start_run;
  logic [1:0]  state_next;
  logic        pending_next;
  logic        done_next;

  assign capture_complete = state == STATE_ARMED && capture_full && !capture_arm;
  assign run_finished = running && snapshot_done && passes_done + 4'd1 == passes_total;

  always_comb begin
    state_next = state;
    pending_next = run_pending;
    done_next = done;
    start_run = 1'b0;
    if (abort_request) begin
      state_next = STATE_IDLE;
      pending_next = 1'b0;
    end else begin
      if (arm_accepted) begin
        state_next = STATE_ARMED;
        done_next = 1'b0;
      end
      if (run_request) begin
        done_next = 1'b0;
      end
      if (run_request && (arm_accepted || state == STATE_ARMED)) begin
        pending_next = 1'b1;
      end
      if (!arm_accepted) begin
        if (run_request && state == STATE_CAPTURED) begin
          start_run = 1'b1;
        end
        if (capture_complete) begin
          if (run_pending || run_request) begin
            start_run = 1'b1;
          end else begin
            state_next = STATE_CAPTURED;
          end
        end
      end
      if (start_run) begin
        state_next = STATE_RUNNING;
        pending_next = 1'b0;
      end
      if (run_finished) begin
        state_next = STATE_CAPTURED;
        done_next = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= STATE_IDLE;
      run_pending <= 1'b0;
      done <= 1'b0;
      capture_arm <= 1'b0;
      run_abort <= 1'b0;
      channel_running <= 1'b0;
      ctl_done <= 1'b0;
    end else begin
      state <= state_next;
      run_pending <= pending_next;
      done <= done_next;
      capture_arm <= arm_accepted;
      run_abort <= abort_request;
      channel_running <= state_next == STATE_RUNNING;
      ctl_done <= done;
    end
  end

  // Count the passes written
  always_ff @(posedge clk) begin
    if (reset) begin
      passes_done <= 4'd0;
      last_slot <= 2'd0;
    end else if (start_run) begin
      passes_done <= 4'd0;
    end else if (running && snapshot_done) begin
      passes_done <= passes_done + 4'd1;
      last_slot <= passes_done[1:0];
    end
  end

  // Take the configuration at the run start
  always_ff @(posedge clk) begin
    if (reset) begin
      format <= 2'd0;
      mu_step <= 8'd0;
      rx_step <= 8'd0;
      kp <= 4'd0;
      kf <= 4'd0;
      freq_init <= 24'd0;
      passes_total <= 4'd1;
      rx_passes <= 4'd0;
    end else if (start_run) begin
      format <= config_value[1:0];
      mu_step <= step_value[7:0];
      rx_step <= step_value[15:8];
      kp <= config_value[13:10];
      kf <= config_value[17:14];
      freq_init <= freq_init_value;
      passes_total <= config_value[5:2] == 4'd0 ? 4'd1 : config_value[5:2];
      rx_passes <= config_value[9:6];
    end
  end

  // Take the pilots at the run start
  logic [8:0]   pilot_first;
  logic [8:0]   pilot_spacing;
  logic [5:0]   pilot_limit;
  logic [127:0] pilot_signs;
  logic         start_clk;

  clock_gate u_start_gate (
    .clk         (clk),
    .enable      (start_run),
    .test_enable (scan_en),
    .reset       (reset),
    .gated_clk   (start_clk)
  );

  always_ff @(posedge start_clk) begin
    pilot_first <= pilot_config_value[8:0];
    pilot_spacing <= pilot_config_value[17:9] == 9'd0 ? 9'd1 : pilot_config_value[17:9];
    pilot_limit <= (pilot_config_value[23] && pilot_config_value[22:18] != 5'd0) ? 6'd32 : pilot_config_value[23:18];
    pilot_signs <= pilot_value;
  end

  // Step to the next pilot. A pilot past symbol 511 sets bit 9 and is never met.
  logic [5:0] pilot_index;
  logic [9:0] pilot_symbol;
  logic [3:0] pilot_bits;
  logic       pilot_hit;
  logic       pass_end;
  logic       count_clear;

  assign pilot_bits = pilot_signs[4 * pilot_index[4:0] +: 4];
  assign pilot_hit = decision_valid && pilot_index != pilot_limit && pilot_symbol == {1'b0, symbol};
  assign count_clear = reset || !run_active || pass_end;

  always_ff @(posedge clk) begin
    if (count_clear) begin
      pilot_index <= 6'd0;
      pilot_symbol <= {1'b0, pilot_first};
    end else if (pilot_hit) begin
      pilot_index <= pilot_index + 6'd1;
      pilot_symbol <= pilot_symbol + {1'b0, pilot_spacing};
    end
  end

  // Mark the pass end after the last decision
  always_ff @(posedge clk) begin
    if (reset) begin
      pass_end <= 1'b0;
    end else begin
      pass_end <= decision_valid && symbol == 9'd511;
    end
  end

  // Count the sign matches and choose each turn at the pass end
  logic       choice_clk;
  logic [5:0] choice_used;
  logic [1:0] turn [2][2];
  logic [6:0] best [2][2];

  clock_gate u_choice_gate (
    .clk         (clk),
    .enable      (pass_end),
    .test_enable (scan_en),
    .reset       (reset),
    .gated_clk   (choice_clk)
  );

  always_ff @(posedge choice_clk) begin
    choice_used <= pilot_index;
  end

  for (genvar p = 0; p < 2; p++) begin : g_output
    for (genvar q = 0; q < 2; q++) begin : g_reference
      logic       sign_i;
      logic       sign_q;
      logic       pilot_i;
      logic       pilot_q;
      logic [6:0] match_even;
      logic [6:0] match_odd;
      logic [6:0] total;
      logic       even_ahead;
      logic       odd_ahead;
      logic [6:0] even_best;
      logic [6:0] odd_best;
      logic       take_odd;
      logic [1:0] turn_bits;
      logic [6:0] best_bits;

      assign sign_i = decision_sign[2 * p];
      assign sign_q = decision_sign[2 * p + 1];
      assign pilot_i = pilot_bits[2 * q];
      assign pilot_q = pilot_bits[2 * q + 1];

      // Turn 1 compares with j (sI + j sQ) = (-sQ, sI)
      always_ff @(posedge clk) begin
        if (count_clear) begin
          match_even <= 7'd0;
          match_odd <= 7'd0;
        end else if (pilot_hit) begin
          match_even <= match_even + 7'(sign_i == pilot_i) + 7'(sign_q == pilot_q);
          match_odd <= match_odd + 7'(sign_i != pilot_q) + 7'(sign_q == pilot_i);
        end
      end

      // Turns 2 and 3 count U - M0 and U - M1, so M >= U / 2 keeps turn 0 or 1
      assign total = {pilot_index, 1'b0};
      assign even_ahead = match_even >= {1'b0, pilot_index};
      assign odd_ahead = match_odd >= {1'b0, pilot_index};
      assign even_best = even_ahead ? match_even : total - match_even;
      assign odd_best = odd_ahead ? match_odd : total - match_odd;

      // On equal counts the odd turn wins only as turn 1 against turn 2
      assign take_odd = odd_best > even_best || (odd_best == even_best && !even_ahead && odd_ahead);

      always_ff @(posedge choice_clk) begin
        turn_bits <= take_odd ? {!odd_ahead, 1'b1} : {!even_ahead, 1'b0};
        best_bits <= take_odd ? odd_best : even_best;
      end

      assign turn[p][q] = turn_bits;
      assign best[p][q] = best_bits;
    end
  end

  // Store the result when the pass's snapshot is written, so that a pass that
  // ABORT ends before then leaves its slot's result and the counts.
  logic [7:0] straight_sum;
  logic [7:0] crossed_sum;
  logic       exchange;
  logic [6:0] match_x;
  logic [6:0] match_y;
  logic [5:0] match_used;

  assign straight_sum = {1'b0, best[0][0]} + {1'b0, best[1][1]};
  assign crossed_sum = {1'b0, best[0][1]} + {1'b0, best[1][0]};
  assign exchange = crossed_sum > straight_sum;

  // Write each slot's field by a constant part-select. The RTL reader of the
  // mutant check gives the mask of an indexed part-select write the field's
  // width, so a write at 5 * slot dropped every slot but slot 0.
  logic [4:0] slot_result;
  assign slot_result = {exchange, turn[1][!exchange], turn[0][exchange]};

  always_ff @(posedge clk) begin
    if (reset) begin
      reference_result <= 20'd0;
      match_x <= 7'd0;
      match_y <= 7'd0;
      match_used <= 6'd0;
    end else if (running && snapshot_done) begin
      case (passes_done[1:0])
        2'd0: reference_result[4:0] <= slot_result;
        2'd1: reference_result[9:5] <= slot_result;
        2'd2: reference_result[14:10] <= slot_result;
        default: reference_result[19:15] <= slot_result;
      endcase
      match_x <= best[0][exchange];
      match_y <= best[1][!exchange];
      match_used <= choice_used;
    end
  end

  // Sequence the slots
  logic       active_next;
  logic       prologue_next;
  logic [6:0] cycle_next;
  logic [8:0] symbol_next;
  logic [3:0] pass_next;
  logic       slot_end;
  logic [3:0] passes_total_next;
  logic [3:0] rx_passes_next;

  assign slot_end = slot_cycle == LAST_CYCLE;
  assign passes_total_next = start_run ? (config_value[5:2] == 4'd0 ? 4'd1 : config_value[5:2]) : passes_total;
  assign rx_passes_next = start_run ? config_value[9:6] : rx_passes;

  always_comb begin
    active_next = run_active;
    prologue_next = run_prologue;
    cycle_next = slot_cycle;
    symbol_next = symbol;
    pass_next = pass_index;
    if (abort_request) begin
      active_next = 1'b0;
      prologue_next = 1'b0;
      cycle_next = 7'd0;
    end else if (start_run) begin
      prologue_next = 1'b1;
      cycle_next = 7'd0;
      symbol_next = 9'd0;
      pass_next = 4'd0;
    end else if (run_prologue || run_active) begin
      if (slot_end) begin
        cycle_next = 7'd0;
        if (run_prologue) begin
          prologue_next = 1'b0;
          active_next = 1'b1;
        end else if (symbol == 9'd511) begin
          symbol_next = 9'd0;
          if (last_pass) begin
            active_next = 1'b0;
          end else begin
            pass_next = pass_index + 4'd1;
          end
        end else begin
          symbol_next = symbol + 9'd1;
        end
      end else begin
        cycle_next = slot_cycle + 7'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      run_active <= 1'b0;
      run_prologue <= 1'b0;
      slot_cycle <= 7'd0;
      symbol <= 9'd0;
      pass_index <= 4'd0;
      pass_start <= 1'b0;
      fill <= 1'b0;
      first_run_symbol <= 1'b0;
      linear_phase <= 1'b0;
      last_pass <= 1'b0;
      history_slot <= 2'd0;
      tap_copy <= 1'b0;
    end else begin
      run_active <= active_next;
      run_prologue <= prologue_next;
      slot_cycle <= cycle_next;
      symbol <= symbol_next;
      pass_index <= pass_next;
      pass_start <= active_next && symbol_next == 9'd0;
      fill <= active_next && symbol_next < 9'd10;
      first_run_symbol <= active_next && symbol_next == 9'd0 && pass_next == 4'd0;
      linear_phase <= pass_next < rx_passes_next;
      last_pass <= pass_next == passes_total_next - 4'd1;
      history_slot <= pass_next[1:0];
      // The copies swap after every symbol of the run, the last one included,
      // so that after the run tap_copy names the copy with the latest taps.
      if (run_active && slot_end && !abort_request) begin
        tap_copy <= !tap_copy;
      end
    end
  end

  // Answer the request
  logic       answer_valid;
  logic       answer_read;
  logic [7:0] answer_address;
  logic [31:0] read_value;

  always_ff @(posedge clk) begin
    if (reset) begin
      answer_valid <= 1'b0;
      answer_read <= 1'b0;
    end else begin
      answer_valid <= request_valid;
      answer_read <= request_valid & !request_write;
    end
    answer_address <= request_address;
  end

  always_comb begin
    read_value = 32'd0;
    case (answer_address)
      ADDRESS_STATUS: read_value = {22'd0, last_slot, passes_done, run_pending, done, state};
      ADDRESS_CONFIG: read_value = {14'd0, config_value};
      ADDRESS_STEP: read_value = {16'd0, step_value};
      ADDRESS_FREQ_INIT: read_value = {8'd0, freq_init_value};
      ADDRESS_PHASE: read_value = {8'd0, phase_now};
      ADDRESS_FREQ: read_value = {8'd0, freq_now};
      ADDRESS_CAPS: read_value = CAPS_VALUE;
      ADDRESS_TAP_LO: read_value = running ? 32'd0 : tap_low;
      ADDRESS_TAP_HI: read_value = running ? 32'd0 : tap_high;
      ADDRESS_PILOT_CFG: read_value = {8'd0, pilot_config_value};
      ADDRESS_PILOT: read_value = pilot_value[31:0];
      ADDRESS_PILOT + 8'd1: read_value = pilot_value[63:32];
      ADDRESS_PILOT + 8'd2: read_value = pilot_value[95:64];
      ADDRESS_PILOT + 8'd3: read_value = pilot_value[127:96];
      ADDRESS_REF_RESULT: read_value = {3'd0, reference_result[19:15], 3'd0, reference_result[14:10],
                                        3'd0, reference_result[9:5], 3'd0, reference_result[4:0]};
      ADDRESS_REF_MATCH: read_value = {9'd0, match_used, 2'd0, match_y, 1'b0, match_x};
      default: begin
        if (answer_address >= ADDRESS_RX_TAP && answer_address < ADDRESS_RX_TAP_END && !running) begin
          read_value = {16'd0, rx_tap_rdata};
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      ctl_rvalid <= 1'b0;
      ctl_rdata <= 32'd0;
    end else begin
      ctl_rvalid <= answer_valid;
      ctl_rdata <= answer_read ? read_value : 32'd0;
    end
  end

endmodule
