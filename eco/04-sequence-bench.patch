diff --git a/tb/README.rst b/tb/README.rst
index 8597ef6..3f9c86a 100644
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -141,7 +141,9 @@ test                what it checks
                     pass of ``quarter`` on channel 3, whose ``STATUS`` and
                     reference registers must keep what its second pass left, and
                     ``IRQ_STATUS.DONE`` must stay clear. ``ENGINE_CMD`` and
-                    ``SNAP_ADDR`` must then leave it clear too.
+                    ``SNAP_ADDR`` must then leave it clear too. The dropped
+                    channels of release 1.1 are tested last (see Dropped
+                    channels).
 ==================  ============================================================
 
 The tests ``stream``, ``core_reset`` and ``register_reset`` run the one-pass
@@ -536,6 +538,73 @@ an ``ENGINE_CMD`` sets the sequence end        ``done_irq`` after the last
                                                ``ENGINE_CMD`` of ``sequence``
 =============================================  ==============================
 
+Dropped channels
+----------------
+
+Release 1.1 drops a channel from a sequence at its check read, or when it is
+aborted through its own ``CONTROL`` after its RUN, and holds the sequence end
+low for long enough that ``reg_clk`` sees every START end (interface
+description, "Sequences" and "Partition commands during a sequence"; design
+review, rows R22 and R23). The end of ``sequence`` tests this in three steps.
+
+1. START with the full mask, with the channels in the states below. The
+   sequence must end with ``done_irq``. Once channels 2 and 4 have finished
+   their runs, ``STATUS`` must read 0x0000_8195, channels 1, 3, 5 and 6 must
+   be idle with DONE clear, and channels 0, 2, 4 and 7 captured with DONE.
+2. Eight STARTs with an empty mask, the first right after that sequence.
+   Each must clear ``STATUS[17]`` in a read raised after edge 36 and set
+   ``IRQ_STATUS.DONE``, which the test then clears.
+3. A global ABORT, which leaves channels 0, 2, 4 and 7 idle with DONE, and
+   START with the full mask, which drops every channel. The done levels
+   must fall by their bounds, ``STATUS[17]`` must read 0 after edge 274,
+   and DONE must be set with ``STATUS[15:8]`` 0.
+
+=======  ===========================  ===========================  ==============
+channel  state at START               commands after START         outcome
+=======  ===========================  ===========================  ==============
+0        captured                                                  processed
+1        idle with DONE, after the                                 dropped
+         global ABORT
+2        idle with DONE, after the    ARM with RUN and its burst,  runs, not
+         global ABORT                 raised after its check read  processed
+3        idle after its aborted run                                dropped
+4        armed, no burst              ABORT raised after its RUN,  runs, not
+                                      then ARM with RUN and its    processed
+                                      burst
+5, 6     idle since the core reset                                 dropped
+7        captured                     ABORT, then ARM with RUN     processed
+                                      and its burst, as the first
+                                      accesses
+=======  ===========================  ===========================  ==============
+
+The ABORT of channel 7 is written only at the nominal clock periods, at
+which the interface places the first access after START ahead of channel
+7's RUN. Its ARM with RUN can reach the channel before or after the RUN,
+and the channel is processed either way. The accesses of channel 7 and
+channel 4 add 20 edges each to the later bounds. Channels 2 and 4 finish
+their runs while the engine processes channel 0, so a release that did not
+drop them would process them too.
+
+The test then switches ``clk`` to 0.9 ns and repeats steps 2 and 3, with
+the ABORTs of armed channels at 0, 12 and 80 register cycles after START
+between them. The interface description gives the bounds for any ratio of
+the two clocks, and at 0.9 ns the phase between them drifts from one START
+to the next. The design review found the lost interrupt of release 1.0 at
+that period. The switch falls on a ``clk`` edge at a multiple of 0.5 ns, so
+no ``clk`` edge meets a ``reg_clk`` edge afterwards.
+
+On the release 1.0 RTL step 1 fails, because the sequence waits for the
+dropped channels and ``done_irq`` does not come within 94,208 cycles. Run
+from a later step, step 3 fails in the same way (``STATUS[17]`` still set
+after edge 285), and at 0.9 ns six of the eight STARTs with an empty mask
+leave ``IRQ_STATUS.DONE`` clear. At 1.0 ns all eight set it, so step 2
+passes there. These steps add 41.6 us to ``sequence``, which runs 128.5 us.
+Built by hand on the release 1.1 RTL and run one after another at a load
+average of about 1, the five runs took 18.2 s (``workload`` 8.3 s,
+``stream`` 3.1 s, ``core_reset`` 1.9 s, ``register_reset`` 2.1 s,
+``sequence`` 2.7 s), and ``sequence`` passed at ``+period_ns=0.9`` and
+``+period_ns=1.25`` too.
+
 Throughput
 ----------
 
