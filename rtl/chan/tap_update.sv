// Main tap update

module tap_update #(
  parameter int PRODUCTS_PER_CYCLE = 8
) (
  input  logic                                clk,
  input  logic                                reset,
  input  logic                                scan_en,

  input  logic                                run_active,
  input  logic [6:0]                          slot_cycle,
  input  logic [8:0]                          symbol,
  input  logic                                pass_start,
  input  logic                                linear_phase,
  input  logic                                tap_copy,

  input  logic                                tap_access_req,
  input  logic                                tap_access_write,
  input  logic                                tap_access_bank,
  input  logic [4:0]                          tap_access_word,
  input  logic [63:0]                         tap_access_wdata,
  output logic                                tap_access_done,
  output logic [63:0]                         tap_access_rdata,

  output logic                                idle_valid,
  output logic                                idle_user,
  output logic                                idle_q,
  output logic [3:0]                          idle_delay,
  output logic [63:0]                         idle_word0,
  output logic [63:0]                         idle_word1,
  output logic [8:0]                          idle_symbol,

  input  logic [15:0]                         update_samples,
  input  logic [47:0]                         scaled_error,
  output logic                                tap_valid,
  output logic [5:0]                          tap_index,
  output logic [16*PRODUCTS_PER_CYCLE-1:0]    tap_words
);

  localparam int READ_CYCLES = 256 / PRODUCTS_PER_CYCLE;
  localparam int SLOT = READ_CYCLES + 14;
  localparam int WORDS = PRODUCTS_PER_CYCLE / 4;

  // The last updated word of a slot is written at the end of cycle READ_CYCLES + 2, so the
  // idle-window reads of the copy just written start one cycle later.
  localparam int IDLE_START = READ_CYCLES + 3;

  // Gate the run datapath
  logic loop_clk;

  clock_gate u_loop_gate (
    .clk         (clk),
    .enable      (run_active),
    .test_enable (scan_en),
    .reset       (reset),
    .gated_clk   (loop_clk)
  );

  // Track the copy that the slot reads. It follows tap_copy while idle and toggles at the end of
  // every running slot, so the first read of a slot needs no look-ahead on the broadcast.
  logic read_copy;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_copy <= 1'b0;
    end else if (!run_active) begin
      read_copy <= tap_copy;
    end else if (slot_cycle == 7'(SLOT - 1)) begin
      read_copy <= ~read_copy;
    end
  end

  // Decode the loop reads
  logic       loop_read;
  logic [5:0] read_index;
  logic [4:0] read_word;

  assign loop_read = run_active && (slot_cycle < 7'(READ_CYCLES));
  assign read_index = slot_cycle[5:0];
  assign read_word = (WORDS == 2) ? read_index[4:0] : read_index[5:1];

  // Decode the idle-window reads
  logic       snapshot_slot;
  logic       gradient_slot;
  logic [3:0] snapshot_delay;
  logic [3:0] gradient_delay;
  logic       idle_cycle;
  logic [1:0] idle_step;
  logic       idle_read;
  logic [3:0] idle_read_delay;
  logic [4:0] idle_read_word;

  assign snapshot_slot = symbol[4];
  assign snapshot_delay = symbol[3:0];
  assign gradient_slot = linear_phase && (symbol[5:0] >= 6'd17) && (symbol[5:0] <= 6'd32);
  assign gradient_delay = 4'(symbol[5:0] - 6'd17);
  assign idle_cycle = run_active && (slot_cycle >= 7'(IDLE_START)) && (slot_cycle < 7'(IDLE_START + 4));
  assign idle_step = 2'(slot_cycle - 7'(IDLE_START));
  assign idle_read = idle_cycle && (idle_step[1] ? gradient_slot : snapshot_slot);
  assign idle_read_delay = idle_step[1] ? gradient_delay : snapshot_delay;
  assign idle_read_word = {idle_step[0], idle_read_delay};

  // Stage the read tags
  logic       read_valid_b;
  logic       read_valid_c;
  logic [5:0] read_index_b;
  logic [5:0] read_index_c;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid_b <= 1'b0;
      read_valid_c <= 1'b0;
      tap_valid <= 1'b0;
    end else begin
      read_valid_b <= loop_read;
      read_valid_c <= read_valid_b;
      tap_valid <= read_valid_c;
    end
  end

  always_ff @(posedge loop_clk) begin
    read_index_b <= read_index;
    read_index_c <= read_index_b;
    tap_index <= read_index_c;
  end

  // Decode the write of the updated words
  logic [4:0] write_word;

  assign write_word = (WORDS == 2) ? tap_index[4:0] : tap_index[5:1];

  // Tap banks, bank 0 X and bank 1 Y
  logic [1:0]       bank_read_enable;
  logic [1:0][5:0]  bank_read_address;
  logic [1:0][63:0] bank_read_data;
  logic [1:0]       bank_write_enable;
  logic [1:0][5:0]  bank_write_address;
  logic [1:0][63:0] bank_write_data;

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    localparam int LANE = (WORDS == 2) ? bank : 0;

    logic loop_bank_read;
    logic loop_bank_write;

    if (WORDS == 2) begin : g_both
      assign loop_bank_read = loop_read;
      assign loop_bank_write = tap_valid;
    end else begin : g_turn
      assign loop_bank_read = loop_read && (read_index[0] == 1'(bank));
      assign loop_bank_write = tap_valid && (tap_index[0] == 1'(bank));
    end

    // Select the run or the register access
    always_comb begin
      if (run_active) begin
        bank_read_enable[bank] = loop_bank_read || idle_read;
        bank_read_address[bank] = loop_read ? {read_copy, read_word} : {~read_copy, idle_read_word};
        bank_write_enable[bank] = loop_bank_write;
        bank_write_address[bank] = {~read_copy, write_word};
        bank_write_data[bank] = tap_words[64*LANE +: 64];
      end else begin
        bank_read_enable[bank] = tap_access_req && !tap_access_write && (tap_access_bank == 1'(bank));
        bank_read_address[bank] = {tap_copy, tap_access_word};
        bank_write_enable[bank] = tap_access_req && tap_access_write && (tap_access_bank == 1'(bank));
        bank_write_address[bank] = {tap_copy, tap_access_word};
        bank_write_data[bank] = tap_access_wdata;
      end
    end

    sram_tap_bank u_bank (
      .clk           (clk),
      .read_enable   (bank_read_enable[bank]),
      .read_address  (bank_read_address[bank]),
      .read_data     (bank_read_data[bank]),
      .write_enable  (bank_write_enable[bank]),
      .write_address (bank_write_address[bank]),
      .write_data    (bank_write_data[bank])
    );
  end

  // Update products and taps, one lane a word
  for (genvar lane = 0; lane < WORDS; lane++) begin : g_lane
    logic signed [7:0]  sample_i;
    logic signed [7:0]  sample_q;
    logic signed [11:0] error_i;
    logic signed [11:0] error_q;
    logic               output_y;
    logic signed [19:0] product_ii;
    logic signed [19:0] product_iq;
    logic signed [19:0] product_qi;
    logic signed [19:0] product_qq;
    logic signed [20:0] linear_a;
    logic signed [20:0] linear_b;
    logic signed [13:0] delta_a;
    logic signed [13:0] delta_b;
    logic signed [13:0] delta_c;
    logic signed [13:0] delta_d;
    logic [63:0]        stored_word;

    assign sample_i = update_samples[7:0];
    assign sample_q = update_samples[15:8];
    assign output_y = (WORDS == 2) ? 1'(lane) : read_index[0];
    assign error_i = output_y ? scaled_error[35:24] : scaled_error[11:0];
    assign error_q = output_y ? scaled_error[47:36] : scaled_error[23:12];

    // Multiply the scaled error by the window samples
    always_ff @(posedge loop_clk) begin
      product_ii <= error_i * sample_i;
      product_iq <= error_i * sample_q;
      product_qi <= error_q * sample_i;
      product_qq <= error_q * sample_q;
    end

    assign linear_a = 21'(product_ii) + 21'(product_qq) + 21'sd64;
    assign linear_b = 21'(product_iq) - 21'(product_qi);

    // Round the four updates. The update is forced to zero in the slot of symbol 0 of a pass,
    // because the first update samples of that slot are taken before the window is cleared.
    always_ff @(posedge loop_clk) begin
      if (pass_start) begin
        delta_a <= '0;
        delta_b <= '0;
        delta_c <= '0;
        delta_d <= '0;
      end else if (linear_phase) begin
        delta_a <= 14'(linear_a >>> 7);
        delta_b <= 14'((linear_b + 21'sd64) >>> 7);
        delta_c <= 14'((21'sd64 - linear_b) >>> 7);
        delta_d <= 14'(linear_a >>> 7);
      end else begin
        delta_a <= 14'((21'(product_ii) + 21'sd32) >>> 6);
        delta_b <= 14'((21'(product_iq) + 21'sd32) >>> 6);
        delta_c <= 14'((21'(product_qi) + 21'sd32) >>> 6);
        delta_d <= 14'((21'(product_qq) + 21'sd32) >>> 6);
      end
    end

    // Register the stored word
    always_ff @(posedge loop_clk) begin
      if (WORDS == 2) begin
        stored_word <= bank_read_data[lane];
      end else begin
        stored_word <= bank_read_data[read_index_b[0]];
      end
    end

    // Add the update with saturation
    always_ff @(posedge loop_clk) begin
      tap_words[64*lane +: 16] <= add_saturate(stored_word[15:0], delta_a);
      tap_words[64*lane + 16 +: 16] <= add_saturate(stored_word[31:16], delta_b);
      tap_words[64*lane + 32 +: 16] <= add_saturate(stored_word[47:32], delta_c);
      tap_words[64*lane + 48 +: 16] <= add_saturate(stored_word[63:48], delta_d);
    end
  end

  function automatic logic [15:0] add_saturate(input logic [15:0] tap, input logic [13:0] delta);
    logic [16:0] sum;
    sum = {tap[15], tap} + {{3{delta[13]}}, delta};
    if (sum[16] != sum[15]) begin
      add_saturate = sum[16] ? 16'h8000 : 16'h7fff;
    end else begin
      add_saturate = sum[15:0];
    end
  endfunction

  // Deliver the idle-window words
  logic       idle_pending;
  logic       idle_pending_user;
  logic       idle_pending_q;
  logic [3:0] idle_pending_delay;

  always_ff @(posedge clk) begin
    if (reset) begin
      idle_pending <= 1'b0;
      idle_valid <= 1'b0;
    end else begin
      idle_pending <= idle_read;
      idle_valid <= idle_pending;
    end
  end

  always_ff @(posedge loop_clk) begin
    if (idle_read) begin
      idle_pending_user <= idle_step[1];
      idle_pending_q <= idle_step[0];
      idle_pending_delay <= idle_read_delay;
    end
    if (idle_pending) begin
      idle_user <= idle_pending_user;
      idle_q <= idle_pending_q;
      idle_delay <= idle_pending_delay;
      idle_word0 <= bank_read_data[0];
      idle_word1 <= bank_read_data[1];
    end
  end

  // The symbol stays on its broadcast for the whole slot
  assign idle_symbol = symbol;

  // Answer register accesses two cycles after the request
  logic access_pending;
  logic access_read;
  logic access_bank;

  always_ff @(posedge clk) begin
    if (reset) begin
      access_pending <= 1'b0;
      tap_access_done <= 1'b0;
    end else begin
      access_pending <= tap_access_req && !run_active;
      tap_access_done <= access_pending;
    end
  end

  always_ff @(posedge clk) begin
    if (tap_access_req) begin
      access_read <= !tap_access_write;
      access_bank <= tap_access_bank;
    end
    if (access_pending && access_read) begin
      tap_access_rdata <= bank_read_data[access_bank];
    end
  end

endmodule
