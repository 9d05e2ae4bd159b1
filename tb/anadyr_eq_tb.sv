// Anadyr-EQ top-level testbench

`timescale 1ns/1ps

module anadyr_eq_tb;

  import anadyr_eq_tb_pkg::*;

  // Run options
  string test_name = "workload";
  string case_dir = "tests/cases";
  string case_list = "";
  int seed = 1;
  longint watchdog_limit = 3_000_000;
  real clk_period_ns = 1.0;
  real reg_phase_ns = REG_PHASE_NS;
  bit options_read = 1'b0;

  // Ports
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;

  logic [CHANNELS-1:0] smp_valid = '0;
  logic [127:0] smp_data [CHANNELS] = '{default: '0};
  wire [CHANNELS-1:0] smp_ready;

  anadyr_csr_port csr (.reg_clk(reg_clk));
  wire done_irq;

  logic scan_en = 1'b0;
  logic [8:0] scan_in = '0;
  wire [8:0] scan_out;

  anadyr_eq dut (`ANADYR_EQ_PORTS);

  // Clocks
  initial begin
    wait (options_read);
    forever #(clk_period_ns / 2.0) clk = ~clk;
  end

  // The register clock runs at a fractional phase offset, so its edges never meet the core clock's.
  initial begin
    wait (options_read);
    #(reg_phase_ns);
    forever #(REG_PERIOD_NS / 2.0) reg_clk = ~reg_clk;
  end

  longint clk_cycles = 0;
  always @(posedge clk) clk_cycles <= clk_cycles + 1;

  // The bench drives and samples a quarter period after an edge, never on it.
  task automatic clk_wait(input int cycles);
    repeat (cycles) @(posedge clk);
    #(clk_period_ns * 0.25);
  endtask

  task automatic reg_wait(input int cycles);
    csr.wait_cycles(cycles);
  endtask

  // Verdict and progress
  int mismatches = 0;

  task automatic fail(input string reason);
    finish_failed("BENCH", reason);
  endtask

  task automatic mismatch(input string text);
    if (mismatches < 16)
      $display("mismatch: %s", text);
    else if (mismatches == 16)
      $display("mismatch: further mismatches are counted but not shown");
    mismatches++;
  endtask

  task automatic settle(input string what);
    if (mismatches != 0)
      fail($sformatf("%0d mismatches in %s", mismatches, what));
    progress({what, ": pass"});
  endtask

  always @(posedge clk)
    if (clk_cycles == watchdog_limit)
      fail($sformatf("watchdog: no verdict after %0d clk cycles", watchdog_limit));

  // Sample streams
  logic [127:0] burst [CHANNELS][BURST_BEATS];
  int beat_index [CHANNELS] = '{default: 0};
  int burst_length [CHANNELS] = '{default: 0};
  int gap_percent [CHANNELS] = '{default: 0};
  bit restart [CHANNELS] = '{default: 1'b0};
  bit capture_open [CHANNELS] = '{default: 1'b0};
  int captured [CHANNELS] = '{default: 0};
  longint capture_cycle [CHANNELS] = '{default: 0};
  bit stream_checks = 1'b0;
  logic [31:0] stream_random = 32'h2545_F491;

  // A beat may move only while the channel is armed and not full. An offered beat is held until it moves.
  always @(posedge clk) begin
    for (int k = 0; k < CHANNELS; k++) begin
      bit held;

      if (stream_checks && $isunknown(smp_ready[k]))
        fail($sformatf("smp%0d_ready is unknown", k));
      if (stream_checks && smp_ready[k] === 1'b1 && !capture_open[k])
        fail($sformatf("smp%0d_ready is high while channel %0d is not armed, is full or is in reset", k, k));

      if (smp_valid[k] && smp_ready[k] === 1'b1) begin
        beat_index[k]++;
        captured[k]++;
        if (captured[k] == BURST_BEATS) begin
          capture_open[k] = 1'b0;
          capture_cycle[k] = clk_cycles;
        end
      end

      if (restart[k]) begin
        restart[k] = 1'b0;
        beat_index[k] = 0;
        held = 1'b0;
      end else begin
        held = smp_valid[k] && smp_ready[k] !== 1'b1;
      end

      if (!held && beat_index[k] < burst_length[k]) begin
        stream_random = xorshift(stream_random);
        if (int'(stream_random % 100) >= gap_percent[k]) begin
          smp_valid[k] <= 1'b1;
          smp_data[k] <= burst[k][beat_index[k]];
        end else if (smp_valid[k]) begin
          smp_valid[k] <= 1'b0;
        end
      end else if (!held && smp_valid[k]) begin
        smp_valid[k] <= 1'b0;
      end
    end
  end

  // Register port
  localparam int ACCESS_LIMIT = 5000;

  longint request_cycle = 0;
  bit port_checks = 1'b0;

  always @(posedge reg_clk) begin
    if (port_checks && $isunknown({csr.ack, done_irq}))
      fail("csr_ack or done_irq is unknown");
    if (port_checks && csr.state == 0 && csr.ack === 1'b1)
      fail("csr_ack is high with no access in flight");
  end

  always @(posedge csr.req) request_cycle = clk_cycles;

  // One driver process runs every access, so the tasks that ask for one stay small.
  bit access_request = 1'b0;
  bit access_write = 1'b0;
  logic [15:0] access_address = '0;
  logic [31:0] access_data = '0;
  logic [31:0] access_result = '0;

  initial begin
    csr.idle_kind = csr.IDLE_RANDOM;
    forever begin
      int outcome;

      wait (access_request);
      csr.align();
      if (csr.ack !== 1'b0)
        fail($sformatf("csr_ack is not low before an access to 0x%04h", access_address));
      csr.access(access_write, access_address, access_data, ACCESS_LIMIT, access_result, outcome);
      if (outcome == 1)
        fail($sformatf("no acknowledge for the %s of 0x%04h", access_write ? "write" : "read", access_address));
      if (outcome == 2)
        fail($sformatf("csr_ack stays high after the access to 0x%04h", access_address));
      access_request = 1'b0;
    end
  end

  task automatic csr_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
    access_write = write;
    access_address = address;
    access_data = data;
    access_request = 1'b1;
    wait (!access_request);
    read_data = access_result;
  endtask

  task automatic csr_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    csr_access(1'b1, address, data, unused);
  endtask

  task automatic csr_read(input logic [15:0] address, output logic [31:0] data);
    csr_access(1'b0, address, '0, data);
  endtask

  task automatic part_write(input int channel, input logic [7:0] register, input logic [31:0] data);
    csr_write(partition_address(channel, register), data);
  endtask

  task automatic part_read(input int channel, input logic [7:0] register, output logic [31:0] data);
    csr_read(partition_address(channel, register), data);
  endtask

  task automatic expect_read(input logic [15:0] address, input logic [31:0] mask, input logic [31:0] expected,
                             input string what);
    logic [31:0] value;
    csr_read(address, value);
    if ((value & mask) !== (expected & mask))
      mismatch($sformatf("%s reads 0x%08h, expected 0x%08h (mask 0x%08h)", what, value, expected, mask));
  endtask

  // Interrupt
  bit irq_checks = 1'b0;
  bit irq_enabled_model = 1'b0;
  bit sequence_open = 1'b0;
  bit irq_held_high = 1'b0;
  logic done_irq_before = 1'b0;

  always @(posedge reg_clk) begin
    if (irq_checks && done_irq === 1'b1 && !irq_enabled_model)
      fail("done_irq is high while IRQ_ENABLE.DONE is clear");
    if (irq_checks && done_irq === 1'b1 && done_irq_before !== 1'b1 && !sequence_open)
      fail("done_irq rose with no sequence started");
    if (irq_held_high && done_irq !== 1'b1)
      fail("done_irq fell while IRQ_STATUS.DONE was to stay set");
    done_irq_before <= done_irq;
  end

  task automatic enable_irq(input bit enable);
    if (enable)
      irq_enabled_model = 1'b1;
    csr_write(IRQ_ENABLE, {31'b0, enable});
    if (!enable)
      irq_enabled_model = 1'b0;
  endtask

  // Case files
  string case_name [CHANNELS];
  logic [127:0] case_beats [CHANNELS][BURST_BEATS];
  logic [63:0] start_taps [CHANNELS][TAP_WORDS];
  logic [15:0] start_rx [CHANNELS][RX_TAPS];
  logic [31:0] case_config [CHANNELS][CONFIG_WORDS];
  logic [255:0] expect_history [CHANNELS][HISTORY_WORDS];
  int expect_history_lines [CHANNELS];
  logic [63:0] expect_taps [CHANNELS][TAP_WORDS];
  logic [15:0] expect_rx [CHANNELS][RX_TAPS];
  logic [23:0] expect_phase [CHANNELS];
  logic [23:0] expect_freq [CHANNELS];
  logic [31:0] expect_reference [CHANNELS];
  logic [31:0] expect_match [CHANNELS];
  logic [31:0] expect_results [CHANNELS][RESULT_WORDS];
  logic [255:0] file_values [BURST_BEATS];

  function automatic string trimmed(input string text);
    int first;
    int last;
    first = 0;
    last = text.len() - 1;
    while (first <= last && (text.getc(first) == " " || text.getc(first) == "\t"))
      first++;
    while (last >= first && (text.getc(last) == "\n" || text.getc(last) == "\r" || text.getc(last) == " "
                             || text.getc(last) == "\t"))
      last--;
    return (last < first) ? "" : text.substr(first, last);
  endfunction

  // Read one value a line and check the line count and width, so a cut or stale file fails.
  task automatic read_hex(input string path, input int lines, input int digits);
    int file;
    int count;
    int code;
    string line;
    logic [255:0] value;

    file = $fopen(path, "r");
    if (file == 0)
      fail({"case file missing: ", path});
    count = 0;
    while (!$feof(file)) begin
      code = $fgets(line, file);
      if (code == 0)
        break;
      line = trimmed(line);
      if (line.len() == 0)
        continue;
      if (line.len() != digits)
        fail($sformatf("%s line %0d has %0d digits, expected %0d", path, count + 1, line.len(), digits));
      if (count >= lines)
        fail($sformatf("%s has more than %0d lines", path, lines));
      value = '0;
      code = $sscanf(line, "%h", value);
      if (code != 1)
        fail($sformatf("%s line %0d is not hexadecimal", path, count + 1));
      file_values[count] = value;
      count++;
    end
    $fclose(file);
    if (count != lines)
      fail($sformatf("%s has %0d lines, expected %0d", path, count, lines));
  endtask

  task automatic load_case(input int channel, input string name);
    string folder;

    folder = {case_dir, "/", name};
    case_name[channel] = name;

    read_hex({folder, "/config.hex"}, CONFIG_WORDS, 8);
    for (int i = 0; i < CONFIG_WORDS; i++)
      case_config[channel][i] = file_values[i][31:0];

    read_hex({folder, "/beats.hex"}, BURST_BEATS, 32);
    for (int i = 0; i < BURST_BEATS; i++)
      case_beats[channel][i] = file_values[i][127:0];

    read_hex({folder, "/taps.hex"}, TAP_WORDS, 16);
    for (int i = 0; i < TAP_WORDS; i++)
      start_taps[channel][i] = file_values[i][63:0];

    read_hex({folder, "/rx_taps.hex"}, RX_TAPS, 4);
    for (int i = 0; i < RX_TAPS; i++)
      start_rx[channel][i] = file_values[i][15:0];

    expect_history_lines[channel] = history_lines(case_config[channel][0]);
    read_hex({folder, "/expect_history.hex"}, expect_history_lines[channel], 64);
    for (int i = 0; i < expect_history_lines[channel]; i++)
      expect_history[channel][i] = file_values[i];

    read_hex({folder, "/expect_taps.hex"}, TAP_WORDS, 16);
    for (int i = 0; i < TAP_WORDS; i++)
      expect_taps[channel][i] = file_values[i][63:0];

    read_hex({folder, "/expect_rx_taps.hex"}, RX_TAPS, 4);
    for (int i = 0; i < RX_TAPS; i++)
      expect_rx[channel][i] = file_values[i][15:0];

    read_hex({folder, "/expect_status.hex"}, 4, 8);
    expect_phase[channel] = file_values[0][23:0];
    expect_freq[channel] = file_values[1][23:0];
    expect_reference[channel] = file_values[2][31:0];
    expect_match[channel] = file_values[3][31:0];

    read_hex({folder, "/expect_results.hex"}, RESULT_WORDS, 8);
    for (int i = 0; i < RESULT_WORDS; i++)
      expect_results[channel][i] = file_values[i][31:0];
  endtask

  // Load eight cases from a comma-separated list
  task automatic load_cases(input string default_list);
    string text;
    string name;
    string names [$];
    string shown;

    text = (case_list.len() != 0) ? case_list : default_list;
    name = "";
    for (int i = 0; i < text.len(); i++) begin
      if (text.getc(i) == ",") begin
        names.push_back(name);
        name = "";
      end else begin
        name = {name, text.substr(i, i)};
      end
    end
    names.push_back(name);
    if (names.size() != CHANNELS)
      fail({"a case list needs eight names: ", text});
    shown = "";
    for (int k = 0; k < CHANNELS; k++) begin
      load_case(k, names[k]);
      shown = {shown, (k == 0) ? "" : " ", case_name[k]};
    end
    progress({"cases on channels 0 to 7: ", shown});
  endtask

  // Channel set-up
  logic [31:0] tap_lo_shadow [CHANNELS];
  logic [31:0] tap_hi_shadow [CHANNELS];
  bit tap_shadow_known [CHANNELS] = '{default: 1'b0};
  logic [15:0] rx_shadow [CHANNELS][RX_TAPS];
  bit rx_shadow_known [CHANNELS] = '{default: 1'b0};
  logic [31:0] pilot_shadow [CHANNELS][PILOT_WORDS + 1];

  // REF_RESULT as each channel's runs have left it: a run sets the fields of the slots it writes
  logic [31:0] reference_model [CHANNELS];

  // Return register shadows to the reset values after a core reset
  task automatic forget_partition_state();
    for (int k = 0; k < CHANNELS; k++) begin
      tap_shadow_known[k] = 1'b0;
      rx_shadow_known[k] = 1'b1;
      for (int n = 0; n < RX_TAPS; n++)
        rx_shadow[k][n] = rx_tap_reset(n);
      for (int w = 0; w <= PILOT_WORDS; w++)
        pilot_shadow[k][w] = '0;
      reference_model[k] = '0;
    end
  endtask

  // Write the words in the order of their values and skip TAP_LO and TAP_HI writes that would not change them, so
  // that a value that stands in several words is written once.
  task automatic load_taps(input int channel);
    int order [TAP_WORDS];

    for (int n = 0; n < TAP_WORDS; n++) begin
      int place;
      place = n;
      while (place > 0 && start_taps[channel][order[place - 1]] > start_taps[channel][n]) begin
        order[place] = order[place - 1];
        place--;
      end
      order[place] = n;
    end
    foreach (order[n]) begin
      int i;
      i = order[n];
      if (!tap_shadow_known[channel] || tap_lo_shadow[channel] !== start_taps[channel][i][31:0]) begin
        part_write(channel, P_TAP_LO, start_taps[channel][i][31:0]);
        tap_lo_shadow[channel] = start_taps[channel][i][31:0];
      end
      if (!tap_shadow_known[channel] || tap_hi_shadow[channel] !== start_taps[channel][i][63:32]) begin
        part_write(channel, P_TAP_HI, start_taps[channel][i][63:32]);
        tap_hi_shadow[channel] = start_taps[channel][i][63:32];
      end
      tap_shadow_known[channel] = 1'b1;
      part_write(channel, P_TAP_ADDR, 32'h100 | 32'(i));
    end
  endtask

  task automatic load_rx_taps(input int channel);
    for (int n = 0; n < RX_TAPS; n++) begin
      if (!rx_shadow_known[channel] || rx_shadow[channel][n] !== start_rx[channel][n])
        part_write(channel, P_RX_TAP + 8'(n), {16'b0, start_rx[channel][n]});
      rx_shadow[channel][n] = start_rx[channel][n];
    end
    rx_shadow_known[channel] = 1'b1;
  endtask

  // A one-pass case whose pass is linear runs the same with any nonzero RX_PASSES, so each test can set a
  // different bit of the field.
  int linear_passes = 0;

  // PILOT_CFG and PILOT_0 to PILOT_3, skipping a write that would not change the register
  task automatic load_pilots(input int channel, input logic [31:0] values [PILOT_WORDS + 1]);
    for (int w = 0; w <= PILOT_WORDS; w++) begin
      if (pilot_shadow[channel][w] !== values[w])
        part_write(channel, P_PILOT_CFG + 8'(w), values[w]);
      pilot_shadow[channel][w] = values[w];
    end
  endtask

  task automatic setup_channel(input int channel);
    logic [31:0] config_value;
    logic [31:0] pilots [PILOT_WORDS + 1];

    config_value = case_config[channel][0];
    if (linear_passes != 0 && passes_of(config_value) == 1 && config_value[9:6] != 4'd0)
      config_value[9:6] = 4'(linear_passes);
    part_write(channel, P_CONFIG, config_value);
    part_write(channel, P_STEP, case_config[channel][1]);
    part_write(channel, P_FREQ_INIT, case_config[channel][2]);
    for (int w = 0; w <= PILOT_WORDS; w++)
      pilots[w] = case_config[channel][3 + w];
    load_pilots(channel, pilots);
    load_taps(channel);
    load_rx_taps(channel);
  endtask

  task automatic setup_channels(input logic [7:0] mask);
    for (int k = 0; k < CHANNELS; k++)
      if (mask[k])
        setup_channel(k);
    progress($sformatf("configuration, starting taps and receiver-side taps loaded (mask 0x%02h)", mask));
  endtask

  // Offer the channel's case burst from beat 0, replacing any beat that waits.
  task automatic start_burst(input int channel, input int gap);
    clk_wait(1);
    for (int i = 0; i < BURST_BEATS; i++)
      burst[channel][i] = case_beats[channel][i];
    gap_percent[channel] = gap;
    burst_length[channel] = BURST_BEATS;
    restart[channel] = 1'b1;
  endtask

  task automatic start_blank_burst(input int channel);
    clk_wait(1);
    for (int i = 0; i < BURST_BEATS; i++)
      burst[channel][i] = '0;
    gap_percent[channel] = 0;
    burst_length[channel] = BURST_BEATS;
    restart[channel] = 1'b1;
  endtask

  task automatic arm(input int channel);
    captured[channel] = 0;
    capture_open[channel] = 1'b1;
    part_write(channel, P_CONTROL, ARM);
  endtask

  task automatic wait_captured(input logic [7:0] mask, input longint limit);
    longint start;
    bit complete;

    start = clk_cycles;
    forever begin
      complete = 1'b1;
      for (int k = 0; k < CHANNELS; k++)
        if (mask[k] && captured[k] < BURST_BEATS)
          complete = 1'b0;
      if (complete)
        break;
      @(posedge clk);
      if (clk_cycles - start > limit)
        fail($sformatf("bursts not captured within %0d cycles (mask 0x%02h)", limit, mask));
    end
    clk_wait(1);
  endtask

  task automatic wait_state(input int channel, input logic [1:0] state, input int tries);
    logic [31:0] value;
    for (int i = 0; i < tries; i++) begin
      part_read(channel, P_STATUS, value);
      if (value[1:0] == state)
        return;
    end
    fail($sformatf("channel %0d never reached state %0d (STATUS 0x%08h)", channel, state, value));
  endtask

  // Sequences
  longint start_cycle = 0;
  longint start_ack_cycle = 0;

  // The clk edge count when csr_ack last rose. The sequencer's bounds count edges from there, and csr_ack never
  // rises on a clk edge, so edge N after it has passed once the count has grown by N.
  longint ack_cycle = 0;
  always @(posedge csr.ack) ack_cycle = clk_cycles;

  task automatic start_sequence(input logic [7:0] mask);
    csr_write(CHANNEL_MASK, {24'b0, mask});
    sequence_open = 1'b1;
    csr_write(CONTROL, START);
    start_cycle = request_cycle;
    start_ack_cycle = ack_cycle;
    progress($sformatf("START, mask 0x%02h", mask));
  endtask

  // Wait on the level itself rather than checking it every cycle, which would cost a time step a cycle
  task automatic wait_done_irq(input longint limit);
    fork
      wait (done_irq === 1'b1);
      #(real'(limit) * clk_period_ns);
    join_any
    disable fork;
    clk_wait(1);
    if (done_irq !== 1'b1)
      fail($sformatf("no done_irq within %0d cycles", limit));
  endtask

  task automatic end_sequence(input logic [7:0] mask, input bit clear_irq);
    logic [31:0] value;

    csr_read(STATUS, value);
    if ((value[7:0] & mask) != mask || value[15:8] != mask || value[17:16] != 2'b00)
      mismatch($sformatf("STATUS reads 0x%08h after the sequence of mask 0x%02h", value, mask));
    expect_read(IRQ_STATUS, 32'h1, 32'h1, "IRQ_STATUS after the sequence");
    if (clear_irq) begin
      csr_write(IRQ_STATUS, 32'h1);
      reg_wait(2);
      if (done_irq !== 1'b0)
        mismatch("done_irq stays high after IRQ_STATUS.DONE is cleared");
      sequence_open = 1'b0;
    end
    settle("sequence status");
  endtask

  task automatic run_sequence(input logic [7:0] mask, input longint limit, input bit clear_irq,
                              output longint cycles);
    start_sequence(mask);
    wait_done_irq(limit);
    cycles = clk_cycles - start_cycle;
    progress($sformatf("done_irq %0d cycles after START", cycles));
    end_sequence(mask, clear_irq);
  endtask

  // Bounds of the sequencer in clk edges after csr_ack of START or ABORT, for the full mask. Each partition access
  // of the bench in between adds ACCESS_EDGES.
  localparam int RUN_EDGE [CHANNELS] = '{4, 13, 24, 37, 52, 69, 88, 109};
  localparam int LEVEL_EDGE [CHANNELS] = '{8, 18, 30, 44, 60, 78, 98, 120};
  localparam int ABORT_READY_EDGE [CHANNELS] = '{29, 38, 49, 62, 77, 94, 113, 134};
  localparam int ABORT_END_EDGE = 143;
  localparam int ABORT_BUSY_EDGE = 110;
  localparam int ACCESS_EDGES = 20;

  function automatic bit nominal_clocks();
    return clk_period_ns > 0.999 && clk_period_ns < 1.001;
  endfunction

  // Read STATUS back to back after START until every bound has passed. The done levels of the set channels must
  // fall in channel order, stay low, and be low in every read raised after their bound.
  task automatic watch_levels(input logic [7:0] set, input int accesses, input string what);
    logic [31:0] value;
    logic [7:0] fallen;
    longint raised;
    int last;
    int extra;
    string trace;

    extra = accesses * ACCESS_EDGES;
    last = 0;
    for (int k = 0; k < CHANNELS; k++)
      if (set[k])
        last = k;
    fallen = '0;
    trace = "";
    for (int i = 0; ; i++) begin
      csr_read(STATUS, value);
      raised = request_cycle - start_ack_cycle;
      trace = {trace, $sformatf(" %0d:%02h", raised, value[7:0])};
      if ((fallen & value[7:0]) != 8'h00)
        mismatch($sformatf("%s: done levels 0x%02h rose again in the read raised at edge %0d", what,
                           fallen & value[7:0], raised));
      fallen |= set & ~value[7:0];
      for (int k = 1; k < CHANNELS; k++)
        for (int j = 0; j < k; j++)
          if (fallen[k] && set[j] && !fallen[j])
            mismatch($sformatf("%s: done level %0d is low before level %0d in the read raised at edge %0d (0x%02h)",
                               what, k, j, raised, value[7:0]));
      for (int k = 0; k < CHANNELS; k++)
        if (set[k] && value[k] && raised >= LEVEL_EDGE[k] + extra)
          mismatch($sformatf("%s: done level %0d is high in the read raised at edge %0d, bound %0d", what, k, raised,
                             LEVEL_EDGE[k] + extra));
      if (raised >= LEVEL_EDGE[last] + extra)
        break;
      if (i == 40)
        fail($sformatf("%s: STATUS reads did not reach edge %0d", what, LEVEL_EDGE[last] + extra));
    end
    progress($sformatf("%s: STATUS[7:0] by the edge its read was raised at:%s", what, trace));
  endtask

  // Each channel of the mask must show its RUN in a partition STATUS read raised after the RUN's bound
  task automatic check_runs_arrived(input logic [7:0] mask, input int accesses, input logic [31:0] status_mask,
                                    input logic [31:0] expected, input string what);
    logic [31:0] value;
    longint raised;

    for (int k = 0; k < CHANNELS; k++) begin
      if (!mask[k])
        continue;
      part_read(k, P_STATUS, value);
      raised = request_cycle - start_ack_cycle;
      if (raised < RUN_EDGE[k] + accesses * ACCESS_EDGES)
        fail($sformatf("%s: the read of channel %0d was raised at edge %0d, before the RUN bound", what, k, raised));
      if ((value & status_mask) !== (expected & status_mask))
        mismatch($sformatf("%s: channel %0d STATUS reads 0x%08h at edge %0d, expected 0x%08h (mask 0x%08h)", what, k,
                           value, raised, expected, status_mask));
      accesses++;
    end
  endtask

  // Global ABORT. The ready of each channel that was high when the ABORT was raised is sampled between clk edges
  // until it falls, and every ready must fall by its bound and in channel order.
  bit ready_watch = 1'b0;
  logic [CHANNELS-1:0] ready_armed = '0;
  longint ready_low_cycle [CHANNELS];
  longint abort_ack_cycle = 0;

  always @(negedge clk)
    if (ready_watch)
      for (int k = 0; k < CHANNELS; k++)
        if (ready_armed[k] && ready_low_cycle[k] < 0 && smp_ready[k] !== 1'b1) begin
          ready_low_cycle[k] = clk_cycles;
          capture_open[k] = 1'b0;
        end

  task automatic abort_begin();
    ready_armed = smp_ready;
    for (int k = 0; k < CHANNELS; k++)
      ready_low_cycle[k] = -1;
    ready_watch = 1'b1;
    csr_write(CONTROL, ABORT_ALL);
    abort_ack_cycle = ack_cycle;
  endtask

  // Poll STATUS until bit 17 clears, which a read raised after the bound must show. Every channel must then be
  // idle, with ready low and RUN pending clear. Each partition access of the bench during the ABORT adds
  // ACCESS_EDGES to the bounds.
  task automatic abort_finish(input string what, input int accesses = 0);
    logic [31:0] value;
    longint raised;
    string fell;
    int extra;

    extra = accesses * ACCESS_EDGES;

    for (int i = 0; ; i++) begin
      csr_read(STATUS, value);
      raised = request_cycle - abort_ack_cycle;
      if (i == 0 && value[16] !== 1'b0)
        mismatch($sformatf("%s: STATUS reads 0x%08h in the first read after the ABORT, engine busy", what, value));
      if (value[17] == 1'b0)
        break;
      if (raised >= ABORT_END_EDGE + extra) begin
        mismatch($sformatf("%s: STATUS reads 0x%08h in the read raised at edge %0d, bound %0d", what, value, raised,
                           ABORT_END_EDGE + extra));
        wait_sequence_idle(what);
        break;
      end
    end
    if (smp_ready !== '0)
      mismatch($sformatf("%s: ready 0x%02h once STATUS shows the ABORT over", what, smp_ready));
    ready_watch = 1'b0;
    fell = "";
    for (int k = 0; k < CHANNELS; k++) begin
      if (!ready_armed[k])
        continue;
      if (ready_low_cycle[k] < 0) begin
        mismatch($sformatf("%s: smp%0d_ready never fell", what, k));
        continue;
      end
      fell = {fell, $sformatf(" %0d:%0d", k, ready_low_cycle[k] - abort_ack_cycle)};
      if (ready_low_cycle[k] - abort_ack_cycle > ABORT_READY_EDGE[k] + extra)
        mismatch($sformatf("%s: smp%0d_ready fell after edge %0d, bound %0d", what, k,
                           ready_low_cycle[k] - abort_ack_cycle, ABORT_READY_EDGE[k] + extra));
      for (int j = 0; j < k; j++)
        if (ready_armed[j] && ready_low_cycle[j] > ready_low_cycle[k])
          mismatch($sformatf("%s: smp%0d_ready fell before smp%0d_ready", what, k, j));
    end
    for (int k = 0; k < CHANNELS; k++)
      expect_read(partition_address(k, P_STATUS), 32'h0000_000B, 32'h0,
                  $sformatf("%s: channel %0d STATUS once the ABORT is over", what, k));
    progress($sformatf("%s: STATUS[17] clear at the read raised at edge %0d, ready fell by edge:%s", what, raised,
                       (fell.len() == 0) ? " none armed" : fell));
  endtask

  task automatic abort_all(input string what);
    abort_begin();
    abort_finish(what);
  endtask

  // Comparison with the model

  // Partition STATUS with DONE after a run of these passes
  function automatic logic [31:0] done_status(input int passes, input logic [1:0] state);
    return 32'((((passes - 1) % 4) << 8) | ((passes % 16) << 4) | 4 | state);
  endfunction

  // A run ends captured, and an ABORT after it leaves the channel idle, both with DONE, the passes and the slot
  task automatic compare_partition_status(input int channel, input logic [1:0] state = CAPTURED);
    logic [31:0] value;
    int passes;

    passes = passes_of(case_config[channel][0]);
    part_read(channel, P_STATUS, value);
    if (value !== done_status(passes, state))
      mismatch($sformatf("channel %0d STATUS reads 0x%08h after %0d passes, expected state %0d with DONE", channel,
                         value, passes, state));
  endtask

  // REF_RESULT and REF_MATCH are compared whole, so their unused bits must read 0.
  task automatic compare_carrier(input int channel);
    logic [31:0] written;

    expect_read(partition_address(channel, P_PHASE), 32'h00FF_FFFF, {8'b0, expect_phase[channel]},
                $sformatf("channel %0d PHASE (%s)", channel, case_name[channel]));
    expect_read(partition_address(channel, P_FREQ), 32'h00FF_FFFF, {8'b0, expect_freq[channel]},
                $sformatf("channel %0d FREQ (%s)", channel, case_name[channel]));
    written = reference_slots(passes_of(case_config[channel][0]));
    reference_model[channel] = (reference_model[channel] & ~written) | (expect_reference[channel] & written);
    expect_read(partition_address(channel, P_REF_RESULT), 32'hFFFF_FFFF, reference_model[channel],
                $sformatf("channel %0d REF_RESULT (%s)", channel, case_name[channel]));
    expect_read(partition_address(channel, P_REF_MATCH), 32'hFFFF_FFFF, expect_match[channel],
                $sformatf("channel %0d REF_MATCH (%s)", channel, case_name[channel]));
  endtask

  // SKEW and GAIN are compared as their 16-bit fields.
  task automatic compare_results(input int channel);
    string labels [4];
    labels = '{"SKEW_X", "GAIN_X", "SKEW_Y", "GAIN_Y"};
    for (int i = 0; i < 4; i++)
      expect_read(SKEW_X + 16'(4 * channel + i), 32'h0000_FFFF, expect_results[channel][i],
                  $sformatf("%s of channel %0d (%s)", labels[i], channel, case_name[channel]));
  endtask

  task automatic compare_response(input int channel);
    for (int m = 0; m < 16; m++)
      expect_read(RESP_X + 16'(m), 32'hFFFF_FFFF, expect_results[channel][4 + m],
                  $sformatf("RESP_X[%0d] of channel %0d (%s)", m, channel, case_name[channel]));
    for (int m = 0; m < 16; m++)
      expect_read(RESP_Y + 16'(m), 32'hFFFF_FFFF, expect_results[channel][20 + m],
                  $sformatf("RESP_Y[%0d] of channel %0d (%s)", m, channel, case_name[channel]));
  endtask

  task automatic compare_rx_taps(input int channel);
    for (int n = 0; n < RX_TAPS; n++)
      expect_read(partition_address(channel, P_RX_TAP + 8'(n)), 32'h0000_FFFF, {16'b0, expect_rx[channel][n]},
                  $sformatf("channel %0d RX_TAP %0d (%s)", channel, n, case_name[channel]));
    for (int n = 0; n < RX_TAPS; n++)
      rx_shadow[channel][n] = expect_rx[channel][n];
    rx_shadow_known[channel] = (mismatches == 0);
  endtask

  task automatic compare_tap_word(input int channel, input int i);
    logic [31:0] low;
    logic [31:0] high;

    part_write(channel, P_TAP_ADDR, 32'(i));
    part_read(channel, P_TAP_LO, low);
    part_read(channel, P_TAP_HI, high);
    if ({high, low} !== expect_taps[channel][i])
      mismatch($sformatf("channel %0d tap bank %0d word %0d reads %016h, expected %016h (%s)", channel, i / 32,
                         i % 32, {high, low}, expect_taps[channel][i], case_name[channel]));
    tap_shadow_known[channel] = 1'b0;
  endtask

  task automatic compare_taps(input int channel);
    for (int i = 0; i < TAP_WORDS; i++)
      compare_tap_word(channel, i);
  endtask

  task automatic fetch_snapshot(input int channel, input int word, output logic [255:0] data);
    logic [31:0] value;

    csr_write(SNAP_ADDR, snap_address(channel, word));
    for (int i = 0; i <= 100; i++) begin
      csr_read(SNAP_STATUS, value);
      if (value[0] == 1'b0)
        break;
      if (i == 100)
        fail($sformatf("SNAP_STATUS stays busy for channel %0d word %0d", channel, word));
    end
    for (int w = 0; w < 8; w++) begin
      csr_read(SNAP_DATA + 16'(w), value);
      data[32 * w +: 32] = value;
    end
  endtask

  task automatic compare_history_words(input int channel, input int first, input int count);
    logic [255:0] data;

    for (int word = first; word < first + count; word++) begin
      fetch_snapshot(channel, word, data);
      if (data !== expect_history[channel][word])
        mismatch($sformatf("channel %0d history word %0d (%s)\n    read     %064h\n    expected %064h", channel,
                           word, case_name[channel], data, expect_history[channel][word]));
    end
  endtask

  task automatic compare_history(input int channel);
    compare_history_words(channel, 0, expect_history_lines[channel]);
  endtask

  task automatic wait_engine_idle();
    logic [31:0] value;
    for (int i = 0; i <= 2000; i++) begin
      csr_read(STATUS, value);
      if (value[16] == 1'b0)
        return;
    end
    fail("the engine stays busy");
  endtask

  // Let the engine process a history slot of a channel, with its response stored
  task automatic engine_slot_response(input int channel, input int slot);
    csr_write(RESP_CHAN, channel);
    csr_write(ENGINE_CMD, engine_command(channel, slot));
    wait_engine_idle();
    compare_results(channel);
    compare_response(channel);
  endtask

  // Let the engine process a channel's last snapshot again
  task automatic engine_response(input int channel);
    logic [31:0] value;

    part_read(channel, P_STATUS, value);
    engine_slot_response(channel, int'(value[9:8]));
  endtask

  // The partition's own registers after a case's run, which can be read while other channels run
  task automatic compare_partition(input int channel, input bit with_taps, input logic [1:0] state = CAPTURED);
    compare_partition_status(channel, state);
    compare_carrier(channel);
    compare_rx_taps(channel);
    if (with_taps) begin
      compare_taps(channel);
      settle($sformatf("channel %0d taps and status against %s", channel, case_name[channel]));
    end else begin
      settle($sformatf("channel %0d status against %s", channel, case_name[channel]));
    end
  endtask

  // Results, response and history, which the engine and the snapshot port give once no sequence is busy. A negative
  // response channel compares no response.
  task automatic compare_outcome(input logic [7:0] mask, input logic [7:0] history_mask, input int resp_channel);
    for (int k = 0; k < CHANNELS; k++)
      if (mask[k])
        compare_results(k);
    if (resp_channel >= 0)
      compare_response(resp_channel);
    for (int k = 0; k < CHANNELS; k++)
      if (history_mask[k])
        compare_history(k);
    settle($sformatf("results of mask 0x%02h, response of channel %0d, history of mask 0x%02h", mask, resp_channel,
                     history_mask));
  endtask

  // Poll the done levels in STATUS until the channel's run has written its last snapshot
  task automatic wait_channel_done(input int channel);
    logic [31:0] value;
    longint start;

    start = clk_cycles;
    forever begin
      csr_read(STATUS, value);
      if (value[channel] === 1'b1)
        return;
      if (clk_cycles - start > 5 * SYMBOLS * 46 * 8)
        fail($sformatf("channel %0d does not finish its run (STATUS 0x%08h)", channel, value));
      clk_wait(200);
    end
  endtask

  // Compare the partitions of the masked channels as their runs end, while the engine works through them
  task automatic compare_partitions_when_done(input logic [7:0] mask, input logic [7:0] taps_mask);
    for (int k = 0; k < CHANNELS; k++)
      if (mask[k]) begin
        wait_channel_done(k);
        compare_partition(k, taps_mask[k]);
      end
  endtask

  // Resets
  bit reg_reset_settled = 1'b0;

  always @(posedge reg_clk)
    if (reg_reset_settled && (csr.ack !== 1'b0 || done_irq !== 1'b0))
      fail("csr_ack or done_irq is high while reg_rst_n is held");

  // Partition K must drop smpK_ready at edge K + 4, counting the edge that first samples rst_n low as edge 1.
  task automatic core_reset_assert();
    bit capturing [CHANNELS];
    string checked;

    @(posedge clk);
    #(clk_period_ns * 0.3);
    checked = "";
    for (int k = 0; k < CHANNELS; k++) begin
      capturing[k] = capture_open[k] && captured[k] < BURST_BEATS - 16 && smp_ready[k] === 1'b1;
      if (capturing[k])
        checked = {checked, $sformatf(" %0d", k)};
    end
    rst_n = 1'b0;
    progress({"rst_n asserted, channels capturing:", (checked.len() == 0) ? " none" : checked});

    for (int edge_number = 1; edge_number <= CHANNELS + 4; edge_number++) begin
      @(posedge clk);
      #(clk_period_ns * 0.3);
      for (int k = 0; k < CHANNELS; k++) begin
        if (capturing[k] && edge_number < k + 4 && smp_ready[k] !== 1'b1)
          mismatch($sformatf("smp%0d_ready fell at edge %0d, expected edge %0d", k, edge_number, k + 4));
        if (edge_number >= k + 4 && smp_ready[k] !== 1'b0)
          mismatch($sformatf("smp%0d_ready is high after edge %0d, expected low from edge %0d", k, edge_number,
                             k + 4));
        if (edge_number == k + 4)
          capture_open[k] = 1'b0;
      end
    end
    forget_partition_state();
  endtask

  task automatic core_reset_release(input bit restart_streams);
    @(posedge clk);
    #(clk_period_ns * 0.3);
    rst_n = 1'b1;
    if (restart_streams)
      for (int k = 0; k < CHANNELS; k++) begin
        for (int i = 0; i < BURST_BEATS; i++)
          burst[k][i] = case_beats[k][i];
        gap_percent[k] = 0;
        burst_length[k] = BURST_BEATS;
        restart[k] = 1'b1;
      end
    progress("rst_n released");
  endtask

  task automatic core_reset_pulse(input int cycles);
    core_reset_assert();
    clk_wait(cycles);
    core_reset_release(1'b0);
  endtask

  task automatic reg_reset_assert();
    @(posedge reg_clk);
    #(REG_PERIOD_NS * 0.3);
    reg_rst_n = 1'b0;
    progress("reg_rst_n asserted");
    reg_wait(3);
    reg_reset_settled = 1'b1;
    irq_enabled_model = 1'b0;
  endtask

  task automatic reg_reset_release();
    @(posedge reg_clk);
    #(REG_PERIOD_NS * 0.3);
    reg_reset_settled = 1'b0;
    reg_rst_n = 1'b1;
    progress("reg_rst_n released");
  endtask

  task automatic power_up();
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    reg_wait(24);
    reg_rst_n = 1'b1;
    clk_wait(5);
    rst_n = 1'b1;
    clk_wait(40);
    forget_partition_state();
    stream_checks = 1'b1;
    port_checks = 1'b1;
    irq_checks = 1'b1;
    progress("both resets released after power-up");
  endtask

  // A read in flight when rst_n falls returns either the value from before the reset or the reset value.
  task automatic read_across_core_reset(input int channel, input int delay, input logic [31:0] written);
    logic [31:0] value;
    int earlier;
    bit answered;
    string outcome;

    part_write(channel, P_CONFIG, written);
    earlier = csr.acknowledges;
    fork
      csr_read(partition_address(channel, P_CONFIG), value);
      begin
        reg_wait(delay + 1);
        answered = (csr.acknowledges != earlier);
        core_reset_pulse(24);
      end
    join
    if (answered)
      outcome = "acknowledged before the reset";
    else if (value === written)
      outcome = "completed by the core, acknowledged with its data";
    else
      outcome = "performed after the reset";
    if (value !== written && value !== CONFIG_RESET)
      mismatch($sformatf("read with rst_n after %0d register cycles returned 0x%08h, expected 0x%08h or 0x%08h",
                         delay, value, written, CONFIG_RESET));
    else
      progress($sformatf("read with rst_n after %0d register cycles: %s", delay, outcome));
  endtask

  // The write goes in, its acknowledge is lost with the register domain, and a read-back finds it.
  task automatic write_across_register_reset(input logic [15:0] address, input logic [31:0] data, input int delay);
    progress($sformatf("write to 0x%04h with reg_rst_n after %0d register cycles", address, delay));
    reg_wait(1);
    if (csr.ack !== 1'b0)
      fail("csr_ack is not low before the write");
    csr.raise(1'b1, address, data);
    reg_wait(delay);
    if (csr.ack === 1'b1)
      fail($sformatf("the write to 0x%04h was acknowledged within %0d register cycles, before the reset", address,
                     delay));
    reg_reset_assert();
    reg_wait(1);
    csr.drop();
    csr.state = 0;
    reg_wait(16);
    reg_reset_release();
  endtask

  task automatic both_resets_during_read(input logic [15:0] address, input int delay);
    reg_wait(1);
    csr.raise(1'b0, address, '0);
    reg_wait(delay);
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    for (int k = 0; k < CHANNELS; k++)
      capture_open[k] = 1'b0;
    progress("rst_n and reg_rst_n asserted together");
    reg_wait(3);
    reg_reset_settled = 1'b1;
    irq_enabled_model = 1'b0;
    reg_wait(1);
    csr.drop();
    csr.state = 0;
    reg_wait(20);
    reg_reset_settled = 1'b0;
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    forget_partition_state();
    progress("both resets released");
  endtask

  // Register values after a core reset
  task automatic check_reset_values(input logic [7:0] mask, input logic [7:0] rx_mask, input bit irq_enable);
    expect_read(CHANNEL_MASK, 32'hFFFF_FFFF, 32'h0, "CHANNEL_MASK after reset");
    expect_read(RESP_CHAN, 32'hFFFF_FFFF, 32'h0, "RESP_CHAN after reset");
    expect_read(STATUS, 32'hFFFF_FFFF, 32'h0, "STATUS after reset");
    expect_read(IRQ_ENABLE, 32'hFFFF_FFFF, {31'b0, irq_enable}, "IRQ_ENABLE after reset");
    for (int k = 0; k < CHANNELS; k++) begin
      if (!mask[k])
        continue;
      expect_read(partition_address(k, P_STATUS), 32'hFFFF_FFFF, 32'h0, $sformatf("channel %0d STATUS", k));
      expect_read(partition_address(k, P_CONFIG), 32'hFFFF_FFFF, CONFIG_RESET, $sformatf("channel %0d CONFIG", k));
      expect_read(partition_address(k, P_STEP), 32'hFFFF_FFFF, STEP_RESET, $sformatf("channel %0d STEP", k));
      expect_read(partition_address(k, P_FREQ_INIT), 32'hFFFF_FFFF, 32'h0, $sformatf("channel %0d FREQ_INIT", k));
      for (int w = 0; w <= PILOT_WORDS; w++)
        expect_read(partition_address(k, P_PILOT_CFG + 8'(w)), 32'hFFFF_FFFF, 32'h0,
                    $sformatf("channel %0d %s", k, (w == 0) ? "PILOT_CFG" : $sformatf("PILOT_%0d", w - 1)));
      expect_read(partition_address(k, P_REF_RESULT), 32'hFFFF_FFFF, 32'h0, $sformatf("channel %0d REF_RESULT", k));
      expect_read(partition_address(k, P_REF_MATCH), 32'hFFFF_FFFF, 32'h0, $sformatf("channel %0d REF_MATCH", k));
      for (int n = 0; n < RX_TAPS; n++)
        if (rx_mask[k] || rx_tap_reset(n) != 16'h0)
          expect_read(partition_address(k, P_RX_TAP + 8'(n)), 32'h0000_FFFF, {16'b0, rx_tap_reset(n)},
                      $sformatf("channel %0d RX_TAP %0d", k, n));
    end
  endtask

  int products_per_cycle = 0;
  int slot_cycles = 0;

  task automatic check_capabilities();
    logic [31:0] value;

    for (int k = 0; k < CHANNELS; k++) begin
      part_read(k, P_CAPS, value);
      if (k == 0) begin
        products_per_cycle = int'(value[7:0]);
        slot_cycles = int'(value[15:8]);
      end else if (int'(value[7:0]) != products_per_cycle || int'(value[15:8]) != slot_cycles) begin
        mismatch($sformatf("channel %0d CAPS reads 0x%08h, channel 0 0x%04h", k, value,
                           16'(slot_cycles * 256 + products_per_cycle)));
      end
    end
    if ((products_per_cycle != 8 && products_per_cycle != 4) || slot_cycles != 256 / products_per_cycle + 14)
      mismatch($sformatf("CAPS gives %0d products a cycle and %0d cycles a symbol", products_per_cycle, slot_cycles));
    settle($sformatf("CAPS: %0d products a cycle, %0d cycles a symbol", products_per_cycle, slot_cycles));
  endtask

  // Runs
  localparam int SLOW_CHANNELS [5] = '{0, 4, 5, 6, 7};
  localparam logic [7:0] SWEEP_MASKS [3] = '{8'hFF, 8'h80, 8'h01};
  localparam int LATER_RESPONSES [3] = '{0, 4, 7};

  // One pilot at symbol 16, written into PILOT_CFG during runs, which must not take it
  localparam logic [31:0] LATE_PILOT = 32'h0004_0210;

  // Record the clk cycle of done_irq, so the register port stays free for checks while a timed run goes on.
  bit done_armed = 1'b0;
  longint done_cycle = 0;

  always @(posedge clk)
    if (done_armed && done_irq === 1'b1) begin
      done_cycle = clk_cycles;
      done_armed = 1'b0;
    end

  // Time a run on blank bursts with a zero step, so every pass writes the same snapshot and the engine, whose time
  // depends on the snapshot, adds the same latency to runs of any length.
  task automatic timed_start(input logic [7:0] mask, input int passes);
    logic [31:0] no_pilots [PILOT_WORDS + 1];

    no_pilots = '{default: '0};
    for (int k = 0; k < CHANNELS; k++) begin
      if (!mask[k])
        continue;
      part_write(k, P_CONFIG, with_passes(CONFIG_RESET & ~32'h0000_03C0, passes));
      part_write(k, P_STEP, 32'h0);
      part_write(k, P_FREQ_INIT, 32'h0);
      load_pilots(k, no_pilots);
      reference_model[k] &= ~reference_slots(passes);
      arm(k);
      start_blank_burst(k);
    end
    wait_captured(mask, 20_000);
    for (int k = 0; k < CHANNELS; k++)
      if (mask[k])
        wait_state(k, CAPTURED, 10);
    done_armed = 1'b1;
    start_sequence(mask);
  endtask

  task automatic timed_finish(input logic [7:0] mask, input int passes, output longint cycles);
    fork
      wait (!done_armed);
      #(real'(4 * (passes + 1) * SYMBOLS * 46 * 8) * clk_period_ns);
    join_any
    disable fork;
    clk_wait(1);
    if (done_armed)
      fail("no done_irq after a timed run");
    cycles = done_cycle - start_cycle;
    progress($sformatf("done_irq %0d cycles after START", cycles));
    end_sequence(mask, 1'b1);
  endtask

  // Load a case on a channel outside any sequence and start its run with the partition's own RUN. A nonzero count
  // of passes replaces the case's PASSES, for a run that an ABORT is to end after the case's passes.
  longint run_cycle [CHANNELS] = '{default: 0};

  task automatic start_direct_case(input int channel, input string name, input int passes = 0);
    load_case(channel, name);
    setup_channel(channel);
    if (passes != 0)
      part_write(channel, P_CONFIG, with_passes(case_config[channel][0], passes));
    arm(channel);
    start_burst(channel, 25);
    part_write(channel, P_CONTROL, RUN);
    run_cycle[channel] = clk_cycles;
    if (passes != 0)
      progress($sformatf("%s loaded on channel %0d with PASSES %0d, RUN pending", name, channel, passes));
    else
      progress($sformatf("%s loaded on channel %0d, RUN pending", name, channel));
  endtask

  // The run starts once RUN is given and the burst is captured, so its passes are timed from the later of the two
  task automatic run_start(input int channel, output longint start);
    while (captured[channel] < BURST_BEATS)
      @(posedge clk);
    start = (capture_cycle[channel] > run_cycle[channel]) ? capture_cycle[channel] : run_cycle[channel];
  endtask

  task automatic pass_length(output longint cycles);
    logic [31:0] value;

    if (slot_cycles == 0) begin
      part_read(0, P_CAPS, value);
      slot_cycles = int'(value[15:8]);
    end
    cycles = longint'(SYMBOLS) * slot_cycles;
  endtask

  // An ABORT meant for a pass must fall well inside it, or the expected values do not apply
  task automatic check_abort_pass(input int channel, input int pass, input longint cycle);
    longint start;
    longint length;

    run_start(channel, start);
    pass_length(length);
    if (cycle < start + pass * length + length / 20 || cycle > start + (pass + 1) * length - length / 20)
      fail($sformatf("the ABORT reached channel %0d %0d cycles after its run started, outside pass %0d", channel,
                     cycle - start, pass));
    progress($sformatf("ABORT on channel %0d %0d cycles after its run started, in pass %0d", channel,
                       cycle - start, pass));
  endtask

  // Give the partition ABORT a quarter of the way into the pass
  task automatic abort_in_pass(input int channel, input int pass);
    longint start;
    longint length;
    longint target;

    run_start(channel, start);
    pass_length(length);
    target = start + pass * length + length / 4;
    if (clk_cycles < target) begin
      #(real'(target - clk_cycles) * clk_period_ns);
      clk_wait(1);
    end
    part_write(channel, P_CONTROL, ABORT);
    check_abort_pass(channel, pass, request_cycle);
  endtask

  // A run that ABORT ends keeps STATUS, REF_RESULT and REF_MATCH as its completed passes left them. The case gives
  // these for the completed passes alone, and no field of the aborted pass's slot may change.
  task automatic compare_aborted_run(input int channel, input int passes);
    logic [31:0] written;

    expect_read(partition_address(channel, P_STATUS), 32'hFFFF_FFFF,
                32'((((passes - 1) % 4) << 8) | ((passes % 16) << 4)),
                $sformatf("channel %0d STATUS after ABORT in pass %0d (%s)", channel, passes, case_name[channel]));
    written = reference_slots(passes);
    reference_model[channel] = (reference_model[channel] & ~written) | (expect_reference[channel] & written);
    expect_read(partition_address(channel, P_REF_RESULT), 32'hFFFF_FFFF, reference_model[channel],
                $sformatf("channel %0d REF_RESULT after ABORT in pass %0d (%s)", channel, passes, case_name[channel]));
    expect_read(partition_address(channel, P_REF_MATCH), 32'hFFFF_FFFF, expect_match[channel],
                $sformatf("channel %0d REF_MATCH after ABORT in pass %0d (%s)", channel, passes, case_name[channel]));
    settle($sformatf("channel %0d status and reference kept through ABORT in pass %0d (%s)", channel, passes,
                     case_name[channel]));
  endtask

  // Results, response and history of such a case, once its run is over, through ENGINE_CMD and SNAP_ADDR
  task automatic compare_direct_outcome(input int channel);
    wait_channel_done(channel);
    engine_response(channel);
    compare_history(channel);
    settle($sformatf("channel %0d results, response and history against %s", channel, case_name[channel]));
  endtask

  // Partitions waiting for their checks, and a run that is to follow the run of one channel
  int pending_partitions [$];
  int follow_channel = -1;
  string follow_case = "";
  int follow_passes = 0;

  // Take the next step whose run is over: the follow-up run first, because it has further passes to go, then the
  // first waiting partition. The earlier run on the follow-up channel is compared without its main taps.
  task automatic next_pending_step(output bit taken);
    logic [31:0] value;
    int channel;

    taken = 1'b0;
    csr_read(STATUS, value);
    if (follow_channel >= 0 && value[follow_channel] === 1'b1) begin
      channel = follow_channel;
      follow_channel = -1;
      compare_partition(channel, 1'b0);
      start_direct_case(channel, follow_case, follow_passes);
      taken = 1'b1;
      return;
    end
    foreach (pending_partitions[n])
      if (value[pending_partitions[n]] === 1'b1) begin
        channel = pending_partitions[n];
        pending_partitions.delete(n);
        compare_partition(channel, 1'b1);
        taken = 1'b1;
        return;
      end
  endtask

  // Take steps while a timed run goes on, each only if it ends well before the run's last pass
  task automatic compare_pending_before(input longint deadline);
    bit taken;

    taken = 1'b1;
    while (taken && clk_cycles + 10_000 < deadline)
      next_pending_step(taken);
  endtask

  // Take the remaining steps, waiting for runs that are not over, or only until the follow-up run has started
  task automatic finish_pending(input bit follow_only);
    bit taken;

    while (follow_channel >= 0 || (!follow_only && pending_partitions.size() != 0)) begin
      next_pending_step(taken);
      if (!taken)
        clk_wait(500);
    end
  endtask

  // Compare a waiting partition now, before its channel is loaded again
  task automatic compare_pending_channel(input int channel);
    foreach (pending_partitions[n])
      if (pending_partitions[n] == channel) begin
        pending_partitions.delete(n);
        compare_partition(channel, 1'b1);
        return;
      end
  endtask

  task automatic read_results(input int channel, output logic [31:0] values [4]);
    for (int i = 0; i < 4; i++)
      csr_read(SKEW_X + 16'(4 * channel + i), values[i]);
  endtask

  task automatic test_workload();
    longint cycles;
    longint one_pass;
    longint two_passes;
    real per_symbol;
    real run_start_ns;
    real run_end_ns;
    logic [31:0] blank_results [4];

    power_up();
    check_reset_values(8'h01, 8'h01, 1'b0);
    load_cases("tx_static,rx_adapt,tx_offset,saturate,combined,qpsk,qam16,pol_rotate");

    // Run eight cases from one START, which waits for each channel's burst, offered once the channel is loaded
    enable_irq(1'b1);
    csr_write(RESP_CHAN, 32'd3);
    for (int k = 0; k < CHANNELS; k++)
      arm(k);
    run_start_ns = $realtime;
    start_sequence(8'hFF);
    for (int k = 0; k < CHANNELS; k++) begin
      setup_channel(k);
      start_burst(k, 25);
    end
    progress("configuration, starting taps and receiver-side taps loaded, each followed by its burst");

    // Check the identity and the unused addresses while the first runs go on
    expect_read(ID, 32'hFFFF_FFFF, ID_VALUE, "ID");
    expect_read(16'h000A, 32'hFFFF_FFFF, 32'h0, "unused address 0x000A");
    csr_write(16'h000A, 32'hFFFF_FFFF);
    expect_read(16'h000A, 32'hFFFF_FFFF, 32'h0, "unused address 0x000A after a write");
    expect_read(partition_address(0, P_UNUSED), 32'hFFFF_FFFF, 32'h0, $sformatf("unused partition address 0x%02h", P_UNUSED));
    settle("identity and reset values");
    check_capabilities();

    // Compare the first channels to finish while the others run, and the rest during the timed runs
    compare_partitions_when_done(8'h07, 8'h07);
    for (int k = 3; k < CHANNELS; k++)
      pending_partitions.push_back(k);
    wait_done_irq(20 * SYMBOLS * 46 * 8);
    cycles = clk_cycles - start_cycle;
    run_end_ns = $realtime;
    progress($sformatf("done_irq %0d cycles after START", cycles));
    end_sequence(8'hFF, 1'b1);
    compare_outcome(8'hFF, 8'h00, 3);

    // Channels 1 and 2 run quarter and exchange as soon as their own checks are over, while the others are checked
    engine_response(1);
    settle("engine command and response of channel 1");
    start_direct_case(1, "quarter");
    compare_history(2);
    engine_response(2);
    settle("history, engine command and response of channel 2");
    start_direct_case(2, "exchange");

    // Channel 5 runs slot_wrap and channel 6 pilot_slots beside the timed runs, and pilot_swap follows pilot_slots
    // with a second pass that a partition ABORT ends
    for (int k = 5; k <= 6; k++) begin
      engine_response(k);
      settle($sformatf("engine command and response of channel %0d", k));
      compare_pending_channel(k);
    end
    start_direct_case(5, "slot_wrap");
    pending_partitions.push_back(5);
    start_direct_case(6, "pilot_slots");
    follow_channel = 6;
    follow_case = "pilot_swap";
    follow_passes = 2;

    compare_history(3);
    settle("history of channel 3");
    foreach (LATER_RESPONSES[n]) begin
      engine_response(LATER_RESPONSES[n]);
      settle($sformatf("engine command and response of channel %0d", LATER_RESPONSES[n]));
    end

    // Time two runs of different length on channel 0, and compare the other channels meanwhile. The accesses must
    // end before the last pass does, because partition accesses during the engine's snapshot reads delay done_irq.
    timed_start(8'h01, 1);
    compare_pending_before(start_cycle + SYMBOLS * slot_cycles);
    timed_finish(8'h01, 1, one_pass);
    read_results(0, blank_results);

    // Check quarter and exchange through the engine and the snapshot port, and start tx_phase on channel 4 to run
    // beside the two-pass timed run, which also covers the partition checks of channels 1 and 2
    compare_direct_outcome(1);
    compare_direct_outcome(2);
    pending_partitions.push_back(1);
    pending_partitions.push_back(2);
    compare_pending_channel(4);
    start_direct_case(4, "tx_phase");
    timed_start(8'h01, 2);
    part_write(0, P_PILOT_CFG, LATE_PILOT);
    pilot_shadow[0][0] = LATE_PILOT;
    compare_pending_before(start_cycle + 2 * SYMBOLS * slot_cycles);
    timed_finish(8'h01, 2, two_passes);

    // Abort pilot_swap in its second pass, which writes slot 1, so slot 1 keeps the result of pilot_slots
    finish_pending(1'b1);
    abort_in_pass(6, 1);
    compare_aborted_run(6, 1);
    finish_pending(1'b0);

    // The one-pass run leaves an older snapshot in slot 1 of channel 0, and the other channels end in slot 1, so
    // the engine must take slot 0 for it to match the two-pass run.
    for (int i = 0; i < 4; i++)
      expect_read(SKEW_X + 16'(i), 32'hFFFF_FFFF, blank_results[i],
                  $sformatf("result register %0d of channel 0 after one blank pass against two", i));
    expect_read(partition_address(0, P_REF_RESULT), 32'hFFFF_FFFF, reference_model[0],
                "channel 0 REF_RESULT after the timed runs without pilots");
    expect_read(partition_address(0, P_REF_MATCH), 32'hFFFF_FFFF, 32'h0,
                "channel 0 REF_MATCH after the timed runs, with PILOT_CFG written during the first pass");
    settle("results of the timed runs");
    per_symbol = real'(two_passes - one_pass) / real'(SYMBOLS);
    progress($sformatf("START to done_irq: %0d cycles for one pass, %0d for two", one_pass, two_passes));
    $display("FIGURE cycles_per_symbol %.3f", per_symbol);
    $display("FIGURE products_per_cycle %0d", products_per_cycle);
    $display("FIGURE workload_from_ns %.1f", run_start_ns);
    $display("FIGURE workload_to_ns %.1f", run_end_ns);
    if (per_symbol < real'(slot_cycles) - 0.02 || per_symbol > real'(slot_cycles) + 0.02)
      mismatch($sformatf("%.3f cycles a symbol measured, CAPS gives %0d", per_symbol, slot_cycles));
    settle("throughput");

    // Compare tx_phase on channel 4, without its main taps, and slot_wrap on channel 5
    compare_partition(4, 1'b0);
    compare_direct_outcome(4);
    compare_direct_outcome(5);

    // Channel 6 holds pilot_swap in slot 0, with x = 1, and pilot_slots in slots 2 and 3, with k = 1. Each slot
    // must leave the snapshot port turned by its own result, and slot 1 is left as the ABORT met it.
    compare_history_words(6, 0, 16);
    engine_slot_response(6, 0);
    settle("channel 6 slot 0 history, results and response against pilot_swap");
    load_case(6, "pilot_slots");
    compare_history_words(6, 32, 32);
    engine_slot_response(6, 3);
    settle("channel 6 slot 2 and 3 history and slot 3 results and response against pilot_slots");
  endtask

  task automatic test_stream();
    logic [31:0] value;
    longint cycles;
    int gaps [CHANNELS];

    power_up();
    load_cases("rx_static,hold,rx_static,hold,rx_static,hold,rx_static,hold");
    linear_passes = 2;
    enable_irq(1'b1);
    csr_write(RESP_CHAN, 32'd6);

    // Hold beats on idle channels while every channel is loaded
    for (int k = 0; k < CHANNELS - 1; k++)
      start_burst(k, 0);
    setup_channels(8'hFF);
    for (int k = 0; k < CHANNELS - 1; k++)
      if (beat_index[k] != 0 || smp_valid[k] !== 1'b1)
        mismatch($sformatf("channel %0d: %0d beats moved while idle", k, beat_index[k]));
    settle("beats wait while the channels are idle");

    // Arm a channel with valid low
    arm(7);
    for (int i = 0; i < 200 && smp_ready[7] !== 1'b1; i++)
      clk_wait(1);
    if (smp_ready[7] !== 1'b1 || smp_valid[7] !== 1'b0)
      mismatch("smp7_ready is not high on the armed channel with valid low");
    settle("ready does not wait for valid");

    // Capture with gaps and start early
    gaps = '{0, 5, 20, 40, 60, 80, 90, 50};
    for (int k = 0; k < CHANNELS - 1; k++) begin
      clk_wait(1);
      gap_percent[k] = gaps[k];
      arm(k);
    end
    start_burst(7, gaps[7]);
    start_sequence(8'hFF);
    for (int i = 0; i <= 20; i++) begin
      part_read(6, P_STATUS, value);
      if (value[1:0] == ARMED && value[3] == 1'b1)
        break;
      if (i == 20 || captured[6] >= BURST_BEATS - 8) begin
        mismatch($sformatf("channel 6 STATUS reads 0x%08h while capturing after START, expected armed with RUN pending",
                           value));
        break;
      end
    end
    settle("RUN pending while capturing");

    // Offer the next bursts at once
    for (int done_count = 0; done_count < CHANNELS;) begin
      @(posedge clk);
      done_count = 0;
      for (int k = 0; k < CHANNELS; k++)
        if (captured[k] == BURST_BEATS && beat_index[k] >= BURST_BEATS)
          start_burst(k, 0);
        else if (captured[k] == BURST_BEATS)
          done_count++;
    end
    progress("every burst captured, the next burst waits");

    compare_partitions_when_done(8'hFF, 8'h40);
    wait_done_irq(20 * SYMBOLS * 46 * 8);
    cycles = clk_cycles - start_cycle;
    progress($sformatf("done_irq %0d cycles after START", cycles));
    end_sequence(8'hFF, 1'b1);
    compare_outcome(8'hFF, 8'h40, 6);
    for (int k = 0; k < CHANNELS; k++)
      if (beat_index[k] != 0 || smp_valid[k] !== 1'b1)
        mismatch($sformatf("channel %0d: the waiting beat moved or was dropped", k));
    settle("waiting beats held through the run");

    // Replay the captured bursts. The hold channels get their starting receiver-side taps back and must end as the
    // model does again, and the done levels fall in channel order as the RUNs arrive.
    for (int k = 1; k < CHANNELS; k += 2)
      load_rx_taps(k);
    csr_write(RESP_CHAN, 32'd7);
    expect_read(STATUS, 32'h0000_00FF, 32'h0000_00FF, "done levels before the replay");
    start_sequence(8'hFF);
    watch_levels(8'hFF, 0, "replay");
    check_runs_arrived(8'hFF, 0, 32'h0000_000F, {30'b0, RUNNING}, "replay");
    for (int k = 0; k < CHANNELS; k++) begin
      wait_channel_done(k);
      if (k % 2 == 1)
        compare_partition(k, 1'b0);
      else
        compare_partition_status(k);
    end
    wait_done_irq(20 * SYMBOLS * 46 * 8);
    progress($sformatf("done_irq %0d cycles after START", clk_cycles - start_cycle));
    end_sequence(8'hFF, 1'b0);
    for (int k = 1; k < CHANNELS; k += 2)
      compare_results(k);
    compare_response(7);
    for (int k = 0; k < CHANNELS; k++)
      if (beat_index[k] != 0 || smp_valid[k] !== 1'b1)
        mismatch($sformatf("channel %0d: the waiting beat moved during the replay", k));
    settle("replay of the captured bursts");

    // A global ABORT leaves every channel idle with DONE, and keeps STATUS and IRQ_STATUS.DONE
    irq_held_high = 1'b1;
    abort_all("ABORT after the replay");
    irq_held_high = 1'b0;
    expect_read(STATUS, 32'h0003_FFFF, 32'h0000_FFFF, "STATUS after the ABORT");
    expect_read(IRQ_STATUS, 32'hFFFF_FFFF, 32'h1, "IRQ_STATUS after the ABORT");
    for (int k = 0; k < CHANNELS; k++)
      compare_partition_status(k, IDLE);
    csr_write(IRQ_STATUS, 32'h1);
    sequence_open = 1'b0;
    settle("global ABORT keeps DONE, STATUS and IRQ_STATUS.DONE");

    // Abort a capture in progress
    gap_percent[3] = 50;
    arm(3);
    wait (captured[3] >= 40);
    csr_write(partition_address(3, P_CONTROL), ABORT);
    capture_open[3] = 1'b0;
    expect_read(partition_address(3, P_STATUS), 32'h0000_000F, 32'h0, "channel 3 STATUS after ABORT");
    settle("partition ABORT ends a capture");

    // Abort a sequence that waits for a capture
    enable_irq(1'b0);
    gap_percent[4] = 95;
    arm(4);
    start_sequence(8'h10);
    expect_read(STATUS, 32'h0002_0000, 32'h0002_0000, "STATUS sequence busy after START");
    expect_read(partition_address(4, P_STATUS), 32'h0000_000B, 32'h0000_0009,
                "channel 4 STATUS armed with RUN pending");
    abort_all("ABORT of a sequence that waits for a capture");
    sequence_open = 1'b0;
    expect_read(partition_address(4, P_STATUS), 32'h0000_000F, 32'h0, "channel 4 STATUS after ABORT");
    settle("global ABORT ends the sequence and the capture");

    // START on idle channels, whose RUNs clear DONE and start nothing. The releases end this sequence differently,
    // so a global ABORT ends it and its own end is not checked. ARM has cleared DONE on channels 3 and 4.
    expect_read(STATUS, 32'h0003_FFFF, 32'h0000_00E7, "STATUS before START on idle channels");
    csr_write(CHANNEL_MASK, 32'h0000_00FF);
    sequence_open = 1'b1;
    csr_write(CONTROL, START);
    start_cycle = request_cycle;
    start_ack_cycle = ack_cycle;
    part_read(7, P_STATUS, value);
    if (nominal_clocks() && value !== done_status(passes_of(case_config[7][0]), IDLE))
      mismatch($sformatf("channel 7 STATUS reads 0x%08h in a read raised at once after START, before its RUN", value));
    watch_levels(8'hE7, 1, "START on idle channels");
    check_runs_arrived(8'hFF, 1, 32'h0000_000F, 32'h0, "START on idle channels");
    expect_read(STATUS, 32'h0000_00FF, 32'h0, "done levels after START on idle channels");
    abort_all("ABORT after START on idle channels");
    csr_write(IRQ_STATUS, 32'h1);
    sequence_open = 1'b0;
    settle("RUN on idle channels leaves them idle with DONE clear");
  endtask

  logic [31:0] next_config [CHANNELS][4];

  // Write the next run's configuration while the channel runs, which must not change the run. The pilot
  // configuration asks for one pilot at symbol 16, so a run that took it at once would count matches.
  task automatic write_next_config(input int channel);
    wait_state(channel, RUNNING, 20);
    next_config[channel][0] = with_passes(case_config[channel][0] ^ 32'h0000_0001, 1);
    next_config[channel][1] = case_config[channel][1] ^ 32'h0000_1111;
    next_config[channel][2] = case_config[channel][2] ^ 32'h0012_3456;
    next_config[channel][3] = LATE_PILOT;
    part_write(channel, P_CONFIG, next_config[channel][0]);
    part_write(channel, P_STEP, next_config[channel][1]);
    part_write(channel, P_FREQ_INIT, next_config[channel][2]);
    part_write(channel, P_PILOT_CFG, next_config[channel][3]);
    pilot_shadow[channel][0] = next_config[channel][3];
    expect_read(partition_address(channel, P_CONFIG), 32'hFFFF_FFFF, next_config[channel][0],
                $sformatf("channel %0d CONFIG", channel));
  endtask

  // Tap registers are ignored while the channel runs, and read 0
  task automatic try_tap_registers(input int channel);
    part_write(channel, P_TAP_LO, 32'hDEAD_BEEF);
    part_write(channel, P_TAP_HI, 32'hCAFE_F00D);
    expect_read(partition_address(channel, P_TAP_LO), 32'hFFFF_FFFF, 32'h0,
                $sformatf("channel %0d TAP_LO while running", channel));
    expect_read(partition_address(channel, P_TAP_HI), 32'hFFFF_FFFF, 32'h0,
                $sformatf("channel %0d TAP_HI while running", channel));
    part_write(channel, P_TAP_ADDR, 32'h105);
    part_write(channel, P_TAP_ADDR, 32'h005);
    expect_read(partition_address(channel, P_TAP_LO), 32'hFFFF_FFFF, 32'h0,
                $sformatf("channel %0d TAP_LO after a TAP_ADDR read while running", channel));
    part_write(channel, P_RX_TAP + 8'd2, 32'h0000_1234);
    part_write(channel, P_RX_TAP + 8'd3, 32'h0000_5678);
    expect_read(partition_address(channel, P_RX_TAP + 8'd2), 32'hFFFF_FFFF, 32'h0,
                $sformatf("channel %0d RX_TAP 2", channel));
    expect_read(partition_address(channel, P_RX_TAP + 8'd3), 32'hFFFF_FFFF, 32'h0,
                $sformatf("channel %0d RX_TAP 3", channel));
    expect_read(partition_address(channel, P_STATUS), 32'h0000_0003, {30'b0, RUNNING},
                $sformatf("channel %0d still running after the checks", channel));
    settle($sformatf("register writes during the run of channel %0d", channel));
  endtask

  // Channels 0 to 6 run in a first sequence, which START opens before they are loaded, so that each run starts as
  // soon as its channel is loaded. Channel 7 is loaded meanwhile and runs in a second sequence, which
  // test_register_reset starts.
  logic [31:0] loaded_lo;
  logic [31:0] loaded_hi;

  task automatic run_with_requests();
    logic [31:0] value;
    logic [31:0] baseline [CHANNELS][4];
    logic [255:0] snap_before;
    logic [255:0] snap_after;
    longint cycles;

    power_up();
    load_cases("hold,rx_static,hold,rx_static,hold,rx_static,hold,rx_static");
    linear_passes = 4;

    // Record results before the run
    for (int k = 0; k < CHANNELS; k++)
      for (int i = 0; i < 4; i++)
        csr_read(SKEW_X + 16'(4 * k + i), baseline[k][i]);
    fetch_snapshot(2, 3, snap_before);

    enable_irq(1'b1);
    csr_write(RESP_CHAN, 32'd1);
    for (int k = 0; k < CHANNELS - 1; k++)
      arm(k);
    start_sequence(8'h7F);

    // Send requests that must be ignored
    expect_read(STATUS, 32'h0003_FF00, 32'h0002_0000, "STATUS while the sequence runs");
    csr_write(CONTROL, START);
    csr_write(ENGINE_CMD, engine_command(3, 0));
    expect_read(STATUS, 32'h0001_0000, 32'h0, "engine busy after ENGINE_CMD during a sequence");
    csr_write(SNAP_ADDR, snap_address(2, 5));
    expect_read(SNAP_STATUS, 32'h1, 32'h0, "SNAP_STATUS after SNAP_ADDR during a sequence");
    for (int w = 0; w < 8; w++) begin
      csr_read(SNAP_DATA + 16'(w), value);
      snap_after[32 * w +: 32] = value;
    end
    if (snap_after !== snap_before)
      mismatch("SNAP_DATA changed after SNAP_ADDR during a sequence");
    for (int k = 0; k < CHANNELS; k++)
      for (int i = 0; i < 4; i++)
        expect_read(SKEW_X + 16'(4 * k + i), 32'hFFFF_FFFF, baseline[k][i],
                    $sformatf("result register %0d of channel %0d during the run", i, k));
    settle("START, ENGINE_CMD and SNAP_ADDR ignored during a sequence");

    // Load each channel and give it its burst, then write the next run's configuration into the channel before
    for (int k = 0; k < CHANNELS - 1; k++) begin
      setup_channel(k);
      start_burst(k, 10);
      if (k == 0) begin
        loaded_lo = tap_lo_shadow[0];
        loaded_hi = tap_hi_shadow[0];
      end else begin
        write_next_config(k - 1);
      end
      if (k == 1)
        try_tap_registers(0);
    end
    write_next_config(CHANNELS - 2);
    setup_channel(7);
    arm(7);
    start_burst(7, 10);
    progress("channels 0 to 6 loaded and running, channel 7 loaded and capturing");

    // Compare the partitions as their runs end, channel 0's TAP_LO and TAP_HI first, before its tap reads load them
    wait_channel_done(0);
    expect_read(partition_address(0, P_TAP_LO), 32'hFFFF_FFFF, loaded_lo, "channel 0 TAP_LO after the run");
    expect_read(partition_address(0, P_TAP_HI), 32'hFFFF_FFFF, loaded_hi, "channel 0 TAP_HI after the run");
    compare_partitions_when_done(8'h7F, 8'h01);
    wait_done_irq(20 * SYMBOLS * 46 * 8);
    cycles = clk_cycles - start_cycle;
    progress($sformatf("done_irq %0d cycles after START", cycles));
    end_sequence(8'h7F, 1'b0);

    // Check that no second sequence follows
    clk_wait(300);
    expect_read(STATUS, 32'h0003_0000, 32'h0, "STATUS well after the sequence");
    for (int k = 0; k < CHANNELS; k++) begin
      part_read(k, P_STATUS, value);
      if (value[1:0] == RUNNING)
        mismatch($sformatf("channel %0d runs again after the sequence", k));
    end
    settle("ignored START left no sequence behind");
  endtask

  task automatic test_core_reset();
    logic [31:0] value;
    logic [255:0] data;
    int latency;
    longint cycles;

    power_up();
    load_cases("rx_static,hold,rx_static,hold,rx_static,hold,rx_static,hold");
    linear_passes = 8;

    // Reset the core during reads
    part_read(7, P_CONFIG, value);
    latency = csr.ack_cycles;
    progress($sformatf("a partition read takes %0d register cycles", latency));
    for (int delay = 0; delay <= latency + 1; delay++)
      read_across_core_reset(7, delay, 32'h0001_0005 | (32'(delay % 16) << 6));
    settle("reads across rst_n");

    // Run channels 1 to 3, capture on the rest
    enable_irq(1'b1);
    for (int k = 1; k <= 3; k++) begin
      part_write(k, P_CONFIG, case_config[k][0]);
      arm(k);
      start_burst(k, 0);
    end
    wait_captured(8'h0E, 20_000);
    for (int k = 1; k <= 3; k++)
      part_write(k, P_CONTROL, RUN);
    wait_state(1, RUNNING, 20);
    fetch_snapshot(1, 0, data);
    if (data !== '0)
      mismatch("a history fetch from a running channel is not zero");
    part_write(5, P_STEP, 32'h0000_4321);
    for (int i = 0; i < 5; i++) begin
      start_burst(SLOW_CHANNELS[i], 90);
      arm(SLOW_CHANNELS[i]);
    end
    clk_wait(60);

    // Reset the core in mid-traffic
    core_reset_assert();
    clk_wait(40);
    expect_read(IRQ_ENABLE, 32'hFFFF_FFFF, 32'h1, "IRQ_ENABLE during rst_n");
    core_reset_release(1'b1);
    part_write(5, P_CONFIG, 32'h0001_8005);
    expect_read(partition_address(5, P_STEP), 32'hFFFF_FFFF, STEP_RESET, "channel 5 STEP after rst_n");
    expect_read(partition_address(5, P_CONFIG), 32'hFFFF_FFFF, 32'h0001_8005, "channel 5 CONFIG written at rst_n release");
    part_write(5, P_CONFIG, CONFIG_RESET);
    check_reset_values(8'hFF, 8'h81, 1'b1);
    for (int k = 0; k < CHANNELS; k++)
      if (beat_index[k] != 0 || smp_valid[k] !== 1'b1)
        mismatch($sformatf("channel %0d: the beat offered after rst_n moved before ARM", k));
    settle("rst_n in mid-traffic");

    // Run every case from the waiting beats, and compare the partitions while the engine works through them
    setup_channels(8'hFF);
    csr_write(RESP_CHAN, 32'd7);
    for (int k = 0; k < CHANNELS; k++)
      arm(k);
    start_sequence(8'hFF);
    compare_partitions_when_done(8'hFF, 8'h80);
    wait_done_irq(20 * SYMBOLS * 46 * 8);
    cycles = clk_cycles - start_cycle;
    progress($sformatf("done_irq %0d cycles after START", cycles));
    end_sequence(8'hFF, 1'b0);
    compare_outcome(8'hFF, 8'h00, 7);

    // Reset the core alone
    irq_held_high = 1'b1;
    core_reset_pulse(30);
    clk_wait(40);
    irq_held_high = 1'b0;
    expect_read(IRQ_STATUS, 32'hFFFF_FFFF, 32'h1, "IRQ_STATUS after rst_n");
    expect_read(IRQ_ENABLE, 32'hFFFF_FFFF, 32'h1, "IRQ_ENABLE after rst_n");
    expect_read(STATUS, 32'hFFFF_FFFF, 32'h0, "STATUS after rst_n");
    csr_write(IRQ_STATUS, 32'h1);
    sequence_open = 1'b0;
    settle("interrupt registers kept through rst_n");
  endtask

  task automatic test_register_reset();
    logic [31:0] value;
    int latency;

    run_with_requests();
    if (done_irq !== 1'b1)
      mismatch("done_irq is not high before the register reset");

    // Start the sequence of channel 7, whose burst is captured, and try its registers while it runs. The results
    // and configuration of the first sequence are compared meanwhile, because the engine writes only channel 7's
    // results, at the end, and the register resets below write FREQ_INIT.
    start_sequence(8'h80);
    write_next_config(7);
    try_tap_registers(7);
    compare_outcome(8'h7F, 8'h00, 1);
    for (int k = 0; k < CHANNELS - 1; k++) begin
      expect_read(partition_address(k, P_STEP), 32'hFFFF_FFFF, next_config[k][1], $sformatf("channel %0d STEP", k));
      expect_read(partition_address(k, P_FREQ_INIT), 32'hFFFF_FFFF, next_config[k][2],
                  $sformatf("channel %0d FREQ_INIT", k));
      expect_read(partition_address(k, P_PILOT_CFG), 32'hFFFF_FFFF, next_config[k][3],
                  $sformatf("channel %0d PILOT_CFG", k));
    end
    settle("configuration kept for the next run");

    part_write(6, P_FREQ_INIT, 32'h0);
    latency = csr.ack_cycles;
    progress($sformatf("a partition write takes %0d register cycles", latency));
    write_across_register_reset(partition_address(7, P_STEP), 32'h0000_3355, latency / 2);
    expect_read(IRQ_ENABLE, 32'hFFFF_FFFF, 32'h0, "IRQ_ENABLE after reg_rst_n");
    expect_read(IRQ_STATUS, 32'hFFFF_FFFF, 32'h0, "IRQ_STATUS after reg_rst_n");
    expect_read(partition_address(7, P_STEP), 32'hFFFF_FFFF, 32'h0000_3355, "channel 7 STEP written across reg_rst_n");
    settle("write across reg_rst_n");

    for (int delay = 1; delay <= latency; delay++) begin
      part_write(delay % 8, P_FREQ_INIT, 32'h0);
      if (delay > csr.ack_cycles - 2)
        break;
      write_across_register_reset(partition_address(delay % 8, P_FREQ_INIT), 32'h0000_0101 * 32'(delay), delay);
      expect_read(partition_address(delay % 8, P_FREQ_INIT), 32'hFFFF_FFFF, 32'h0000_0101 * 32'(delay),
                  $sformatf("channel %0d FREQ_INIT written across reg_rst_n after %0d register cycles", delay % 8,
                            delay));
    end
    write_across_register_reset(CHANNEL_MASK, 32'h0000_005A, 2);
    expect_read(CHANNEL_MASK, 32'hFFFF_FFFF, 32'h0000_005A, "CHANNEL_MASK written across reg_rst_n");
    settle("writes across reg_rst_n at several points");

    // Access right after reg_rst_n
    reg_reset_assert();
    reg_wait(16);
    reg_reset_release();
    expect_read(partition_address(2, P_CONFIG), 32'hFFFF_FFFF, next_config[2][0],
                "channel 2 CONFIG read in the first cycle after reg_rst_n");
    reg_reset_assert();
    reg_wait(16);
    reg_reset_release();
    expect_read(ID, 32'hFFFF_FFFF, ID_VALUE, "ID read in the first cycle after reg_rst_n");
    settle("accesses in the first cycle after reg_rst_n");

    // Check that the core ran on
    for (int k = 0; k < CHANNELS; k++) begin
      part_read(k, P_STATUS, value);
      if (value[1:0] != RUNNING && value[2] != 1'b1)
        mismatch($sformatf("channel %0d STATUS reads 0x%08h, neither running nor done", k, value));
    end
    for (int i = 0; i <= 400; i++) begin
      csr_read(STATUS, value);
      if (value[17] == 1'b0)
        break;
      if (i == 400)
        fail("the sequence started before reg_rst_n does not end");
      clk_wait(200);
    end
    if (value[15:0] != 16'h80FF)
      mismatch($sformatf("STATUS reads 0x%08h at the end of the sequence", value));
    expect_read(IRQ_STATUS, 32'hFFFF_FFFF, 32'h1, "IRQ_STATUS at the end of the sequence");
    if (done_irq !== 1'b0)
      mismatch("done_irq is high with IRQ_ENABLE clear");
    for (int k = 0; k < CHANNELS; k++)
      expect_read(partition_address(k, P_STATUS), 32'h0000_03F4, 32'h0000_0014, $sformatf("channel %0d STATUS", k));
    csr_write(IRQ_STATUS, 32'h1);
    sequence_open = 1'b0;
    settle("core ran through reg_rst_n");

    // Compare channel 7, whose run the register resets and the writes into it must not have changed, and the
    // history of channel 2, which the snapshot port gives only while no sequence is busy
    compare_partition(7, 1'b0);
    compare_tap_word(7, 5);
    compare_outcome(8'h80, 8'h04, -1);

    // Run an engine command while idle
    engine_response(4);
    settle("engine command and response of channel 4");

    // Assert both resets during a read
    both_resets_during_read(partition_address(1, P_CONFIG), 6);
    clk_wait(40);
    expect_read(ID, 32'hFFFF_FFFF, ID_VALUE, "ID after both resets");
    expect_read(partition_address(1, P_CONFIG), 32'hFFFF_FFFF, CONFIG_RESET, "channel 1 CONFIG after both resets");
    expect_read(CHANNEL_MASK, 32'hFFFF_FFFF, 32'h0, "CHANNEL_MASK after both resets");
    expect_read(IRQ_ENABLE, 32'hFFFF_FFFF, 32'h0, "IRQ_ENABLE after both resets");
    settle("both resets during a read");
  endtask

  // Poll STATUS until the sequence has ended
  task automatic wait_sequence_idle(input string what);
    logic [31:0] value;
    for (int i = 0; i <= 100; i++) begin
      csr_read(STATUS, value);
      if (value[17:16] == 2'b00)
        return;
    end
    fail($sformatf("the sequence stays busy after %s (STATUS 0x%08h)", what, value));
  endtask

  // START, then ABORT after a delay, with every channel idle, so the abort meets the sequence while it sends RUN,
  // waits out the guard time or watches the done levels.
  task automatic abort_after_start(input logic [7:0] mask, input int delay);
    csr_write(CHANNEL_MASK, {24'b0, mask});
    csr_write(CONTROL, START);
    reg_wait(delay);
    abort_all($sformatf("ABORT %0d register cycles after START, mask 0x%02h", delay, mask));
  endtask

  // START on channels that wait armed without bursts, so that the sequence cannot end before the ABORT in either
  // release, and ABORT after a delay. The ABORT must leave IRQ_STATUS.DONE clear.
  localparam int ARMED_ABORT_DELAYS [5] = '{0, 6, 12, 40, 80};

  task automatic abort_armed_sequence(input int delay);
    string what;

    what = $sformatf("ABORT %0d register cycles after START on armed channels", delay);
    for (int k = 0; k < CHANNELS; k++)
      arm(k);
    csr_write(CHANNEL_MASK, 32'h0000_00FF);
    csr_write(CONTROL, START);
    reg_wait(delay);
    if (smp_ready !== '1)
      fail($sformatf("%s: ready reads 0x%02h before the ABORT", what, smp_ready));
    abort_all(what);
    expect_read(STATUS, 32'h0000_FF00, 32'h0, {what, ": STATUS[15:8]"});
    expect_read(IRQ_STATUS, 32'hFFFF_FFFF, 32'h0, {what, ": IRQ_STATUS"});
  endtask

  // Write a partition command and compare the channel's STATUS after it
  task automatic command_status(input int channel, input logic [31:0] command, input logic [31:0] status_mask,
                                input logic [31:0] expected, input string what);
    part_write(channel, P_CONTROL, command);
    expect_read(partition_address(channel, P_STATUS), status_mask, expected,
                $sformatf("channel %0d STATUS after %s", channel, what));
  endtask

  // Commands on a channel that has never run. ABORT written with ARM must act alone, or the channel would end armed.
  task automatic command_table_idle(input int channel);
    command_status(channel, ABORT, 32'hFFFF_FFFF, 32'h0, "ABORT while idle");
    command_status(channel, RUN, 32'hFFFF_FFFF, 32'h0, "RUN while idle");
    captured[channel] = 0;
    capture_open[channel] = 1'b1;
    command_status(channel, ARM | RUN, 32'hFFFF_FFFF, 32'h9, "ARM with RUN while idle");
    command_status(channel, ARM, 32'h0000_0007, 32'h1, "ARM while armed");
    command_status(channel, ABORT | ARM, 32'hFFFF_FFFF, 32'h0, "ABORT with ARM while armed");
    command_status(channel, ARM, 32'hFFFF_FFFF, 32'h1, "ARM while idle");
    command_status(channel, RUN, 32'hFFFF_FFFF, 32'h9, "RUN while armed");
    command_status(channel, ABORT, 32'hFFFF_FFFF, 32'h0, "ABORT while armed with RUN pending");
    capture_open[channel] = 1'b0;
    settle($sformatf("channel %0d commands while idle and armed", channel));
  endtask

  task automatic test_sequence();
    logic [31:0] value;
    logic [31:0] first_results [4];
    longint cycles;
    longint abort_cycle;
    longint run_begin;
    longint length;
    longint start_edge;
    longint finished;
    int polls;

    power_up();
    load_cases("saturate_high,tx_static,rx_static,quarter,hold,hold,hold,hold");
    enable_irq(1'b1);

    // Abort with no sequence
    abort_all("ABORT with no sequence");
    for (int k = 0; k < CHANNELS; k++)
      expect_read(partition_address(k, P_STATUS), 32'hFFFF_FFFF, 32'h0,
                  $sformatf("channel %0d STATUS after ABORT", k));
    expect_read(IRQ_STATUS, 32'hFFFF_FFFF, 32'h0, "IRQ_STATUS after ABORT with no sequence");
    settle("ABORT with no sequence");

    // Run a sequence with an empty mask, which sets DONE after an ABORT, and leave DONE set through an ABORT
    run_sequence(8'h00, 2000, 1'b0, cycles);
    irq_held_high = 1'b1;
    abort_all("ABORT with IRQ_STATUS.DONE set");
    irq_held_high = 1'b0;
    expect_read(IRQ_STATUS, 32'hFFFF_FFFF, 32'h1, "IRQ_STATUS after ABORT with DONE set");
    csr_write(IRQ_STATUS, 32'h1);
    sequence_open = 1'b0;
    settle("START with an empty mask, and ABORT with IRQ_STATUS.DONE set");

    // Abort sequences of armed channels in each step of the sequencer, with the interrupt enabled
    foreach (ARMED_ABORT_DELAYS[n])
      abort_armed_sequence(ARMED_ABORT_DELAYS[n]);
    settle("ABORT of armed channels: ready and STATUS bounds, IRQ_STATUS.DONE clear");

    // START is ignored while STATUS[17] stays set after an ABORT, which the interface gives for the nominal clocks.
    // An empty START taken there would set DONE.
    if (nominal_clocks()) begin
      csr_write(CHANNEL_MASK, 32'h0);
      abort_begin();
      csr_write(CONTROL, START);
      start_edge = ack_cycle - abort_ack_cycle;
      if (start_edge > ABORT_BUSY_EDGE)
        fail($sformatf("csr_ack of the START rose at edge %0d after the ABORT, after edge %0d", start_edge,
                       ABORT_BUSY_EDGE));
      abort_finish($sformatf("START acknowledged at edge %0d of an ABORT", start_edge));
      clk_wait(100);
      expect_read(STATUS, 32'h0003_0000, 32'h0, "STATUS after START during an ABORT");
      expect_read(IRQ_STATUS, 32'hFFFF_FFFF, 32'h0, "IRQ_STATUS after START during an ABORT");
      settle("START ignored during an ABORT");

      // Arm channel 7 with RUN pending ahead of its ABORT, which must undo both. The bench's two accesses fall
      // between two ABORTs and delay the later ones.
      abort_begin();
      captured[7] = 0;
      capture_open[7] = 1'b1;
      part_write(7, P_CONTROL, ARM | RUN);
      expect_read(partition_address(7, P_STATUS), 32'h0000_000F, 32'h9,
                  "channel 7 STATUS after ARM with RUN during the ABORT, ahead of its own");
      abort_finish("ABORT with ARM and RUN ahead of it on channel 7", 2);
      capture_open[7] = 1'b0;
      settle("ARM and RUN ahead of a channel's ABORT are undone");
    end else begin
      progress("START, ARM and RUN during an ABORT not run, because the interface gives them for the nominal clocks");
    end
    run_sequence(8'h00, 2000, 1'b1, cycles);
    settle("START with an empty mask after an ABORT");

    // Abort sequences early, with the interrupt disabled because an aborted sequence may set it
    enable_irq(1'b0);
    foreach (SWEEP_MASKS[m])
      for (int delay = 0; delay <= 6; delay += 3)
        abort_after_start(SWEEP_MASKS[m], delay);
    for (int k = 0; k < CHANNELS; k++)
      expect_read(partition_address(k, P_STATUS), 32'h0000_000B, 32'h0,
                  $sformatf("channel %0d STATUS after the aborts", k));
    csr_write(IRQ_STATUS, 32'h1);
    settle("ABORT while RUN is sent, in the guard time and while watching");

    // Channel 3 runs quarter with a third pass, which the global ABORT below ends
    start_direct_case(3, "quarter", 3);

    // Channel 4 takes the commands of each state and runs hold from its own RUN, so it runs at START
    command_table_idle(4);
    setup_channel(4);
    arm(4);
    start_burst(4, 0);
    wait_captured(8'h10, 20_000);
    expect_read(partition_address(4, P_STATUS), 32'hFFFF_FFFF, 32'h2, "channel 4 STATUS after its capture");
    arm(4);
    expect_read(partition_address(4, P_STATUS), 32'hFFFF_FFFF, 32'h1, "channel 4 STATUS after ARM while captured");
    start_burst(4, 0);
    wait_captured(8'h10, 20_000);
    part_write(4, P_CONTROL, RUN);
    run_cycle[4] = clk_cycles;
    expect_read(partition_address(4, P_STATUS), 32'h0000_000F, 32'h3, "channel 4 STATUS after RUN while captured");
    settle("channel 4 commands while captured");

    // Channel 1 runs two passes and ends in slot 1. Channels 0 and 2 start one pass each while channel 1 runs its
    // second, so channel 1 is processed first of the three, while channel 0 still shows slot 0 from reset. Channels 0
    // and 2 are loaded while channel 1 runs.
    setup_channels(8'h02);
    arm(1);
    start_burst(1, 0);
    wait_captured(8'h02, 20_000);
    arm(0);
    arm(2);
    read_results(2, first_results);
    csr_write(RESP_CHAN, 32'd0);
    start_sequence(8'h17);
    wait_state(1, RUNNING, 20);
    setup_channels(8'h05);

    // ARM and RUN halfway through the run of channel 4 are ignored
    run_start(4, run_begin);
    pass_length(length);
    if (clk_cycles < run_begin + length / 2) begin
      #(real'(run_begin + length / 2 - clk_cycles) * clk_period_ns);
      clk_wait(1);
    end
    command_status(4, ARM, 32'h0000_000F, 32'h3, "ARM while running");
    command_status(4, RUN, 32'h0000_000F, 32'h3, "RUN while running");
    settle("channel 4 commands while running");

    // Look for the end of channel 4's run while waiting for channel 1's first pass. A run restarted by the RUN
    // halfway would end half a pass late.
    finished = 0;
    for (int i = 0; i <= 100; i++) begin
      csr_read(STATUS, value);
      if (value[4] == 1'b1 && finished == 0)
        finished = clk_cycles - run_begin;
      part_read(1, P_STATUS, value);
      if (value[7:4] != 4'd0)
        break;
      if (i == 100)
        fail("channel 1 does not finish its first pass");
      clk_wait(500);
    end
    start_burst(0, 10);
    start_burst(2, 30);
    progress("channel 1 in its second pass, bursts offered to channels 0 and 2");

    // Channel 4 ends its one run, and the sequence processes it. ABORT with RUN then acts alone and keeps DONE, the
    // pass count and the slot, and ARM clears DONE.
    if (finished == 0) begin
      wait_channel_done(4);
      finished = clk_cycles - run_begin;
    end
    progress($sformatf("channel 4 done by %0d cycles after its run started", finished));
    if (finished > length + length / 4)
      mismatch($sformatf("channel 4 done %0d cycles after its run started, a pass takes %0d", finished, length));
    compare_partition(4, 1'b0);
    for (int i = 0; i <= 100; i++) begin
      csr_read(STATUS, value);
      if (value[12] == 1'b1)
        break;
      if (i == 100)
        fail($sformatf("channel 4 is not processed (STATUS 0x%08h)", value));
      clk_wait(200);
    end
    command_status(4, ABORT | RUN, 32'hFFFF_FFFF, done_status(passes_of(case_config[4][0]), IDLE),
                   "ABORT with RUN while captured");
    captured[4] = 0;
    capture_open[4] = 1'b1;
    command_status(4, ARM, 32'h0000_000F, 32'h1, "ARM while idle with DONE");
    command_status(4, ABORT, 32'h0000_000F, 32'h0, "ABORT while armed");
    capture_open[4] = 1'b0;
    settle("channel 4 run, processed, and commands after it");

    // Abort while the engine processes channel 2, the last one
    polls = 0;
    forever begin
      csr_read(STATUS, value);
      polls++;
      if (value[15:8] == 8'h13 || value[17] == 1'b0 || polls > 5000)
        break;
      clk_wait(200);
    end
    if (value[17] != 1'b1 || value[15:8] != 8'h13)
      fail($sformatf("STATUS reads 0x%08h while waiting for channels 0, 1 and 4 to be processed", value));
    clk_wait(50);
    polls = 0;
    forever begin
      csr_read(STATUS, value);
      polls++;
      if (value[16] == 1'b1 || value[17] == 1'b0 || polls > 5000)
        break;
    end
    if (value[17:16] != 2'b11 || value[15:8] != 8'h13)
      fail($sformatf("STATUS reads 0x%08h while waiting for the engine on channel 2", value));
    abort_begin();
    abort_cycle = request_cycle;
    abort_finish("ABORT while the engine processes channel 2");
    sequence_open = 1'b0;
    expect_read(STATUS, 32'h0003_FFFF, 32'h0000_1307, "STATUS after the ABORT");
    for (int i = 0; i < 4; i++)
      expect_read(SKEW_X + 16'(4 * 2 + i), 32'hFFFF_FFFF, first_results[i],
                  $sformatf("result register %0d of channel 2 after the aborted engine run", i));
    expect_read(IRQ_STATUS, 32'hFFFF_FFFF, 32'h0, "IRQ_STATUS after the ABORT, with channel 2 not processed");
    settle("ABORT while the engine processes a channel");
    check_abort_pass(3, 2, abort_cycle);
    compare_aborted_run(3, 2);

    // Compare the channels, channel 2 without its results. The ABORT left 0 to 2 idle with DONE.
    compare_partition(0, 1'b0, IDLE);
    compare_partition(1, 1'b0, IDLE);
    compare_partition(2, 1'b0, IDLE);
    compare_outcome(8'h13, 8'h00, 0);
    for (int i = 0; i < TAP_WORDS; i += 8)
      compare_tap_word(0, i);
    settle("main taps of channel 0");

    // ENGINE_CMD and SNAP_ADDR are no sequence, so IRQ_STATUS.DONE stays clear
    enable_irq(1'b1);
    engine_response(4);
    compare_history_words(4, 0, 1);
    expect_read(IRQ_STATUS, 32'hFFFF_FFFF, 32'h0, "IRQ_STATUS after ENGINE_CMD and SNAP_ADDR");
    settle("ENGINE_CMD and SNAP_ADDR leave IRQ_STATUS.DONE clear");
  endtask

  // Main
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("case_dir=%s", case_dir));
    void'($value$plusargs("cases=%s", case_list));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("watchdog=%d", watchdog_limit));
    void'($value$plusargs("reg_phase_ns=%f", reg_phase_ns));
    if (!$value$plusargs("period_ns=%f", clk_period_ns))
      clk_period_ns = 1.0;
    stream_random = xorshift(32'h2545_F491 ^ 32'(seed));
    options_read = 1'b1;
    progress($sformatf("test %s, clk %.3f ns, reg_clk %.3f ns, seed %0d", test_name, clk_period_ns, REG_PERIOD_NS,
                       seed));
    if (test_name != "workload" && test_name != "stream" && test_name != "core_reset" && test_name != "register_reset"
        && test_name != "sequence")
      fail({"unknown test ", test_name});
  end

  task automatic finish_pass();
    $display("FIGURE cycles %0d", clk_cycles);
    $display("BENCH PASS");
    $finish;
  endtask

  // Each test is a process of its own, which keeps the simulator's generated code small.
  initial begin
    wait (options_read);
    if (test_name == "workload") begin
      test_workload();
      finish_pass();
    end
  end

  initial begin
    wait (options_read);
    if (test_name == "stream") begin
      test_stream();
      finish_pass();
    end
  end

  initial begin
    wait (options_read);
    if (test_name == "core_reset") begin
      test_core_reset();
      finish_pass();
    end
  end

  initial begin
    wait (options_read);
    if (test_name == "register_reset") begin
      test_register_reset();
      finish_pass();
    end
  end

  initial begin
    wait (options_read);
    if (test_name == "sequence") begin
      test_sequence();
      finish_pass();
    end
  end


endmodule
