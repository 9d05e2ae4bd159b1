// Spine slice

module spine_slice #(
  parameter int INDEX = 0
) (
  input  logic        clk,

  // reset pipeline
  input  logic        reset_in_n,
  output logic        reset_out_n,

  // control requests, eastward
  input  logic        request_valid_in,
  input  logic [2:0]  request_channel_in,
  input  logic        request_write_in,
  input  logic [7:0]  request_address_in,
  input  logic [31:0] request_wdata_in,
  output logic        request_valid_out,
  output logic [2:0]  request_channel_out,
  output logic        request_write_out,
  output logic [7:0]  request_address_out,
  output logic [31:0] request_wdata_out,

  // control answers, westward
  input  logic        answer_valid_in,
  input  logic [31:0] answer_data_in,
  output logic        answer_valid_out,
  output logic [31:0] answer_data_out,

  // done levels, westward
  // verilator lint_off UNUSEDSIGNAL
  // Bits below INDEX are zero at this slice and are not registered again.
  input  logic [7:0]  done_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [7:0]  done_out,

  // snapshot requests, eastward
  input  logic        fetch_valid_in,
  input  logic [2:0]  fetch_channel_in,
  input  logic [5:0]  fetch_address_in,
  output logic        fetch_valid_out,
  output logic [2:0]  fetch_channel_out,
  output logic [5:0]  fetch_address_out,

  // snapshot beats, westward
  input  logic        beat_valid_in,
  input  logic [63:0] beat_data_in,
  output logic        beat_valid_out,
  output logic [63:0] beat_data_out,

  // partition above
  output logic        ctl_valid,
  output logic        ctl_write,
  output logic [7:0]  ctl_addr,
  output logic [31:0] ctl_wdata,
  input  logic        ctl_rvalid,
  input  logic [31:0] ctl_rdata,
  input  logic        ctl_done,
  output logic        snap_req,
  output logic [5:0]  snap_addr,
  input  logic        snap_rvalid,
  input  logic [63:0] snap_rdata
);

  localparam logic [2:0] CHANNEL = 3'(INDEX);

  logic reset;
  logic [7:INDEX] done_stage;
  logic [7:INDEX] done_next;

  assign reset = ~reset_in_n;

  // Delay the reset by one stage
  always_ff @(posedge clk) begin
    reset_out_n <= reset_in_n;
  end

  // Register the control request
  always_ff @(posedge clk) begin
    if (reset) begin
      request_valid_out <= 1'b0;
    end else begin
      request_valid_out <= request_valid_in;
    end
    request_channel_out <= request_channel_in;
    request_write_out <= request_write_in;
    request_address_out <= request_address_in;
    request_wdata_out <= request_wdata_in;
  end

  // Pass the request to the partition it names
  assign ctl_valid = request_valid_out & (request_channel_out == CHANNEL);
  assign ctl_write = request_write_out;
  assign ctl_addr = request_address_out;
  assign ctl_wdata = request_wdata_out;

  // Merge the partition's answer into the return chain
  always_ff @(posedge clk) begin
    if (reset) begin
      answer_valid_out <= 1'b0;
    end else begin
      answer_valid_out <= answer_valid_in | ctl_rvalid;
    end
    answer_data_out <= ctl_rvalid ? ctl_rdata : answer_data_in;
  end

  // Add this partition's done level to the vector
  always_comb begin
    done_next = done_in[7:INDEX];
    done_next[INDEX] = ctl_done;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      done_stage <= '0;
    end else begin
      done_stage <= done_next;
    end
  end

  always_comb begin
    done_out = '0;
    done_out[7:INDEX] = done_stage;
  end

  // Register the snapshot request
  always_ff @(posedge clk) begin
    if (reset) begin
      fetch_valid_out <= 1'b0;
    end else begin
      fetch_valid_out <= fetch_valid_in;
    end
    fetch_channel_out <= fetch_channel_in;
    fetch_address_out <= fetch_address_in;
  end

  assign snap_req = fetch_valid_out & (fetch_channel_out == CHANNEL);
  assign snap_addr = fetch_address_out;

  // Merge the partition's beats into the return chain
  always_ff @(posedge clk) begin
    if (reset) begin
      beat_valid_out <= 1'b0;
    end else begin
      beat_valid_out <= beat_valid_in | snap_rvalid;
    end
    beat_data_out <= snap_rvalid ? snap_rdata : beat_data_in;
  end

endmodule
