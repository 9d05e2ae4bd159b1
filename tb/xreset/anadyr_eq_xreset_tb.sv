// Top-level four-state reset testbench

`timescale 1ns/1ps

module anadyr_eq_xreset_tb;

  import anadyr_eq_tb_pkg::*;

  localparam real CLK_PERIOD = 1.0;
  localparam int ACCESS_LIMIT = 500;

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

  anadyr_csr_port csr (.reg_clk(reg_clk));
  wire done_irq;

  logic scan_en = 1'b0;
  logic [8:0] scan_in = '0;
  wire [8:0] scan_out;

  anadyr_eq dut (`ANADYR_EQ_PORTS);

  // Clocks
  initial forever #(CLK_PERIOD / 2.0) clk = ~clk;

  initial begin
    #(REG_PHASE_NS);
    forever #(REG_PERIOD_NS / 2.0) reg_clk = ~reg_clk;
  end

  // Ports held to known values
  port_watch ports = new();
  bit stalled = 1'b0;
  int reads = 0;
  int bad_accesses = 0;

  initial begin
    for (int k = 0; k < CHANNELS; k++)
      ports.add($sformatf("smp%0d_ready", k));
    ports.add("csr_ack");
    ports.add("done_irq");
  end

  // Sample the ports at every edge of either clock
  task automatic sample_ports();
    for (int k = 0; k < CHANNELS; k++)
      ports.sample(k, $isunknown(smp_ready[k]));
    ports.sample(CHANNELS, $isunknown(csr.ack));
    ports.sample(CHANNELS + 1, $isunknown(done_irq));
  endtask

  always @(posedge clk) sample_ports();
  always @(posedge reg_clk) sample_ports();

  // Data inputs carry X whenever their valid is low, which the design must ignore
  task automatic idle_inputs();
    csr.idle_kind = idle_unknown ? csr.IDLE_UNKNOWN : csr.IDLE_ZERO;
    csr.release_bundle();
    for (int k = 0; k < CHANNELS; k++)
      smp_data[k] = idle_unknown ? 'x : '0;
  endtask

  // Skip the rest of the sequence once an access has hung
  task automatic csr_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
    int outcome;

    read_data = 'x;
    if (stalled)
      return;
    csr.align();
    csr.access(write, address, data, ACCESS_LIMIT, read_data, outcome);
    if (outcome != 0) begin
      $display("%12.2f ns  %s after the %s of 0x%04h; the remaining accesses are skipped", $realtime,
               (outcome == 1) ? "no acknowledge" : "csr_ack stays high", write ? "write" : "read", address);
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
      $display("%12.2f ns  unknown: csr_rdata 0x%08h from %s (0x%04h)", $realtime, value, name, address);
      bad_accesses++;
    end
  endtask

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
    idle_inputs();
    if (skip_reset != "none" && skip_reset != "core" && skip_reset != "register")
      finish_failed("XRESET", $sformatf("unknown +skip_reset=%s (none, core or register)", skip_reset));

    // Power-up: both resets together, unless one is skipped
    progress($sformatf("power-up, every register and memory unknown; resets held %0d reg_clk cycles%s", reset_cycles,
                       skip_reset == "none" ? "" : $sformatf(", %s reset skipped", skip_reset)));
    if (skip_reset != "core")
      rst_n = 1'b0;
    if (skip_reset != "register")
      reg_rst_n = 1'b0;
    csr.wait_cycles(reset_cycles);

    // Every held port must be known by the end of the reset
    ports.checking = 1'b1;
    sample_ports();
    progress("reset has acted: checking the ports from here on");
    rst_n = 1'b1;
    reg_rst_n = 1'b1;

    repeat (idle_cycles) @(posedge clk);
    progress($sformatf("%0d idle clk cycles after the release", idle_cycles));
    access_sequence();
    repeat (idle_cycles) @(posedge clk);
    progress($sformatf("%0d idle clk cycles after the accesses", idle_cycles));

    failures = bad_accesses + ports.report(14);
    if (failures != 0)
      finish_failed("XRESET", $sformatf("%0d unknown ports, unknown read data or hung accesses after reset", failures));
    $display("XRESET PASS anadyr_eq: %0d ports known after reset, %0d reads with known data", ports.names.size(),
             reads);
    $finish;
  end

endmodule
