// Estimator partition

module anadyr_chan #(
  parameter int PRODUCTS_PER_CYCLE = 8
) (
  input  logic         clk,
  input  logic         rst_n,

  // sample stream
  input  logic         smp_valid,
  input  logic [127:0] smp_data,
  output logic         smp_ready,

  // control bus
  input  logic         ctl_valid,
  input  logic         ctl_write,
  input  logic [7:0]   ctl_addr,
  input  logic [31:0]  ctl_wdata,
  output logic         ctl_rvalid,
  output logic [31:0]  ctl_rdata,
  output logic         ctl_done,

  // snapshot bus
  input  logic         snap_req,
  input  logic [5:0]   snap_addr,
  output logic         snap_rvalid,
  output logic [63:0]  snap_rdata,

  // scan
  input  logic         scan_en,
  // The scan inputs are connected when the layout flow stitches the chains.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out
);

  // Leave the chains to the layout flow
  assign scan_out = 8'd0;

  // Run broadcast
  logic        reset;
  logic        run_active;
  logic        run_prologue;
  logic        channel_running;
  logic        run_abort;
  logic [6:0]  slot_cycle;
  logic [8:0]  symbol;
  logic        pass_start;
  logic        fill;
  logic        linear_phase;
  logic        last_pass;
  logic        tap_copy;
  logic [1:0]  history_slot;
  logic        first_run_symbol;
  logic [1:0]  format;
  logic [7:0]  mu_step;
  logic [7:0]  rx_step;
  logic [3:0]  kp;
  logic [3:0]  kf;
  logic [23:0] freq_init;

  // Unit connections
  logic         capture_arm;
  logic         capture_full;
  logic         snapshot_done;
  logic         tap_access_req;
  logic         tap_access_write;
  logic         tap_access_bank;
  logic [4:0]   tap_access_word;
  logic [63:0]  tap_access_wdata;
  logic         tap_access_done;
  logic [63:0]  tap_access_rdata;
  logic         rx_tap_write;
  logic [5:0]   rx_tap_index;
  logic [15:0]  rx_tap_wdata;
  logic [15:0]  rx_tap_rdata;
  logic [23:0]  phase_now;
  logic [23:0]  freq_now;
  logic         beat_valid;
  logic [127:0] beat_data;
  logic         sample_request;
  logic [7:0]   sample_beat;
  logic         u_valid;
  logic [63:0]  u_data;
  logic         idle_valid;
  logic         idle_user;
  logic         idle_q;
  logic [3:0]   idle_delay;
  logic [63:0]  idle_word0;
  logic [63:0]  idle_word1;
  logic [8:0]   idle_symbol;
  logic         error_valid;
  logic [8:0]   error_symbol;
  logic [47:0]  error_back;
  logic         phase_valid;
  logic [8:0]   phase_symbol;
  logic         derotation_valid;
  logic [8:0]   derotation_symbol;
  logic         decision_valid;
  logic [3:0]   decision_sign;
  logic [19:0]  reference_result;

  // The derotation and the snapshot rotation need only the table index bits
  // of the phases.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [23:0]  phase;
  logic [23:0]  derotation_phase;
  /* verilator lint_on UNUSEDSIGNAL */

  logic [15:0]  update_samples;
  logic [47:0]  scaled_error;
  logic         tap_valid;
  logic [5:0]   tap_index;
  logic [16*PRODUCTS_PER_CYCLE-1:0] tap_words;
  logic         filter_valid;
  logic [47:0]  filter_out;

  chan_control #(
    .PRODUCTS_PER_CYCLE (PRODUCTS_PER_CYCLE)
  ) u_chan_control (
    .clk              (clk),
    .rst_n            (rst_n),
    .reset            (reset),
    .scan_en          (scan_en),
    .ctl_valid        (ctl_valid),
    .ctl_write        (ctl_write),
    .ctl_addr         (ctl_addr),
    .ctl_wdata        (ctl_wdata),
    .ctl_rvalid       (ctl_rvalid),
    .ctl_rdata        (ctl_rdata),
    .ctl_done         (ctl_done),
    .run_active       (run_active),
    .run_prologue     (run_prologue),
    .channel_running  (channel_running),
    .run_abort        (run_abort),
    .slot_cycle       (slot_cycle),
    .symbol           (symbol),
    .pass_start       (pass_start),
    .fill             (fill),
    .linear_phase     (linear_phase),
    .last_pass        (last_pass),
    .tap_copy         (tap_copy),
    .history_slot     (history_slot),
    .first_run_symbol (first_run_symbol),
    .format           (format),
    .mu_step          (mu_step),
    .rx_step          (rx_step),
    .kp               (kp),
    .kf               (kf),
    .freq_init        (freq_init),
    .capture_arm      (capture_arm),
    .capture_full     (capture_full),
    .snapshot_done    (snapshot_done),
    .decision_valid   (decision_valid),
    .decision_sign    (decision_sign),
    .reference_result (reference_result),
    .tap_access_req   (tap_access_req),
    .tap_access_write (tap_access_write),
    .tap_access_bank  (tap_access_bank),
    .tap_access_word  (tap_access_word),
    .tap_access_wdata (tap_access_wdata),
    .tap_access_done  (tap_access_done),
    .tap_access_rdata (tap_access_rdata),
    .rx_tap_write     (rx_tap_write),
    .rx_tap_index     (rx_tap_index),
    .rx_tap_wdata     (rx_tap_wdata),
    .rx_tap_rdata     (rx_tap_rdata),
    .phase_now        (phase_now),
    .freq_now         (freq_now)
  );

  capture_buffer u_capture_buffer (
    .clk            (clk),
    .reset          (reset),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .smp_valid      (smp_valid),
    .smp_data       (smp_data),
    .smp_ready      (smp_ready),
    .capture_arm    (capture_arm),
    .run_abort      (run_abort),
    .capture_full   (capture_full),
    .run_prologue   (run_prologue),
    .run_active     (run_active),
    .last_pass      (last_pass),
    .slot_cycle     (slot_cycle),
    .symbol         (symbol),
    .sample_request (sample_request),
    .sample_beat    (sample_beat),
    .beat_valid     (beat_valid),
    .beat_data      (beat_data)
  );

  rx_stage #(
    .PRODUCTS_PER_CYCLE (PRODUCTS_PER_CYCLE)
  ) u_rx_stage (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .run_active      (run_active),
    .run_prologue    (run_prologue),
    .channel_running (channel_running),
    .last_pass       (last_pass),
    .linear_phase    (linear_phase),
    .slot_cycle      (slot_cycle),
    .symbol          (symbol),
    .rx_step         (rx_step),
    .beat_valid      (beat_valid),
    .beat_data       (beat_data),
    .sample_request  (sample_request),
    .sample_beat     (sample_beat),
    .derotation_valid  (derotation_valid),
    .derotation_symbol (derotation_symbol),
    .derotation_angle  (derotation_phase[23:14]),
    .u_valid         (u_valid),
    .u_data          (u_data),
    .idle_valid      (idle_valid),
    .idle_user       (idle_user),
    .idle_q          (idle_q),
    .idle_word0      (idle_word0),
    .idle_word1      (idle_word1),
    .error_valid     (error_valid),
    .error_symbol    (error_symbol),
    .error_back      (error_back),
    .rx_tap_write    (rx_tap_write),
    .rx_tap_index    (rx_tap_index),
    .rx_tap_wdata    (rx_tap_wdata),
    .rx_tap_rdata    (rx_tap_rdata)
  );

  main_filter #(
    .PRODUCTS_PER_CYCLE (PRODUCTS_PER_CYCLE)
  ) u_main_filter (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .run_active     (run_active),
    .slot_cycle     (slot_cycle),
    .pass_start     (pass_start),
    .u_valid        (u_valid),
    .u_data         (u_data),
    .tap_valid      (tap_valid),
    .tap_index      (tap_index),
    .tap_words      (tap_words),
    .update_samples (update_samples),
    .filter_valid   (filter_valid),
    .filter_out     (filter_out)
  );

  tap_update #(
    .PRODUCTS_PER_CYCLE (PRODUCTS_PER_CYCLE)
  ) u_tap_update (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .run_active       (run_active),
    .slot_cycle       (slot_cycle),
    .symbol           (symbol),
    .pass_start       (pass_start),
    .linear_phase     (linear_phase),
    .tap_copy         (tap_copy),
    .tap_access_req   (tap_access_req),
    .tap_access_write (tap_access_write),
    .tap_access_bank  (tap_access_bank),
    .tap_access_word  (tap_access_word),
    .tap_access_wdata (tap_access_wdata),
    .tap_access_done  (tap_access_done),
    .tap_access_rdata (tap_access_rdata),
    .idle_valid       (idle_valid),
    .idle_user        (idle_user),
    .idle_q           (idle_q),
    .idle_delay       (idle_delay),
    .idle_word0       (idle_word0),
    .idle_word1       (idle_word1),
    .idle_symbol      (idle_symbol),
    .update_samples   (update_samples),
    .scaled_error     (scaled_error),
    .tap_valid        (tap_valid),
    .tap_index        (tap_index),
    .tap_words        (tap_words)
  );

  carrier_decision u_carrier_decision (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .run_active       (run_active),
    .slot_cycle       (slot_cycle),
    .symbol           (symbol),
    .first_run_symbol (first_run_symbol),
    .last_pass        (last_pass),
    .fill             (fill),
    .format           (format),
    .mu_step          (mu_step),
    .kp               (kp),
    .kf               (kf),
    .freq_init        (freq_init),
    .filter_valid     (filter_valid),
    .filter_out       (filter_out),
    .scaled_error     (scaled_error),
    .error_valid      (error_valid),
    .error_symbol     (error_symbol),
    .error_back       (error_back),
    .phase_valid      (phase_valid),
    .phase_symbol     (phase_symbol),
    .phase            (phase),
    .decision_valid   (decision_valid),
    .decision_sign    (decision_sign),
    .derotation_valid  (derotation_valid),
    .derotation_symbol (derotation_symbol),
    .derotation_phase  (derotation_phase),
    .phase_now        (phase_now),
    .freq_now         (freq_now)
  );

  snapshot_average #(
    .PRODUCTS_PER_CYCLE (PRODUCTS_PER_CYCLE)
  ) u_snapshot_average (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .run_active      (run_active),
    .channel_running (channel_running),
    .run_abort       (run_abort),
    .slot_cycle      (slot_cycle),
    .symbol          (symbol),
    .history_slot    (history_slot),
    .idle_valid      (idle_valid),
    .idle_user       (idle_user),
    .idle_q          (idle_q),
    .idle_delay      (idle_delay),
    .idle_word0      (idle_word0),
    .idle_word1      (idle_word1),
    .idle_symbol     (idle_symbol),
    .phase_valid     (phase_valid),
    .phase_symbol    (phase_symbol),
    .phase_angle     (phase[22:14]),
    .reference_result (reference_result),
    .snap_req        (snap_req),
    .snap_addr       (snap_addr),
    .snap_rvalid     (snap_rvalid),
    .snap_rdata      (snap_rdata),
    .snapshot_done   (snapshot_done)
  );

endmodule
