diff --git a/rtl/top/anadyr_eq.sv b/rtl/top/anadyr_eq.sv
index a93eb17..b51c181 100644
--- a/rtl/top/anadyr_eq.sv
+++ b/rtl/top/anadyr_eq.sv
@@ -71,6 +71,8 @@ module anadyr_eq (
   logic [7:0]   processed;
   logic         sequence_busy;
   logic         fetch_busy;
+  logic         firmware_abort;
+  logic [2:0]   aborted_channel;
 
   logic         sequencer_bus_request;
   logic [2:0]   sequencer_bus_channel;
@@ -200,6 +202,8 @@ module anadyr_eq (
     .processed             (processed),
     .engine_busy           (engine_busy),
     .sequence_busy         (sequence_busy),
+    .firmware_abort        (firmware_abort),
+    .aborted_channel       (aborted_channel),
     .result_address        (result_address),
     .result_data           (result_data),
     .engine_fetch_valid    (engine_fetch_valid),
@@ -226,6 +230,8 @@ module anadyr_eq (
     .engine_busy     (engine_busy),
     .engine_done     (engine_done),
     .fetch_busy      (fetch_busy),
+    .firmware_abort  (firmware_abort),
+    .aborted_channel (aborted_channel),
     .engine_start    (engine_start),
     .engine_channel  (engine_channel),
     .engine_slot     (engine_slot),
@@ -236,6 +242,7 @@ module anadyr_eq (
     .bus_address     (sequencer_bus_address),
     .bus_wdata       (sequencer_bus_wdata),
     .bus_done        (sequencer_bus_done),
+    .status_flags    (answer_data_chain[0][3:0]),
     .status_slot     (answer_data_chain[0][9:8]),
     .processed       (processed),
     .sequence_busy   (sequence_busy),
diff --git a/rtl/top/channel_sequencer.sv b/rtl/top/channel_sequencer.sv
index c77967a..d29e71c 100644
--- a/rtl/top/channel_sequencer.sv
+++ b/rtl/top/channel_sequencer.sv
@@ -17,6 +17,8 @@ module channel_sequencer (
   input  logic       engine_busy,
   input  logic       engine_done,
   input  logic       fetch_busy,
+  input  logic       firmware_abort,
+  input  logic [2:0] aborted_channel,
 
   // engine control
   output logic       engine_start,
@@ -31,6 +33,7 @@ module channel_sequencer (
   output logic [7:0] bus_address,
   output logic [2:0] bus_wdata,
   input  logic       bus_done,
+  input  logic [3:0] status_flags,
   input  logic [1:0] status_slot,
 
   // status
@@ -43,14 +46,17 @@ module channel_sequencer (
   localparam logic [7:0] PARTITION_STATUS = 8'h01;
   localparam logic [2:0] COMMAND_RUN = 3'b010;
   localparam logic [2:0] COMMAND_ABORT = 3'b100;
+  localparam logic [1:0] PARTITION_RUNNING = 2'd3;
 
-  // Ignore done levels for this many cycles after the last RUN, so that levels cleared by RUN have
-  // travelled back through the spine before they are trusted.
+  // Ignore done levels for this many cycles after the last check, so that levels cleared by RUN have
+  // travelled back through the spine before they are trusted. Every START passes the guard, so that
+  // sequence_done stays low long enough for reg_clk to see it fall, whatever the mask.
   localparam int GUARD_CYCLES = 32;
 
   typedef enum logic [2:0] {
     STATE_IDLE,
     STATE_SEND_RUN,
+    STATE_CHECK,
     STATE_GUARD,
     STATE_WATCH,
     STATE_READ_SLOT,
@@ -60,11 +66,15 @@ module channel_sequencer (
 
   state_t     state;
   logic [7:0] run_pending;
+  logic [7:0] check_pending;
   logic [7:0] waiting;
+  logic [7:0] abort_drop;
   logic [7:0] ready;
   logic [4:0] guard_count;
   logic [2:0] target;
   logic [2:0] run_channel;
+  logic [2:0] check_channel;
+  logic       check_drop;
   logic [2:0] ready_channel;
   logic [2:0] abort_channel;
   logic       abort_pending;
@@ -87,12 +97,19 @@ module channel_sequencer (
   endfunction
 
   assign run_channel = lowest(run_pending);
+  assign check_channel = lowest(check_pending);
   assign ready = waiting & done_levels;
   assign ready_channel = lowest(ready);
   assign engine_free = ~engine_busy & ~fetch_busy;
   assign launch_command = (state == STATE_IDLE) & command_go & engine_free & ~abort & ~start;
   assign sequence_busy = state != STATE_IDLE;
 
+  // Drop a channel that its RUN left with no run in progress, none pending and DONE clear
+  assign check_drop = (status_flags[1:0] != PARTITION_RUNNING) & ~status_flags[2] & ~status_flags[3];
+
+  // Drop a channel that firmware aborts after its RUN
+  assign abort_drop = firmware_abort ? (8'b1 << aborted_channel) & ~run_pending : 8'b0;
+
   // Form the bus request of the current state
   always_comb begin
     request_next = 1'b0;
@@ -104,6 +121,12 @@ module channel_sequencer (
       STATE_SEND_RUN: begin
         request_next = run_pending != 8'b0;
       end
+      STATE_CHECK: begin
+        request_next = check_pending != 8'b0;
+        channel_next = check_channel;
+        write_next = 1'b0;
+        address_next = PARTITION_STATUS;
+      end
       STATE_READ_SLOT: begin
         request_next = 1'b1;
         channel_next = target;
@@ -140,6 +163,7 @@ module channel_sequencer (
     if (reset) begin
       state <= STATE_IDLE;
       run_pending <= 8'b0;
+      check_pending <= 8'b0;
       waiting <= 8'b0;
       processed <= 8'b0;
       guard_count <= 5'd0;
@@ -151,6 +175,7 @@ module channel_sequencer (
     end else begin
       engine_start <= 1'b0;
       engine_abort <= abort;
+      waiting <= waiting & ~abort_drop;
       if (abort) begin
         abort_pending <= 1'b1;
         sequence_done <= 1'b0;
@@ -163,6 +188,7 @@ module channel_sequencer (
             state <= STATE_SEND_ABORT;
           end else if (start) begin
             run_pending <= channel_mask;
+            check_pending <= channel_mask;
             waiting <= channel_mask;
             processed <= 8'b0;
             sequence_done <= 1'b0;
@@ -175,13 +201,32 @@ module channel_sequencer (
         // A request that the bus has taken must see its answer, so an abort waits for it.
         STATE_SEND_RUN: begin
           if (run_pending == 8'b0) begin
-            state <= STATE_WATCH;
+            state <= STATE_CHECK;
           end else if (bus_done) begin
             run_pending[run_channel] <= 1'b0;
             if (abort_pending) begin
               abort_channel <= 3'd0;
               state <= STATE_SEND_ABORT;
             end else if (run_pending == (8'b1 << run_channel)) begin
+              state <= STATE_CHECK;
+            end
+          end
+        end
+
+        // Read each channel's STATUS once every RUN is out, so that no read delays a RUN.
+        STATE_CHECK: begin
+          if (check_pending == 8'b0) begin
+            guard_count <= 5'(GUARD_CYCLES - 1);
+            state <= STATE_GUARD;
+          end else if (bus_done) begin
+            check_pending[check_channel] <= 1'b0;
+            if (check_drop) begin
+              waiting[check_channel] <= 1'b0;
+            end
+            if (abort_pending) begin
+              abort_channel <= 3'd0;
+              state <= STATE_SEND_ABORT;
+            end else if (check_pending == (8'b1 << check_channel)) begin
               guard_count <= 5'(GUARD_CYCLES - 1);
               state <= STATE_GUARD;
             end
diff --git a/rtl/top/core_registers.sv b/rtl/top/core_registers.sv
index 10816a0..27bf209 100644
--- a/rtl/top/core_registers.sv
+++ b/rtl/top/core_registers.sv
@@ -43,6 +43,8 @@ module core_registers (
   input  logic [7:0]   processed,
   input  logic         engine_busy,
   input  logic         sequence_busy,
+  output logic         firmware_abort,
+  output logic [2:0]   aborted_channel,
   output logic [6:0]   result_address,
   input  logic [31:0]  result_data,
 
@@ -65,6 +67,7 @@ module core_registers (
   localparam logic [15:0] ADDRESS_ENGINE_CMD = 16'h0007;
   localparam logic [15:0] ADDRESS_SNAP_ADDR = 16'h0008;
   localparam logic [15:0] ADDRESS_SNAP_STATUS = 16'h0009;
+  localparam logic [7:0]  PARTITION_CONTROL = 8'h00;
 
   // SNAP_DATA sits at 0x0030, because 0x0020 to 0x002F hold SKEW and GAIN of channels 4 to 7.
   localparam logic [12:0] SNAP_DATA_BLOCK = 13'h0006;
@@ -262,6 +265,11 @@ module core_registers (
     end
   end
 
+  // Show the sequencer each firmware ABORT on its way to a partition
+  assign firmware_abort = bus_valid & ~bus_owner_sequencer & bus_write & (bus_address == PARTITION_CONTROL)
+                        & bus_wdata[2];
+  assign aborted_channel = bus_channel;
+
   // Start a firmware snapshot fetch
   assign fetch_start = local_write & (access_address == ADDRESS_SNAP_ADDR)
                      & ~engine_busy & ~sequence_busy & ~fetch_busy;
