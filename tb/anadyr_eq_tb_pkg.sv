// Anadyr-EQ testbench register map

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
