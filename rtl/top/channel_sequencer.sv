// Channel sequencer

module channel_sequencer (
  input  logic       clk,
  input  logic       reset,

  // commands from the core registers
  input  logic       start,
  input  logic       abort,
  input  logic [7:0] channel_mask,
  input  logic       command_go,
  input  logic [2:0] command_channel,
  input  logic [1:0] command_slot,

  // channel and engine state
  input  logic [7:0] done_levels,
  input  logic       engine_busy,
  input  logic       engine_done,
  input  logic       fetch_busy,

  // engine control
  output logic       engine_start,
  output logic [2:0] engine_channel,
  output logic [1:0] engine_slot,
  output logic       engine_abort,

  // control bus client
  output logic       bus_request,
  output logic [2:0] bus_channel,
  output logic       bus_write,
  output logic [7:0] bus_address,
  output logic [2:0] bus_wdata,
  input  logic       bus_done,
  input  logic [1:0] status_slot,

  // status
  output logic [7:0] processed,
  output logic       sequence_busy,
  output logic       sequence_done
);

  localparam logic [7:0] PARTITION_CONTROL = 8'h00;
  localparam logic [7:0] PARTITION_STATUS = 8'h01;
  localparam logic [2:0] COMMAND_RUN = 3'b010;
  localparam logic [2:0] COMMAND_ABORT = 3'b100;

  // Ignore done levels for this many cycles after the last RUN, so that levels cleared by RUN have
  // travelled back through the spine before they are trusted.
  localparam int GUARD_CYCLES = 32;

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_SEND_RUN,
    STATE_GUARD,
    STATE_WATCH,
    STATE_READ_SLOT,
    STATE_PROCESS,
    STATE_SEND_ABORT
  } state_t;

  state_t     state;
  logic [7:0] run_pending;
  logic [7:0] waiting;
  logic [7:0] ready;
  logic [4:0] guard_count;
  logic [2:0] target;
  logic [2:0] run_channel;
  logic [2:0] ready_channel;
  logic [2:0] abort_channel;
  logic       abort_pending;
  logic       engine_free;
  logic       launch_command;
  logic       request_next;
  logic [2:0] channel_next;
  logic       write_next;
  logic [7:0] address_next;
  logic [2:0] wdata_next;

  // Pick the lowest channel of a mask
  function automatic logic [2:0] lowest(input logic [7:0] mask);
    lowest = 3'd0;
    for (int bit_index = 7; bit_index >= 0; bit_index--) begin
      if (mask[bit_index]) begin
        lowest = 3'(bit_index);
      end
    end
  endfunction

  assign run_channel = lowest(run_pending);
  assign ready = waiting & done_levels;
  assign ready_channel = lowest(ready);
  assign engine_free = ~engine_busy & ~fetch_busy;
  assign launch_command = (state == STATE_IDLE) & command_go & engine_free & ~abort & ~start;
  assign sequence_busy = state != STATE_IDLE;

  // Form the bus request of the current state
  always_comb begin
    request_next = 1'b0;
    channel_next = run_channel;
    write_next = 1'b1;
    address_next = PARTITION_CONTROL;
    wdata_next = COMMAND_RUN;
    case (state)
      STATE_SEND_RUN: begin
        request_next = run_pending != 8'b0;
      end
      STATE_READ_SLOT: begin
        request_next = 1'b1;
        channel_next = target;
        write_next = 1'b0;
        address_next = PARTITION_STATUS;
      end
      STATE_SEND_ABORT: begin
        request_next = 1'b1;
        channel_next = abort_channel;
        wdata_next = COMMAND_ABORT;
      end
      default: begin
        request_next = 1'b0;
      end
    endcase
  end

  // Register the request away from the arbiter. The request drops for the cycle after each answer,
  // because the state only moves on an answer and the registered copy would repeat the old one.
  always_ff @(posedge clk) begin
    if (reset) begin
      bus_request <= 1'b0;
    end else begin
      bus_request <= request_next & ~bus_done;
    end
    bus_channel <= channel_next;
    bus_write <= write_next;
    bus_address <= address_next;
    bus_wdata <= wdata_next;
  end

  // Step through the sequence
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= STATE_IDLE;
      run_pending <= 8'b0;
      waiting <= 8'b0;
      processed <= 8'b0;
      guard_count <= 5'd0;
      abort_pending <= 1'b0;
      abort_channel <= 3'd0;
      sequence_done <= 1'b0;
      engine_start <= 1'b0;
      engine_abort <= 1'b0;
    end else begin
      engine_start <= 1'b0;
      engine_abort <= abort;
      if (abort) begin
        abort_pending <= 1'b1;
        sequence_done <= 1'b0;
      end

      case (state)
        STATE_IDLE: begin
          if (abort) begin
            abort_channel <= 3'd0;
            state <= STATE_SEND_ABORT;
          end else if (start) begin
            run_pending <= channel_mask;
            waiting <= channel_mask;
            processed <= 8'b0;
            sequence_done <= 1'b0;
            state <= STATE_SEND_RUN;
          end else if (launch_command) begin
            engine_start <= 1'b1;
          end
        end

        // A request that the bus has taken must see its answer, so an abort waits for it.
        STATE_SEND_RUN: begin
          if (run_pending == 8'b0) begin
            state <= STATE_WATCH;
          end else if (bus_done) begin
            run_pending[run_channel] <= 1'b0;
            if (abort_pending) begin
              abort_channel <= 3'd0;
              state <= STATE_SEND_ABORT;
            end else if (run_pending == (8'b1 << run_channel)) begin
              guard_count <= 5'(GUARD_CYCLES - 1);
              state <= STATE_GUARD;
            end
          end
        end

        STATE_GUARD: begin
          if (abort || abort_pending) begin
            abort_channel <= 3'd0;
            state <= STATE_SEND_ABORT;
          end else if (guard_count == 5'd0) begin
            state <= STATE_WATCH;
          end else begin
            guard_count <= guard_count - 5'd1;
          end
        end

        STATE_WATCH: begin
          if (abort || abort_pending) begin
            abort_channel <= 3'd0;
            state <= STATE_SEND_ABORT;
          end else if (waiting == 8'b0) begin
            sequence_done <= 1'b1;
            state <= STATE_IDLE;
          end else if (ready != 8'b0 && engine_free) begin
            target <= ready_channel;
            state <= STATE_READ_SLOT;
          end
        end

        STATE_READ_SLOT: begin
          if (bus_done) begin
            if (abort_pending) begin
              abort_channel <= 3'd0;
              state <= STATE_SEND_ABORT;
            end else begin
              engine_start <= 1'b1;
              state <= STATE_PROCESS;
            end
          end
        end

        STATE_PROCESS: begin
          if (abort || abort_pending) begin
            abort_channel <= 3'd0;
            state <= STATE_SEND_ABORT;
          end else if (engine_done) begin
            processed[target] <= 1'b1;
            waiting[target] <= 1'b0;
            state <= STATE_WATCH;
          end
        end

        STATE_SEND_ABORT: begin
          if (bus_done) begin
            abort_channel <= abort_channel + 3'd1;
            if (abort_channel == 3'd7) begin
              abort_pending <= 1'b0;
              state <= STATE_IDLE;
            end
          end
        end

        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  // Hold the engine's channel and slot
  always_ff @(posedge clk) begin
    if (launch_command) begin
      engine_channel <= command_channel;
      engine_slot <= command_slot;
    end else if (state == STATE_READ_SLOT && bus_done) begin
      engine_channel <= target;
      engine_slot <= status_slot;
    end
  end

endmodule
