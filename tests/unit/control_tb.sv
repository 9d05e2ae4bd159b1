// Control and capture unit testbench

module control_tb;

  parameter int PRODUCTS_PER_CYCLE = 8;

  localparam int READ_CYCLES = 256 / PRODUCTS_PER_CYCLE;
  localparam int SLOT = READ_CYCLES + 14;
  localparam int SYMBOLS = 512;
  localparam int MAX_PASSES = 5;
  localparam int DECISION_CYCLE = SLOT - 5;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #1 clk = ~clk;

  // Ports
  logic         smp_valid = 1'b0;
  logic [127:0] smp_data = '0;
  logic         smp_ready;
  logic         ctl_valid = 1'b0;
  logic         ctl_write = 1'b0;
  logic [7:0]   ctl_addr = '0;
  logic [31:0]  ctl_wdata = '0;
  logic         ctl_rvalid;
  logic [31:0]  ctl_rdata;
  logic         ctl_done;

  // Unit connections
  logic         reset;
  logic         run_active;
  logic         run_prologue;
  logic         channel_running;
  logic         run_abort;
  logic [6:0]   slot_cycle;
  logic [8:0]   symbol;
  logic         pass_start;
  logic         fill;
  logic         linear_phase;
  logic         last_pass;
  logic         tap_copy;
  logic [1:0]   history_slot;
  logic         first_run_symbol;
  logic [1:0]   format;
  logic [7:0]   mu_step;
  logic [7:0]   rx_step;
  logic [3:0]   kp;
  logic [3:0]   kf;
  logic [23:0]  freq_init;
  logic         capture_arm;
  logic         capture_full;
  logic         snapshot_done = 1'b0;
  logic         tap_access_req;
  logic         tap_access_write;
  logic         tap_access_bank;
  logic [4:0]   tap_access_word;
  logic [63:0]  tap_access_wdata;
  logic         tap_access_done = 1'b0;
  logic [63:0]  tap_access_rdata = '0;
  logic         rx_tap_write;
  logic [5:0]   rx_tap_index;
  logic [15:0]  rx_tap_wdata;
  logic [15:0]  rx_tap_rdata;
  logic         beat_valid;
  logic [127:0] beat_data;
  logic         decision_valid = 1'b0;
  logic [3:0]   decision_sign = '0;
  logic [19:0]  reference_result;

  assign rx_tap_rdata = 16'(rx_tap_index) * 16'd977 + 16'd5;

  chan_control #(
    .PRODUCTS_PER_CYCLE (PRODUCTS_PER_CYCLE)
  ) u_control (
    .clk              (clk),
    .rst_n            (rst_n),
    .reset            (reset),
    .scan_en          (1'b0),
    .ctl_valid        (ctl_valid),
    .ctl_write        (ctl_write),
    .ctl_addr         (ctl_addr),
    .ctl_wdata        (ctl_wdata),
    .ctl_rvalid       (ctl_rvalid),
    .ctl_rdata        (ctl_rdata),
    .ctl_done         (ctl_done),
    .run_active       (run_active),
    .run_prologue     (run_prologue),
    .channel_running  (channel_running),
    .run_abort        (run_abort),
    .slot_cycle       (slot_cycle),
    .symbol           (symbol),
    .pass_start       (pass_start),
    .fill             (fill),
    .linear_phase     (linear_phase),
    .last_pass        (last_pass),
    .tap_copy         (tap_copy),
    .history_slot     (history_slot),
    .first_run_symbol (first_run_symbol),
    .format           (format),
    .mu_step          (mu_step),
    .rx_step          (rx_step),
    .kp               (kp),
    .kf               (kf),
    .freq_init        (freq_init),
    .capture_arm      (capture_arm),
    .capture_full     (capture_full),
    .snapshot_done    (snapshot_done),
    .decision_valid   (decision_valid),
    .decision_sign    (decision_sign),
    .reference_result (reference_result),
    .tap_access_req   (tap_access_req),
    .tap_access_write (tap_access_write),
    .tap_access_bank  (tap_access_bank),
    .tap_access_word  (tap_access_word),
    .tap_access_wdata (tap_access_wdata),
    .tap_access_done  (tap_access_done),
    .tap_access_rdata (tap_access_rdata),
    .rx_tap_write     (rx_tap_write),
    .rx_tap_index     (rx_tap_index),
    .rx_tap_wdata     (rx_tap_wdata),
    .rx_tap_rdata     (rx_tap_rdata),
    .phase_now        (24'h12_3456),
    .freq_now         (24'hFE_DCBA)
  );

  capture_buffer u_capture (
    .clk            (clk),
    .reset          (reset),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .smp_valid      (smp_valid),
    .smp_data       (smp_data),
    .smp_ready      (smp_ready),
    .capture_arm    (capture_arm),
    .run_abort      (run_abort),
    .capture_full   (capture_full),
    .run_prologue   (run_prologue),
    .run_active     (run_active),
    .last_pass      (last_pass),
    .slot_cycle     (slot_cycle),
    .symbol         (symbol),
    .sample_request (1'b0),
    .sample_beat    (8'd0),
    .beat_valid     (beat_valid),
    .beat_data      (beat_data)
  );

  int passed = 0;
  int failed = 0;
  int cycle_count = 0;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("control: FAIL %s (cycle %0d)", what, cycle_count);
    end
  endtask

  // Beats offered on the stream and beats taken
  logic [127:0] sent [512];
  int           offered = 0;
  int           accepted = 0;
  bit           stream_on = 1'b0;
  int           valid_percent = 70;

  always @(posedge clk) begin
    cycle_count++;
    if (smp_valid && smp_ready) begin
      offered++;
      accepted++;
      if (reset) begin
        failed++;
        $display("control: FAIL beat accepted in reset (cycle %0d)", cycle_count);
      end
    end
  end

  // Inputs change on the falling edge so that registers behind clock gates
  // never race the stimulus.
  always @(negedge clk) begin
    if (stream_on) begin
      smp_valid <= ($urandom % 100) < valid_percent;
      smp_data <= sent[offered % 512];
    end else begin
      smp_valid <= 1'b0;
    end
  end

  // Tap bank stand-in: done two cycles after the request
  logic [1:0] access_delay = '0;

  always @(negedge clk) begin
    access_delay <= {access_delay[0], tap_access_req};
    tap_access_done <= access_delay[0];
    if (access_delay[0]) begin
      tap_access_rdata <= {27'd0, tap_access_word, 31'd0, tap_access_bank} ^ 64'hA5A5_0000_5A5A_0000;
    end
  end

  // One register access; returns the read data and checks that exactly one
  // answer comes three cycles after the request
  task automatic access(input bit write, input logic [7:0] address, input logic [31:0] data, output logic [31:0] result);
    int answers;
    @(negedge clk);
    ctl_valid <= 1'b1;
    ctl_write <= write;
    ctl_addr <= address;
    ctl_wdata <= data;
    answers = 0;
    result = '0;
    for (int wait_cycle = 1; wait_cycle <= 6; wait_cycle++) begin
      @(negedge clk);
      ctl_valid <= 1'b0;
      if (ctl_rvalid) begin
        answers++;
        result = ctl_rdata;
        if (wait_cycle != 3) begin
          failed++;
          $display("control: FAIL answer to %02h after %0d cycles", address, wait_cycle);
        end
      end
    end
    check(answers == 1, $sformatf("one answer to %02h", address));
  endtask

  task automatic write_register(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    access(1'b1, address, data, ignored);
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    access(1'b0, address, 32'd0, value);
    check(value === expected, $sformatf("%s reads %08h, expected %08h", what, value, expected));
  endtask

  // Broadcast checks during runs
  int          run_cycles = 0;
  int          expected_passes = 1;
  int          expected_linear = 0;
  int          pass_counter = 0;
  logic        tap_copy_before;
  logic [6:0]  cycle_before;
  logic [8:0]  symbol_before;
  logic        active_before = 1'b0;
  logic        prologue_before = 1'b0;
  int          beats_seen = 0;

  always @(posedge clk) begin
    if (run_active) begin
      run_cycles++;
    end
    if (run_active && active_before) begin
      if (cycle_before == 7'(SLOT - 1)) begin
        if (slot_cycle != 0 || tap_copy == tap_copy_before) begin
          failed++;
          $display("control: FAIL slot wrap at cycle %0d", cycle_count);
        end
        if (symbol_before == 9'd511) begin
          pass_counter++;
        end
      end else if (slot_cycle != cycle_before + 1 || tap_copy != tap_copy_before) begin
        failed++;
        $display("control: FAIL slot count at cycle %0d", cycle_count);
      end
    end
    if (!run_active && active_before && !run_abort && tap_copy == tap_copy_before) begin
      failed++;
      $display("control: FAIL tap copy after the last slot");
    end
    if (run_active) begin
      if (pass_start != (symbol == 0) || fill != (symbol < 10) || first_run_symbol != (symbol == 0 && pass_counter == 0)
          || last_pass != (pass_counter == expected_passes - 1) || linear_phase != (pass_counter < expected_linear)
          || history_slot != 2'(pass_counter)) begin
        failed++;
        $display("control: FAIL broadcast at pass %0d symbol %0d", pass_counter, symbol);
      end
    end else if (pass_start || fill || first_run_symbol) begin
      failed++;
      $display("control: FAIL broadcast outside a run");
    end
    if (beat_valid) begin
      // Beat b arrives in the slot before symbol 2b, beat 0 in the prologue
      if (!((run_prologue && slot_cycle == 2) || (run_active && slot_cycle == 2 && symbol[0]))
          || beat_data !== sent[run_prologue ? 0 : (int'(symbol) + 1) / 2 % 256]) begin
        failed++;
        $display("control: FAIL beat at symbol %0d cycle %0d", symbol, slot_cycle);
      end
      beats_seen++;
    end
    tap_copy_before = tap_copy;
    cycle_before = slot_cycle;
    symbol_before = symbol;
    active_before = run_active;
    prologue_before = run_prologue;
  end

  // Stand-in for the averaging: a snapshot per pass, after the pass ends
  always @(negedge clk) begin
    snapshot_done <= 1'b0;
    if (run_active && slot_cycle == 7'(SLOT - 1) && symbol == 9'd511) begin
      fork
        begin
          repeat (16) @(negedge clk);
          snapshot_done <= 1'b1;
        end
      join_none
    end
  end

  // Pilots as written, and as the run took them
  logic [23:0]  pilot_config = '0;
  logic [127:0] pilot_words = '0;
  logic [23:0]  run_pilot_config = '0;
  logic [127:0] run_pilot_words = '0;

  always @(negedge clk) begin
    if (run_prologue && slot_cycle == 7'd0) begin
      run_pilot_config = pilot_config;
      run_pilot_words = pilot_words;
    end
  end

  // Pilot number at a symbol under a PILOT_CFG value, or -1
  function automatic int pilot_at(input logic [23:0] config_value, input int n);
    int spacing;
    int count;
    spacing = config_value[17:9] == 9'd0 ? 1 : int'(config_value[17:9]);
    count = config_value[23:18] > 6'd32 ? 32 : int'(config_value[23:18]);
    for (int i = 0; i < count; i++) begin
      if (int'(config_value[8:0]) + i * spacing == n) begin
        return i;
      end
    end
    return -1;
  endfunction

  // Reference signs {Q, I} turned by j^k, 1 for negative
  function automatic logic [1:0] turned(input logic [1:0] signs, input int k);
    case (k)
      0: return signs;
      1: return {signs[0], !signs[1]};
      2: return ~signs;
      default: return {!signs[0], signs[1]};
    endcase
  endfunction

  // Stand-in for the slicer: random decision signs once a slot, and at the
  // pilots the reference of each pass's aimed exchange and turns, with some
  // signs flipped
  logic [3:0] decisions [MAX_PASSES][SYMBOLS];
  int         aim_exchange [MAX_PASSES];
  int         aim_turn [MAX_PASSES][2];
  int         flip_percent = 10;

  always @(negedge clk) begin
    logic [3:0] signs;
    int         pilot;
    decision_valid <= 1'b0;
    decision_sign <= 4'($urandom);
    if (run_active && slot_cycle == 7'(DECISION_CYCLE) && pass_counter < MAX_PASSES) begin
      signs = 4'($urandom);
      pilot = pilot_at(run_pilot_config, int'(symbol));
      if (pilot >= 0) begin
        for (int p = 0; p < 2; p++) begin
          signs[2 * p +: 2] = turned(run_pilot_words[4 * pilot + 2 * (p ^ aim_exchange[pass_counter]) +: 2],
                                     aim_turn[pass_counter][p]);
          for (int lane = 2 * p; lane < 2 * p + 2; lane++) begin
            if ($urandom % 100 < flip_percent) begin
              signs[lane] = !signs[lane];
            end
          end
        end
      end
      decisions[pass_counter][symbol] = signs;
      decision_valid <= 1'b1;
      decision_sign <= signs;
    end
  end

  // Expected reference, counted with +1 and -1 signs from the recorded decisions
  logic [4:0]  expect_slot [4] = '{default: '0};
  logic [31:0] expect_match = '0;
  int          ties_seen = 0;
  int          odd_over_even_ties = 0;
  int          exchanges_seen = 0;
  int          odd_turns_seen = 0;

  task automatic expect_pass(input int pass_index);
    int spacing;
    int count;
    int used;
    int n;
    int sign_i;
    int sign_q;
    int decided_i;
    int decided_q;
    int m0 [2][2];
    int m1 [2][2];
    int counts [4];
    int k [2][2];
    int s [2][2];
    int x;
    int best_ties;
    spacing = run_pilot_config[17:9] == 9'd0 ? 1 : int'(run_pilot_config[17:9]);
    count = run_pilot_config[23:18] > 6'd32 ? 32 : int'(run_pilot_config[23:18]);
    used = 0;
    m0 = '{default: 0};
    m1 = '{default: 0};
    for (int i = 0; i < count; i++) begin
      n = int'(run_pilot_config[8:0]) + i * spacing;
      if (n < SYMBOLS) begin
        used++;
        for (int p = 0; p < 2; p++) begin
          decided_i = decisions[pass_index][n][2 * p] ? -1 : 1;
          decided_q = decisions[pass_index][n][2 * p + 1] ? -1 : 1;
          for (int q = 0; q < 2; q++) begin
            sign_i = run_pilot_words[4 * i + 2 * q] ? -1 : 1;
            sign_q = run_pilot_words[4 * i + 2 * q + 1] ? -1 : 1;
            m0[p][q] += int'(decided_i == sign_i) + int'(decided_q == sign_q);
            m1[p][q] += int'(decided_i == -sign_q) + int'(decided_q == sign_i);
          end
        end
      end
    end
    for (int p = 0; p < 2; p++) begin
      for (int q = 0; q < 2; q++) begin
        counts = '{m0[p][q], m1[p][q], 2 * used - m0[p][q], 2 * used - m1[p][q]};
        k[p][q] = 0;
        for (int t = 1; t < 4; t++) begin
          if (counts[t] > counts[k[p][q]]) begin
            k[p][q] = t;
          end
        end
        s[p][q] = counts[k[p][q]];
        best_ties = 0;
        for (int t = 0; t < 4; t++) begin
          best_ties += int'(counts[t] == s[p][q]);
        end
        ties_seen += int'(best_ties > 1);
        odd_over_even_ties += int'(k[p][q] == 1 && counts[2] == s[p][q]);
      end
    end
    x = int'(s[0][1] + s[1][0] > s[0][0] + s[1][1]);
    exchanges_seen += x;
    odd_turns_seen += int'(k[0][x] % 2 == 1) + int'(k[1][1 - x] % 2 == 1);
    expect_slot[pass_index % 4] = {1'(x), 2'(k[1][1 - x]), 2'(k[0][x])};
    expect_match = {9'd0, 7'(2 * used), 1'b0, 7'(s[1][1 - x]), 1'b0, 7'(s[0][x])};
    $display("control: pass %0d reference k_0 %0d, k_1 %0d, x %0d, REF_MATCH %06h", pass_index, k[0][x], k[1][1 - x], x,
             expect_match);
  endtask

  task automatic check_reference(input string what);
    logic [31:0] result_word;
    result_word = {3'd0, expect_slot[3], 3'd0, expect_slot[2], 3'd0, expect_slot[1], 3'd0, expect_slot[0]};
    expect_register(8'h38, result_word, $sformatf("REF_RESULT %s", what));
    expect_register(8'h39, expect_match, $sformatf("REF_MATCH %s", what));
    check(reference_result === {expect_slot[3], expect_slot[2], expect_slot[1], expect_slot[0]},
          $sformatf("reference to the snapshot port %s", what));
  endtask

  task automatic write_pilots(input logic [23:0] config_value);
    pilot_config = config_value;
    pilot_words = {$urandom, $urandom, $urandom, $urandom};
    write_register(8'h0B, {8'd0, config_value});
    for (int w = 0; w < 4; w++) begin
      write_register(8'(8'h0C + w), pilot_words[32 * w +: 32]);
    end
  endtask

  function automatic logic [23:0] pilot_cfg(input int first, input int spacing, input int count);
    return {6'(count), 9'(spacing), 9'(first)};
  endfunction

  task automatic aim_passes(input int flips);
    flip_percent = flips;
    for (int pass_index = 0; pass_index < MAX_PASSES; pass_index++) begin
      aim_exchange[pass_index] = $urandom % 2;
      aim_turn[pass_index][0] = $urandom % 4;
      aim_turn[pass_index][1] = $urandom % 4;
    end
  endtask

  task automatic reference_run(input int passes, input logic [23:0] config_value, input int flips, input string what);
    aim_passes(flips);
    write_register(8'h02, 32'h2_0800 | (32'(passes) << 2));
    pass_counter = 0;
    expected_passes = passes;
    expected_linear = 0;
    write_register(8'h00, 32'h2);
    wait_done();
    check(run_pilot_config == config_value, $sformatf("PILOT_CFG %06h taken %s", run_pilot_config, what));
    for (int pass_index = 0; pass_index < passes; pass_index++) begin
      expect_pass(pass_index);
    end
    check_reference(what);
  endtask

  task automatic capture_burst(input int percent);
    offered = 0;
    accepted = 0;
    valid_percent = percent;
    stream_on = 1'b1;
    while (!capture_full) begin
      @(negedge clk);
    end
    repeat (6) @(negedge clk);
    stream_on = 1'b0;
    check(accepted == 256, $sformatf("256 beats taken, %0d taken", accepted));
    check(!smp_ready, "ready low when full");
  endtask

  task automatic wait_done();
    int limit;
    limit = 0;
    while (!ctl_done && limit < 20 * SYMBOLS * SLOT) begin
      @(negedge clk);
      limit++;
    end
    check(ctl_done, "done level");
  endtask

  initial begin
    logic [31:0] value;
    int start_cycle;
    for (int b = 0; b < 512; b++) begin
      sent[b] = {$urandom, $urandom, $urandom, $urandom};
    end
    $display("control: %0d products a cycle, slot %0d cycles", PRODUCTS_PER_CYCLE, SLOT);

    // Reset values
    repeat (4) @(negedge clk);
    rst_n <= 1'b1;
    repeat (2) @(negedge clk);
    expect_register(8'h00, 32'd0, "CONTROL");
    expect_register(8'h01, 32'd0, "STATUS");
    expect_register(8'h02, 32'h2_0812, "CONFIG");
    expect_register(8'h03, 32'h0020, "STEP");
    expect_register(8'h04, 32'd0, "FREQ_INIT");
    expect_register(8'h05, 32'h12_3456, "PHASE");
    expect_register(8'h06, 32'hFE_DCBA, "FREQ");
    expect_register(8'h07, {16'd0, 8'(SLOT), 8'(PRODUCTS_PER_CYCLE)}, "CAPS");
    expect_register(8'h08, 32'd0, "TAP_ADDR");
    expect_register(8'h0B, 32'd0, "PILOT_CFG");
    for (int w = 0; w < 4; w++) begin
      expect_register(8'(8'h0C + w), 32'd0, $sformatf("PILOT_%0d", w));
    end
    expect_register(8'h38, 32'd0, "REF_RESULT");
    expect_register(8'h39, 32'd0, "REF_MATCH");
    expect_register(8'h3A, 32'd0, "unused 0x3A");
    expect_register(8'hFF, 32'd0, "unused 0xFF");
    check(!smp_ready, "ready low after reset");
    $display("control: reset values checked");

    // Configuration registers
    write_register(8'h02, 32'hFFFF_FFFF);
    expect_register(8'h02, 32'h3_FFFF, "CONFIG mask");
    write_register(8'h03, 32'hFFFF_FFFF);
    expect_register(8'h03, 32'hFFFF, "STEP mask");
    write_register(8'h04, 32'hFFFF_FFFF);
    expect_register(8'h04, 32'hFF_FFFF, "FREQ_INIT mask");
    write_register(8'h05, 32'h0);
    expect_register(8'h05, 32'h12_3456, "PHASE read only");
    write_register(8'h0B, 32'hFFFF_FFFF);
    expect_register(8'h0B, 32'hFF_FFFF, "PILOT_CFG mask");
    for (int w = 0; w < 4; w++) begin
      write_register(8'(8'h0C + w), 32'h1234_5678 * (w + 3));
    end
    for (int w = 0; w < 4; w++) begin
      expect_register(8'(8'h0C + w), 32'h1234_5678 * (w + 3), $sformatf("PILOT_%0d", w));
    end
    write_register(8'h38, 32'hFFFF_FFFF);
    write_register(8'h39, 32'hFFFF_FFFF);
    expect_register(8'h38, 32'd0, "REF_RESULT read only");
    expect_register(8'h39, 32'd0, "REF_MATCH read only");

    // Receiver-side taps
    for (int n = 0; n < 40; n += 13) begin
      fork
        begin
          @(posedge rx_tap_write);
          check(rx_tap_index == 6'(n) && rx_tap_wdata == 16'(n + 100), $sformatf("RX_TAP %0d write", n));
        end
      join_none
      write_register(8'(8'h10 + n), 32'(n + 100));
      expect_register(8'(8'h10 + n), {16'd0, 16'(n) * 16'd977 + 16'd5}, $sformatf("RX_TAP %0d", n));
    end

    // Tap bank access
    write_register(8'h09, 32'h1111_2222);
    write_register(8'h0A, 32'h3333_4444);
    expect_register(8'h09, 32'h1111_2222, "TAP_LO");
    fork
      begin
        @(posedge tap_access_req);
        check(tap_access_write && tap_access_bank && tap_access_word == 5'd19
              && tap_access_wdata == 64'h3333_4444_1111_2222, "tap write request");
      end
    join_none
    write_register(8'h08, 32'h133);
    write_register(8'h08, 32'h00C);
    expect_register(8'h09, 32'h5A5A_0000, "TAP_LO after a read");
    expect_register(8'h0A, 32'hA5A5_0000 ^ 32'(5'd12), "TAP_HI after a read");
    $display("control: register map checked");

    // Capture with a pending run, then the run, with 20 pilots from symbol 3
    write_pilots(pilot_cfg(3, 7, 20));
    aim_passes(10);
    write_register(8'h02, 32'h2_0800 | (32'd2 << 2) | (32'd1 << 6));
    write_register(8'h00, 32'h3);
    expect_register(8'h01, 32'h9, "STATUS armed, run pending");
    check(smp_ready, "ready high when armed");
    expected_passes = 2;
    expected_linear = 1;
    pass_counter = 0;
    run_cycles = 0;
    beats_seen = 0;
    capture_burst(70);
    $display("control: burst captured");
    wait_done();
    check(run_cycles == expected_passes * SYMBOLS * SLOT, $sformatf("run of %0d cycles", run_cycles));
    check(beats_seen == expected_passes * 256, $sformatf("%0d beats replayed", beats_seen));
    expect_register(8'h01, 32'h126, "STATUS after two passes");
    expect_pass(0);
    expect_pass(1);
    check_reference("after two passes");
    $display("control: run of two passes checked");

    // Run the same burst again with one pass (PASSES 0 counts as 1). A count
    // of 45 takes 32 pilots, of which spacing 0 puts 12 on symbols 500 to 511.
    // The pilots written during the run are for the next one.
    write_pilots(pilot_cfg(500, 0, 45));
    aim_passes(5);
    write_register(8'h02, 32'h2_0802);
    run_cycles = 0;
    beats_seen = 0;
    pass_counter = 0;
    expected_passes = 1;
    expected_linear = 0;
    write_register(8'h00, 32'h2);
    expect_register(8'h01, 32'h103, "STATUS running");
    write_register(8'h10, 32'h7777);
    expect_register(8'h10, 32'd0, "RX_TAP while running");
    expect_register(8'h09, 32'd0, "TAP_LO while running");
    write_register(8'h00, 32'h1);
    expect_register(8'h01, 32'h103, "ARM ignored while running");
    write_pilots(pilot_cfg(0, 511, 2));
    expect_register(8'h0B, {8'd0, pilot_cfg(0, 511, 2)}, "PILOT_CFG written while running");
    wait_done();
    check(run_cycles == SYMBOLS * SLOT, $sformatf("run of %0d cycles", run_cycles));
    expect_register(8'h01, 32'h16, "STATUS after one pass");
    expect_pass(0);
    check_reference("after one pass with pilots written while running");

    // Abort a run
    write_register(8'h00, 32'h2);
    repeat (3000) @(negedge clk);
    write_register(8'h00, 32'h4);
    check(!run_active && !channel_running, "abort stops the run");
    expect_register(8'h01, 32'h0, "STATUS idle after abort");
    check_reference("after an abort");
    pass_counter = 0;
    $display("control: abort checked");

    // Five passes with pilots on symbols 0 and 511, so pass 4 writes slot 0 again
    write_register(8'h00, 32'h1);
    capture_burst(100);
    reference_run(5, pilot_config, 0, "after five passes");

    // Four passes of random decisions at three pilots, the fourth past symbol 511
    write_pilots(pilot_cfg(100, 150, 4));
    reference_run(4, pilot_config, 50, "with random decisions");
    write_pilots(pilot_cfg(7, 1, 2));
    reference_run(4, pilot_config, 50, "with random decisions at two pilots");

    // A count of 40 takes 32 pilots, the last on symbol 392
    write_pilots(pilot_cfg(20, 12, 40));
    reference_run(2, pilot_config, 20, "with a count of 40");

    // No pilots
    write_pilots(pilot_cfg(0, 0, 0));
    reference_run(1, pilot_config, 0, "without pilots");
    $display("control: %0d ties, %0d of turn 1 over turn 2, %0d exchanges, %0d odd turns", ties_seen,
             odd_over_even_ties, exchanges_seen, odd_turns_seen);
    check(ties_seen > 0 && odd_over_even_ties > 0 && exchanges_seen > 0 && odd_turns_seen > 0,
          "ties, exchanges and odd turns all met");

    // Abort a pass after its last decision, before its snapshot is written
    write_pilots(pilot_cfg(0, 16, 32));
    aim_passes(0);
    write_register(8'h02, 32'h2_0800 | (32'd1 << 2));
    pass_counter = 0;
    expected_passes = 1;
    write_register(8'h00, 32'h2);
    while (!run_active) begin
      @(negedge clk);
    end
    while (run_active) begin
      @(negedge clk);
    end
    write_register(8'h00, 32'h4);
    check(!ctl_done, "no done after the late abort");
    check_reference("after an abort ahead of the snapshot");
    pass_counter = 0;
    $display("control: reference checked");

    // Core reset in the middle of a capture
    write_register(8'h00, 32'h1);
    offered = 0;
    accepted = 0;
    valid_percent = 100;
    stream_on = 1'b1;
    repeat (40) @(negedge clk);
    rst_n <= 1'b0;
    @(posedge clk);
    @(negedge clk);
    check(!smp_ready && reset, "ready falls with the reset register");
    repeat (20) @(negedge clk);
    check(!smp_ready, "ready low in reset");
    rst_n <= 1'b1;
    repeat (20) @(negedge clk);
    check(!smp_ready, "ready low after reset until armed");
    stream_on = 1'b0;
    expect_register(8'h01, 32'h0, "STATUS after reset");
    expect_register(8'h0B, 32'd0, "PILOT_CFG after reset");
    expect_register(8'h38, 32'd0, "REF_RESULT after reset");
    expect_register(8'h39, 32'd0, "REF_MATCH after reset");
    write_register(8'h00, 32'h1);
    capture_burst(100);
    expect_register(8'h01, 32'h2, "STATUS captured");
    $display("control: reset during capture checked");

    $display("control: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "control: mismatches");
    end
    $finish;
  end

endmodule
