diff --git a/rtl/top/anadyr_eq.sv b/rtl/top/anadyr_eq.sv
index b51c181..3be3411 100644
--- a/rtl/top/anadyr_eq.sv
+++ b/rtl/top/anadyr_eq.sv
@@ -71,8 +71,9 @@ module anadyr_eq (
   logic [7:0]   processed;
   logic         sequence_busy;
   logic         fetch_busy;
+  logic         firmware_command;
   logic         firmware_abort;
-  logic [2:0]   aborted_channel;
+  logic [2:0]   firmware_channel;
 
   logic         sequencer_bus_request;
   logic [2:0]   sequencer_bus_channel;
@@ -202,8 +203,9 @@ module anadyr_eq (
     .processed             (processed),
     .engine_busy           (engine_busy),
     .sequence_busy         (sequence_busy),
+    .firmware_command      (firmware_command),
     .firmware_abort        (firmware_abort),
-    .aborted_channel       (aborted_channel),
+    .firmware_channel      (firmware_channel),
     .result_address        (result_address),
     .result_data           (result_data),
     .engine_fetch_valid    (engine_fetch_valid),
@@ -218,35 +220,36 @@ module anadyr_eq (
   );
 
   channel_sequencer u_channel_sequencer (
-    .clk             (clk),
-    .reset           (core_reset),
-    .start           (start),
-    .abort           (abort),
-    .channel_mask    (channel_mask),
-    .command_go      (command_go),
-    .command_channel (command_channel),
-    .command_slot    (command_slot),
-    .done_levels     (done_chain[0]),
-    .engine_busy     (engine_busy),
-    .engine_done     (engine_done),
-    .fetch_busy      (fetch_busy),
-    .firmware_abort  (firmware_abort),
-    .aborted_channel (aborted_channel),
-    .engine_start    (engine_start),
-    .engine_channel  (engine_channel),
-    .engine_slot     (engine_slot),
-    .engine_abort    (engine_abort),
-    .bus_request     (sequencer_bus_request),
-    .bus_channel     (sequencer_bus_channel),
-    .bus_write       (sequencer_bus_write),
-    .bus_address     (sequencer_bus_address),
-    .bus_wdata       (sequencer_bus_wdata),
-    .bus_done        (sequencer_bus_done),
-    .status_flags    (answer_data_chain[0][3:0]),
-    .status_slot     (answer_data_chain[0][9:8]),
-    .processed       (processed),
-    .sequence_busy   (sequence_busy),
-    .sequence_done   (sequence_done)
+    .clk              (clk),
+    .reset            (core_reset),
+    .start            (start),
+    .abort            (abort),
+    .channel_mask     (channel_mask),
+    .command_go       (command_go),
+    .command_channel  (command_channel),
+    .command_slot     (command_slot),
+    .done_levels      (done_chain[0]),
+    .engine_busy      (engine_busy),
+    .engine_done      (engine_done),
+    .fetch_busy       (fetch_busy),
+    .firmware_command (firmware_command),
+    .firmware_abort   (firmware_abort),
+    .firmware_channel (firmware_channel),
+    .engine_start     (engine_start),
+    .engine_channel   (engine_channel),
+    .engine_slot      (engine_slot),
+    .engine_abort     (engine_abort),
+    .bus_request      (sequencer_bus_request),
+    .bus_channel      (sequencer_bus_channel),
+    .bus_write        (sequencer_bus_write),
+    .bus_address      (sequencer_bus_address),
+    .bus_wdata        (sequencer_bus_wdata),
+    .bus_done         (sequencer_bus_done),
+    .status_flags     (answer_data_chain[0][3:0]),
+    .status_slot      (answer_data_chain[0][9:8]),
+    .processed        (processed),
+    .sequence_busy    (sequence_busy),
+    .sequence_done    (sequence_done)
   );
 
   transform_engine u_transform_engine (
diff --git a/rtl/top/channel_sequencer.sv b/rtl/top/channel_sequencer.sv
index d29e71c..7b31cd4 100644
--- a/rtl/top/channel_sequencer.sv
+++ b/rtl/top/channel_sequencer.sv
@@ -17,8 +17,9 @@ module channel_sequencer (
   input  logic       engine_busy,
   input  logic       engine_done,
   input  logic       fetch_busy,
+  input  logic       firmware_command,
   input  logic       firmware_abort,
-  input  logic [2:0] aborted_channel,
+  input  logic [2:0] firmware_channel,
 
   // engine control
   output logic       engine_start,
@@ -69,6 +70,8 @@ module channel_sequencer (
   logic [7:0] check_pending;
   logic [7:0] waiting;
   logic [7:0] abort_drop;
+  logic [7:0] recheck;
+  logic       job_active;
   logic [7:0] ready;
   logic [4:0] guard_count;
   logic [2:0] target;
@@ -98,7 +101,7 @@ module channel_sequencer (
 
   assign run_channel = lowest(run_pending);
   assign check_channel = lowest(check_pending);
-  assign ready = waiting & done_levels;
+  assign ready = waiting & done_levels & ~check_pending;
   assign ready_channel = lowest(ready);
   assign engine_free = ~engine_busy & ~fetch_busy;
   assign launch_command = (state == STATE_IDLE) & command_go & engine_free & ~abort & ~start;
@@ -108,7 +111,12 @@ module channel_sequencer (
   assign check_drop = (status_flags[1:0] != PARTITION_RUNNING) & ~status_flags[2] & ~status_flags[3];
 
   // Drop a channel that firmware aborts after its RUN
-  assign abort_drop = firmware_abort ? (8'b1 << aborted_channel) & ~run_pending : 8'b0;
+  assign abort_drop = firmware_abort ? (8'b1 << firmware_channel) & ~run_pending : 8'b0;
+
+  // Read the STATUS again of a waiting channel that firmware arms or runs after its check read, because the
+  // command may have started a new run or left nothing to finish
+  assign recheck = (firmware_command && !firmware_abort && state != STATE_IDLE)
+                 ? (8'b1 << firmware_channel) & waiting & ~check_pending : 8'b0;
 
   // Form the bus request of the current state
   always_comb begin
@@ -172,10 +180,23 @@ module channel_sequencer (
       sequence_done <= 1'b0;
       engine_start <= 1'b0;
       engine_abort <= 1'b0;
+      job_active <= 1'b0;
     end else begin
       engine_start <= 1'b0;
       engine_abort <= abort;
       waiting <= waiting & ~abort_drop;
+      check_pending <= check_pending | recheck;
+
+      // Count a channel in the cycle after its results are written, whatever the sequence does meanwhile. The
+      // engine writes nothing in a cycle of its abort, so a job that an abort stops is never counted.
+      if (engine_done && job_active) begin
+        processed[target] <= 1'b1;
+        waiting[target] <= 1'b0;
+      end
+      if (engine_done || engine_abort) begin
+        job_active <= 1'b0;
+      end
+
       if (abort) begin
         abort_pending <= 1'b1;
         sequence_done <= 1'b0;
@@ -248,6 +269,8 @@ module channel_sequencer (
           if (abort || abort_pending) begin
             abort_channel <= 3'd0;
             state <= STATE_SEND_ABORT;
+          end else if (check_pending != 8'b0) begin
+            state <= STATE_CHECK;
           end else if (waiting == 8'b0) begin
             sequence_done <= 1'b1;
             state <= STATE_IDLE;
@@ -262,20 +285,26 @@ module channel_sequencer (
             if (abort_pending) begin
               abort_channel <= 3'd0;
               state <= STATE_SEND_ABORT;
+            end else if (!waiting[target] || check_pending[target]) begin
+              state <= STATE_WATCH;
             end else begin
               engine_start <= 1'b1;
+              job_active <= 1'b1;
               state <= STATE_PROCESS;
             end
           end
         end
 
+        // An ARM or RUN of the channel under way can start a run that takes its snapshot port, so the engine
+        // stops without writing its results, and the channel's STATUS is read again.
         STATE_PROCESS: begin
           if (abort || abort_pending) begin
             abort_channel <= 3'd0;
             state <= STATE_SEND_ABORT;
           end else if (engine_done) begin
-            processed[target] <= 1'b1;
-            waiting[target] <= 1'b0;
+            state <= STATE_WATCH;
+          end else if (recheck[target]) begin
+            engine_abort <= 1'b1;
             state <= STATE_WATCH;
           end
         end
diff --git a/rtl/top/core_registers.sv b/rtl/top/core_registers.sv
index 27bf209..ca56975 100644
--- a/rtl/top/core_registers.sv
+++ b/rtl/top/core_registers.sv
@@ -43,8 +43,9 @@ module core_registers (
   input  logic [7:0]   processed,
   input  logic         engine_busy,
   input  logic         sequence_busy,
+  output logic         firmware_command,
   output logic         firmware_abort,
-  output logic [2:0]   aborted_channel,
+  output logic [2:0]   firmware_channel,
   output logic [6:0]   result_address,
   input  logic [31:0]  result_data,
 
@@ -265,10 +266,11 @@ module core_registers (
     end
   end
 
-  // Show the sequencer each firmware ABORT on its way to a partition
-  assign firmware_abort = bus_valid & ~bus_owner_sequencer & bus_write & (bus_address == PARTITION_CONTROL)
-                        & bus_wdata[2];
-  assign aborted_channel = bus_channel;
+  // Show the sequencer each firmware command on its way to a partition
+  assign firmware_command = bus_valid & ~bus_owner_sequencer & bus_write & (bus_address == PARTITION_CONTROL)
+                          & (bus_wdata[2:0] != 3'b0);
+  assign firmware_abort = firmware_command & bus_wdata[2];
+  assign firmware_channel = bus_channel;
 
   // Start a firmware snapshot fetch
   assign fetch_start = local_write & (access_address == ADDRESS_SNAP_ADDR)
diff --git a/rtl/top/transform_engine.sv b/rtl/top/transform_engine.sv
index 5c60209..5c65e73 100644
--- a/rtl/top/transform_engine.sv
+++ b/rtl/top/transform_engine.sv
@@ -1147,7 +1147,7 @@ module transform_engine (
 
   always_comb begin
     for (int index = 0; index < 8; index++) begin
-      skew_gain_write[index] = commit & (job_channel == 3'(index));
+      skew_gain_write[index] = commit & ~abort & (job_channel == 3'(index));
     end
     for (int index = 0; index < 32; index++) begin
       response_write[index] = rho_valid & store_response & ({pol, rho_bin} == 5'(index));
