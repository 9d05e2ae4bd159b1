// Partition four-state reset testbench

`timescale 1ns/1ps

module anadyr_chan_xreset_tb;

  import anadyr_eq_tb_pkg::*;

  localparam real CLK_PERIOD = 1.0;
  localparam int ANSWER_LIMIT = 16;

  // Run options
  string skip_reset = "none";
  int reset_cycles = 16;
  int unknown_cycles = 12;
  int idle_cycles = 200;
  bit idle_unknown = 1'b1;

  // Ports
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic smp_valid = 1'b0;
  logic [127:0] smp_data;
  wire smp_ready;
  logic ctl_valid = 1'b0;
  logic ctl_write;
  logic [7:0] ctl_addr;
  logic [31:0] ctl_wdata;
  wire ctl_rvalid;
  wire [31:0] ctl_rdata;
  wire ctl_done;
  logic snap_req = 1'b0;
  logic [5:0] snap_addr;
  wire snap_rvalid;
  wire [63:0] snap_rdata;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;

  anadyr_chan dut (
    .clk(clk),
    .rst_n(rst_n),
    .smp_valid(smp_valid),
    .smp_data(smp_data),
    .smp_ready(smp_ready),
    .ctl_valid(ctl_valid),
    .ctl_write(ctl_write),
    .ctl_addr(ctl_addr),
    .ctl_wdata(ctl_wdata),
    .ctl_rvalid(ctl_rvalid),
    .ctl_rdata(ctl_rdata),
    .ctl_done(ctl_done),
    .snap_req(snap_req),
    .snap_addr(snap_addr),
    .snap_rvalid(snap_rvalid),
    .snap_rdata(snap_rdata),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  initial forever #(CLK_PERIOD / 2.0) clk = ~clk;

  // Ports held to known values; ctl_rdata counts only with ctl_rvalid, and snap_rdata is only reported
  port_watch ports = new();
  int snapshot_unknown_beats = 0;

  initial begin
    ports.add("smp_ready");
    ports.add("ctl_rvalid");
    ports.add("ctl_done");
    ports.add("snap_rvalid");
    ports.add("ctl_rdata with ctl_rvalid");
  end

  always @(posedge clk) begin
    ports.sample(0, $isunknown(smp_ready));
    ports.sample(1, $isunknown(ctl_rvalid));
    ports.sample(2, $isunknown(ctl_done));
    ports.sample(3, $isunknown(snap_rvalid));
    ports.sample(4, ctl_rvalid === 1'b1 && $isunknown(ctl_rdata));
    if (ports.checking && snap_rvalid === 1'b1 && $isunknown(snap_rdata))
      snapshot_unknown_beats++;
  end

  // Data inputs carry X whenever their valid is low, which the partition must ignore
  task automatic idle_inputs();
    ctl_write = idle_unknown ? 1'bx : 1'b0;
    ctl_addr = idle_unknown ? 'x : '0;
    ctl_wdata = idle_unknown ? 'x : '0;
    snap_addr = idle_unknown ? 'x : '0;
    smp_data = idle_unknown ? 'x : '0;
  endtask

  // Drive a quarter period after an edge
  task automatic clk_wait(input int cycles);
    repeat (cycles) @(posedge clk);
    #(CLK_PERIOD * 0.25);
  endtask

  int missing_answers = 0;
  int unknown_answers = 0;
  int answers = 0;

  // One register request, answered by one ctl_rvalid pulse
  task automatic request(input bit write, input logic [7:0] address, input logic [31:0] data, input string name);
    int waited;

    ctl_valid = 1'b1;
    ctl_write = write;
    ctl_addr = address;
    ctl_wdata = data;
    clk_wait(1);
    ctl_valid = 1'b0;
    idle_inputs();
    waited = 0;
    while (ctl_rvalid !== 1'b1 && waited < ANSWER_LIMIT) begin
      clk_wait(1);
      waited++;
    end
    if (waited >= ANSWER_LIMIT) begin
      $display("%12.2f ns  no answer to the %s of %s", $realtime, write ? "write" : "read", name);
      missing_answers++;
    end else begin
      answers++;
      if ($isunknown(ctl_rdata)) begin
        $display("%12.2f ns  unknown: ctl_rdata 0x%08h in the answer to the %s of %s", $realtime, ctl_rdata,
                 write ? "write" : "read", name);
        unknown_answers++;
      end
    end
    clk_wait(1);
  endtask

  task automatic read_register(input logic [7:0] address, input string name);
    request(1'b0, address, '0, name);
  endtask

  task automatic write_register(input logic [7:0] address, input logic [31:0] data, input string name);
    request(1'b1, address, data, name);
  endtask

  // Read every register whose value the reset defines, arm and abort, and fetch one history word
  task automatic access_sequence();
    read_register(P_CONTROL, "CONTROL");
    read_register(P_STATUS, "STATUS");
    read_register(P_CONFIG, "CONFIG");
    read_register(P_STEP, "STEP");
    read_register(P_FREQ_INIT, "FREQ_INIT");
    read_register(P_PHASE, "PHASE");
    read_register(P_FREQ, "FREQ");
    read_register(P_CAPS, "CAPS");
    read_register(P_TAP_LO, "TAP_LO");
    read_register(P_TAP_HI, "TAP_HI");
    read_register(P_PILOT_CFG, "PILOT_CFG");
    for (int w = 0; w < 4; w++)
      read_register(P_PILOT + 8'(w), $sformatf("PILOT_%0d", w));
    read_register(P_REF_RESULT, "REF_RESULT");
    read_register(P_REF_MATCH, "REF_MATCH");
    read_register(P_UNUSED, "unused address 0x3A");
    for (int n = 0; n < 40; n++)
      read_register(P_RX_TAP + 8'(n), $sformatf("RX_TAP %0d", n));
    write_register(P_CONFIG, 32'h0000_4815, "CONFIG");
    read_register(P_CONFIG, "CONFIG after a write");
    progress("registers read");

    write_register(P_CONTROL, 32'h1, "CONTROL.ARM");
    read_register(P_STATUS, "STATUS when armed");
    clk_wait(4);
    if (smp_ready !== 1'b1)
      $display("%12.2f ns  note: smp_ready is %b on an armed channel", $realtime, smp_ready);
    write_register(P_CONTROL, 32'h4, "CONTROL.ABORT");
    read_register(P_STATUS, "STATUS after ABORT");
    progress("armed and aborted");

    snap_req = 1'b1;
    snap_addr = 6'd5;
    clk_wait(1);
    snap_req = 1'b0;
    idle_inputs();
    clk_wait(12);
    progress($sformatf("history word 5 fetched, %0d beats of unknown read data", snapshot_unknown_beats));
  endtask

  initial begin
    int failures;

    void'($value$plusargs("skip_reset=%s", skip_reset));
    void'($value$plusargs("reset_cycles=%d", reset_cycles));
    void'($value$plusargs("unknown_cycles=%d", unknown_cycles));
    void'($value$plusargs("idle_cycles=%d", idle_cycles));
    if ($test$plusargs("idle_zero"))
      idle_unknown = 1'b0;
    if (skip_reset != "none" && skip_reset != "core")
      finish_failed("XRESET", $sformatf("unknown +skip_reset=%s (none or core)", skip_reset));
    idle_inputs();

    progress($sformatf("power-up, every register and memory unknown; rst_n unknown %0d clk cycles, then %s",
                       unknown_cycles, skip_reset == "none" ? $sformatf("low %0d", reset_cycles) : "high, reset skipped"));
    // The spine's reset pipeline starts unknown, so rst_n is X at the partition's pin for its first cycles
    rst_n = 1'bx;
    clk_wait(unknown_cycles);
    rst_n = skip_reset == "core" ? 1'b1 : 1'b0;
    clk_wait(reset_cycles);

    ports.checking = 1'b1;
    progress("reset has acted: checking the ports from here on");
    rst_n = 1'b1;

    clk_wait(idle_cycles);
    progress($sformatf("%0d idle clk cycles after the release", idle_cycles));
    access_sequence();
    clk_wait(idle_cycles);
    progress($sformatf("%0d idle clk cycles after the accesses", idle_cycles));

    failures = missing_answers + unknown_answers + ports.report(25);
    if (failures != 0)
      finish_failed("XRESET", $sformatf("%0d unknown ports, unknown answers or missing answers after reset", failures));
    $display("XRESET PASS anadyr_chan: %0d ports known after reset, %0d answers with known data", ports.names.size(),
             answers);
    $finish;
  end

endmodule
