// Snapshot averaging unit testbench

module snapshot_average_tb;

  parameter int PRODUCTS_PER_CYCLE = 8;

  localparam int READ_CYCLES = 256 / PRODUCTS_PER_CYCLE;
  localparam int SLOT = READ_CYCLES + 14;
  localparam int SYMBOLS = 512;
  localparam int MAX_PASSES = 8;
  localparam int MAX_REPORTS = 10;

  // Idle window and phase as the error loop delivers them
  localparam int PHASE_CYCLE = 2;
  localparam int SNAPSHOT_CYCLE = READ_CYCLES + 5;
  localparam int GRADIENT_CYCLE = READ_CYCLES + 7;

  logic clk = 1'b0;
  logic reset = 1'b1;

  always #1 clk = ~clk;

  // Stimulus
  logic         run_active = 1'b0;
  logic         channel_running = 1'b0;
  logic         run_abort = 1'b0;
  logic [6:0]   slot_cycle = '0;
  logic [8:0]   symbol = '0;
  logic [1:0]   history_slot = '0;
  logic         idle_valid = 1'b0;
  logic         idle_user = 1'b0;
  logic         idle_q = 1'b0;
  logic [3:0]   idle_delay = '0;
  logic [63:0]  idle_word0 = '0;
  logic [63:0]  idle_word1 = '0;
  logic [8:0]   idle_symbol = '0;
  logic         phase_valid = 1'b0;
  logic [8:0]   phase_symbol = '0;
  logic [23:0]  phase = '0;
  logic [19:0]  reference_result = '0;
  logic         snap_req = 1'b0;
  logic [5:0]   snap_addr = '0;

  // Responses
  logic         snap_rvalid;
  logic [63:0]  snap_rdata;
  logic         snapshot_done;

  snapshot_average #(
    .PRODUCTS_PER_CYCLE (PRODUCTS_PER_CYCLE)
  ) dut (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (1'b0),
    .run_active      (run_active),
    .channel_running (channel_running),
    .run_abort       (run_abort),
    .slot_cycle      (slot_cycle),
    .symbol          (symbol),
    .history_slot    (history_slot),
    .idle_valid      (idle_valid),
    .idle_user       (idle_user),
    .idle_q          (idle_q),
    .idle_delay      (idle_delay),
    .idle_word0      (idle_word0),
    .idle_word1      (idle_word1),
    .idle_symbol     (idle_symbol),
    .phase_valid     (phase_valid),
    .phase_symbol    (phase_symbol),
    .phase_angle     (phase[22:14]),
    .reference_result (reference_result),
    .snap_req        (snap_req),
    .snap_addr       (snap_addr),
    .snap_rvalid     (snap_rvalid),
    .snap_rdata      (snap_rdata),
    .snapshot_done   (snapshot_done)
  );

  // Vectors
  logic [7:0]   run_config [1];
  logic [127:0] pairs [MAX_PASSES * SYMBOLS * 2];
  logic [23:0]  phases [MAX_PASSES * SYMBOLS];
  logic [255:0] expect_history [64];

  int passed = 0;
  int failed = 0;
  int passes;
  int done_count = 0;
  int cycle_count = 0;
  int last_slot_end = 0;

  // Collect snapshot beats
  logic [255:0] beats;
  int           beat_count = 0;
  int           first_beat_cycle = 0;

  always @(posedge clk) begin
    cycle_count++;
    if (snap_rvalid) begin
      if (beat_count == 0) begin
        first_beat_cycle = cycle_count;
      end
      beats[64 * (beat_count % 4) +: 64] = snap_rdata;
      beat_count++;
    end
    if (snapshot_done) begin
      done_count++;
      if (cycle_count - last_slot_end > SLOT) begin
        failed++;
        $display("snapshot_average: pass %0d done %0d cycles after the pass end", done_count - 1, cycle_count - last_slot_end);
      end
    end
  end

  // Read one history word through the snapshot port
  task automatic read_word(input int address, output logic [255:0] word, output int latency);
    int request_cycle;
    @(negedge clk);
    beat_count = 0;
    snap_req <= 1'b1;
    snap_addr <= 6'(address);
    request_cycle = cycle_count + 1;
    @(negedge clk);
    snap_req <= 1'b0;
    repeat (12) @(negedge clk);
    word = beats;
    latency = first_beat_cycle - request_cycle + 3;
    if (beat_count != 4) begin
      failed++;
      $display("snapshot_average: word %0d answered with %0d beats", address, beat_count);
    end
  endtask

  // A stored word as the port turns it by its slot's reference
  int negated_minimum = 0;

  function automatic logic [15:0] negated(input logic [15:0] value);
    if (value == 16'h8000) begin
      negated_minimum++;
      return 16'h7fff;
    end
    return 16'(-int'(signed'(value)));
  endfunction

  function automatic logic [255:0] turn_word(input logic [255:0] stored, input logic [4:0] reference);
    logic [255:0] result;
    logic [15:0]  block [4];
    int           source;
    for (int p = 0; p < 2; p++) begin
      source = p ^ int'(reference[4]);
      for (int q = 0; q < 2; q++) begin
        for (int e = 0; e < 4; e++) begin
          block[e] = stored[16 * (4 * (2 * source + q) + e) +: 16];
        end
        if (reference[2 * source]) begin
          block = '{block[3], negated(block[2]), negated(block[1]), block[0]};
        end
        for (int e = 0; e < 4; e++) begin
          result[16 * (4 * (2 * p + q) + e) +: 16] = block[e];
        end
      end
    end
    return result;
  endfunction

  // Drive one running slot. Inputs change on the falling edge so that
  // registers behind clock gates never race the stimulus.
  task automatic run_slot(input int pass_index, input int slot_symbol);
    int base;
    base = (pass_index * SYMBOLS + slot_symbol) * 2;
    for (int cycle = 0; cycle < SLOT; cycle++) begin
      @(negedge clk);
      run_active <= 1'b1;
      channel_running <= 1'b1;
      symbol <= 9'(slot_symbol);
      history_slot <= 2'(pass_index % 4);
      slot_cycle <= 7'(cycle);
      phase_valid <= cycle == PHASE_CYCLE;
      phase_symbol <= 9'(slot_symbol);
      if (cycle == PHASE_CYCLE) begin
        phase <= phases[pass_index * SYMBOLS + slot_symbol];
      end
      idle_valid <= 1'b0;
      idle_user <= 1'b0;
      idle_q <= 1'b0;
      idle_symbol <= 9'(slot_symbol);
      idle_delay <= 4'(slot_symbol % 16);
      idle_word0 <= {2{$urandom}};
      idle_word1 <= {2{$urandom}};
      if (slot_symbol % 32 >= 16 && (cycle == SNAPSHOT_CYCLE || cycle == SNAPSHOT_CYCLE + 1)) begin
        idle_valid <= 1'b1;
        idle_q <= cycle == SNAPSHOT_CYCLE + 1;
        {idle_word1, idle_word0} <= pairs[base + cycle - SNAPSHOT_CYCLE];
      end
      if (slot_symbol % 64 >= 17 && slot_symbol % 64 <= 32 && (cycle == GRADIENT_CYCLE || cycle == GRADIENT_CYCLE + 1)) begin
        idle_valid <= 1'b1;
        idle_user <= 1'b1;
        idle_q <= cycle == GRADIENT_CYCLE + 1;
      end
    end
    last_slot_end = cycle_count + 1;
  endtask

  initial begin
    string folder;
    logic [255:0] word;
    int latency;
    if (!$value$plusargs("vectors=%s", folder)) begin
      folder = ".";
    end
    $readmemh({folder, "/config.hex"}, run_config);
    $readmemh({folder, "/pairs.hex"}, pairs);
    $readmemh({folder, "/phases.hex"}, phases);
    $readmemh({folder, "/expect_history.hex"}, expect_history);
    passes = int'(run_config[0]);
    $display("snapshot_average: %0d products a cycle, %0d passes", PRODUCTS_PER_CYCLE, passes);

    repeat (4) @(negedge clk);
    reset <= 1'b0;
    repeat (2) @(negedge clk);

    // Run, with one snapshot request while running
    for (int pass_index = 0; pass_index < passes; pass_index++) begin
      for (int n = 0; n < SYMBOLS; n++) begin
        run_slot(pass_index, n);
        if (pass_index == 0 && n == 100) begin
          fork
            begin
              read_word(0, word, latency);
              if (word === 256'd0) begin
                passed++;
              end else begin
                failed++;
                $display("snapshot_average: read while running returned %064h", word);
              end
            end
          join_none
        end
      end
      $display("snapshot_average: pass %0d done, %0d snapshots written", pass_index, done_count);
    end
    @(negedge clk);
    run_active <= 1'b0;
    while (done_count < passes) begin
      @(negedge clk);
    end
    channel_running <= 1'b0;
    @(negedge clk);
    if (done_count == passes) begin
      passed++;
    end else begin
      failed++;
      $display("snapshot_average: %0d snapshot_done pulses, expected %0d", done_count, passes);
    end

    // History
    for (int address = 0; address < 64; address++) begin
      if (!$isunknown(expect_history[address])) begin
        read_word(address, word, latency);
        if (word === expect_history[address] && latency <= 8) begin
          passed++;
        end else begin
          failed++;
          if (failed <= MAX_REPORTS) begin
            $display("snapshot_average: word %0d reads %064h, expected %064h, first beat at cycle %0d",
                     address, word, expect_history[address], latency);
          end
        end
      end
    end

    // History turned by each slot's reference, then as stored again
    for (int round = 0; round <= 8; round++) begin
      reference_result = round == 8 ? 20'd0 : 20'($urandom);
      for (int address = 0; address < 64; address++) begin
        if (!$isunknown(expect_history[address])) begin
          logic [255:0] expected;
          expected = turn_word(expect_history[address], reference_result[5 * (address / 16) +: 5]);
          read_word(address, word, latency);
          if (word === expected && latency <= 8) begin
            passed++;
          end else begin
            failed++;
            if (failed <= MAX_REPORTS) begin
              $display("snapshot_average: word %0d with reference %05h reads %064h, expected %064h, latency %0d",
                       address, reference_result, word, expected, latency);
            end
          end
        end
      end
    end
    $display("snapshot_average: turned words checked, %0d fields of -32768 negated, last latency %0d cycles",
             negated_minimum, latency);

    $display("snapshot_average: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "snapshot_average: mismatches");
    end
    $finish;
  end

endmodule
