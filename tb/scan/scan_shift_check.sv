// Scan shift pattern and chain check

`timescale 1ns/1ps

module scan_shift_check #(
  parameter int CHAINS = 8
) (
  output logic              shift_clk,
  output logic              scan_en,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  import anadyr_eq_tb_pkg::*;

  localparam int WINDOW = 128;

  real period_ns = 10.0;
  int expected [CHAINS];
  int shifts = 0;
  int failures = 0;

  logic in_bits [CHAINS][];
  logic out_bits [CHAINS][];

  initial begin
    shift_clk = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
  end

  task automatic fail(input string reason);
    finish_failed("SCAN", reason);
  endtask

  // Read the expected lengths, which come from the chain reports
  task automatic read_options();
    int chains;
    int longest;

    void'($value$plusargs("period_ns=%f", period_ns));
    if (!$value$plusargs("chains=%d", chains))
      fail("no +chains: the expected chain lengths are missing");
    if (chains != CHAINS)
      fail($sformatf("the chain report lists %0d chains, the level has %0d", chains, CHAINS));
    longest = 0;
    for (int k = 0; k < CHAINS; k++) begin
      if (!$value$plusargs($sformatf("expect%0d=%%d", k), expected[k]) || expected[k] < 1)
        fail($sformatf("no expected length for chain %0d", k));
      if (expected[k] > longest)
        longest = expected[k];
    end

    // Fill the longest chain, then flush it, with a window to spare
    shifts = 2 * longest + WINDOW;
  endtask

  // Draw one pattern a chain, each from its own seed
  task automatic make_patterns();
    for (int k = 0; k < CHAINS; k++) begin
      logic [31:0] state;
      state = 32'h9E37_79B9 ^ (32'(k + 1) * 32'h0101_0101);
      in_bits[k] = new[shifts];
      out_bits[k] = new[shifts + 1];
      for (int j = 0; j < shifts; j++) begin
        state = xorshift(state);
        in_bits[k][j] = state[31];
      end
    end
  endtask

  // Sample every output ahead of each shift edge, and once after the last
  task automatic shift();
    // Settle the clock gates with the scan inputs unknown, so that no known value enters a chain ahead of the pattern
    scan_en = 1'b1;
    scan_in = 'x;
    repeat (4) begin
      #(period_ns / 2.0) shift_clk = 1'b1;
      #(period_ns / 2.0) shift_clk = 1'b0;
    end
    progress($sformatf("scan_en high, shifting %0d cycles", shifts));

    for (int j = 0; j <= shifts; j++) begin
      #(period_ns / 4.0);
      for (int k = 0; k < CHAINS; k++) begin
        out_bits[k][j] = scan_out[k];
        if (j < shifts)
          scan_in[k] = in_bits[k][j];
      end
      if (j == shifts)
        break;
      #(period_ns / 4.0) shift_clk = 1'b1;
      #(period_ns / 2.0) shift_clk = 1'b0;
      if (j > 0 && j % 2000 == 0)
        progress($sformatf("%0d cycles shifted", j));
    end
    progress("shift done");
  endtask

  // Compare the output of chain k with the input of chain source, delayed by length, over the samples from first on
  function automatic bit delayed_copy(input int k, input int source, input int length, input logic parity,
                                      input int first);
    for (int j = first; j <= shifts; j++)
      if (out_bits[k][j] !== (in_bits[source][j - length] ^ parity))
        return 1'b0;
    return 1'b1;
  endfunction

  // Find the shortest delay at which the output repeats a pattern, over the last window of samples
  task automatic find_delay(input int k, input int source, output int length, output logic parity);
    length = 0;
    parity = 1'b0;
    for (int delay = 1; delay <= shifts - WINDOW; delay++) begin
      for (int invert = 0; invert < 2; invert++) begin
        if (delayed_copy(k, source, delay, 1'(invert), shifts - WINDOW)
            && delayed_copy(k, source, delay, 1'(invert), delay)) begin
          length = delay;
          parity = 1'(invert);
          return;
        end
      end
    end
  endtask

  task automatic check_chain(input int k);
    int length;
    int first_known;
    logic parity;
    logic expected_parity;
    string verdict;

    first_known = shifts + 1;
    for (int j = shifts; j >= 0 && !$isunknown(out_bits[k][j]); j--)
      first_known = j;

    // Every stage is a scan flop with an inverting output and nothing else inverts
    expected_parity = 1'(expected[k] % 2);

    if (first_known > shifts - WINDOW) begin
      $display("chain %0d: FAIL, scan_out[%0d] is still unknown after %0d shifts (expected length %0d)",
               k, k, shifts, expected[k]);
      failures++;
      return;
    end

    find_delay(k, k, length, parity);
    if (length == 0) begin
      for (int other = 0; other < CHAINS; other++) begin
        int other_length;
        logic other_parity;
        if (other == k)
          continue;
        find_delay(k, other, other_length, other_parity);
        if (other_length != 0) begin
          $display("chain %0d: FAIL, scan_out[%0d] carries the pattern of scan_in[%0d] after %0d shifts",
                   k, k, other, other_length);
          failures++;
          return;
        end
      end
      $display("chain %0d: FAIL, scan_out[%0d] is known from shift %0d on but repeats no input (stuck or broken, expected length %0d)",
               k, k, first_known, expected[k]);
      failures++;
      return;
    end

    if (length == expected[k] && parity == expected_parity) begin
      verdict = "pass";
    end else begin
      verdict = length < expected[k] ? "FAIL, too short" : length > expected[k] ? "FAIL, too long" : "FAIL, wrong parity";
      failures++;
    end
    $display("chain %0d: length %0d, expected %0d, %s, known from shift %0d: %s", k, length, expected[k],
             parity ? "inverting" : "not inverting", first_known, verdict);
  endtask

  initial begin
    read_options();
    make_patterns();
    shift();
    for (int k = 0; k < CHAINS; k++)
      check_chain(k);
    if (failures != 0)
      fail($sformatf("%0d of %0d chains failed", failures, CHAINS));
    $display("SCAN PASS %0d chains", CHAINS);
    $finish;
  end

endmodule