@@ -823,12 +892,13 @@ The following is not checked by this testbench:
   bins that the engine reached are not specified. An ABORT in the last
   cycles of a sequence, which may leave ``IRQ_STATUS.DONE`` clear with
   ``STATUS[15:8]`` equal to the mask, is not run.
-* The two known limits of release 1.0 (interface description, "Known
-  limits of release 1.0") are not tested. The sequence that START on idle
-  channels begins in ``stream`` is ended by a global ABORT, because release
-  1.0 waits there for the idle channels. A START with an empty mask is given
-  only after an ABORT, and no channel of a mask is aborted through its own
-  ``CONTROL`` during a sequence.
+* A check read is tested only from its bound. A channel that is armed
+  between its RUN and its check read, and is kept, is not run, because the
+  interface gives no earliest time for the check read. The ABORT ahead of a
+  channel's RUN is run at the nominal clock periods alone.
+* The sequence that START on idle channels begins in ``stream`` is ended by
+  a global ABORT and not followed to its own end. Dropped channels
+  describes the sequences that are.
 
 Faults inserted by the sign-off command
 ---------------------------------------
diff --git a/tb/anadyr_eq_tb.sv b/tb/anadyr_eq_tb.sv
index fe9836f..a5d96c4 100644
--- a/tb/anadyr_eq_tb.sv
+++ b/tb/anadyr_eq_tb.sv
@@ -2107,6 +2107,162 @@ module anadyr_eq_tb;
     settle($sformatf("channel %0d commands while idle and armed", channel));
   endtask
 
+  // Release 1.1: channels with nothing to finish are dropped
+  localparam int CHECK_EDGE [CHANNELS] = '{124, 133, 144, 157, 172, 189, 208, 229};
+  localparam int EMPTY_END_EDGE = 36;
+  localparam int DROPPED_END_EDGE = 274;
+  localparam int IDLE_DROPPED [4] = '{1, 3, 5, 6};
+
+  // Let clk edges pass until an access raised now comes after the bound
+  task automatic wait_for_edge(input longint bound);
+    while (clk_cycles - start_ack_cycle < bound)
+      @(posedge clk);
+    clk_wait(1);
+  endtask
+
+  // Poll STATUS until bit 17 clears, which a read raised after the bound must show, and then IRQ_STATUS.DONE, which
+  // must be set 4 reg_clk cycles later
+  task automatic finish_dropped_sequence(input int bound, input int accesses, input string what);
+    logic [31:0] value;
+    longint raised;
+
+    for (int i = 0; ; i++) begin
+      csr_read(STATUS, value);
+      raised = request_cycle - start_ack_cycle;
+      if (value[17] == 1'b0)
+        break;
+      if (raised >= bound + accesses * ACCESS_EDGES) begin
+        mismatch($sformatf("%s: STATUS reads 0x%08h in the read raised at edge %0d, bound %0d", what, value, raised,
+                           bound + accesses * ACCESS_EDGES));
+        wait_sequence_idle(what);
+        break;
+      end
+    end
+    reg_wait(4);
+    expect_read(IRQ_STATUS, 32'hFFFF_FFFF, 32'h1, {what, ": IRQ_STATUS"});
+    progress($sformatf("%s: STATUS[17] clear at the read raised at edge %0d", what, raised));
+  endtask
+
+  task automatic clear_done();
+    csr_write(IRQ_STATUS, 32'h1);
+    sequence_open = 1'b0;
+  endtask
+
+  // START with an empty mask, each after a sequence that ended normally
+  task automatic empty_starts(input int count);
+    csr_write(CHANNEL_MASK, 32'h0);
+    for (int n = 0; n < count; n++) begin
+      sequence_open = 1'b1;
+      csr_write(CONTROL, START);
+      start_ack_cycle = ack_cycle;
+      finish_dropped_sequence(EMPTY_END_EDGE, 0, $sformatf("START %0d with an empty mask", n));
+      expect_read(STATUS, 32'h0003_FF00, 32'h0, $sformatf("STATUS after START %0d with an empty mask", n));
+      clear_done();
+    end
+    settle($sformatf("%0d STARTs with an empty mask, each setting DONE", count));
+  endtask
+
+  // A global ABORT leaves every channel idle, and START with the full mask then drops them all. The done levels
+  // that the ABORT kept fall as the RUNs arrive.
+  task automatic drop_every_channel(input string what);
+    logic [31:0] value;
+
+    abort_all({what, ": ABORT before START"});
+    csr_read(STATUS, value);
+    csr_write(CHANNEL_MASK, 32'h0000_00FF);
+    sequence_open = 1'b1;
+    csr_write(CONTROL, START);
+    start_cycle = request_cycle;
+    start_ack_cycle = ack_cycle;
+    watch_levels(value[7:0], 0, what);
+    finish_dropped_sequence(DROPPED_END_EDGE, 0, what);
+    expect_read(STATUS, 32'h0003_FFFF, 32'h0, {what, ": STATUS"});
+    for (int k = 0; k < CHANNELS; k++)
+      expect_read(partition_address(k, P_STATUS), 32'h0000_000F, 32'h0,
+                  $sformatf("%s: channel %0d STATUS", what, k));
+    clear_done();
+    settle({what, ": every channel dropped, DONE set"});
+  endtask
+
+  // ARM with RUN on a channel with its burst, outside the sequence's own commands
+  task automatic rearm(input int channel);
+    captured[channel] = 0;
+    capture_open[channel] = 1'b1;
+    part_write(channel, P_CONTROL, ARM | RUN);
+    start_burst(channel, 0);
+  endtask
+
+  task automatic partition_abort(input int channel);
+    part_write(channel, P_CONTROL, ABORT);
+    capture_open[channel] = 1'b0;
+  endtask
+
+  // One START with the full mask, in which only channels 0 and 7 are processed. Channels 1 and 2 are idle with
+  // DONE after the global ABORT, 3 is idle after its aborted run, and 5 and 6 have been idle since the core reset.
+  // Channel 7 is captured, aborted before its RUN and armed again with RUN. Channel 4 is armed, aborted after its
+  // RUN, and then armed and run, and channel 2 is armed and run after its check read. Both finish their runs before
+  // the sequence ends.
+  task automatic test_dropped_channels();
+    logic [31:0] value;
+    int accesses;
+
+    setup_channel(7);
+    arm(0);
+    start_burst(0, 0);
+    arm(7);
+    start_burst(7, 0);
+    wait_captured(8'h81, 20_000);
+    arm(4);
+    expect_read(STATUS, 32'h0003_00FF, 32'h0000_0006, "STATUS before START with idle channels");
+    start_sequence(8'hFF);
+    accesses = 0;
+    if (nominal_clocks()) begin
+      partition_abort(7);
+      rearm(7);
+      accesses = 2;
+    end
+    wait_for_edge(RUN_EDGE[4] + accesses * ACCESS_EDGES);
+    partition_abort(4);
+    rearm(4);
+    accesses += 2;
+    wait_for_edge(CHECK_EDGE[2] + accesses * ACCESS_EDGES);
+    rearm(2);
+    progress("channel 7 armed again before its RUN, 4 aborted after its RUN and 2 armed after its check read");
+
+    wait_done_irq(4 * SYMBOLS * 46);
+    progress($sformatf("done_irq %0d cycles after START", clk_cycles - start_cycle));
+    wait_channel_done(2);
+    wait_channel_done(4);
+    expect_read(STATUS, 32'h0003_FFFF, 32'h0000_8195, "STATUS after the sequence with dropped channels");
+    expect_read(IRQ_STATUS, 32'hFFFF_FFFF, 32'h1, "IRQ_STATUS after the sequence with dropped channels");
+    foreach (IDLE_DROPPED[n])
+      expect_read(partition_address(IDLE_DROPPED[n], P_STATUS), 32'h0000_000F, 32'h0,
+                  $sformatf("channel %0d STATUS after the sequence", IDLE_DROPPED[n]));
+    for (int k = 0; k < CHANNELS; k++)
+      if (8'h95 & (8'h1 << k))
+        expect_read(partition_address(k, P_STATUS), 32'h0000_000F, 32'h6,
+                    $sformatf("channel %0d STATUS after its run", k));
+    clear_done();
+    settle("idle and aborted channels dropped, the sequence ends with DONE");
+
+    empty_starts(8);
+    drop_every_channel("START with the full mask after a global ABORT");
+
+    // Repeat at a clk period of 0.9 ns, at which the phase between the clocks drifts
+    if (nominal_clocks()) begin
+      @(posedge clk);
+      clk_period_ns = 0.9;
+      clk_wait(1);
+      progress("clk period 0.9 ns from here");
+      empty_starts(8);
+      foreach (ARMED_ABORT_DELAYS[n])
+        if (n % 2 == 0)
+          abort_armed_sequence(ARMED_ABORT_DELAYS[n]);
+      settle("ABORT of armed channels at 0.9 ns");
+      drop_every_channel("START with the full mask after a global ABORT at 0.9 ns");
+    end
+  endtask
+
   task automatic test_sequence();
     logic [31:0] value;
     logic [31:0] first_results [4];
@@ -2328,6 +2484,8 @@ module anadyr_eq_tb;
     compare_history_words(4, 0, 1);
     expect_read(IRQ_STATUS, 32'hFFFF_FFFF, 32'h0, "IRQ_STATUS after ENGINE_CMD and SNAP_ADDR");
     settle("ENGINE_CMD and SNAP_ADDR leave IRQ_STATUS.DONE clear");
+
+    test_dropped_channels();
   endtask
 
   // Main
