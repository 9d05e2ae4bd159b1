// Receiver-side stage unit testbench

module rx_stage_tb;

  parameter int PRODUCTS_PER_CYCLE = 8;

  localparam int READ_CYCLES = 256 / PRODUCTS_PER_CYCLE;
  localparam int SLOT = READ_CYCLES + 14;
  localparam int SYMBOLS = 512;
  localparam int MAX_PASSES = 4;
  localparam int MAX_REPORTS = 10;

  // Idle window as the tap update delivers it
  localparam int SNAPSHOT_CYCLE = READ_CYCLES + 5;
  localparam int GRADIENT_CYCLE = READ_CYCLES + 7;
  localparam int ERROR_CYCLE = READ_CYCLES + 11;
  localparam int DEROTATION_CYCLE = 3;

  logic clk = 1'b0;
  logic reset = 1'b1;

  always #1 clk = ~clk;

  // Stimulus
  logic         run_active = 1'b0;
  logic         run_prologue = 1'b0;
  logic         channel_running = 1'b0;
  logic         last_pass = 1'b0;
  logic         linear_phase = 1'b0;
  logic [6:0]   slot_cycle = '0;
  logic [8:0]   symbol = '0;
  logic [7:0]   rx_step = '0;
  logic         beat_valid = 1'b0;
  logic [127:0] beat_data = '0;
  logic         idle_valid = 1'b0;
  logic         idle_user = 1'b0;
  logic         idle_q = 1'b0;
  logic [63:0]  idle_word0 = '0;
  logic [63:0]  idle_word1 = '0;
  logic         error_valid = 1'b0;
  logic [8:0]   error_symbol = '0;
  logic [47:0]  error_back = '0;
  logic         derotation_valid = 1'b0;
  logic [8:0]   derotation_symbol = '0;
  logic [23:0]  derotation_phase = '0;
  logic         rx_tap_write = 1'b0;
  logic [5:0]   rx_tap_index = '0;
  logic [15:0]  rx_tap_wdata = '0;

  // Responses
  logic         u_valid;
  logic [63:0]  u_data;
  logic [15:0]  rx_tap_rdata;
  logic         sample_request;
  logic [7:0]   sample_beat;

  rx_stage #(
    .PRODUCTS_PER_CYCLE (PRODUCTS_PER_CYCLE)
  ) dut (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (1'b0),
    .run_active      (run_active),
    .run_prologue    (run_prologue),
    .channel_running (channel_running),
    .last_pass       (last_pass),
    .linear_phase    (linear_phase),
    .slot_cycle      (slot_cycle),
    .symbol          (symbol),
    .rx_step         (rx_step),
    .beat_valid      (beat_valid),
    .beat_data       (beat_data),
    .sample_request  (sample_request),
    .sample_beat     (sample_beat),
    .derotation_valid  (derotation_valid),
    .derotation_symbol (derotation_symbol),
    .derotation_angle  (derotation_phase[23:14]),
    .u_valid         (u_valid),
    .u_data          (u_data),
    .idle_valid      (idle_valid),
    .idle_user       (idle_user),
    .idle_q          (idle_q),
    .idle_word0      (idle_word0),
    .idle_word1      (idle_word1),
    .error_valid     (error_valid),
    .error_symbol    (error_symbol),
    .error_back      (error_back),
    .rx_tap_write    (rx_tap_write),
    .rx_tap_index    (rx_tap_index),
    .rx_tap_wdata    (rx_tap_wdata),
    .rx_tap_rdata    (rx_tap_rdata)
  );

  // Vectors
  logic [7:0]   run_config [3];
  logic [127:0] burst [256];
  logic [127:0] words [MAX_PASSES * SYMBOLS * 2];
  logic [47:0]  errors [MAX_PASSES * SYMBOLS];
  logic [23:0]  thetas [MAX_PASSES * SYMBOLS];
  logic [15:0]  taps_init [40];
  logic [15:0]  expect_taps [40];
  logic [63:0]  expect_u [MAX_PASSES * SYMBOLS];

  // Capture buffer stand-in: the beat of each sample request comes two
  // cycles later
  logic [1:0]   request_delay = '0;
  logic [7:0]   request_beat [2];

  always @(posedge clk) begin
    request_delay <= {request_delay[0], sample_request};
    request_beat[1] <= request_beat[0];
    request_beat[0] <= sample_beat;
  end

  int passed = 0;
  int failed = 0;
  int outputs = 0;
  int passes;
  int rx_passes;

  // Check each symbol's output samples
  always @(posedge clk) begin
    if (u_valid) begin
      if (u_data === expect_u[outputs]) begin
        passed++;
      end else begin
        failed++;
        if (failed <= MAX_REPORTS) begin
          $display("rx_stage: pass %0d symbol %0d u %016h, expected %016h",
                   outputs / SYMBOLS, outputs % SYMBOLS, u_data, expect_u[outputs]);
        end
      end
      outputs++;
    end
  end

  // Drive one slot as the control unit and the neighbouring units do. Inputs
  // change on the falling edge so that registers behind clock gates never
  // race the stimulus.
  task automatic run_slot(input bit prologue, input int pass_index, input int slot_symbol);
    bit reads_beat;
    bit gradient_slot;
    int group;
    group = slot_symbol % 64;
    reads_beat = prologue || (slot_symbol % 2 == 1 && !(slot_symbol == SYMBOLS - 1 && pass_index == passes - 1));
    gradient_slot = !prologue && pass_index < rx_passes && group >= 17 && group <= 32;
    for (int cycle = 0; cycle < SLOT; cycle++) begin
      @(negedge clk);
      run_prologue <= prologue;
      run_active <= !prologue;
      symbol <= 9'(prologue ? 0 : slot_symbol);
      last_pass <= pass_index == passes - 1;
      linear_phase <= pass_index < rx_passes;
      slot_cycle <= 7'(cycle);
      beat_valid <= reads_beat && cycle == 2;
      if (reads_beat && cycle == 2) begin
        beat_data <= burst[prologue ? 0 : (slot_symbol + 1) / 2 % 256];
      end else if (request_delay[1]) begin
        beat_data <= burst[request_beat[1]];
      end else begin
        beat_data <= {4{$urandom}};
      end
      idle_valid <= 1'b0;
      idle_user <= 1'b0;
      idle_q <= 1'b0;
      idle_word0 <= {2{$urandom}};
      idle_word1 <= {2{$urandom}};
      if (!prologue && group >= 16 && (cycle == SNAPSHOT_CYCLE || cycle == SNAPSHOT_CYCLE + 1)) begin
        idle_valid <= 1'b1;
        idle_q <= cycle == SNAPSHOT_CYCLE + 1;
      end
      if (gradient_slot && (cycle == GRADIENT_CYCLE || cycle == GRADIENT_CYCLE + 1)) begin
        idle_valid <= 1'b1;
        idle_user <= 1'b1;
        idle_q <= cycle == GRADIENT_CYCLE + 1;
        {idle_word1, idle_word0} <= words[(pass_index * SYMBOLS + slot_symbol) * 2 + (cycle - GRADIENT_CYCLE)];
      end
      // The carrier loop gives the derotation phase of the next symbol
      derotation_valid <= !prologue && cycle == DEROTATION_CYCLE;
      derotation_symbol <= 9'((slot_symbol + 1) % SYMBOLS);
      if (!prologue && cycle == DEROTATION_CYCLE) begin
        derotation_phase <= thetas[(pass_index * SYMBOLS + slot_symbol + 1) % (MAX_PASSES * SYMBOLS)];
      end
      error_valid <= !prologue && cycle == ERROR_CYCLE;
      error_symbol <= 9'(slot_symbol);
      error_back <= errors[pass_index * SYMBOLS + slot_symbol];
    end
  endtask

  initial begin
    string folder;
    if (!$value$plusargs("vectors=%s", folder)) begin
      folder = ".";
    end
    $readmemh({folder, "/config.hex"}, run_config);
    $readmemh({folder, "/burst.hex"}, burst);
    $readmemh({folder, "/words.hex"}, words);
    $readmemh({folder, "/errors.hex"}, errors);
    $readmemh({folder, "/thetas.hex"}, thetas);
    $readmemh({folder, "/taps_init.hex"}, taps_init);
    $readmemh({folder, "/expect_taps.hex"}, expect_taps);
    $readmemh({folder, "/expect_u.hex"}, expect_u);
    passes = int'(run_config[1]);
    rx_passes = int'(run_config[2]);
    rx_step = run_config[0];
    $display("rx_stage: %0d products a cycle, %0d passes, %0d linear, RX_STEP %0d",
             PRODUCTS_PER_CYCLE, passes, rx_passes, rx_step);

    // Reset and check the identity taps
    repeat (4) @(negedge clk);
    reset <= 1'b0;
    @(negedge clk);
    for (int n = 0; n < 40; n++) begin
      rx_tap_index <= 6'(n);
      @(negedge clk);
      if (rx_tap_rdata === ((n % 5 == 2 && (n / 5 == 0 || n / 5 == 3 || n / 5 == 4 || n / 5 == 7)) ? 16'h4000 : 16'h0000)) begin
        passed++;
      end else begin
        failed++;
        $display("rx_stage: reset tap %0d reads %04h", n, rx_tap_rdata);
      end
    end

    // Load the starting taps through the register path
    for (int n = 0; n < 40; n++) begin
      @(negedge clk);
      rx_tap_write <= 1'b1;
      rx_tap_index <= 6'(n);
      rx_tap_wdata <= taps_init[n];
    end
    @(negedge clk);
    rx_tap_write <= 1'b0;

    // Run
    @(negedge clk);
    channel_running <= 1'b1;
    run_slot(1'b1, 0, 0);
    for (int pass_index = 0; pass_index < passes; pass_index++) begin
      for (int n = 0; n < SYMBOLS; n++) begin
        run_slot(1'b0, pass_index, n);
      end
      $display("rx_stage: pass %0d done, %0d symbols checked", pass_index, outputs);
    end
    @(negedge clk);
    run_active <= 1'b0;
    channel_running <= 1'b0;
    repeat (10) @(negedge clk);

    // Final taps
    for (int n = 0; n < 40; n++) begin
      rx_tap_index <= 6'(n);
      @(negedge clk);
      if (rx_tap_rdata === expect_taps[n]) begin
        passed++;
      end else begin
        failed++;
        $display("rx_stage: tap %0d reads %04h, expected %04h", n, rx_tap_rdata, expect_taps[n]);
      end
    end
    if (outputs != passes * SYMBOLS) begin
      failed++;
      $display("rx_stage: %0d outputs, expected %0d", outputs, passes * SYMBOLS);
    end

    $display("rx_stage: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "rx_stage: mismatches");
    end
    $finish;
  end

endmodule
