// Clock gate wrapper

module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  input  logic reset,
  output logic gated_clk
);

  // Hold the gate open during reset so that the synchronous reset reaches
  // every register behind it.
  logic gate_enable;
  assign gate_enable = enable | reset;

  ICGx1_ASAP7_75t_L u_icg (
    .CLK  (clk),
    .ENA  (gate_enable),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule
