// Top-level scan shift testbench

`timescale 1ns/1ps

module anadyr_eq_scan_tb;

  localparam int CHAINS = 9;

  logic shift_clk;
  logic scan_en;
  logic [CHAINS-1:0] scan_in;
  wire [CHAINS-1:0] scan_out;

  // Both clocks shift together, as in the shift mode, and the resets are never asserted
  anadyr_eq dut (
    .clk(shift_clk),
    .rst_n(1'b1),
    .reg_clk(shift_clk),
    .reg_rst_n(1'b1),
    .smp0_valid(1'b0),
    .smp0_data(128'b0),
    .smp0_ready(),
    .smp1_valid(1'b0),
    .smp1_data(128'b0),
    .smp1_ready(),
    .smp2_valid(1'b0),
    .smp2_data(128'b0),
    .smp2_ready(),
    .smp3_valid(1'b0),
    .smp3_data(128'b0),
    .smp3_ready(),
    .smp4_valid(1'b0),
    .smp4_data(128'b0),
    .smp4_ready(),
    .smp5_valid(1'b0),
    .smp5_data(128'b0),
    .smp5_ready(),
    .smp6_valid(1'b0),
    .smp6_data(128'b0),
    .smp6_ready(),
    .smp7_valid(1'b0),
    .smp7_data(128'b0),
    .smp7_ready(),
    .csr_req(1'b0),
    .csr_we(1'b0),
    .csr_addr(16'b0),
    .csr_wdata(32'b0),
    .csr_ack(),
    .csr_rdata(),
    .done_irq(),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  scan_shift_check #(.CHAINS(CHAINS)) check (
    .shift_clk(shift_clk),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

endmodule
