// Anadyr-EQ top level

module anadyr_eq (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reg_clk,
  input  logic         reg_rst_n,

  // sample streams
  input  logic         smp0_valid,
  input  logic [127:0] smp0_data,
  output logic         smp0_ready,
  input  logic         smp1_valid,
  input  logic [127:0] smp1_data,
  output logic         smp1_ready,
  input  logic         smp2_valid,
  input  logic [127:0] smp2_data,
  output logic         smp2_ready,
  input  logic         smp3_valid,
  input  logic [127:0] smp3_data,
  output logic         smp3_ready,
  input  logic         smp4_valid,
  input  logic [127:0] smp4_data,
  output logic         smp4_ready,
  input  logic         smp5_valid,
  input  logic [127:0] smp5_data,
  output logic         smp5_ready,
  input  logic         smp6_valid,
  input  logic [127:0] smp6_data,
  output logic         smp6_ready,
  input  logic         smp7_valid,
  input  logic [127:0] smp7_data,
  output logic         smp7_ready,

  // register port
  input  logic         csr_req,
  input  logic         csr_we,
  input  logic [15:0]  csr_addr,
  input  logic [31:0]  csr_wdata,
  output logic         csr_ack,
  output logic [31:0]  csr_rdata,
  output logic         done_irq,

  // scan
  input  logic         scan_en,
  // verilator lint_off UNUSEDSIGNAL
  // Chain 8 holds the register domain and is stitched after synthesis, so scan_in[8] has no reader here.
  input  logic [8:0]   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [8:0]   scan_out
);

  logic         core_reset_sync_n;
  logic         core_reset;

  logic         request;
  logic         request_write;
  logic [15:0]  request_address;
  logic [31:0]  request_wdata;
  logic         acknowledge;
  logic [31:0]  answer_data;
  logic         sequence_done;

  logic         start;
  logic         abort;
  logic [7:0]   channel_mask;
  logic         command_go;
  logic [2:0]   command_channel;
  logic [1:0]   command_slot;
  logic [2:0]   response_channel;
  logic [7:0]   processed;
  logic         sequence_busy;
  logic         fetch_busy;

  logic         sequencer_bus_request;
  logic [2:0]   sequencer_bus_channel;
  logic         sequencer_bus_write;
  logic [7:0]   sequencer_bus_address;
  logic [2:0]   sequencer_bus_wdata;
  logic         sequencer_bus_done;

  logic         engine_start;
  logic [2:0]   engine_channel;
  logic [1:0]   engine_slot;
  logic         engine_abort;
  logic         engine_busy;
  logic         engine_done;
  logic         engine_fetch_valid;
  logic [2:0]   engine_fetch_channel;
  logic [5:0]   engine_fetch_address;
  logic [6:0]   result_address;
  logic [31:0]  result_data;

  // spine chains, index k at the west side of slice k
  logic [8:0]   reset_chain_n;
  // verilator lint_off UNUSEDSIGNAL
  // The east ends of the request chains stop at slice 7.
  logic         request_valid_chain [9];
  logic [2:0]   request_channel_chain [9];
  logic         request_write_chain [9];
  logic [7:0]   request_address_chain [9];
  logic [31:0]  request_wdata_chain [9];
  logic         fetch_valid_chain [9];
  logic [2:0]   fetch_channel_chain [9];
  logic [5:0]   fetch_address_chain [9];
  // verilator lint_on UNUSEDSIGNAL
  logic         answer_valid_chain [9];
  logic [31:0]  answer_data_chain [9];
  logic [7:0]   done_chain [9];
  logic         beat_valid_chain [9];
  logic [63:0]  beat_data_chain [9];

  // partition ports
  logic [7:0]   ctl_valid;
  logic         ctl_write [8];
  logic [7:0]   ctl_addr [8];
  logic [31:0]  ctl_wdata [8];
  logic [7:0]   ctl_rvalid;
  logic [31:0]  ctl_rdata [8];
  logic [7:0]   ctl_done;
  logic [7:0]   snap_req;
  logic [5:0]   snap_addr [8];
  logic [7:0]   snap_rvalid;
  logic [63:0]  snap_rdata [8];
  logic [7:0]   scan_chain [9];

  // Synchronize the core reset
  sync_2ff u_core_reset_sync (
    .clk      (clk),
    .data_in  (rst_n),
    .data_out (core_reset_sync_n)
  );

  assign core_reset = ~core_reset_sync_n;
  assign reset_chain_n[0] = core_reset_sync_n;

  // Close the east end of the return chains
  assign answer_valid_chain[8] = 1'b0;
  assign answer_data_chain[8] = 32'b0;
  assign done_chain[8] = 8'b0;
  assign beat_valid_chain[8] = 1'b0;
  assign beat_data_chain[8] = 64'b0;

  // Thread scan chains 0 to 7 through the partitions
  assign scan_chain[0] = scan_in[7:0];
  assign scan_out = {1'b0, scan_chain[8]};

  register_port u_register_port (
    .reg_clk         (reg_clk),
    .reg_rst_n       (reg_rst_n),
    .rst_n           (rst_n),
    .csr_req         (csr_req),
    .csr_we          (csr_we),
    .csr_addr        (csr_addr),
    .csr_wdata       (csr_wdata),
    .csr_ack         (csr_ack),
    .csr_rdata       (csr_rdata),
    .done_irq        (done_irq),
    .request         (request),
    .request_write   (request_write),
    .request_address (request_address),
    .request_wdata   (request_wdata),
    .acknowledge     (acknowledge),
    .answer_data     (answer_data),
    .sequence_done   (sequence_done)
  );

  core_registers u_core_registers (
    .clk                   (clk),
    .reset                 (core_reset),
    .reg_rst_n             (reg_rst_n),
    .scan_en               (scan_en),
    .request               (request),
    .request_write         (request_write),
    .request_address       (request_address),
    .request_wdata         (request_wdata),
    .acknowledge           (acknowledge),
    .answer_data           (answer_data),
    .bus_valid             (request_valid_chain[0]),
    .bus_channel           (request_channel_chain[0]),
    .bus_write             (request_write_chain[0]),
    .bus_address           (request_address_chain[0]),
    .bus_wdata             (request_wdata_chain[0]),
    .bus_answer_valid      (answer_valid_chain[0]),
    .bus_answer_data       (answer_data_chain[0]),
    .sequencer_bus_request (sequencer_bus_request),
    .sequencer_bus_channel (sequencer_bus_channel),
    .sequencer_bus_write   (sequencer_bus_write),
    .sequencer_bus_address (sequencer_bus_address),
    .sequencer_bus_wdata   (sequencer_bus_wdata),
    .sequencer_bus_done    (sequencer_bus_done),
    .start                 (start),
    .abort                 (abort),
    .channel_mask          (channel_mask),
    .command_go            (command_go),
    .command_channel       (command_channel),
    .command_slot          (command_slot),
    .response_channel      (response_channel),
    .done_levels           (done_chain[0]),
    .processed             (processed),
    .engine_busy           (engine_busy),
    .sequence_busy         (sequence_busy),
    .result_address        (result_address),
    .result_data           (result_data),
    .engine_fetch_valid    (engine_fetch_valid),
    .engine_fetch_channel  (engine_fetch_channel),
    .engine_fetch_address  (engine_fetch_address),
    .fetch_valid           (fetch_valid_chain[0]),
    .fetch_channel         (fetch_channel_chain[0]),
    .fetch_address         (fetch_address_chain[0]),
    .beat_valid            (beat_valid_chain[0]),
    .beat_data             (beat_data_chain[0]),
    .fetch_busy            (fetch_busy)
  );

  channel_sequencer u_channel_sequencer (
    .clk             (clk),
    .reset           (core_reset),
    .start           (start),
    .abort           (abort),
    .channel_mask    (channel_mask),
    .command_go      (command_go),
    .command_channel (command_channel),
    .command_slot    (command_slot),
    .done_levels     (done_chain[0]),
    .engine_busy     (engine_busy),
    .engine_done     (engine_done),
    .fetch_busy      (fetch_busy),
    .engine_start    (engine_start),
    .engine_channel  (engine_channel),
    .engine_slot     (engine_slot),
    .engine_abort    (engine_abort),
    .bus_request     (sequencer_bus_request),
    .bus_channel     (sequencer_bus_channel),
    .bus_write       (sequencer_bus_write),
    .bus_address     (sequencer_bus_address),
    .bus_wdata       (sequencer_bus_wdata),
    .bus_done        (sequencer_bus_done),
    .status_slot     (answer_data_chain[0][9:8]),
    .processed       (processed),
    .sequence_busy   (sequence_busy),
    .sequence_done   (sequence_done)
  );

  transform_engine u_transform_engine (
    .clk              (clk),
    .reset            (core_reset),
    .scan_en          (scan_en),
    .start            (engine_start),
    .channel          (engine_channel),
    .slot             (engine_slot),
    .abort            (engine_abort),
    .response_channel (response_channel),
    .busy             (engine_busy),
    .done             (engine_done),
    .fetch_valid      (engine_fetch_valid),
    .fetch_channel    (engine_fetch_channel),
    .fetch_address    (engine_fetch_address),
    .beat_valid       (beat_valid_chain[0]),
    .beat_data        (beat_data_chain[0]),
    .result_address   (result_address),
    .result_data      (result_data)
  );

  // Spine slices, west to east
  spine_slice #(
    .INDEX (0)
  ) u_slice0 (
    .clk                 (clk),
    .reset_in_n          (reset_chain_n[0]),
    .reset_out_n         (reset_chain_n[1]),
    .request_valid_in    (request_valid_chain[0]),
    .request_channel_in  (request_channel_chain[0]),
    .request_write_in    (request_write_chain[0]),
    .request_address_in  (request_address_chain[0]),
    .request_wdata_in    (request_wdata_chain[0]),
    .request_valid_out   (request_valid_chain[1]),
    .request_channel_out (request_channel_chain[1]),
    .request_write_out   (request_write_chain[1]),
    .request_address_out (request_address_chain[1]),
    .request_wdata_out   (request_wdata_chain[1]),
    .answer_valid_in     (answer_valid_chain[1]),
    .answer_data_in      (answer_data_chain[1]),
    .answer_valid_out    (answer_valid_chain[0]),
    .answer_data_out     (answer_data_chain[0]),
    .done_in             (done_chain[1]),
    .done_out            (done_chain[0]),
    .fetch_valid_in      (fetch_valid_chain[0]),
    .fetch_channel_in    (fetch_channel_chain[0]),
    .fetch_address_in    (fetch_address_chain[0]),
    .fetch_valid_out     (fetch_valid_chain[1]),
    .fetch_channel_out   (fetch_channel_chain[1]),
    .fetch_address_out   (fetch_address_chain[1]),
    .beat_valid_in       (beat_valid_chain[1]),
    .beat_data_in        (beat_data_chain[1]),
    .beat_valid_out      (beat_valid_chain[0]),
    .beat_data_out       (beat_data_chain[0]),
    .ctl_valid           (ctl_valid[0]),
    .ctl_write           (ctl_write[0]),
    .ctl_addr            (ctl_addr[0]),
    .ctl_wdata           (ctl_wdata[0]),
    .ctl_rvalid          (ctl_rvalid[0]),
    .ctl_rdata           (ctl_rdata[0]),
    .ctl_done            (ctl_done[0]),
    .snap_req            (snap_req[0]),
    .snap_addr           (snap_addr[0]),
    .snap_rvalid         (snap_rvalid[0]),
    .snap_rdata          (snap_rdata[0])
  );

  spine_slice #(
    .INDEX (1)
  ) u_slice1 (
    .clk                 (clk),
    .reset_in_n          (reset_chain_n[1]),
    .reset_out_n         (reset_chain_n[2]),
    .request_valid_in    (request_valid_chain[1]),
    .request_channel_in  (request_channel_chain[1]),
    .request_write_in    (request_write_chain[1]),
    .request_address_in  (request_address_chain[1]),
    .request_wdata_in    (request_wdata_chain[1]),
    .request_valid_out   (request_valid_chain[2]),
    .request_channel_out (request_channel_chain[2]),
    .request_write_out   (request_write_chain[2]),
    .request_address_out (request_address_chain[2]),
    .request_wdata_out   (request_wdata_chain[2]),
    .answer_valid_in     (answer_valid_chain[2]),
    .answer_data_in      (answer_data_chain[2]),
    .answer_valid_out    (answer_valid_chain[1]),
    .answer_data_out     (answer_data_chain[1]),
    .done_in             (done_chain[2]),
    .done_out            (done_chain[1]),
    .fetch_valid_in      (fetch_valid_chain[1]),
    .fetch_channel_in    (fetch_channel_chain[1]),
    .fetch_address_in    (fetch_address_chain[1]),
    .fetch_valid_out     (fetch_valid_chain[2]),
    .fetch_channel_out   (fetch_channel_chain[2]),
    .fetch_address_out   (fetch_address_chain[2]),
    .beat_valid_in       (beat_valid_chain[2]),
    .beat_data_in        (beat_data_chain[2]),
    .beat_valid_out      (beat_valid_chain[1]),
    .beat_data_out       (beat_data_chain[1]),
    .ctl_valid           (ctl_valid[1]),
    .ctl_write           (ctl_write[1]),
    .ctl_addr            (ctl_addr[1]),
    .ctl_wdata           (ctl_wdata[1]),
    .ctl_rvalid          (ctl_rvalid[1]),
    .ctl_rdata           (ctl_rdata[1]),
    .ctl_done            (ctl_done[1]),
    .snap_req            (snap_req[1]),
    .snap_addr           (snap_addr[1]),
    .snap_rvalid         (snap_rvalid[1]),
    .snap_rdata          (snap_rdata[1])
  );

  spine_slice #(
    .INDEX (2)
  ) u_slice2 (
    .clk                 (clk),
    .reset_in_n          (reset_chain_n[2]),
    .reset_out_n         (reset_chain_n[3]),
    .request_valid_in    (request_valid_chain[2]),
    .request_channel_in  (request_channel_chain[2]),
    .request_write_in    (request_write_chain[2]),
    .request_address_in  (request_address_chain[2]),
    .request_wdata_in    (request_wdata_chain[2]),
    .request_valid_out   (request_valid_chain[3]),
    .request_channel_out (request_channel_chain[3]),
    .request_write_out   (request_write_chain[3]),
    .request_address_out (request_address_chain[3]),
    .request_wdata_out   (request_wdata_chain[3]),
    .answer_valid_in     (answer_valid_chain[3]),
    .answer_data_in      (answer_data_chain[3]),
    .answer_valid_out    (answer_valid_chain[2]),
    .answer_data_out     (answer_data_chain[2]),
    .done_in             (done_chain[3]),
    .done_out            (done_chain[2]),
    .fetch_valid_in      (fetch_valid_chain[2]),
    .fetch_channel_in    (fetch_channel_chain[2]),
    .fetch_address_in    (fetch_address_chain[2]),
    .fetch_valid_out     (fetch_valid_chain[3]),
    .fetch_channel_out   (fetch_channel_chain[3]),
    .fetch_address_out   (fetch_address_chain[3]),
    .beat_valid_in       (beat_valid_chain[3]),
    .beat_data_in        (beat_data_chain[3]),
    .beat_valid_out      (beat_valid_chain[2]),
    .beat_data_out       (beat_data_chain[2]),
    .ctl_valid           (ctl_valid[2]),
    .ctl_write           (ctl_write[2]),
    .ctl_addr            (ctl_addr[2]),
    .ctl_wdata           (ctl_wdata[2]),
    .ctl_rvalid          (ctl_rvalid[2]),
    .ctl_rdata           (ctl_rdata[2]),
    .ctl_done            (ctl_done[2]),
    .snap_req            (snap_req[2]),
    .snap_addr           (snap_addr[2]),
    .snap_rvalid         (snap_rvalid[2]),
    .snap_rdata          (snap_rdata[2])
  );

  spine_slice #(
    .INDEX (3)
  ) u_slice3 (
    .clk                 (clk),
    .reset_in_n          (reset_chain_n[3]),
    .reset_out_n         (reset_chain_n[4]),
    .request_valid_in    (request_valid_chain[3]),
    .request_channel_in  (request_channel_chain[3]),
    .request_write_in    (request_write_chain[3]),
    .request_address_in  (request_address_chain[3]),
    .request_wdata_in    (request_wdata_chain[3]),
    .request_valid_out   (request_valid_chain[4]),
    .request_channel_out (request_channel_chain[4]),
    .request_write_out   (request_write_chain[4]),
    .request_address_out (request_address_chain[4]),
    .request_wdata_out   (request_wdata_chain[4]),
    .answer_valid_in     (answer_valid_chain[4]),
    .answer_data_in      (answer_data_chain[4]),
    .answer_valid_out    (answer_valid_chain[3]),
    .answer_data_out     (answer_data_chain[3]),
    .done_in             (done_chain[4]),
    .done_out            (done_chain[3]),
    .fetch_valid_in      (fetch_valid_chain[3]),
    .fetch_channel_in    (fetch_channel_chain[3]),
    .fetch_address_in    (fetch_address_chain[3]),
    .fetch_valid_out     (fetch_valid_chain[4]),
    .fetch_channel_out   (fetch_channel_chain[4]),
    .fetch_address_out   (fetch_address_chain[4]),
    .beat_valid_in       (beat_valid_chain[4]),
    .beat_data_in        (beat_data_chain[4]),
    .beat_valid_out      (beat_valid_chain[3]),
    .beat_data_out       (beat_data_chain[3]),
    .ctl_valid           (ctl_valid[3]),
    .ctl_write           (ctl_write[3]),
    .ctl_addr            (ctl_addr[3]),
    .ctl_wdata           (ctl_wdata[3]),
    .ctl_rvalid          (ctl_rvalid[3]),
    .ctl_rdata           (ctl_rdata[3]),
    .ctl_done            (ctl_done[3]),
    .snap_req            (snap_req[3]),
    .snap_addr           (snap_addr[3]),
    .snap_rvalid         (snap_rvalid[3]),
    .snap_rdata          (snap_rdata[3])
  );

  spine_slice #(
    .INDEX (4)
  ) u_slice4 (
    .clk                 (clk),
    .reset_in_n          (reset_chain_n[4]),
    .reset_out_n         (reset_chain_n[5]),
    .request_valid_in    (request_valid_chain[4]),
    .request_channel_in  (request_channel_chain[4]),
    .request_write_in    (request_write_chain[4]),
    .request_address_in  (request_address_chain[4]),
    .request_wdata_in    (request_wdata_chain[4]),
    .request_valid_out   (request_valid_chain[5]),
    .request_channel_out (request_channel_chain[5]),
    .request_write_out   (request_write_chain[5]),
    .request_address_out (request_address_chain[5]),
    .request_wdata_out   (request_wdata_chain[5]),
    .answer_valid_in     (answer_valid_chain[5]),
    .answer_data_in      (answer_data_chain[5]),
    .answer_valid_out    (answer_valid_chain[4]),
    .answer_data_out     (answer_data_chain[4]),
    .done_in             (done_chain[5]),
    .done_out            (done_chain[4]),
    .fetch_valid_in      (fetch_valid_chain[4]),
    .fetch_channel_in    (fetch_channel_chain[4]),
    .fetch_address_in    (fetch_address_chain[4]),
    .fetch_valid_out     (fetch_valid_chain[5]),
    .fetch_channel_out   (fetch_channel_chain[5]),
    .fetch_address_out   (fetch_address_chain[5]),
    .beat_valid_in       (beat_valid_chain[5]),
    .beat_data_in        (beat_data_chain[5]),
    .beat_valid_out      (beat_valid_chain[4]),
    .beat_data_out       (beat_data_chain[4]),
    .ctl_valid           (ctl_valid[4]),
    .ctl_write           (ctl_write[4]),
    .ctl_addr            (ctl_addr[4]),
    .ctl_wdata           (ctl_wdata[4]),
    .ctl_rvalid          (ctl_rvalid[4]),
    .ctl_rdata           (ctl_rdata[4]),
    .ctl_done            (ctl_done[4]),
    .snap_req            (snap_req[4]),
    .snap_addr           (snap_addr[4]),
    .snap_rvalid         (snap_rvalid[4]),
    .snap_rdata          (snap_rdata[4])
  );

  spine_slice #(
    .INDEX (5)
  ) u_slice5 (
    .clk                 (clk),
    .reset_in_n          (reset_chain_n[5]),
    .reset_out_n         (reset_chain_n[6]),
    .request_valid_in    (request_valid_chain[5]),
    .request_channel_in  (request_channel_chain[5]),
    .request_write_in    (request_write_chain[5]),
    .request_address_in  (request_address_chain[5]),
    .request_wdata_in    (request_wdata_chain[5]),
    .request_valid_out   (request_valid_chain[6]),
    .request_channel_out (request_channel_chain[6]),
    .request_write_out   (request_write_chain[6]),
    .request_address_out (request_address_chain[6]),
    .request_wdata_out   (request_wdata_chain[6]),
    .answer_valid_in     (answer_valid_chain[6]),
    .answer_data_in      (answer_data_chain[6]),
    .answer_valid_out    (answer_valid_chain[5]),
    .answer_data_out     (answer_data_chain[5]),
    .done_in             (done_chain[6]),
    .done_out            (done_chain[5]),
    .fetch_valid_in      (fetch_valid_chain[5]),
    .fetch_channel_in    (fetch_channel_chain[5]),
    .fetch_address_in    (fetch_address_chain[5]),
    .fetch_valid_out     (fetch_valid_chain[6]),
    .fetch_channel_out   (fetch_channel_chain[6]),
    .fetch_address_out   (fetch_address_chain[6]),
    .beat_valid_in       (beat_valid_chain[6]),
    .beat_data_in        (beat_data_chain[6]),
    .beat_valid_out      (beat_valid_chain[5]),
    .beat_data_out       (beat_data_chain[5]),
    .ctl_valid           (ctl_valid[5]),
    .ctl_write           (ctl_write[5]),
    .ctl_addr            (ctl_addr[5]),
    .ctl_wdata           (ctl_wdata[5]),
    .ctl_rvalid          (ctl_rvalid[5]),
    .ctl_rdata           (ctl_rdata[5]),
    .ctl_done            (ctl_done[5]),
    .snap_req            (snap_req[5]),
    .snap_addr           (snap_addr[5]),
    .snap_rvalid         (snap_rvalid[5]),
    .snap_rdata          (snap_rdata[5])
  );

  spine_slice #(
    .INDEX (6)
  ) u_slice6 (
    .clk                 (clk),
    .reset_in_n          (reset_chain_n[6]),
    .reset_out_n         (reset_chain_n[7]),
    .request_valid_in    (request_valid_chain[6]),
    .request_channel_in  (request_channel_chain[6]),
    .request_write_in    (request_write_chain[6]),
    .request_address_in  (request_address_chain[6]),
    .request_wdata_in    (request_wdata_chain[6]),
    .request_valid_out   (request_valid_chain[7]),
    .request_channel_out (request_channel_chain[7]),
    .request_write_out   (request_write_chain[7]),
    .request_address_out (request_address_chain[7]),
    .request_wdata_out   (request_wdata_chain[7]),
    .answer_valid_in     (answer_valid_chain[7]),
    .answer_data_in      (answer_data_chain[7]),
    .answer_valid_out    (answer_valid_chain[6]),
    .answer_data_out     (answer_data_chain[6]),
    .done_in             (done_chain[7]),
    .done_out            (done_chain[6]),
    .fetch_valid_in      (fetch_valid_chain[6]),
    .fetch_channel_in    (fetch_channel_chain[6]),
    .fetch_address_in    (fetch_address_chain[6]),
    .fetch_valid_out     (fetch_valid_chain[7]),
    .fetch_channel_out   (fetch_channel_chain[7]),
    .fetch_address_out   (fetch_address_chain[7]),
    .beat_valid_in       (beat_valid_chain[7]),
    .beat_data_in        (beat_data_chain[7]),
    .beat_valid_out      (beat_valid_chain[6]),
    .beat_data_out       (beat_data_chain[6]),
    .ctl_valid           (ctl_valid[6]),
    .ctl_write           (ctl_write[6]),
    .ctl_addr            (ctl_addr[6]),
    .ctl_wdata           (ctl_wdata[6]),
    .ctl_rvalid          (ctl_rvalid[6]),
    .ctl_rdata           (ctl_rdata[6]),
    .ctl_done            (ctl_done[6]),
    .snap_req            (snap_req[6]),
    .snap_addr           (snap_addr[6]),
    .snap_rvalid         (snap_rvalid[6]),
    .snap_rdata          (snap_rdata[6])
  );

  spine_slice #(
    .INDEX (7)
  ) u_slice7 (
    .clk                 (clk),
    .reset_in_n          (reset_chain_n[7]),
    .reset_out_n         (reset_chain_n[8]),
    .request_valid_in    (request_valid_chain[7]),
    .request_channel_in  (request_channel_chain[7]),
    .request_write_in    (request_write_chain[7]),
    .request_address_in  (request_address_chain[7]),
    .request_wdata_in    (request_wdata_chain[7]),
    .request_valid_out   (request_valid_chain[8]),
    .request_channel_out (request_channel_chain[8]),
    .request_write_out   (request_write_chain[8]),
    .request_address_out (request_address_chain[8]),
    .request_wdata_out   (request_wdata_chain[8]),
    .answer_valid_in     (answer_valid_chain[8]),
    .answer_data_in      (answer_data_chain[8]),
    .answer_valid_out    (answer_valid_chain[7]),
    .answer_data_out     (answer_data_chain[7]),
    .done_in             (done_chain[8]),
    .done_out            (done_chain[7]),
    .fetch_valid_in      (fetch_valid_chain[7]),
    .fetch_channel_in    (fetch_channel_chain[7]),
    .fetch_address_in    (fetch_address_chain[7]),
    .fetch_valid_out     (fetch_valid_chain[8]),
    .fetch_channel_out   (fetch_channel_chain[8]),
    .fetch_address_out   (fetch_address_chain[8]),
    .beat_valid_in       (beat_valid_chain[8]),
    .beat_data_in        (beat_data_chain[8]),
    .beat_valid_out      (beat_valid_chain[7]),
    .beat_data_out       (beat_data_chain[7]),
    .ctl_valid           (ctl_valid[7]),
    .ctl_write           (ctl_write[7]),
    .ctl_addr            (ctl_addr[7]),
    .ctl_wdata           (ctl_wdata[7]),
    .ctl_rvalid          (ctl_rvalid[7]),
    .ctl_rdata           (ctl_rdata[7]),
    .ctl_done            (ctl_done[7]),
    .snap_req            (snap_req[7]),
    .snap_addr           (snap_addr[7]),
    .snap_rvalid         (snap_rvalid[7]),
    .snap_rdata          (snap_rdata[7])
  );

  // Estimator partitions
  anadyr_chan u_chan0 (
    .clk         (clk),
    .rst_n       (reset_chain_n[1]),
    .smp_valid   (smp0_valid),
    .smp_data    (smp0_data),
    .smp_ready   (smp0_ready),
    .ctl_valid   (ctl_valid[0]),
    .ctl_write   (ctl_write[0]),
    .ctl_addr    (ctl_addr[0]),
    .ctl_wdata   (ctl_wdata[0]),
    .ctl_rvalid  (ctl_rvalid[0]),
    .ctl_rdata   (ctl_rdata[0]),
    .ctl_done    (ctl_done[0]),
    .snap_req    (snap_req[0]),
    .snap_addr   (snap_addr[0]),
    .snap_rvalid (snap_rvalid[0]),
    .snap_rdata  (snap_rdata[0]),
    .scan_en     (scan_en),
    .scan_in     (scan_chain[0]),
    .scan_out    (scan_chain[1])
  );

  anadyr_chan u_chan1 (
    .clk         (clk),
    .rst_n       (reset_chain_n[2]),
    .smp_valid   (smp1_valid),
    .smp_data    (smp1_data),
    .smp_ready   (smp1_ready),
    .ctl_valid   (ctl_valid[1]),
    .ctl_write   (ctl_write[1]),
    .ctl_addr    (ctl_addr[1]),
    .ctl_wdata   (ctl_wdata[1]),
    .ctl_rvalid  (ctl_rvalid[1]),
    .ctl_rdata   (ctl_rdata[1]),
    .ctl_done    (ctl_done[1]),
    .snap_req    (snap_req[1]),
    .snap_addr   (snap_addr[1]),
    .snap_rvalid (snap_rvalid[1]),
    .snap_rdata  (snap_rdata[1]),
    .scan_en     (scan_en),
    .scan_in     (scan_chain[1]),
    .scan_out    (scan_chain[2])
  );

  anadyr_chan u_chan2 (
    .clk         (clk),
    .rst_n       (reset_chain_n[3]),
    .smp_valid   (smp2_valid),
    .smp_data    (smp2_data),
    .smp_ready   (smp2_ready),
    .ctl_valid   (ctl_valid[2]),
    .ctl_write   (ctl_write[2]),
    .ctl_addr    (ctl_addr[2]),
    .ctl_wdata   (ctl_wdata[2]),
    .ctl_rvalid  (ctl_rvalid[2]),
    .ctl_rdata   (ctl_rdata[2]),
    .ctl_done    (ctl_done[2]),
    .snap_req    (snap_req[2]),
    .snap_addr   (snap_addr[2]),
    .snap_rvalid (snap_rvalid[2]),
    .snap_rdata  (snap_rdata[2]),
    .scan_en     (scan_en),
    .scan_in     (scan_chain[2]),
    .scan_out    (scan_chain[3])
  );

  anadyr_chan u_chan3 (
    .clk         (clk),
    .rst_n       (reset_chain_n[4]),
    .smp_valid   (smp3_valid),
    .smp_data    (smp3_data),
    .smp_ready   (smp3_ready),
    .ctl_valid   (ctl_valid[3]),
    .ctl_write   (ctl_write[3]),
    .ctl_addr    (ctl_addr[3]),
    .ctl_wdata   (ctl_wdata[3]),
    .ctl_rvalid  (ctl_rvalid[3]),
    .ctl_rdata   (ctl_rdata[3]),
    .ctl_done    (ctl_done[3]),
    .snap_req    (snap_req[3]),
    .snap_addr   (snap_addr[3]),
    .snap_rvalid (snap_rvalid[3]),
    .snap_rdata  (snap_rdata[3]),
    .scan_en     (scan_en),
    .scan_in     (scan_chain[3]),
    .scan_out    (scan_chain[4])
  );

  anadyr_chan u_chan4 (
    .clk         (clk),
    .rst_n       (reset_chain_n[5]),
    .smp_valid   (smp4_valid),
    .smp_data    (smp4_data),
    .smp_ready   (smp4_ready),
    .ctl_valid   (ctl_valid[4]),
    .ctl_write   (ctl_write[4]),
    .ctl_addr    (ctl_addr[4]),
    .ctl_wdata   (ctl_wdata[4]),
    .ctl_rvalid  (ctl_rvalid[4]),
    .ctl_rdata   (ctl_rdata[4]),
    .ctl_done    (ctl_done[4]),
    .snap_req    (snap_req[4]),
    .snap_addr   (snap_addr[4]),
    .snap_rvalid (snap_rvalid[4]),
    .snap_rdata  (snap_rdata[4]),
    .scan_en     (scan_en),
    .scan_in     (scan_chain[4]),
    .scan_out    (scan_chain[5])
  );

  anadyr_chan u_chan5 (
    .clk         (clk),
    .rst_n       (reset_chain_n[6]),
    .smp_valid   (smp5_valid),
    .smp_data    (smp5_data),
    .smp_ready   (smp5_ready),
    .ctl_valid   (ctl_valid[5]),
    .ctl_write   (ctl_write[5]),
    .ctl_addr    (ctl_addr[5]),
    .ctl_wdata   (ctl_wdata[5]),
    .ctl_rvalid  (ctl_rvalid[5]),
    .ctl_rdata   (ctl_rdata[5]),
    .ctl_done    (ctl_done[5]),
    .snap_req    (snap_req[5]),
    .snap_addr   (snap_addr[5]),
    .snap_rvalid (snap_rvalid[5]),
    .snap_rdata  (snap_rdata[5]),
    .scan_en     (scan_en),
    .scan_in     (scan_chain[5]),
    .scan_out    (scan_chain[6])
  );

  anadyr_chan u_chan6 (
    .clk         (clk),
    .rst_n       (reset_chain_n[7]),
    .smp_valid   (smp6_valid),
    .smp_data    (smp6_data),
    .smp_ready   (smp6_ready),
    .ctl_valid   (ctl_valid[6]),
    .ctl_write   (ctl_write[6]),
    .ctl_addr    (ctl_addr[6]),
    .ctl_wdata   (ctl_wdata[6]),
    .ctl_rvalid  (ctl_rvalid[6]),
    .ctl_rdata   (ctl_rdata[6]),
    .ctl_done    (ctl_done[6]),
    .snap_req    (snap_req[6]),
    .snap_addr   (snap_addr[6]),
    .snap_rvalid (snap_rvalid[6]),
    .snap_rdata  (snap_rdata[6]),
    .scan_en     (scan_en),
    .scan_in     (scan_chain[6]),
    .scan_out    (scan_chain[7])
  );

  anadyr_chan u_chan7 (
    .clk         (clk),
    .rst_n       (reset_chain_n[8]),
    .smp_valid   (smp7_valid),
    .smp_data    (smp7_data),
    .smp_ready   (smp7_ready),
    .ctl_valid   (ctl_valid[7]),
    .ctl_write   (ctl_write[7]),
    .ctl_addr    (ctl_addr[7]),
    .ctl_wdata   (ctl_wdata[7]),
    .ctl_rvalid  (ctl_rvalid[7]),
    .ctl_rdata   (ctl_rdata[7]),
    .ctl_done    (ctl_done[7]),
    .snap_req    (snap_req[7]),
    .snap_addr   (snap_addr[7]),
    .snap_rvalid (snap_rvalid[7]),
    .snap_rdata  (snap_rdata[7]),
    .scan_en     (scan_en),
    .scan_in     (scan_chain[7]),
    .scan_out    (scan_chain[8])
  );
endmodule
