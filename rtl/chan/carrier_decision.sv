// Carrier rotation, decision and carrier loop

module carrier_decision (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  input  logic        run_active,
  input  logic [6:0]  slot_cycle,
  input  logic [8:0]  symbol,
  input  logic        first_run_symbol,
  input  logic        last_pass,
  input  logic        fill,
  input  logic [1:0]  format,
  input  logic [7:0]  mu_step,
  input  logic [3:0]  kp,
  input  logic [3:0]  kf,
  input  logic [23:0] freq_init,

  input  logic        filter_valid,
  input  logic [47:0] filter_out,
  output logic [47:0] scaled_error,

  output logic        error_valid,
  output logic [8:0]  error_symbol,
  output logic [47:0] error_back,
  output logic        phase_valid,
  output logic [8:0]  phase_symbol,
  output logic [23:0] phase,

  output logic        decision_valid,
  output logic [3:0]  decision_sign,

  output logic        derotation_valid,
  output logic [8:0]  derotation_symbol,
  output logic [23:0] derotation_phase,

  output logic [23:0] phase_now,
  output logic [23:0] freq_now
);

  // Gate the run datapath
  logic loop_clk;

  clock_gate u_loop_gate (
    .clk         (clk),
    .enable      (run_active),
    .test_enable (scan_en),
    .reset       (reset),
    .gated_clk   (loop_clk)
  );

  // Look up cos and sin of the carrier phase
  logic signed [11:0] carrier_cos;
  logic signed [11:0] carrier_sin;

  trig_rom u_trig_rom (
    .clk       (loop_clk),
    .angle     (phase_now[23:14]),
    .cos_value (carrier_cos),
    .sin_value (carrier_sin)
  );

  // Stage the symbol tags
  logic rotate_valid;
  logic decide_valid;
  logic slice_valid;
  logic back_valid;
  logic scale_valid;
  logic step_valid;
  logic error_step_valid;
  logic shift_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      rotate_valid <= 1'b0;
      decide_valid <= 1'b0;
      slice_valid <= 1'b0;
      back_valid <= 1'b0;
      error_valid <= 1'b0;
      scale_valid <= 1'b0;
      step_valid <= 1'b0;
      error_step_valid <= 1'b0;
      shift_valid <= 1'b0;
    end else begin
      rotate_valid <= filter_valid;
      decide_valid <= rotate_valid;
      slice_valid <= decide_valid;
      back_valid <= slice_valid;
      error_valid <= back_valid;
      scale_valid <= error_valid;
      step_valid <= slice_valid;
      error_step_valid <= step_valid;
      shift_valid <= error_step_valid;
    end
  end

  // Rotate the outputs into the decision frame, three cycles later the error back, and then
  // scale the error by the step. All three share one set of multipliers.
  logic signed [11:0] slice_error [4];
  logic signed [23:0] rotate_ic [2];
  logic signed [23:0] rotate_qs [2];
  logic signed [23:0] rotate_qc [2];
  logic signed [23:0] rotate_is [2];
  logic signed [11:0] decide_i [2];
  logic signed [11:0] decide_q [2];
  logic signed [11:0] multiplier_cos;

  assign multiplier_cos = error_valid ? {4'd0, mu_step} : carrier_cos;

  for (genvar pol = 0; pol < 2; pol++) begin : g_rotate
    logic signed [11:0] operand_i;
    logic signed [11:0] operand_q;
    logic signed [24:0] sum_i;
    logic signed [24:0] sum_q;
    logic [11:0]        rounded_i;
    logic [11:0]        rounded_q;
    logic [11:0]        scaled_i;
    logic [11:0]        scaled_q;

    always_comb begin
      if (slice_valid) begin
        operand_i = slice_error[2*pol];
        operand_q = slice_error[2*pol + 1];
      end else if (error_valid) begin
        operand_i = error_back[24*pol +: 12];
        operand_q = error_back[24*pol + 12 +: 12];
      end else begin
        operand_i = filter_out[24*pol +: 12];
        operand_q = filter_out[24*pol + 12 +: 12];
      end
    end

    always_ff @(posedge loop_clk) begin
      if (filter_valid || slice_valid || error_valid) begin
        rotate_ic[pol] <= operand_i * multiplier_cos;
        rotate_qs[pol] <= operand_q * carrier_sin;
        rotate_qc[pol] <= operand_q * multiplier_cos;
        rotate_is[pol] <= operand_i * carrier_sin;
      end
    end

    assign sum_i = back_valid ? 25'(rotate_ic[pol]) - 25'(rotate_qs[pol]) : 25'(rotate_ic[pol]) + 25'(rotate_qs[pol]);
    assign sum_q = back_valid ? 25'(rotate_qc[pol]) + 25'(rotate_is[pol]) : 25'(rotate_qc[pol]) - 25'(rotate_is[pol]);
    assign rounded_i = round_saturate(sum_i);
    assign rounded_q = round_saturate(sum_q);

    always_ff @(posedge loop_clk) begin
      if (rotate_valid) begin
        decide_i[pol] <= rounded_i;
        decide_q[pol] <= rounded_q;
      end
    end

    always_ff @(posedge loop_clk) begin
      if (back_valid) begin
        error_back[24*pol +: 12] <= fill ? 12'd0 : rounded_i;
        error_back[24*pol + 12 +: 12] <= fill ? 12'd0 : rounded_q;
      end
    end

    assign scaled_i = scale_saturate(rotate_ic[pol]);
    assign scaled_q = scale_saturate(rotate_qc[pol]);

    always_ff @(posedge loop_clk) begin
      if (scale_valid) begin
        scaled_error[24*pol +: 12] <= scaled_i;
        scaled_error[24*pol + 12 +: 12] <= scaled_q;
      end
    end
  end

  // Slice each lane and form the error in the decision frame
  logic [2:0] level_limit;
  logic signed [2:0] slice_level [4];

  always_comb begin
    case (format)
      2'd0: level_limit = 3'd1;
      2'd1: level_limit = 3'd2;
      default: level_limit = 3'd4;
    endcase
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_slice
    logic signed [11:0] value;
    logic signed [4:0]  level;
    logic signed [4:0]  clamped;
    logic signed [11:0] decision;

    assign value = (lane % 2 == 1) ? decide_q[lane / 2] : decide_i[lane / 2];
    assign level = value[11:7];

    always_comb begin
      if (level >= $signed({2'b00, level_limit})) begin
        clamped = $signed({2'b00, level_limit}) - 5'sd1;
      end else if (level < -$signed({2'b00, level_limit})) begin
        clamped = -$signed({2'b00, level_limit});
      end else begin
        clamped = level;
      end
    end

    assign decision = {clamped, 7'b100_0000};

    // The error fits 12 bits because a clamped decision lies on the sample's side of zero
    always_ff @(posedge loop_clk) begin
      if (decide_valid) begin
        slice_error[lane] <= decision - value;
        slice_level[lane] <= clamped[2:0];
      end
    end

    assign decision_sign[lane] = slice_level[lane][2];
  end

  // Pass the decision signs to the reference
  assign decision_valid = slice_valid;

  // The symbol stays on its broadcast for the whole slot
  assign error_symbol = symbol;

  // Form the phase error in units of 64
  logic signed [15:0] cross_qi [2];
  logic signed [15:0] cross_iq [2];
  logic signed [17:0] phase_error;
  logic signed [23:0] phase_step;
  logic signed [23:0] freq_step;

  for (genvar pol = 0; pol < 2; pol++) begin : g_cross
    always_ff @(posedge loop_clk) begin
      if (slice_valid) begin
        cross_qi[pol] <= decide_q[pol] * $signed({slice_level[2*pol], 1'b1});
        cross_iq[pol] <= decide_i[pol] * $signed({slice_level[2*pol + 1], 1'b1});
      end
    end
  end

  always_ff @(posedge loop_clk) begin
    if (step_valid) begin
      if (fill) begin
        phase_error <= '0;
      end else begin
        phase_error <= 18'(cross_qi[0]) - 18'(cross_iq[0]) + 18'(cross_qi[1]) - 18'(cross_iq[1]);
      end
    end
    if (error_step_valid) begin
      phase_step <= $signed({phase_error, 6'd0}) >>> kp;
      freq_step <= $signed({phase_error, 6'd0}) >>> kf;
    end
  end

  // Advance the carrier loop
  logic        slot_start;
  logic [24:0] freq_sum;

  assign slot_start = run_active && (slot_cycle == 7'd0);
  assign freq_sum = {freq_now[23], freq_now} + {freq_step[23], freq_step};

  always_ff @(posedge clk) begin
    if (reset) begin
      phase_now <= '0;
      freq_now <= '0;
    end else if (slot_start && first_run_symbol) begin
      phase_now <= '0;
      freq_now <= freq_init;
    end else if (shift_valid) begin
      phase_now <= phase_now + phase_step;
      if (freq_sum[24] != freq_sum[23]) begin
        freq_now <= freq_sum[24] ? 24'h80_0000 : 24'h7f_ffff;
      end else begin
        freq_now <= freq_sum[23:0];
      end
    end
  end

  // Step the derotation phase for the symbol that the receiver side forms in this slot. The last
  // slot of a pass that another pass follows steps back by 511 f instead, to that pass's symbol 0.
  logic        derotation_load;
  logic        derotation_step_valid;
  logic        derotation_rewind;
  logic [23:0] derotation_step;

  assign derotation_load = run_active && (slot_cycle == 7'd1);
  assign derotation_rewind = (symbol == 9'd511) && !last_pass;

  always_ff @(posedge loop_clk) begin
    if (derotation_load) begin
      derotation_step <= derotation_rewind ? freq_now - {freq_now[14:0], 9'd0} : freq_now;
    end
  end

  // Clear the phase outside a run, because zero is the phase of the run's first symbol
  always_ff @(posedge clk) begin
    if (reset || !run_active) begin
      derotation_step_valid <= 1'b0;
      derotation_valid <= 1'b0;
      derotation_symbol <= '0;
      derotation_phase <= '0;
    end else begin
      derotation_step_valid <= derotation_load;
      derotation_valid <= derotation_step_valid;
      if (derotation_step_valid) begin
        derotation_symbol <= symbol + 9'd1;
        derotation_phase <= derotation_phase + derotation_step;
      end
    end
  end

  // Report the phase of each symbol
  logic phase_ready;

  assign phase_ready = run_active && (slot_cycle == 7'd1);

  always_ff @(posedge clk) begin
    if (reset) begin
      phase_valid <= 1'b0;
    end else begin
      phase_valid <= phase_ready;
    end
  end

  // The loop phase holds from slot cycle 1 until the loop advances
  assign phase = phase_now;
  assign phase_symbol = symbol;

  function automatic logic [11:0] scale_saturate(input logic signed [23:0] value);
    logic signed [15:0] rounded;
    rounded = 16'((value + 24'sd128) >>> 8);
    if (rounded > 16'sd2047) begin
      scale_saturate = 12'h7ff;
    end else if (rounded < -16'sd2048) begin
      scale_saturate = 12'h800;
    end else begin
      scale_saturate = rounded[11:0];
    end
  endfunction

  function automatic logic [11:0] round_saturate(input logic signed [24:0] value);
    logic signed [14:0] rounded;
    rounded = 15'((value + 25'sd512) >>> 10);
    if (rounded > 15'sd2047) begin
      round_saturate = 12'h7ff;
    end else if (rounded < -15'sd2048) begin
      round_saturate = 12'h800;
    end else begin
      round_saturate = rounded[11:0];
    end
  endfunction

endmodule
