// Anadyr-EQ testbench package

`timescale 1ns/1ps

package anadyr_eq_tb_pkg;

  localparam int CHANNELS = 8;
  localparam int BURST_BEATS = 256;
  localparam int SYMBOLS = 512;
  localparam int TAP_WORDS = 64;
  localparam int RX_TAPS = 40;
  localparam int HISTORY_WORDS = 64;
  localparam int RESULT_WORDS = 36;
  localparam int CONFIG_WORDS = 8;
  localparam int PILOT_WORDS = 4;

  localparam real REG_PERIOD_NS = 4.0;
  localparam real REG_PHASE_NS = 0.37;

  // Global registers
  localparam logic [15:0] ID = 16'h0000;
  localparam logic [15:0] CONTROL = 16'h0001;
  localparam logic [15:0] CHANNEL_MASK = 16'h0002;
  localparam logic [15:0] STATUS = 16'h0003;
  localparam logic [15:0] IRQ_STATUS = 16'h0004;
  localparam logic [15:0] IRQ_ENABLE = 16'h0005;
  localparam logic [15:0] RESP_CHAN = 16'h0006;
  localparam logic [15:0] ENGINE_CMD = 16'h0007;
  localparam logic [15:0] SNAP_ADDR = 16'h0008;
  localparam logic [15:0] SNAP_STATUS = 16'h0009;
  localparam logic [15:0] SKEW_X = 16'h0010;
  localparam logic [15:0] SNAP_DATA = 16'h0030;
  localparam logic [15:0] RESP_X = 16'h0040;
  localparam logic [15:0] RESP_Y = 16'h0050;
  localparam logic [15:0] PARTITION_BASE = 16'h1000;

  localparam logic [31:0] ID_VALUE = 32'h414E_4551;
  localparam logic [31:0] START = 32'h1;
  localparam logic [31:0] ABORT_ALL = 32'h2;

  // Partition registers
  localparam logic [7:0] P_CONTROL = 8'h00;
  localparam logic [7:0] P_STATUS = 8'h01;
  localparam logic [7:0] P_CONFIG = 8'h02;
  localparam logic [7:0] P_STEP = 8'h03;
  localparam logic [7:0] P_FREQ_INIT = 8'h04;
  localparam logic [7:0] P_PHASE = 8'h05;
  localparam logic [7:0] P_FREQ = 8'h06;
  localparam logic [7:0] P_CAPS = 8'h07;
  localparam logic [7:0] P_TAP_ADDR = 8'h08;
  localparam logic [7:0] P_TAP_LO = 8'h09;
  localparam logic [7:0] P_TAP_HI = 8'h0A;
  localparam logic [7:0] P_PILOT_CFG = 8'h0B;
  localparam logic [7:0] P_PILOT = 8'h0C;
  localparam logic [7:0] P_RX_TAP = 8'h10;
  localparam logic [7:0] P_REF_RESULT = 8'h38;
  localparam logic [7:0] P_REF_MATCH = 8'h39;
  localparam logic [7:0] P_UNUSED = 8'h3A;

  localparam logic [31:0] ARM = 32'h1;
  localparam logic [31:0] RUN = 32'h2;
  localparam logic [31:0] ABORT = 32'h4;

  localparam logic [31:0] CONFIG_RESET = 32'h0002_0812;
  localparam logic [31:0] STEP_RESET = 32'h0000_0020;

  // Partition states
  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] ARMED = 2'd1;
  localparam logic [1:0] CAPTURED = 2'd2;
  localparam logic [1:0] RUNNING = 2'd3;

  // Progress and verdicts
  task automatic progress(input string text);
    $display("%12.2f ns  %s", $realtime, text);
  endtask

  task automatic finish_failed(input string verdict, input string reason);
    $display("%s FAIL %s", verdict, reason);
    $error("%s", reason);
    $finish;
  endtask

  function automatic string padded(input string text, input int width);
    string result;
    result = text;
    while (result.len() < width)
      result = {result, " "};
    return result;
  endfunction

  function automatic logic [31:0] xorshift(input logic [31:0] state);
    logic [31:0] value;
    value = state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  // Ports that must stay known: when each became known, and when each was first seen unknown while checking
  class port_watch;
    string names [$];
    real known_at [$];
    real unknown_at [$];
    bit checking;

    function void add(input string name);
      names.push_back(name);
      known_at.push_back(-1.0);
      unknown_at.push_back(-1.0);
    endfunction

    function void sample(input int port, input bit unknown);
      if (unknown) begin
        known_at[port] = -1.0;
        if (checking && unknown_at[port] < 0.0) begin
          unknown_at[port] = $realtime;
          $display("%12.2f ns  unknown: %s", $realtime, names[port]);
        end
      end else if (known_at[port] < 0.0) begin
        known_at[port] = $realtime;
      end
    endfunction

    // Print when each port became known and return how many were seen unknown
    function int report(input int width);
      int failures;
      failures = 0;
      $display("%s  known from (ns)  unknown after reset (ns)", padded("port", width));
      foreach (names[port]) begin
        $display("%s  %s  %s", padded(names[port], width),
                 padded(known_at[port] < 0.0 ? "never" : $sformatf("%0.2f", known_at[port]), 15),
                 unknown_at[port] < 0.0 ? "-" : $sformatf("%0.2f", unknown_at[port]));
        if (unknown_at[port] >= 0.0)
          failures++;
      end
      return failures;
    endfunction
  endclass

  function automatic logic [15:0] partition_address(int channel, logic [7:0] register);
    return PARTITION_BASE + 16'(channel) * 16'h0100 + 16'(register);
  endfunction

  function automatic int passes_of(logic [31:0] config_value);
    return (config_value[5:2] == 4'd0) ? 1 : int'(config_value[5:2]);
  endfunction

  function automatic int history_lines(logic [31:0] config_value);
    int passes;
    passes = passes_of(config_value);
    return 16 * ((passes > 4) ? 4 : passes);
  endfunction

  function automatic logic [31:0] with_passes(logic [31:0] config_value, int passes);
    logic [31:0] value;
    value = config_value;
    value[5:2] = 4'(passes);
    return value;
  endfunction

  // Receiver-side tap n = 20 pol + 10 i + 5 j + l resets to 2^14 where i = j and l = 2
  function automatic logic [15:0] rx_tap_reset(int index);
    int i;
    int j;
    int l;
    i = (index % 20) / 10;
    j = (index % 10) / 5;
    l = index % 5;
    return (i == j && l == 2) ? 16'h4000 : 16'h0000;
  endfunction

  // REF_RESULT fields of the history slots that a run of these passes writes
  function automatic logic [31:0] reference_slots(int passes);
    logic [31:0] mask;
    mask = '0;
    for (int slot = 0; slot < 4 && slot < passes; slot++)
      mask[8 * slot +: 5] = 5'h1F;
    return mask;
  endfunction

  function automatic logic [31:0] engine_command(int channel, int slot);
    return 32'(1 | (channel << 1) | ((slot & 3) << 4));
  endfunction

  function automatic logic [31:0] snap_address(int channel, int word);
    return 32'(channel | (word << 3));
  endfunction

endpackage

// Register port of the top level

interface anadyr_csr_port (input logic reg_clk);

  import anadyr_eq_tb_pkg::*;

  typedef enum {IDLE_ZERO, IDLE_RANDOM, IDLE_UNKNOWN} idle_kind_t;

  logic req = 1'b0;
  logic we = 1'b0;
  logic [15:0] addr = '0;
  logic [31:0] wdata = '0;
  wire ack;
  wire [31:0] rdata;

  idle_kind_t idle_kind = IDLE_ZERO;
  logic [31:0] random_state = 32'h6A09_E667;

  // 0 no access, 1 waiting for the acknowledge, 2 waiting for it to fall
  int state = 0;
  int acknowledges = 0;
  int ack_cycles = 0;

  real last_edge = 0.0;
  always @(posedge reg_clk) last_edge = $realtime;

  // The bench drives and samples a quarter period after an edge
  task automatic wait_cycles(input int cycles);
    repeat (cycles) @(posedge reg_clk);
    #(REG_PERIOD_NS * 0.25);
  endtask

  task automatic align();
    if ($realtime - last_edge < REG_PERIOD_NS * 0.24 || $realtime - last_edge > REG_PERIOD_NS * 0.26)
      wait_cycles(1);
  endtask

  // Change the bundle between accesses, which the port must ignore while req is low
  task automatic release_bundle();
    case (idle_kind)
      IDLE_RANDOM: begin
        random_state = xorshift(random_state);
        we = random_state[0];
        addr = random_state[31:16];
        random_state = xorshift(random_state);
        wdata = random_state;
      end
      IDLE_UNKNOWN: begin
        we = 1'bx;
        addr = 'x;
        wdata = 'x;
      end
      default: begin
        we = 1'b0;
        addr = '0;
        wdata = '0;
      end
    endcase
  endtask

  task automatic raise(input bit write, input logic [15:0] address, input logic [31:0] data);
    req = 1'b1;
    we = write;
    addr = address;
    wdata = data;
    state = 1;
  endtask

  task automatic drop();
    req = 1'b0;
    release_bundle();
  endtask

  // Wait for ack to reach the level, for at most limit cycles, and return a quarter period after the edge that
  // changed it. Waking on the level and the clock edges, not a quarter period after every edge, saves the
  // simulator a time step a cycle.
  task automatic wait_ack(input logic level, input int limit, output int waited);
    real start;

    start = $realtime;
    while (ack !== level && $realtime - start < real'(limit) * REG_PERIOD_NS)
      @(ack or posedge reg_clk);
    if ($realtime - last_edge < REG_PERIOD_NS * 0.01)
      #(REG_PERIOD_NS * 0.25);
    else
      align();
    waited = int'(($realtime - start) / REG_PERIOD_NS);
  endtask

  // One four-phase access. The outcome is 0 when it completed, 1 when ack never rose and 2 when it never fell.
  task automatic access(input bit write, input logic [15:0] address, input logic [31:0] data, input int limit,
                        output logic [31:0] read_data, output int outcome);
    int waited;
    bit answered;

    raise(write, address, data);
    wait_ack(1'b1, limit, waited);
    answered = (ack === 1'b1);
    read_data = rdata;
    drop();
    if (!answered) begin
      state = 0;
      outcome = 1;
      return;
    end
    ack_cycles = waited;
    acknowledges++;
    state = 2;
    wait_ack(1'b0, limit, waited);
    state = 0;
    outcome = (ack === 1'b0) ? 0 : 2;
  endtask

endinterface

// Port map of anadyr_eq, by the signal names that every top-level bench declares
`define ANADYR_EQ_PORTS \
    .clk(clk), \
    .rst_n(rst_n), \
    .reg_clk(reg_clk), \
    .reg_rst_n(reg_rst_n), \
    .smp0_valid(smp_valid[0]), \
    .smp0_data(smp_data[0]), \
    .smp0_ready(smp_ready[0]), \
    .smp1_valid(smp_valid[1]), \
    .smp1_data(smp_data[1]), \
    .smp1_ready(smp_ready[1]), \
    .smp2_valid(smp_valid[2]), \
    .smp2_data(smp_data[2]), \
    .smp2_ready(smp_ready[2]), \
    .smp3_valid(smp_valid[3]), \
    .smp3_data(smp_data[3]), \
    .smp3_ready(smp_ready[3]), \
    .smp4_valid(smp_valid[4]), \
    .smp4_data(smp_data[4]), \
    .smp4_ready(smp_ready[4]), \
    .smp5_valid(smp_valid[5]), \
    .smp5_data(smp_data[5]), \
    .smp5_ready(smp_ready[5]), \
    .smp6_valid(smp_valid[6]), \
    .smp6_data(smp_data[6]), \
    .smp6_ready(smp_ready[6]), \
    .smp7_valid(smp_valid[7]), \
    .smp7_data(smp_data[7]), \
    .smp7_ready(smp_ready[7]), \
    .csr_req(csr.req), \
    .csr_we(csr.we), \
    .csr_addr(csr.addr), \
    .csr_wdata(csr.wdata), \
    .csr_ack(csr.ack), \
    .csr_rdata(csr.rdata), \
    .done_irq(done_irq), \
    .scan_en(scan_en), \
    .scan_in(scan_in), \
    .scan_out(scan_out)
