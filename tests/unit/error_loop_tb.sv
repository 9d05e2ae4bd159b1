// Error loop unit testbench

module error_loop_tb;

  parameter int PRODUCTS_PER_CYCLE = 8;

  localparam int READ_CYCLES = 256 / PRODUCTS_PER_CYCLE;
  localparam int SLOT = READ_CYCLES + 14;
  localparam int SYMBOLS = 512;
  localparam int MAX_PASSES = 4;
  localparam int MAX_REPORTS = 12;
  localparam int DEROTATION_CYCLE = 3;

  // Clock and reset
  logic clk = 1'b0;
  logic reset = 1'b1;

  always #1 clk = ~clk;

  // Broadcast from the control unit
  logic        run_active = 1'b0;
  logic [6:0]  slot_cycle = '0;
  logic [8:0]  symbol = '0;
  logic        pass_start = 1'b0;
  logic        fill = 1'b0;
  logic        linear_phase = 1'b0;
  logic        first_run_symbol = 1'b0;
  logic        last_pass = 1'b0;
  logic        tap_copy = 1'b0;
  logic [1:0]  format;
  logic [7:0]  mu_step;
  logic [3:0]  kp;
  logic [3:0]  kf;
  logic [23:0] freq_init;

  // Receiver-side stage and register access
  logic        u_valid = 1'b0;
  logic [63:0] u_data = '0;
  logic        tap_access_req = 1'b0;
  logic        tap_access_write = 1'b0;
  logic        tap_access_bank = 1'b0;
  logic [4:0]  tap_access_word = '0;
  logic [63:0] tap_access_wdata = '0;
  logic        tap_access_done;
  logic [63:0] tap_access_rdata;

  // Outputs under test
  logic        idle_valid;
  logic        idle_user;
  logic        idle_q;
  logic [3:0]  idle_delay;
  logic [63:0] idle_word0;
  logic [63:0] idle_word1;
  logic [8:0]  idle_symbol;
  logic        error_valid;
  logic [8:0]  error_symbol;
  logic [47:0] error_back;
  logic        phase_valid;
  logic [8:0]  phase_symbol;
  logic [23:0] phase;
  logic        derotation_valid;
  logic [8:0]  derotation_symbol;
  logic [23:0] derotation_phase;
  logic [23:0] phase_now;
  logic [23:0] freq_now;

  // Between the three units
  logic [15:0]                       update_samples;
  logic [47:0]                       scaled_error;
  logic                              tap_valid;
  logic [5:0]                        tap_index;
  logic [16*PRODUCTS_PER_CYCLE-1:0]  tap_words;
  logic                              filter_valid;
  logic [47:0]                       filter_out;

  tap_update #(.PRODUCTS_PER_CYCLE(PRODUCTS_PER_CYCLE)) u_tap_update (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (1'b0),
    .run_active       (run_active),
    .slot_cycle       (slot_cycle),
    .symbol           (symbol),
    .pass_start       (pass_start),
    .linear_phase     (linear_phase),
    .tap_copy         (tap_copy),
    .tap_access_req   (tap_access_req),
    .tap_access_write (tap_access_write),
    .tap_access_bank  (tap_access_bank),
    .tap_access_word  (tap_access_word),
    .tap_access_wdata (tap_access_wdata),
    .tap_access_done  (tap_access_done),
    .tap_access_rdata (tap_access_rdata),
    .idle_valid       (idle_valid),
    .idle_user        (idle_user),
    .idle_q           (idle_q),
    .idle_delay       (idle_delay),
    .idle_word0       (idle_word0),
    .idle_word1       (idle_word1),
    .idle_symbol      (idle_symbol),
    .update_samples   (update_samples),
    .scaled_error     (scaled_error),
    .tap_valid        (tap_valid),
    .tap_index        (tap_index),
    .tap_words        (tap_words)
  );

  main_filter #(.PRODUCTS_PER_CYCLE(PRODUCTS_PER_CYCLE)) u_main_filter (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (1'b0),
    .run_active     (run_active),
    .slot_cycle     (slot_cycle),
    .pass_start     (pass_start),
    .u_valid        (u_valid),
    .u_data         (u_data),
    .tap_valid      (tap_valid),
    .tap_index      (tap_index),
    .tap_words      (tap_words),
    .update_samples (update_samples),
    .filter_valid   (filter_valid),
    .filter_out     (filter_out)
  );

  carrier_decision u_carrier_decision (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (1'b0),
    .run_active        (run_active),
    .slot_cycle        (slot_cycle),
    .symbol            (symbol),
    .first_run_symbol  (first_run_symbol),
    .last_pass         (last_pass),
    .fill              (fill),
    .format            (format),
    .mu_step           (mu_step),
    .kp                (kp),
    .kf                (kf),
    .freq_init         (freq_init),
    .filter_valid      (filter_valid),
    .filter_out        (filter_out),
    .scaled_error      (scaled_error),
    .error_valid       (error_valid),
    .error_symbol      (error_symbol),
    .error_back        (error_back),
    .phase_valid       (phase_valid),
    .phase_symbol      (phase_symbol),
    .phase             (phase),
    .derotation_valid  (derotation_valid),
    .derotation_symbol (derotation_symbol),
    .derotation_phase  (derotation_phase),
    .phase_now         (phase_now),
    .freq_now          (freq_now)
  );

  // Vectors
  logic [31:0]  config_words [9];
  logic [63:0]  taps_in [64];
  logic [63:0]  taps_out [64];
  logic [63:0]  samples [MAX_PASSES * SYMBOLS];
  logic [167:0] expect_symbol [MAX_PASSES * SYMBOLS];
  logic [131:0] expect_idle [MAX_PASSES * SYMBOLS * 4];
  logic [23:0]  expect_derotation [MAX_PASSES * SYMBOLS];
  logic [23:0]  expect_final [2];

  int passes;
  int rx_passes;
  int pass_now;
  int misses;
  int filter_count;
  int error_count;
  int phase_count;
  int derotation_count;
  int idle_count;
  int idle_in_slot;

  function automatic int slot_number();
    return pass_now * SYMBOLS + int'(symbol);
  endfunction

  function automatic void miss(input string text);
    misses++;
    if (misses <= MAX_REPORTS) begin
      $display("MISS pass %0d symbol %0d cycle %0d: %s", pass_now, symbol, slot_cycle, text);
    end
  endfunction

  // Check the outputs against the vectors
  always @(posedge clk) begin
    if (run_active) begin
      logic [167:0] expected;
      expected = expect_symbol[slot_number()];

      if (filter_valid) begin
        filter_count++;
        if (filter_out !== expected[143:96]) begin
          miss($sformatf("filter output %012x, expected %012x", filter_out, expected[143:96]));
        end
      end

      if (error_valid) begin
        error_count++;
        if (error_back !== expected[95:48] || error_symbol !== symbol) begin
          miss($sformatf("error %012x symbol %0d, expected %012x", error_back, error_symbol, expected[95:48]));
        end
      end

      if (phase_valid) begin
        phase_count++;
        if (phase !== expected[167:144] || phase_symbol !== symbol) begin
          miss($sformatf("phase %06x symbol %0d, expected %06x", phase, phase_symbol, expected[167:144]));
        end
      end

      if (derotation_valid) begin
        derotation_count++;
        if (slot_cycle != 7'(DEROTATION_CYCLE) || derotation_symbol !== symbol + 9'd1
            || derotation_phase !== expect_derotation[slot_number()]) begin
          miss($sformatf("derotation %06x for symbol %0d at cycle %0d, expected %06x for %0d at %0d",
                         derotation_phase, derotation_symbol, slot_cycle, expect_derotation[slot_number()],
                         9'(symbol + 9'd1), DEROTATION_CYCLE));
        end
      end

      if (slot_cycle == 7'(SLOT - 1) && scaled_error !== expected[47:0]) begin
        miss($sformatf("scaled error %012x, expected %012x", scaled_error, expected[47:0]));
      end

      if (idle_valid) begin
        logic [131:0] entry;
        entry = expect_idle[4 * slot_number() + int'({idle_user, idle_q})];
        idle_count++;
        idle_in_slot++;
        if (!entry[128] || idle_word0 !== entry[63:0] || idle_word1 !== entry[127:64] || idle_symbol !== symbol) begin
          miss($sformatf("idle user %0d q %0d delay %0d words %016x %016x, expected valid %0d %016x %016x",
                         idle_user, idle_q, idle_delay, idle_word1, idle_word0, entry[128], entry[127:64],
                         entry[63:0]));
        end
        if (idle_delay !== (idle_user ? 4'(symbol[5:0] - 6'd17) : symbol[3:0])) begin
          miss($sformatf("idle delay %0d", idle_delay));
        end
      end

      if (slot_cycle == 7'(SLOT - 1)) begin
        int wanted;
        wanted = 0;
        for (int step = 0; step < 4; step++) begin
          wanted += int'(expect_idle[4 * slot_number() + step][128]);
        end
        if (idle_in_slot != wanted) begin
          miss($sformatf("%0d idle pairs, expected %0d", idle_in_slot, wanted));
        end
        idle_in_slot = 0;
      end
    end
  end

  // Move one word through the register access; the answer comes two cycles after the request.
  // Inputs change at the falling edge, so the order of processes at the rising edge does not matter.
  // Outside a run the derotation phase must read as zero, the phase of the run's first symbol
  task automatic check_derotation_idle(input string when);
    if (derotation_valid !== 1'b0 || derotation_phase !== '0 || derotation_symbol !== '0) begin
      miss($sformatf("%s: derotation valid %b phase %06x symbol %0d, expected 0", when, derotation_valid,
                     derotation_phase, derotation_symbol));
    end
  endtask

  task automatic access(input logic write, input int index, input logic [63:0] data, output logic [63:0] result);
    int edges;
    @(negedge clk);
    tap_access_req = 1'b1;
    tap_access_write = write;
    tap_access_bank = 1'(index / 32);
    tap_access_word = 5'(index % 32);
    tap_access_wdata = data;
    edges = 0;
    do begin
      @(negedge clk);
      tap_access_req = 1'b0;
      edges++;
    end while (!tap_access_done && edges < 8);
    if (edges != 2) begin
      miss($sformatf("register access answered %0d cycles after the request", edges));
    end
    result = tap_access_rdata;
  endtask

  // Run the case
  initial begin
    string case_dir;
    logic [63:0] word;
    int total_slots;
    logic first_copy;

    if (!$value$plusargs("case=%s", case_dir)) begin
      $fatal(1, "give the vector folder with +case=DIR");
    end
    $readmemh({case_dir, "/config.hex"}, config_words);
    $readmemh({case_dir, "/taps_in.hex"}, taps_in);
    $readmemh({case_dir, "/taps_out.hex"}, taps_out);
    $readmemh({case_dir, "/final.hex"}, expect_final);

    format = config_words[0][1:0];
    mu_step = config_words[1][7:0];
    kp = config_words[2][3:0];
    kf = config_words[3][3:0];
    freq_init = config_words[4][23:0];
    passes = int'(config_words[5]);
    rx_passes = int'(config_words[6]);
    first_copy = config_words[8][0];
    if (int'(config_words[7]) != PRODUCTS_PER_CYCLE || passes > MAX_PASSES) begin
      $fatal(1, "case %s is for %0d products a cycle and %0d passes", case_dir, config_words[7], passes);
    end
    $readmemh({case_dir, "/samples.hex"}, samples, 0, passes * SYMBOLS - 1);
    $readmemh({case_dir, "/expect_symbol.hex"}, expect_symbol, 0, passes * SYMBOLS - 1);
    $readmemh({case_dir, "/expect_idle.hex"}, expect_idle, 0, passes * SYMBOLS * 4 - 1);
    $readmemh({case_dir, "/expect_derotation.hex"}, expect_derotation, 0, passes * SYMBOLS - 1);
    $display("case %s: %0d products a cycle, slot %0d, %0d passes, starting taps in copy %0d", case_dir,
             PRODUCTS_PER_CYCLE, SLOT, passes, first_copy);

    misses = 0;
    pass_now = 0;
    repeat (16) @(negedge clk);
    reset = 1'b0;
    tap_copy = first_copy;
    repeat (4) @(negedge clk);

    $display("loading and reading back the starting taps");
    for (int index = 0; index < 64; index++) begin
      access(1'b1, index, taps_in[index], word);
    end
    for (int index = 0; index < 64; index++) begin
      access(1'b0, index, '0, word);
      if (word !== taps_in[index]) begin
        miss($sformatf("tap word %0d reads %016x, loaded %016x", index, word, taps_in[index]));
      end
    end

    // Offer symbol 0 just before the run
    @(negedge clk);
    check_derotation_idle("before the run");
    u_valid = 1'b1;
    u_data = samples[0];

    total_slots = 0;
    for (int pass = 0; pass < passes; pass++) begin
      $display("pass %0d", pass);
      for (int n = 0; n < SYMBOLS; n++) begin
        for (int cycle = 0; cycle < SLOT; cycle++) begin
          @(negedge clk);
          pass_now = pass;
          run_active = 1'b1;
          slot_cycle = 7'(cycle);
          symbol = 9'(n);
          pass_start = (n == 0);
          fill = (n < 10);
          linear_phase = (pass < rx_passes);
          first_run_symbol = (pass == 0 && n == 0);
          last_pass = (pass == passes - 1);
          if (cycle == 0) begin
            tap_copy = first_copy ^ 1'(total_slots % 2);
          end
          u_valid = (cycle == SLOT - 1) && !(pass == passes - 1 && n == SYMBOLS - 1);
          if (cycle == SLOT - 1) begin
            u_data = samples[(pass * SYMBOLS + n + 1) % (passes * SYMBOLS)];
          end
        end
        total_slots++;
      end
    end

    @(negedge clk);
    run_active = 1'b0;
    last_pass = 1'b0;
    tap_copy = first_copy ^ 1'(total_slots % 2);
    repeat (8) @(negedge clk);

    $display("checking the loop state and the final taps");
    check_derotation_idle("after the run");
    if (filter_count != total_slots || error_count != total_slots || phase_count != total_slots
        || derotation_count != total_slots) begin
      miss($sformatf("%0d outputs, %0d errors, %0d phases, %0d derotation phases for %0d symbols", filter_count,
                     error_count, phase_count, derotation_count, total_slots));
    end
    if (phase_now !== expect_final[0] || freq_now !== expect_final[1]) begin
      miss($sformatf("final phase %06x freq %06x, expected %06x %06x", phase_now, freq_now, expect_final[0],
                     expect_final[1]));
    end
    for (int index = 0; index < 64; index++) begin
      access(1'b0, index, '0, word);
      if (word !== taps_out[index]) begin
        miss($sformatf("final tap word %0d reads %016x, expected %016x", index, word, taps_out[index]));
      end
    end

    if (misses != 0) begin
      $fatal(1, "FAIL %s: %0d misses", case_dir, misses);
    end
    $display("PASS %s: %0d symbols, %0d idle pairs, all outputs and taps exact", case_dir, total_slots, idle_count);
    $finish;
  end

endmodule
