// Partition testbench on the model's cases

module anadyr_chan_tb;

  parameter int PRODUCTS_PER_CYCLE = 8;

  parameter int MAX_REPORTS = 8;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #1 clk = ~clk;

  // Ports
  logic         smp_valid = 1'b0;
  logic [127:0] smp_data = '0;
  logic         smp_ready;
  logic         ctl_valid = 1'b0;
  logic         ctl_write = 1'b0;
  logic [7:0]   ctl_addr = '0;
  logic [31:0]  ctl_wdata = '0;
  logic         ctl_rvalid;
  logic [31:0]  ctl_rdata;
  logic         ctl_done;
  logic         snap_req = 1'b0;
  logic [5:0]   snap_addr = '0;
  logic         snap_rvalid;
  logic [63:0]  snap_rdata;
  logic [7:0]   scan_out;

  anadyr_chan #(
    .PRODUCTS_PER_CYCLE (PRODUCTS_PER_CYCLE)
  ) dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .smp_valid   (smp_valid),
    .smp_data    (smp_data),
    .smp_ready   (smp_ready),
    .ctl_valid   (ctl_valid),
    .ctl_write   (ctl_write),
    .ctl_addr    (ctl_addr),
    .ctl_wdata   (ctl_wdata),
    .ctl_rvalid  (ctl_rvalid),
    .ctl_rdata   (ctl_rdata),
    .ctl_done    (ctl_done),
    .snap_req    (snap_req),
    .snap_addr   (snap_addr),
    .snap_rvalid (snap_rvalid),
    .snap_rdata  (snap_rdata),
    .scan_en     (1'b0),
    .scan_in     (8'd0),
    .scan_out    (scan_out)
  );

  // Case files
  logic [127:0] beats [256];
  logic [63:0]  taps [64];
  logic [15:0]  rx_taps [40];
  logic [31:0]  registers [8];
  logic [255:0] expect_history [64];
  logic [63:0]  expect_taps [64];
  logic [15:0]  expect_rx_taps [40];
  logic [31:0]  expect_status [4];

  int passed = 0;
  int failed = 0;
  int cycle_count = 0;
  int sent = 0;
  bit streaming = 1'b0;

  always @(posedge clk) begin
    cycle_count++;
    if (smp_valid && smp_ready) begin
      sent++;
    end
  end

  // Stream the burst with gaps. Inputs change on the falling edge so that
  // registers behind clock gates never race the stimulus.
  always @(negedge clk) begin
    smp_valid <= streaming && sent < 256 && ($urandom % 4 != 0);
    smp_data <= beats[sent % 256];
  end

  task automatic compare(input bit same, input string what);
    if (same) begin
      passed++;
    end else begin
      failed++;
      if (failed <= MAX_REPORTS) begin
        $display("anadyr_chan: FAIL %s", what);
      end
    end
  endtask

  task automatic access(input bit write, input logic [7:0] address, input logic [31:0] data, output logic [31:0] result);
    @(negedge clk);
    ctl_valid <= 1'b1;
    ctl_write <= write;
    ctl_addr <= address;
    ctl_wdata <= data;
    @(negedge clk);
    ctl_valid <= 1'b0;
    while (!ctl_rvalid) begin
      @(negedge clk);
    end
    result = ctl_rdata;
  endtask

  task automatic write_register(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    access(1'b1, address, data, ignored);
  endtask

  task automatic read_register(input logic [7:0] address, output logic [31:0] result);
    access(1'b0, address, 32'd0, result);
  endtask

  // Configuration, pilots and starting taps
  task automatic load_case();
    write_register(8'h02, registers[0]);
    write_register(8'h03, registers[1]);
    write_register(8'h04, registers[2]);
    for (int w = 0; w < 5; w++) begin
      write_register(8'(8'h0B + w), registers[3 + w]);
    end
    for (int index = 0; index < 64; index++) begin
      write_register(8'h09, taps[index][31:0]);
      write_register(8'h0A, taps[index][63:32]);
      write_register(8'h08, 32'h100 | 32'(index));
    end
    for (int n = 0; n < 40; n++) begin
      write_register(8'(8'h10 + n), {16'd0, rx_taps[n]});
    end
    $display("anadyr_chan: taps loaded");
  endtask

  task automatic read_history(input int address, output logic [255:0] word);
    int beat;
    @(negedge clk);
    snap_req <= 1'b1;
    snap_addr <= 6'(address);
    @(negedge clk);
    snap_req <= 1'b0;
    beat = 0;
    for (int wait_cycle = 0; wait_cycle < 10; wait_cycle++) begin
      @(posedge clk);
      if (snap_rvalid) begin
        word[64 * beat +: 64] = snap_rdata;
        beat++;
      end
    end
    compare(beat == 4, $sformatf("history word %0d answered with %0d beats", address, beat));
  endtask

  initial begin
    string folder;
    logic [31:0] value;
    logic [31:0] high;
    logic [255:0] word;
    int passes;
    int start_cycle;
    if (!$value$plusargs("case=%s", folder)) begin
      folder = "tests/cases/qpsk";
    end
    $readmemh({folder, "/beats.hex"}, beats);
    $readmemh({folder, "/taps.hex"}, taps);
    $readmemh({folder, "/rx_taps.hex"}, rx_taps);
    $readmemh({folder, "/config.hex"}, registers);
    $readmemh({folder, "/expect_history.hex"}, expect_history);
    $readmemh({folder, "/expect_taps.hex"}, expect_taps);
    $readmemh({folder, "/expect_rx_taps.hex"}, expect_rx_taps);
    $readmemh({folder, "/expect_status.hex"}, expect_status);
    passes = registers[0][5:2] == 4'd0 ? 1 : int'(registers[0][5:2]);
    $display("anadyr_chan: case %s, %0d products a cycle, %0d passes, PILOT_CFG %06h", folder, PRODUCTS_PER_CYCLE,
             passes, registers[3]);

    repeat (16) @(negedge clk);
    rst_n <= 1'b1;
    repeat (4) @(negedge clk);

    // Optionally abort a first run part way, so that the checked run starts
    // from whatever state an abort leaves behind
    if ($test$plusargs("abort_first")) begin
      load_case();
      write_register(8'h00, 32'h3);
      streaming = 1'b1;
      while (sent < 256) begin
        @(negedge clk);
      end
      repeat (30000) @(negedge clk);
      write_register(8'h00, 32'h4);
      streaming = 1'b0;
      read_register(8'h01, value);
      compare(value[1:0] == 2'd0, $sformatf("STATUS %08h after abort", value));
      sent = 0;
      $display("anadyr_chan: first run aborted");
    end

    // Capture with the run pending, then wait for the run
    load_case();
    write_register(8'h00, 32'h3);
    streaming = 1'b1;
    start_cycle = cycle_count;
    while (!ctl_done && cycle_count - start_cycle < 20 * 512 * 100) begin
      @(negedge clk);
    end
    streaming = 1'b0;
    compare(ctl_done, "done after the run");
    compare(sent == 256, $sformatf("%0d beats sent", sent));
    $display("anadyr_chan: run done after %0d cycles", cycle_count - start_cycle);

    // Snapshots
    for (int address = 0; address < 16 * (passes < 4 ? passes : 4); address++) begin
      read_history(address, word);
      compare(word === expect_history[address], $sformatf("history word %0d %064h, expected %064h", address, word, expect_history[address]));
    end

    // Main taps
    for (int index = 0; index < 64; index++) begin
      write_register(8'h08, 32'(index));
      read_register(8'h09, value);
      read_register(8'h0A, high);
      compare({high, value} === expect_taps[index], $sformatf("tap word %0d %016h, expected %016h", index, {high, value}, expect_taps[index]));
    end

    // Receiver-side taps, phase and frequency
    for (int n = 0; n < 40; n++) begin
      read_register(8'(8'h10 + n), value);
      compare(value === {16'd0, expect_rx_taps[n]}, $sformatf("RX_TAP %0d %04h, expected %04h", n, value[15:0], expect_rx_taps[n]));
    end
    read_register(8'h05, value);
    compare(value === expect_status[0], $sformatf("PHASE %08h, expected %08h", value, expect_status[0]));
    read_register(8'h06, value);
    compare(value === expect_status[1], $sformatf("FREQ %08h, expected %08h", value, expect_status[1]));

    // Reference result and counts
    read_register(8'h38, value);
    compare(value === expect_status[2], $sformatf("REF_RESULT %08h, expected %08h", value, expect_status[2]));
    read_register(8'h39, value);
    compare(value === expect_status[3], $sformatf("REF_MATCH %08h, expected %08h", value, expect_status[3]));

    $display("anadyr_chan: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "anadyr_chan: mismatches");
    end
    $finish;
  end

endmodule
