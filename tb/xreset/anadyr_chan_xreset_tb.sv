// Partition four-state reset testbench

`timescale 1ns/1ps

module anadyr_chan_xreset_tb;

  localparam real CLK_PERIOD = 1.0;
  localparam int ANSWER_LIMIT = 16;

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
  localparam logic [7:0] P_UNUSED = 8'h3A;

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
  localparam int PORTS = 5;
  string port_name [PORTS] = '{"smp_ready", "ctl_rvalid", "ctl_done", "snap_rvalid", "ctl_rdata with ctl_rvalid"};
  real known_at [PORTS] = '{default: -1.0};
  real unknown_at [PORTS] = '{default: -1.0};
  bit checking = 1'b0;
  int snapshot_unknown_beats = 0;

  // ctl_rdata counts only while ctl_rvalid is high, and snap_rdata is reported but not held
  function automatic bit port_unknown(input int p);
    case (p)
      0: return $isunknown(smp_ready);
      1: return $isunknown(ctl_rvalid);
      2: return $isunknown(ctl_done);
      3: return $isunknown(snap_rvalid);
      default: return ctl_rvalid === 1'b1 && $isunknown(ctl_rdata);
    endcase
  endfunction

  always @(posedge clk) begin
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
    if (checking && snap_rvalid === 1'b1 && $isunknown(snap_rdata))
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
      $display("%10.2f ns  no answer to the %s of %s", $realtime, write ? "write" : "read", name);
      missing_answers++;
    end else begin
      answers++;
      if ($isunknown(ctl_rdata)) begin
        $display("%10.2f ns  unknown: ctl_rdata 0x%08h in the answer to the %s of %s", $realtime, ctl_rdata,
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
      $display("%10.2f ns  note: smp_ready is %b on an armed channel", $realtime, smp_ready);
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
    if (skip_reset != "none" && skip_reset != "core") begin
      $display("XRESET FAIL unknown +skip_reset=%s (none or core)", skip_reset);
      $error("bad option");
      $finish;
    end
    idle_inputs();

    progress($sformatf("power-up, every register and memory unknown; rst_n unknown %0d clk cycles, then %s",
                       unknown_cycles, skip_reset == "none" ? $sformatf("low %0d", reset_cycles) : "high, reset skipped"));
    // The spine's reset pipeline starts unknown, so rst_n is X at the partition's pin for its first cycles
    rst_n = 1'bx;
    clk_wait(unknown_cycles);
    rst_n = skip_reset == "core" ? 1'b1 : 1'b0;
    clk_wait(reset_cycles);

    checking = 1'b1;
    progress("reset has acted: checking the ports from here on");
    rst_n = 1'b1;

    clk_wait(idle_cycles);
    progress($sformatf("%0d idle clk cycles after the release", idle_cycles));
    access_sequence();
    clk_wait(idle_cycles);
    progress($sformatf("%0d idle clk cycles after the accesses", idle_cycles));

    $display("port                       known from (ns)  unknown after reset (ns)");
    failures = missing_answers + unknown_answers;
    for (int p = 0; p < PORTS; p++) begin
      $display("%s  %s  %s", padded(port_name[p], 25),
               padded(known_at[p] < 0.0 ? "never" : $sformatf("%0.2f", known_at[p]), 15),
               unknown_at[p] < 0.0 ? "-" : $sformatf("%0.2f", unknown_at[p]));
      if (unknown_at[p] >= 0.0)
        failures++;
    end
    if (failures != 0) begin
      $display("XRESET FAIL %0d unknown ports, unknown answers or missing answers after reset", failures);
      $error("unknown values after reset");
      $finish;
    end
    $display("XRESET PASS anadyr_chan: %0d ports known after reset, %0d answers with known data", PORTS, answers);
    $finish;
  end

endmodule
