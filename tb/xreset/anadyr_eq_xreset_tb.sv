// Top-level four-state reset testbench

`timescale 1ns/1ps

module anadyr_eq_xreset_tb;

  localparam int CHANNELS = 8;
  localparam real CLK_PERIOD = 1.0;
  localparam real REG_PERIOD = 4.0;
  localparam real REG_PHASE = 0.37;
  localparam int ACCESS_LIMIT = 500;

  localparam logic [15:0] ID = 16'h0000;
  localparam logic [15:0] CHANNEL_MASK = 16'h0002;
  localparam logic [15:0] STATUS = 16'h0003;
  localparam logic [15:0] IRQ_STATUS = 16'h0004;
  localparam logic [15:0] IRQ_ENABLE = 16'h0005;
  localparam logic [15:0] RESP_CHAN = 16'h0006;
  localparam logic [15:0] SNAP_STATUS = 16'h0009;
  localparam logic [15:0] SKEW_X = 16'h0010;
  localparam logic [15:0] RESP_X = 16'h0040;
  localparam logic [15:0] PARTITION_BASE = 16'h1000;

  localparam logic [7:0] P_CONTROL = 8'h00;
  localparam logic [7:0] P_STATUS = 8'h01;
  localparam logic [7:0] P_CONFIG = 8'h02;
  localparam logic [7:0] P_STEP = 8'h03;
  localparam logic [7:0] P_FREQ_INIT = 8'h04;
  localparam logic [7:0] P_PHASE = 8'h05;
  localparam logic [7:0] P_FREQ = 8'h06;
  localparam logic [7:0] P_CAPS = 8'h07;
  localparam logic [7:0] P_TAP_LO = 8'h09;
  localparam logic [7:0] P_TAP_HI = 8'h0A;
  localparam logic [7:0] P_PILOT_CFG = 8'h0B;
  localparam logic [7:0] P_PILOT = 8'h0C;
  localparam logic [7:0] P_RX_TAP = 8'h10;
  localparam logic [7:0] P_REF_RESULT = 8'h38;
  localparam logic [7:0] P_REF_MATCH = 8'h39;

  // Run options
  string skip_reset = "none";
  int reset_cycles = 16;
  int idle_cycles = 200;
  bit idle_unknown = 1'b1;

  // Ports
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b1;
  logic reg_rst_n = 1'b1;

  logic [CHANNELS-1:0] smp_valid = '0;
  logic [127:0] smp_data [CHANNELS];
  wire [CHANNELS-1:0] smp_ready;

  logic csr_req = 1'b0;
  logic csr_we;
  logic [15:0] csr_addr;
  logic [31:0] csr_wdata;
  wire csr_ack;
  wire [31:0] csr_rdata;
  wire done_irq;

  logic scan_en = 1'b0;
  logic [8:0] scan_in = '0;
  wire [8:0] scan_out;

  anadyr_eq dut (
    .clk(clk),
    .rst_n(rst_n),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .smp0_valid(smp_valid[0]),
    .smp0_data(smp_data[0]),
    .smp0_ready(smp_ready[0]),
    .smp1_valid(smp_valid[1]),
    .smp1_data(smp_data[1]),
    .smp1_ready(smp_ready[1]),
    .smp2_valid(smp_valid[2]),
    .smp2_data(smp_data[2]),
    .smp2_ready(smp_ready[2]),
    .smp3_valid(smp_valid[3]),
    .smp3_data(smp_data[3]),
    .smp3_ready(smp_ready[3]),
    .smp4_valid(smp_valid[4]),
    .smp4_data(smp_data[4]),
    .smp4_ready(smp_ready[4]),
    .smp5_valid(smp_valid[5]),
    .smp5_data(smp_data[5]),
    .smp5_ready(smp_ready[5]),
    .smp6_valid(smp_valid[6]),
    .smp6_data(smp_data[6]),
    .smp6_ready(smp_ready[6]),
    .smp7_valid(smp_valid[7]),
    .smp7_data(smp_data[7]),
    .smp7_ready(smp_ready[7]),
    .csr_req(csr_req),
    .csr_we(csr_we),
    .csr_addr(csr_addr),
    .csr_wdata(csr_wdata),
    .csr_ack(csr_ack),
    .csr_rdata(csr_rdata),
    .done_irq(done_irq),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Clocks
  initial forever #(CLK_PERIOD / 2.0) clk = ~clk;

  initial begin
    #(REG_PHASE);
    forever #(REG_PERIOD / 2.0) reg_clk = ~reg_clk;
  end

  function automatic string padded(input string text, input int width);
    string result;
    result = text;
    while (result.len() < width)
      result = {result, " "};
    return result;
  endfunction

  task automatic progress(input string text);
    $display("%10.2f ns  %s", $realtime, text);
  endtask

  // Ports held to known values, and the time each first became known
  localparam int PORTS = CHANNELS + 2;
  string port_name [PORTS];
  real known_at [PORTS];
  real unknown_at [PORTS];
  bit checking = 1'b0;
  bit stalled = 1'b0;
  int reads = 0;
  int bad_accesses = 0;

  initial begin
    for (int k = 0; k < CHANNELS; k++)
      port_name[k] = $sformatf("smp%0d_ready", k);
    port_name[CHANNELS] = "csr_ack";
    port_name[CHANNELS + 1] = "done_irq";
    for (int p = 0; p < PORTS; p++) begin
      known_at[p] = -1.0;
      unknown_at[p] = -1.0;
    end
  end

  function automatic bit port_unknown(input int p);
    if (p < CHANNELS)
      return $isunknown(smp_ready[p]);
    if (p == CHANNELS)
      return $isunknown(csr_ack);
    return $isunknown(done_irq);
  endfunction

  // Sample the ports at every edge of either clock
  task automatic sample_ports();
    for (int p = 0; p < PORTS; p++) begin
      if (port_unknown(p)) begin
        known_at[p] = -1.0;
        if (checking && unknown_at[p] < 0.0) begin
          unknown_at[p] = $realtime;
          $display("%10.2f ns  unknown: %s", $realtime, port_name[p]);
        end
      end else if (known_at[p] < 0.0) begin
        known_at[p] = $realtime;
      end
    end
  endtask

  always @(posedge clk) sample_ports();
  always @(posedge reg_clk) sample_ports();

  // Data inputs carry X whenever their valid is low, which the design must ignore
  task automatic idle_bundle();
    csr_we = idle_unknown ? 1'bx : 1'b0;
    csr_addr = idle_unknown ? 'x : '0;
    csr_wdata = idle_unknown ? 'x : '0;
  endtask

  initial begin
    idle_bundle();
    for (int k = 0; k < CHANNELS; k++)
      smp_data[k] = idle_unknown ? 'x : '0;
  end

  // Register access, driven a quarter period after a reg_clk edge
  task automatic reg_wait(input int cycles);
    repeat (cycles) @(posedge reg_clk);
    #(REG_PERIOD * 0.25);
  endtask

  task automatic csr_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
    int waited;

    // Skip the rest of the sequence once an access has hung
    read_data = 'x;
    if (stalled)
      return;
    csr_req = 1'b1;
    csr_we = write;
    csr_addr = address;
    csr_wdata = data;
    waited = 0;
    do begin
      reg_wait(1);
      waited++;
    end while (csr_ack !== 1'b1 && waited < ACCESS_LIMIT);
    read_data = csr_rdata;
    csr_req = 1'b0;
    idle_bundle();
    if (waited >= ACCESS_LIMIT) begin
      $display("%10.2f ns  no acknowledge for the %s of 0x%04h; the remaining accesses are skipped", $realtime,
               write ? "write" : "read", address);
      bad_accesses++;
      stalled = 1'b1;
      return;
    end
    do begin
      reg_wait(1);
      waited++;
    end while (csr_ack !== 1'b0 && waited < 2 * ACCESS_LIMIT);
    if (csr_ack !== 1'b0) begin
      $display("%10.2f ns  csr_ack stays high after the %s of 0x%04h; the remaining accesses are skipped", $realtime,
               write ? "write" : "read", address);
      bad_accesses++;
      stalled = 1'b1;
    end
  endtask

  task automatic csr_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    csr_access(1'b1, address, data, unused);
  endtask

  task automatic csr_read(input logic [15:0] address, input string name);
    logic [31:0] value;
    csr_access(1'b0, address, '0, value);
    if (!stalled)
      reads++;
    if (!stalled && $isunknown(value)) begin
      $display("%10.2f ns  unknown: csr_rdata 0x%08h from %s (0x%04h)", $realtime, value, name, address);
      bad_accesses++;
    end
  endtask

  function automatic logic [15:0] partition_address(input int channel, input logic [7:0] register);
    return PARTITION_BASE + 16'(channel * 256) + 16'(register);
  endfunction

  task automatic part_read(input int channel, input logic [7:0] register, input string name);
    csr_read(partition_address(channel, register), $sformatf("channel %0d %s", channel, name));
  endtask

  int check_channels [2] = '{0, 7};

  // Read every register whose value the reset defines, and write a few
  task automatic access_sequence();
    csr_read(ID, "ID");
    csr_read(CHANNEL_MASK, "CHANNEL_MASK");
    csr_read(STATUS, "STATUS");
    csr_read(IRQ_STATUS, "IRQ_STATUS");
    csr_read(IRQ_ENABLE, "IRQ_ENABLE");
    csr_read(RESP_CHAN, "RESP_CHAN");
    csr_read(SNAP_STATUS, "SNAP_STATUS");
    for (int word = 0; word < 32; word++)
      csr_read(SKEW_X + 16'(word), $sformatf("result word 0x%02h", 16 + word));
    for (int bin = 0; bin < 32; bin++)
      csr_read(RESP_X + 16'(bin), $sformatf("RESP_%s bin %0d", bin < 16 ? "X" : "Y", bin % 16));
    progress("global and result registers read");

    csr_write(IRQ_ENABLE, 32'h1);
    csr_read(IRQ_ENABLE, "IRQ_ENABLE after a write");
    csr_write(CHANNEL_MASK, 32'hA5);
    csr_read(CHANNEL_MASK, "CHANNEL_MASK after a write");

    foreach (check_channels[i]) begin
      int k;
      k = check_channels[i];
      part_read(k, P_CONTROL, "CONTROL");
      part_read(k, P_STATUS, "STATUS");
      part_read(k, P_CONFIG, "CONFIG");
      part_read(k, P_STEP, "STEP");
      part_read(k, P_FREQ_INIT, "FREQ_INIT");
      part_read(k, P_PHASE, "PHASE");
      part_read(k, P_FREQ, "FREQ");
      part_read(k, P_CAPS, "CAPS");
      part_read(k, P_TAP_LO, "TAP_LO");
      part_read(k, P_TAP_HI, "TAP_HI");
      part_read(k, P_PILOT_CFG, "PILOT_CFG");
      for (int w = 0; w < 4; w++)
        part_read(k, P_PILOT + 8'(w), $sformatf("PILOT_%0d", w));
      part_read(k, P_REF_RESULT, "REF_RESULT");
      part_read(k, P_REF_MATCH, "REF_MATCH");
      for (int n = 0; n < 40; n++)
        part_read(k, P_RX_TAP + 8'(n), $sformatf("RX_TAP %0d", n));
      progress($sformatf("channel %0d registers read", k));
    end

    // Arm one channel and abort it, so that its ready rises and falls
    csr_write(partition_address(3, P_CONTROL), 32'h1);
    csr_read(partition_address(3, P_STATUS), "channel 3 STATUS when armed");
    csr_write(partition_address(3, P_CONTROL), 32'h4);
    csr_read(partition_address(3, P_STATUS), "channel 3 STATUS after ABORT");
    progress("channel 3 armed and aborted");
  endtask

  initial begin
    int failures;

    void'($value$plusargs("skip_reset=%s", skip_reset));
    void'($value$plusargs("reset_cycles=%d", reset_cycles));
    void'($value$plusargs("idle_cycles=%d", idle_cycles));
    if ($test$plusargs("idle_zero"))
      idle_unknown = 1'b0;
    if (skip_reset != "none" && skip_reset != "core" && skip_reset != "register") begin
      $display("XRESET FAIL unknown +skip_reset=%s (none, core or register)", skip_reset);
      $error("bad option");
      $finish;
    end

    // Power-up: both resets together, unless one is skipped
    progress($sformatf("power-up, every register and memory unknown; resets held %0d reg_clk cycles%s", reset_cycles,
                       skip_reset == "none" ? "" : $sformatf(", %s reset skipped", skip_reset)));
    if (skip_reset != "core")
      rst_n = 1'b0;
    if (skip_reset != "register")
      reg_rst_n = 1'b0;
    reg_wait(reset_cycles);

    // Every held port must be known by the end of the reset
    checking = 1'b1;
    sample_ports();
    progress("reset has acted: checking the ports from here on");
    rst_n = 1'b1;
    reg_rst_n = 1'b1;

    repeat (idle_cycles) @(posedge clk);
    progress($sformatf("%0d idle clk cycles after the release", idle_cycles));
    access_sequence();
    repeat (idle_cycles) @(posedge clk);
    progress($sformatf("%0d idle clk cycles after the accesses", idle_cycles));

    $display("port            known from (ns)  unknown after reset (ns)");
    failures = bad_accesses;
    for (int p = 0; p < PORTS; p++) begin
      $display("%s  %s  %s", padded(port_name[p], 14),
               padded(known_at[p] < 0.0 ? "never" : $sformatf("%0.2f", known_at[p]), 15),
               unknown_at[p] < 0.0 ? "-" : $sformatf("%0.2f", unknown_at[p]));
      if (unknown_at[p] >= 0.0)
        failures++;
    end
    if (failures != 0) begin
      $display("XRESET FAIL %0d unknown ports, unknown read data or hung accesses after reset", failures);
      $error("unknown values after reset");
      $finish;
    end
    $display("XRESET PASS anadyr_eq: %0d ports known after reset, %0d reads with known data", PORTS, reads);
    $finish;
  end

endmodule
