// Register port

module register_port (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        rst_n,

  // firmware access
  input  logic        csr_req,
  input  logic        csr_we,
  input  logic [15:0] csr_addr,
  input  logic [31:0] csr_wdata,
  output logic        csr_ack,
  output logic [31:0] csr_rdata,
  output logic        done_irq,

  // crossing to the core domain
  output logic        request,
  output logic        request_write,
  output logic [15:0] request_address,
  output logic [31:0] request_wdata,
  input  logic        acknowledge,
  input  logic [31:0] answer_data,
  input  logic        sequence_done
);

  localparam logic [15:0] ADDRESS_ID = 16'h0000;
  localparam logic [15:0] ADDRESS_IRQ_STATUS = 16'h0004;
  localparam logic [15:0] ADDRESS_IRQ_ENABLE = 16'h0005;
  localparam logic [31:0] ID_VALUE = 32'h414E_4551;

  logic reset_sync_n;
  logic core_reset_sync_n;
  logic acknowledge_seen;
  logic done_seen;
  logic done_seen_last;
  logic reset;
  logic both_reset;
  logic local_access;
  logic accept;
  logic accept_local;
  logic accept_remote;
  logic answer;
  logic waiting;
  logic done_event;
  logic status_clear;
  logic enable_write;
  logic irq_status;
  logic irq_enable;
  logic irq_status_next;
  logic irq_enable_next;
  logic [31:0] local_data;

  // Synchronize both resets and the core's levels
  sync_2ff u_reset_sync (
    .clk      (reg_clk),
    .data_in  (reg_rst_n),
    .data_out (reset_sync_n)
  );

  sync_2ff u_core_reset_sync (
    .clk      (reg_clk),
    .data_in  (rst_n),
    .data_out (core_reset_sync_n)
  );

  sync_2ff u_acknowledge_sync (
    .clk      (reg_clk),
    .data_in  (acknowledge),
    .data_out (acknowledge_seen)
  );

  sync_2ff u_done_sync (
    .clk      (reg_clk),
    .data_in  (sequence_done),
    .data_out (done_seen)
  );

  assign reset = ~reset_sync_n;
  assign both_reset = reset & ~core_reset_sync_n;

  // Decode the access
  assign local_access = (csr_addr == ADDRESS_ID)
                      | (csr_addr == ADDRESS_IRQ_STATUS)
                      | (csr_addr == ADDRESS_IRQ_ENABLE);

  // A new access waits until the previous one has left both sides.
  assign accept = csr_req & ~csr_ack & ~waiting & ~request & ~acknowledge_seen & ~reset;
  assign accept_local = accept & local_access;
  assign accept_remote = accept & ~local_access;
  assign answer = request & acknowledge_seen;

  // Hold the request level through this side's reset alone
  always_ff @(posedge reg_clk) begin
    if (both_reset) begin
      request <= 1'b0;
    end else if (answer) begin
      request <= 1'b0;
    end else if (accept_remote) begin
      request <= 1'b1;
    end
  end

  // Hold the bundle for the core
  always_ff @(posedge reg_clk) begin
    if (accept_remote) begin
      request_write <= csr_we;
      request_address <= csr_addr;
      request_wdata <= csr_wdata;
    end
  end

  // Track whether the answer still belongs to firmware
  always_ff @(posedge reg_clk) begin
    if (reset) begin
      waiting <= 1'b0;
    end else if (answer) begin
      waiting <= 1'b0;
    end else if (accept_remote) begin
      waiting <= 1'b1;
    end
  end

  // Read the local registers
  always_comb begin
    case (csr_addr)
      ADDRESS_ID:         local_data = ID_VALUE;
      ADDRESS_IRQ_STATUS: local_data = {31'b0, irq_status};
      ADDRESS_IRQ_ENABLE: local_data = {31'b0, irq_enable};
      default:            local_data = 32'b0;
    endcase
  end

  // Acknowledge firmware
  always_ff @(posedge reg_clk) begin
    if (reset) begin
      csr_ack <= 1'b0;
    end else if (!csr_req) begin
      csr_ack <= 1'b0;
    end else if (accept_local) begin
      csr_ack <= 1'b1;
    end else if (answer && waiting) begin
      csr_ack <= 1'b1;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (accept_local) begin
      csr_rdata <= local_data;
    end else if (answer && waiting) begin
      csr_rdata <= answer_data;
    end
  end

  // Detect the end of a sequence
  always_ff @(posedge reg_clk) begin
    done_seen_last <= done_seen;
  end

  assign done_event = done_seen & ~done_seen_last;

  // Update the interrupt registers
  assign status_clear = accept_local & csr_we & (csr_addr == ADDRESS_IRQ_STATUS) & csr_wdata[0];
  assign enable_write = accept_local & csr_we & (csr_addr == ADDRESS_IRQ_ENABLE);

  always_comb begin
    irq_status_next = irq_status;
    if (done_event) begin
      irq_status_next = 1'b1;
    end else if (status_clear) begin
      irq_status_next = 1'b0;
    end
    irq_enable_next = enable_write ? csr_wdata[0] : irq_enable;
  end

  // Drive the interrupt from its own register so that it follows both bits without a cycle of lag.
  always_ff @(posedge reg_clk) begin
    if (reset) begin
      irq_status <= 1'b0;
      irq_enable <= 1'b0;
      done_irq <= 1'b0;
    end else begin
      irq_status <= irq_status_next;
      irq_enable <= irq_enable_next;
      done_irq <= irq_status_next & irq_enable_next;
    end
  end

endmodule
