// Core registers

module core_registers (
  input  logic         clk,
  input  logic         reset,
  input  logic         reg_rst_n,
  input  logic         scan_en,

  // crossing from the register port
  input  logic         request,
  input  logic         request_write,
  input  logic [15:0]  request_address,
  input  logic [31:0]  request_wdata,
  output logic         acknowledge,
  output logic [31:0]  answer_data,

  // control bus, to slice 0
  output logic         bus_valid,
  output logic [2:0]   bus_channel,
  output logic         bus_write,
  output logic [7:0]   bus_address,
  output logic [31:0]  bus_wdata,
  input  logic         bus_answer_valid,
  input  logic [31:0]  bus_answer_data,

  // control bus client of the sequencer
  input  logic         sequencer_bus_request,
  input  logic [2:0]   sequencer_bus_channel,
  input  logic         sequencer_bus_write,
  input  logic [7:0]   sequencer_bus_address,
  input  logic [2:0]   sequencer_bus_wdata,
  output logic         sequencer_bus_done,

  // sequencer and engine
  output logic         start,
  output logic         abort,
  output logic [7:0]   channel_mask,
  output logic         command_go,
  output logic [2:0]   command_channel,
  output logic [1:0]   command_slot,
  output logic [2:0]   response_channel,
  input  logic [7:0]   done_levels,
  input  logic [7:0]   processed,
  input  logic         engine_busy,
  input  logic         sequence_busy,
  output logic [6:0]   result_address,
  input  logic [31:0]  result_data,

  // snapshot bus, to slice 0
  input  logic         engine_fetch_valid,
  input  logic [2:0]   engine_fetch_channel,
  input  logic [5:0]   engine_fetch_address,
  output logic         fetch_valid,
  output logic [2:0]   fetch_channel,
  output logic [5:0]   fetch_address,
  input  logic         beat_valid,
  input  logic [63:0]  beat_data,
  output logic         fetch_busy
);

  localparam logic [15:0] ADDRESS_CONTROL = 16'h0001;
  localparam logic [15:0] ADDRESS_CHANNEL_MASK = 16'h0002;
  localparam logic [15:0] ADDRESS_STATUS = 16'h0003;
  localparam logic [15:0] ADDRESS_RESP_CHAN = 16'h0006;
  localparam logic [15:0] ADDRESS_ENGINE_CMD = 16'h0007;
  localparam logic [15:0] ADDRESS_SNAP_ADDR = 16'h0008;
  localparam logic [15:0] ADDRESS_SNAP_STATUS = 16'h0009;

  // SNAP_DATA sits at 0x0030, because 0x0020 to 0x002F hold SKEW and GAIN of channels 4 to 7.
  localparam logic [12:0] SNAP_DATA_BLOCK = 13'h0006;

  logic         request_seen;
  logic [15:0]  access_address;
  logic         register_reset_sync_n;
  logic         access_busy;
  logic [1:0]   access_step;
  logic         access_start;
  logic         partition_access;
  logic         snap_data_access;
  logic         result_access;
  logic         local_complete;
  logic         local_write;
  logic         firmware_pending;
  logic         firmware_answer;
  logic         access_complete;
  logic [31:0]  local_data;
  logic         bus_busy;
  logic         bus_owner_sequencer;
  logic         grant_sequencer;
  logic         grant_firmware;
  logic         own_fetch_valid;
  logic [2:0]   own_fetch_channel;
  logic [5:0]   own_fetch_word;
  logic         fetch_start;
  logic [1:0]   beat_count;
  logic         snap_shift;
  logic         snap_clk;
  logic [63:0]  snap_word [4];

  // Synchronize the request level and the register reset
  sync_2ff u_request_sync (
    .clk      (clk),
    .data_in  (request),
    .data_out (request_seen)
  );

  sync_2ff u_register_reset_sync (
    .clk      (clk),
    .data_in  (reg_rst_n),
    .data_out (register_reset_sync_n)
  );

  // Decode the address of the access
  assign partition_access = access_address[15:11] == 5'b00010;
  assign snap_data_access = access_address[15:3] == SNAP_DATA_BLOCK;
  assign result_access = (access_address[15:4] == 12'h001) | (access_address[15:4] == 12'h002)
                       | (access_address[15:5] == 11'h002);
  assign result_address = access_address[6:0];

  // Start an access once the request is seen and the last one is closed
  assign access_start = request_seen & ~acknowledge & ~access_busy;

  // Give local reads two cycles, because the engine registers its result word first.
  assign local_complete = access_busy & ~partition_access & (access_step == 2'd2) & ~reset;
  assign local_write = local_complete & request_write;
  assign firmware_answer = bus_answer_valid & bus_busy & ~bus_owner_sequencer & ~reset;
  assign access_complete = local_complete | firmware_answer;

  always_ff @(posedge clk) begin
    if (reset) begin
      access_busy <= 1'b0;
      access_step <= 2'd0;
      firmware_pending <= 1'b0;
    end else begin
      if (access_start) begin
        access_busy <= 1'b1;
        access_step <= 2'd0;
        firmware_pending <= request_address[15:11] == 5'b00010;
      end else if (access_complete) begin
        access_busy <= 1'b0;
      end else if (access_busy && access_step != 2'd2) begin
        access_step <= access_step + 2'd1;
      end
      if (grant_firmware) begin
        firmware_pending <= 1'b0;
      end
    end
  end

  // Copy the held address when an access starts, so that the decode and read mux run from this domain
  always_ff @(posedge clk) begin
    if (access_start) begin
      access_address <= request_address;
    end
  end

  // Hold the acknowledge level through the core reset alone
  always_ff @(posedge clk) begin
    if (reset && !register_reset_sync_n) begin
      acknowledge <= 1'b0;
    end else if (!request_seen) begin
      acknowledge <= 1'b0;
    end else if (access_complete) begin
      acknowledge <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (local_complete) begin
      answer_data <= request_write ? 32'b0 : local_data;
    end else if (firmware_answer) begin
      answer_data <= request_write ? 32'b0 : bus_answer_data;
    end
  end

  // Read the global registers
  always_comb begin
    local_data = 32'b0;
    if (snap_data_access) begin
      local_data = access_address[0] ? snap_word[access_address[2:1]][63:32]
                                     : snap_word[access_address[2:1]][31:0];
    end else if (result_access) begin
      local_data = result_data;
    end else begin
      case (access_address)
        ADDRESS_CHANNEL_MASK: local_data = {24'b0, channel_mask};
        ADDRESS_STATUS:       local_data = {14'b0, sequence_busy, engine_busy, processed, done_levels};
        ADDRESS_RESP_CHAN:    local_data = {29'b0, response_channel};
        ADDRESS_SNAP_STATUS:  local_data = {31'b0, fetch_busy};
        default:              local_data = 32'b0;
      endcase
    end
  end

  // Write the global registers
  always_ff @(posedge clk) begin
    if (reset) begin
      channel_mask <= 8'b0;
      response_channel <= 3'b0;
    end else if (local_write) begin
      if (access_address == ADDRESS_CHANNEL_MASK) begin
        channel_mask <= request_wdata[7:0];
      end
      if (access_address == ADDRESS_RESP_CHAN) begin
        response_channel <= request_wdata[2:0];
      end
    end
  end

  // Pulse the commands
  always_ff @(posedge clk) begin
    if (reset) begin
      start <= 1'b0;
      abort <= 1'b0;
      command_go <= 1'b0;
    end else begin
      start <= local_write & (access_address == ADDRESS_CONTROL) & request_wdata[0] & ~request_wdata[1];
      abort <= local_write & (access_address == ADDRESS_CONTROL) & request_wdata[1];
      command_go <= local_write & (access_address == ADDRESS_ENGINE_CMD) & request_wdata[0];
    end
  end

  always_ff @(posedge clk) begin
    if (local_write && access_address == ADDRESS_ENGINE_CMD) begin
      command_channel <= request_wdata[3:1];
      command_slot <= request_wdata[5:4];
    end
  end

  // Arbitrate the control bus, sequencer first
  assign grant_sequencer = ~bus_busy & sequencer_bus_request;
  assign grant_firmware = ~bus_busy & ~sequencer_bus_request & firmware_pending;
  assign sequencer_bus_done = bus_answer_valid & bus_busy & bus_owner_sequencer;

  always_ff @(posedge clk) begin
    if (reset) begin
      bus_busy <= 1'b0;
      bus_valid <= 1'b0;
    end else begin
      bus_valid <= grant_sequencer | grant_firmware;
      if (grant_sequencer || grant_firmware) begin
        bus_busy <= 1'b1;
      end else if (bus_answer_valid) begin
        bus_busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (grant_sequencer) begin
      bus_owner_sequencer <= 1'b1;
      bus_channel <= sequencer_bus_channel;
      bus_write <= sequencer_bus_write;
      bus_address <= sequencer_bus_address;
      bus_wdata <= {29'b0, sequencer_bus_wdata};
    end else if (grant_firmware) begin
      bus_owner_sequencer <= 1'b0;
      bus_channel <= access_address[10:8];
      bus_write <= request_write;
      bus_address <= access_address[7:0];
      bus_wdata <= request_wdata;
    end
  end

  // Start a firmware snapshot fetch
  assign fetch_start = local_write & (access_address == ADDRESS_SNAP_ADDR)
                     & ~engine_busy & ~sequence_busy & ~fetch_busy;

  always_ff @(posedge clk) begin
    if (reset) begin
      fetch_busy <= 1'b0;
      own_fetch_valid <= 1'b0;
      beat_count <= 2'd0;
    end else begin
      own_fetch_valid <= fetch_start;
      if (fetch_start) begin
        fetch_busy <= 1'b1;
        beat_count <= 2'd0;
      end else if (fetch_busy && beat_valid) begin
        beat_count <= beat_count + 2'd1;
        if (beat_count == 2'd3) begin
          fetch_busy <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_start) begin
      own_fetch_channel <= request_wdata[2:0];
      own_fetch_word <= request_wdata[8:3];
    end
  end

  // Share the snapshot bus with the engine, which never requests while a fetch is busy
  assign fetch_valid = own_fetch_valid | engine_fetch_valid;
  assign fetch_channel = fetch_busy ? own_fetch_channel : engine_fetch_channel;
  assign fetch_address = fetch_busy ? own_fetch_word : engine_fetch_address;

  // Collect the four beats
  assign snap_shift = fetch_busy & beat_valid;

  clock_gate u_snap_gate (
    .clk         (clk),
    .enable      (snap_shift),
    .test_enable (scan_en),
    .reset       (reset),
    .gated_clk   (snap_clk)
  );

  // Shift zeros in while the reset is held, which lasts far longer than the four cycles that clear the buffer.
  always_ff @(posedge snap_clk) begin
    snap_word[3] <= reset ? 64'b0 : beat_data;
    snap_word[2] <= snap_word[3];
    snap_word[1] <= snap_word[2];
    snap_word[0] <= snap_word[1];
  end

endmodule
