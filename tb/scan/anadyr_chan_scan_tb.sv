// Partition scan shift testbench

`timescale 1ns/1ps

module anadyr_chan_scan_tb;

  localparam int CHAINS = 8;

  logic clk;
  logic scan_en;
  logic [CHAINS-1:0] scan_in;
  wire [CHAINS-1:0] scan_out;

  // Functional inputs are held idle and the reset is never asserted
  anadyr_chan dut (
    .clk(clk),
    .rst_n(1'b1),
    .smp_valid(1'b0),
    .smp_data(128'b0),
    .smp_ready(),
    .ctl_valid(1'b0),
    .ctl_write(1'b0),
    .ctl_addr(8'b0),
    .ctl_wdata(32'b0),
    .ctl_rvalid(),
    .ctl_rdata(),
    .ctl_done(),
    .snap_req(1'b0),
    .snap_addr(6'b0),
    .snap_rvalid(),
    .snap_rdata(),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  scan_shift_check #(.CHAINS(CHAINS)) check (
    .shift_clk(clk),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

endmodule
