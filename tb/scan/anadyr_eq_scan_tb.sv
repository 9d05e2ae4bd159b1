// Top-level scan shift testbench

`timescale 1ns/1ps

module anadyr_eq_scan_tb;

  import anadyr_eq_tb_pkg::*;

  localparam int CHAINS = 9;

  logic shift_clk;
  logic scan_en;
  logic [CHAINS-1:0] scan_in;
  wire [CHAINS-1:0] scan_out;

  // Both clocks shift together, as in the shift mode, the resets are never asserted and the inputs are held at 0
  wire clk = shift_clk;
  wire reg_clk = shift_clk;
  wire rst_n = 1'b1;
  wire reg_rst_n = 1'b1;
  logic [CHANNELS-1:0] smp_valid = '0;
  logic [127:0] smp_data [CHANNELS] = '{default: '0};
  wire [CHANNELS-1:0] smp_ready;
  anadyr_csr_port csr (.reg_clk(reg_clk));
  wire done_irq;

  anadyr_eq dut (`ANADYR_EQ_PORTS);

  scan_shift_check #(.CHAINS(CHAINS)) check (
    .shift_clk(shift_clk),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

endmodule
