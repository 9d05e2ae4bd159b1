// Burst capture and replay

module capture_buffer (
  input  logic         clk,
  input  logic         reset,
  input  logic         rst_n,
  input  logic         scan_en,

  // sample stream
  input  logic         smp_valid,
  input  logic [127:0] smp_data,
  output logic         smp_ready,

  // capture control
  input  logic         capture_arm,
  input  logic         run_abort,
  output logic         capture_full,

  // replay schedule
  input  logic         run_prologue,
  input  logic         run_active,
  input  logic         last_pass,
  input  logic [6:0]  slot_cycle,
  input  logic [8:0]  symbol,

  // replayed beats, and gradient samples two cycles after each request
  input  logic         sample_request,
  input  logic [7:0]   sample_beat,
  output logic         beat_valid,
  output logic [127:0] beat_data
);

  // Register the stream pins
  logic         accepted;
  logic [127:0] accepted_data;
  logic         data_clk;

  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (smp_ready),
    .test_enable (scan_en),
    .reset       (reset),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    accepted_data <= smp_data;
  end

  // Count the captured beats
  logic       capturing;
  logic [8:0] stored;
  logic [8:0] committed;

  // Count the beat now at the pins as accepted whenever ready is high, so
  // that ready never needs valid from the pin in the same cycle.
  assign committed = stored + 9'(accepted) + 9'(smp_ready);

  always_ff @(posedge clk) begin
    if (reset) begin
      accepted <= 1'b0;
      capturing <= 1'b0;
      stored <= 9'd0;
      capture_full <= 1'b0;
    end else if (capture_arm) begin
      accepted <= 1'b0;
      capturing <= 1'b1;
      stored <= 9'd0;
      capture_full <= 1'b0;
    end else if (run_abort) begin
      accepted <= 1'b0;
      capturing <= 1'b0;
    end else begin
      accepted <= smp_valid & smp_ready;
      if (accepted) begin
        stored <= stored + 9'd1;
      end
      if (accepted && stored == 9'd255) begin
        capturing <= 1'b0;
        capture_full <= 1'b1;
      end
    end
  end

  // Ready falls on the reset pin itself, one cycle ahead of the internal
  // reset register, so that no beat is taken while the partition enters reset.
  always_ff @(posedge clk) begin
    if (!rst_n || reset) begin
      smp_ready <= 1'b0;
    end else if (capture_arm) begin
      smp_ready <= 1'b1;
    end else if (run_abort) begin
      smp_ready <= 1'b0;
    end else begin
      smp_ready <= capturing && committed < 9'd256;
    end
  end

  // Read the replayed beats
  logic       replay_slot;
  logic       read_request;
  logic [7:0] read_address;
  logic [7:0] next_beat;

  // Beat b holds symbols 2b and 2b + 1 and is read in the slot before symbol 2b.
  assign replay_slot = run_prologue || (run_active && symbol[0] && !(symbol == 9'd511 && last_pass));
  assign next_beat = run_prologue ? 8'd0 : symbol[8:1] + 8'd1;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_request <= 1'b0;
      beat_valid <= 1'b0;
      read_address <= 8'd0;
    end else begin
      read_request <= replay_slot && slot_cycle == 7'd0;
      beat_valid <= read_request;
      if (replay_slot && slot_cycle == 7'd0) begin
        read_address <= next_beat;
      end
    end
  end

  // Read the gradient samples
  logic       sample_read;
  logic [7:0] sample_address;

  always_ff @(posedge clk) begin
    if (reset) begin
      sample_read <= 1'b0;
    end else begin
      sample_read <= sample_request;
    end
    sample_address <= sample_beat;
  end

  // Share the memory port
  logic [7:0] memory_address;

  always_comb begin
    if (accepted) begin
      memory_address = stored[7:0];
    end else if (sample_read) begin
      memory_address = sample_address;
    end else begin
      memory_address = read_address;
    end
  end

  sram_capture u_sram (
    .clk          (clk),
    .chip_enable  (accepted | read_request | sample_read),
    .write_enable (accepted),
    .address      (memory_address),
    .write_data   (accepted_data),
    .read_data    (beat_data)
  );

endmodule
