diff --git a/tb/README.rst b/tb/README.rst
index 4e8b692..8597ef6 100644
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -66,7 +66,7 @@ cycles.
 test                what it checks
 ==================  ============================================================
 ``workload``        ``ID``, unused addresses (0x000A and partition address
-                    0x3A), reset values and ``CAPS``. The eight channels run
+                    0x3B), reset values and ``CAPS``. The eight channels run
                     ``tx_static``, ``rx_adapt``, ``tx_offset``, ``saturate``,
                     ``combined``, ``qpsk``, ``qam16`` and ``pol_rotate`` from
                     one START, each with its burst streamed with valid gaps
@@ -95,17 +95,19 @@ test                what it checks
                     captured with 0% to 90% valid gaps while START waits with
                     RUN pending, and the next burst waits through the run and
                     through a second START, which replays every captured burst
-                    (see Sequencer outcomes). A global ABORT then leaves every
-                    channel idle with DONE. Partition ABORT ends a capture,
-                    global ABORT ends a sequence that waits for a capture, and
-                    START on the idle channels leaves each of them idle with
-                    DONE clear.
+                    (see Sequencer outcomes) and must clear ``LOCK_ERROR`` as
+                    each run starts. A global ABORT then leaves every channel
+                    idle with DONE, and channel 3 runs once more until a
+                    partition ABORT in its first pass (see Lock measure).
+                    Partition ABORT ends a capture, global ABORT ends a
+                    sequence that waits for a capture, and START on the idle
+                    channels leaves each of them idle with DONE clear.
 ``core_reset``      ``rst_n`` during a partition read, swept over every
                     ``reg_clk`` cycle of the access. ``rst_n`` while channels 1
-                    to 3 run and the others capture, with the ready edge
-                    checked. An access and a beat offered in the first cycle
-                    after ``rst_n``, reset values, then a full run from the
-                    waiting beats. ``rst_n`` alone keeps ``IRQ_STATUS``,
+                    to 3 run their second pass and the others capture, with
+                    the ready edge checked. An access and a beat offered in
+                    the first cycle after ``rst_n``, reset values, then a full
+                    run from the waiting beats. ``rst_n`` alone keeps ``IRQ_STATUS``,
                     ``IRQ_ENABLE`` and ``done_irq``.
 ``register_reset``  During a sequence of channels 0 to 6: START,
                     ``ENGINE_CMD`` and ``SNAP_ADDR`` are ignored and the
@@ -208,17 +210,34 @@ R7     ``core_reset``, channels 0 and 4 to 7 capturing when ``rst_n`` falls
 R10    ``workload``, cases ``quarter``, ``exchange``, ``pilot_slots`` and
        ``pilot_swap``, reference registers, history through ``SNAP_DATA``
        and results by slot through ``ENGINE_CMD``
+R15    ``LOCK_ERROR`` reads 0xFFFF_FFFF after power-up (``workload``),
+       after ``rst_n`` in a second pass (``core_reset``), and in the first
+       pass of a run and after an ABORT in it (``stream``), and
+       ``CAPS[16]`` reads 1 (``workload``)
+R16    ``stream``, first pass of the replay and ABORT in the first pass of
+       channel 3, after figures stored by the runs before
+R17    ``LOCK_ERROR`` compared with the model bit for bit in every case of
+       every test
+R18    not covered here (model study "lock")
+R19    ``CAPS[16]`` and the unused address 0x3B (``workload``), where the
+       release 1.0 testbench expects 0 at 0x3A
+R20    ``workload``, cases ``exchange`` and ``pilot_swap`` (``x`` = 1)
+R21    ``workload``, ``pilot_swap`` aborted in its second pass, and
+       ``sequence``, ``quarter`` aborted in its third, keep ``LOCK_ERROR``
+       with ``REF_RESULT`` and ``REF_MATCH``. The store cycle itself is not
+       hit.
 =====  ==================================================================
 
 Reference registers
 -------------------
 
 Wherever a test compares ``PHASE`` and ``FREQ`` of a channel, it also
-compares ``REF_RESULT`` and ``REF_MATCH`` as whole words, so their unused
-bits must read 0. A case's ``REF_RESULT`` gives the fields of the history
-slots that its run writes. The testbench keeps the fields of the other slots
-from the channel's earlier runs, which are 0 after a core reset, and a timed
-run sets the fields of its slots to 0, because it runs without pilots.
+compares ``REF_RESULT``, ``REF_MATCH`` and ``LOCK_ERROR`` as whole words,
+so their unused bits must read 0. A case's ``REF_RESULT`` gives the fields of
+the history slots that its run writes. The testbench keeps the fields of the
+other slots from the channel's earlier runs, which are 0 after a core reset,
+and a timed run sets the fields of its slots to 0, because it runs without
+pilots.
 ``PILOT_CFG``, ``PILOT_0`` to ``PILOT_3``, ``REF_RESULT`` and ``REF_MATCH``
 are compared with the other reset values, and channel 0 must read a
 ``REF_RESULT`` of 0 and a ``REF_MATCH`` of 0 after the timed runs.
@@ -288,6 +307,117 @@ channel 0 must still read a ``REF_MATCH`` of 0 after the timed runs. A copy
 of the partition RTL that took the pilot registers on every clock edge
 instead of at the run start failed there (``REF_MATCH`` 0x00020202).
 
+Lock measure
+------------
+
+Release 1.1 adds ``LOCK_ERROR`` at partition address 0x3A and sets
+``CAPS[16]`` (specification, section "Lock measure", and design review, rows
+R15 to R21). Each case gives the figures of its last pass in the fifth line
+of ``expect_status.hex``, and a case file with four lines fails the run.
+``LOCK_ERROR`` is compared with that line bit for bit wherever ``REF_RESULT``
+and ``REF_MATCH`` are compared, so on every channel that runs a case, in
+``exchange`` and ``pilot_swap``, whose outputs are exchanged, and in the two
+runs that an ABORT ends in a later pass. The unused partition address of
+``workload`` moves to 0x3B. The cases hold figures on both sides of the
+firmware threshold of 2,048: ``hold``, ``saturate``, ``saturate_high`` and
+``tx_phase`` read above it, and the other cases below.
+
+Both fields read 0xFFFF after reset and from the start of every run. The
+tests check that value after power-up and wherever a figure stored before
+would otherwise show, and they check ``CAPS`` and the largest figure:
+
+=============================================  ==============================
+step                                           checked in
+=============================================  ==============================
+``CAPS`` reads 0x0001 in bits [31:16] on       ``workload``
+every channel
+``LOCK_ERROR`` reads 0xFFFF_FFFF after         ``workload``, channel 0
+power-up
+``LOCK_ERROR`` reads 0xFFFF_FFFF after         ``core_reset``, every channel
+``rst_n`` in the second pass of channels 1
+to 3, each of which must first hold a
+stored figure
+``LOCK_ERROR`` reads 0xFFFF_FFFF in the        ``stream``, every channel in
+first pass of a run, after the run before      the replay
+stored a figure, and ``STATUS`` read next
+still shows the run
+``LOCK_ERROR`` reads 0xFFFF_FFFF after a       ``stream``, channel 3 (``hold``)
+partition ABORT a quarter into the first
+pass, and ``REF_RESULT`` and ``REF_MATCH``
+keep the values of the run before
+``LOCK_ERROR`` keeps the last completed        ``workload``, channel 6
+pass's figures after an ABORT in a later       (``pilot_swap``), ``sequence``,
+pass with pilots                               channel 3 (``quarter``)
+``LOCK_ERROR`` reads 0x2000_2000 after the     ``workload``, channel 0
+timed runs on blank bursts
+=============================================  ==============================
+
+The mid-traffic run of ``core_reset`` starts without loaded taps, so its
+figures are not known. The test reads each of channels 1 to 3 once its
+second pass has begun and requires a value that a pass can store, neither
+0xFFFF_FFFF nor a field above 8,192. A four-state simulator reads these
+figures as unknown, and the test takes an unknown figure as stored. A blank
+burst decides every sample at 64 with an error of 64, so every block after
+block 0 sums 64 x 128 = 8,192, the largest figure, and the timed runs check
+bit 13 of both fields, which no case sets.
+
+Copies of the release 1.1 RTL with one fault each in the partition's lock
+measure, and copies of the case files with a changed fifth line, were made
+by hand outside the repository and run through all five tests in the
+four-state simulator. Without a fault, all five passed. The table gives the
+first check that failed in each test that failed.
+
+=============================================  ==============================
+fault                                          first failed check
+=============================================  ==============================
+figures not cleared at the start of a run      ``stream``, the replay's first
+                                               pass (every channel)
+figures not cleared at reset                   ``workload``, reset values,
+                                               and ``core_reset``, reset
+                                               values after ``rst_n`` in
+                                               mid-traffic
+X and Y fields exchanged in the read           first case compared in every
+                                               test
+fields stored after the exchange of the        ``workload``, channel 2
+reference result                               (``exchange``)
+figures also stored when ABORT ends a pass     ``workload``, channel 6,
+                                               ``stream``, channel 3 after the
+                                               ABORT in its first pass, and
+                                               ``sequence``, channel 3
+store one cycle late while the run goes on,    first case compared in every
+so the last pass never stores                  test
+store one cycle late in any state              none (see Limits of the checks)
+``CAPS[16]`` clear                             ``workload``, ``CAPS``
+``LOCK_ERROR`` also answered at 0x3B           ``workload``, unused address
+figures cut to 13 bits, so 8,192 reads 0       ``workload``, channel 0 after
+                                               the timed runs
+fifth line of ``exchange`` with its fields     ``workload``, channel 2
+exchanged
+fifth line of ``pilot_swap`` plus 1            ``workload``, channel 6 after
+                                               its ABORT
+fifth line of ``quarter`` plus 1               ``workload``, channel 1,
+                                               and ``sequence``, channel 3
+                                               after its ABORT
+=============================================  ==============================
+
+The fault that leaves the figures without a reset was also run in
+Verilator, as the sign-off command builds the testbench. ``workload`` and
+``core_reset`` failed at the same checks, and after ``rst_n`` channels 1 to
+3 read the figures that their first passes had stored (0x154E154E,
+0x13E013E0 and 0x154E154E).
+
+The fault that stores one cycle late in any state stores the same figures,
+because a pass's figures do not change in the cycle after its snapshot
+write. Only a read answered in that cycle, or a run started in it whose
+clear the late store would overwrite, could show it, and no test times an
+access to the cycle.
+
+The release 1.0 RTL reads 0 at 0x3A and 0 in ``CAPS[16]``, and this
+testbench fails on it in every test: ``workload`` at the reset values,
+``core_reset`` at the reset values after ``rst_n`` in mid-traffic, and
+``stream``, ``register_reset`` and ``sequence`` at the first case compared.
+The release 1.0 testbench is the one to run there.
+
 Timing and resets
 -----------------
 
@@ -541,6 +671,30 @@ lock,design,bench,coverage -j 2`` reported 17.0 s for the five runs
 The same programs built by hand and run one after another took 22.0 s at a
 load average of about 9.
 
+The checks of the lock measure lengthen ``core_reset``, whose mid-traffic
+reset now waits for the second pass, and ``stream``, by the run that an
+ABORT ends in its first pass. The table compares the release 1.0 testbench
+on the release 1.0 RTL with this testbench on the release 1.1 RTL, in
+simulated time, without the dropped channels of ``sequence``.
+
+==================  ===================  ===================
+run                 before               after
+==================  ===================  ===================
+``workload``        333.3 us             333.7 us
+``stream``          132.5 us             138.9 us
+``core_reset``      81.3 us              105.6 us
+``register_reset``  89.2 us              89.3 us
+``sequence``        86.8 us              87.1 us
+all five            723.1 us             754.5 us
+==================  ===================  ===================
+
+With the tests of dropped channels in ``sequence`` as well, ``signoff run
+signoff/anadyr_eq_eco.toml --only lock,design,bench -j 4``, run after ``make
+eco-designs``, reported 21.5 s for the five runs of release 1.1 at a load
+average of 4 to 8. The same programs run one after another took 19.4 s
+(``workload`` 8.6 s, ``stream`` 3.1 s, ``core_reset`` 2.3 s,
+``register_reset`` 2.2 s, ``sequence`` 3.2 s) at a load average of about 3.
+
 Coverage
 --------
 
@@ -649,11 +803,19 @@ The following is not checked by this testbench:
   ``register_reset``.
 * A case holds the results of its last slot alone, so the results of slot
   2 of ``pilot_slots`` are not compared. Its history is.
-* Each kind of ABORT is run in one pass of one run with pilots. Only
-  ``STATUS`` and the reference registers of the aborted run are compared,
-  and the history of its other slots on channel 6.
+* Each kind of ABORT is run in one later pass of one run with pilots, and a
+  partition ABORT in the first pass of one run without pilots. Only
+  ``STATUS``, the reference registers and ``LOCK_ERROR`` of the aborted
+  runs are compared, and the history of the other slots on channel 6.
 * A pilot spacing of 0 and pilots in fill symbols are run in one case, whose
   pilots all lie in the first 32 symbols of a pass.
+* The cycle in which a pass stores ``LOCK_ERROR`` is not hit by an ABORT or
+  a read, and two registers are not read across a pass end, so a store one
+  cycle late that stores the same figures passes. The figures of the
+  mid-traffic run of ``core_reset`` are checked only to be storable.
+* No case is made to gain or lose its lock within a pass, or to slip by a
+  quarter turn, so the largest block is not compared on such a run. The
+  model's tests of the block sums cover it with errors made by hand.
 * A channel that runs at START and finishes before its RUN arrives runs a
   second time, which no test sets up. The order of the two events is free.
 * After a global ABORT that stops the engine, ``RESP_X`` and ``RESP_Y`` are
diff --git a/tb/anadyr_eq_tb.sv b/tb/anadyr_eq_tb.sv
index a096d93..fe9836f 100644
--- a/tb/anadyr_eq_tb.sv
+++ b/tb/anadyr_eq_tb.sv
@@ -253,6 +253,7 @@ module anadyr_eq_tb;
   logic [23:0] expect_freq [CHANNELS];
   logic [31:0] expect_reference [CHANNELS];
   logic [31:0] expect_match [CHANNELS];
+  logic [31:0] expect_lock [CHANNELS];
   logic [31:0] expect_results [CHANNELS][RESULT_WORDS];
   logic [255:0] file_values [BURST_BEATS];
 
@@ -339,11 +340,12 @@ module anadyr_eq_tb;
     for (int i = 0; i < RX_TAPS; i++)
       expect_rx[channel][i] = file_values[i][15:0];
 
-    read_hex({folder, "/expect_status.hex"}, 4, 8);
+    read_hex({folder, "/expect_status.hex"}, 5, 8);
     expect_phase[channel] = file_values[0][23:0];
     expect_freq[channel] = file_values[1][23:0];
     expect_reference[channel] = file_values[2][31:0];
     expect_match[channel] = file_values[3][31:0];
+    expect_lock[channel] = file_values[4][31:0];
 
     read_hex({folder, "/expect_results.hex"}, RESULT_WORDS, 8);
     for (int i = 0; i < RESULT_WORDS; i++)
@@ -663,6 +665,20 @@ module anadyr_eq_tb;
     end
   endtask
 
+  // LOCK_ERROR of each masked channel must read clear while the channel still runs its first pass, after a
+  // figure stored by its previous run
+  task automatic check_lock_cleared(input logic [7:0] mask, input string what);
+    for (int k = 0; k < CHANNELS; k++) begin
+      if (!mask[k])
+        continue;
+      expect_read(partition_address(k, P_LOCK_ERROR), 32'hFFFF_FFFF, LOCK_CLEAR,
+                  $sformatf("channel %0d LOCK_ERROR %s", k, what));
+      expect_read(partition_address(k, P_STATUS), 32'h0000_0007, {30'b0, RUNNING},
+                  $sformatf("channel %0d STATUS after its LOCK_ERROR read %s", k, what));
+    end
+    settle({"LOCK_ERROR cleared at the start of each run, read ", what});
+  endtask
+
   // Global ABORT. The ready of each channel that was high when the ABORT was raised is sampled between clk edges
   // until it falls, and every ready must fall by its bound and in channel order.
   bit ready_watch = 1'b0;
@@ -762,7 +778,7 @@ module anadyr_eq_tb;
                          value, passes, state));
   endtask
 
-  // REF_RESULT and REF_MATCH are compared whole, so their unused bits must read 0.
+  // REF_RESULT, REF_MATCH and LOCK_ERROR are compared whole, so their unused bits must read 0.
   task automatic compare_carrier(input int channel);
     logic [31:0] written;
 
@@ -776,6 +792,8 @@ module anadyr_eq_tb;
                 $sformatf("channel %0d REF_RESULT (%s)", channel, case_name[channel]));
     expect_read(partition_address(channel, P_REF_MATCH), 32'hFFFF_FFFF, expect_match[channel],
                 $sformatf("channel %0d REF_MATCH (%s)", channel, case_name[channel]));
+    expect_read(partition_address(channel, P_LOCK_ERROR), 32'hFFFF_FFFF, expect_lock[channel],
+                $sformatf("channel %0d LOCK_ERROR (%s)", channel, case_name[channel]));
   endtask
 
   // SKEW and GAIN are compared as their 16-bit fields.
@@ -1118,6 +1136,8 @@ module anadyr_eq_tb;
                     $sformatf("channel %0d %s", k, (w == 0) ? "PILOT_CFG" : $sformatf("PILOT_%0d", w - 1)));
       expect_read(partition_address(k, P_REF_RESULT), 32'hFFFF_FFFF, 32'h0, $sformatf("channel %0d REF_RESULT", k));
       expect_read(partition_address(k, P_REF_MATCH), 32'hFFFF_FFFF, 32'h0, $sformatf("channel %0d REF_MATCH", k));
+      expect_read(partition_address(k, P_LOCK_ERROR), 32'hFFFF_FFFF, LOCK_CLEAR,
+                  $sformatf("channel %0d LOCK_ERROR", k));
       for (int n = 0; n < RX_TAPS; n++)
         if (rx_mask[k] || rx_tap_reset(n) != 16'h0)
           expect_read(partition_address(k, P_RX_TAP + 8'(n)), 32'h0000_FFFF, {16'b0, rx_tap_reset(n)},
@@ -1133,6 +1153,8 @@ module anadyr_eq_tb;
 
     for (int k = 0; k < CHANNELS; k++) begin
       part_read(k, P_CAPS, value);
+      if (value[31:16] !== 16'h0001)
+        mismatch($sformatf("channel %0d CAPS reads 0x%08h, expected bit 16 set for LOCK_ERROR", k, value));
       if (k == 0) begin
         products_per_cycle = int'(value[7:0]);
         slot_cycles = int'(value[15:8]);
@@ -1143,7 +1165,8 @@ module anadyr_eq_tb;
     end
     if ((products_per_cycle != 8 && products_per_cycle != 4) || slot_cycles != 256 / products_per_cycle + 14)
       mismatch($sformatf("CAPS gives %0d products a cycle and %0d cycles a symbol", products_per_cycle, slot_cycles));
-    settle($sformatf("CAPS: %0d products a cycle, %0d cycles a symbol", products_per_cycle, slot_cycles));
+    settle($sformatf("CAPS: %0d products a cycle, %0d cycles a symbol, LOCK_ERROR present", products_per_cycle,
+                     slot_cycles));
   endtask
 
   // Runs
@@ -1154,6 +1177,10 @@ module anadyr_eq_tb;
   // One pilot at symbol 16, written into PILOT_CFG during runs, which must not take it
   localparam logic [31:0] LATE_PILOT = 32'h0004_0210;
 
+  // A blank burst decides every sample at 64 with an error of 64, so each full block sums 64 x 128, the largest
+  // figure, in both fields
+  localparam logic [31:0] BLANK_LOCK_ERROR = {16'(LOCK_LARGEST), 16'(LOCK_LARGEST)};
+
   // Record the clk cycle of done_irq, so the register port stays free for checks while a timed run goes on.
   bit done_armed = 1'b0;
   longint done_cycle = 0;
@@ -1270,8 +1297,8 @@ module anadyr_eq_tb;
     check_abort_pass(channel, pass, request_cycle);
   endtask
 
-  // A run that ABORT ends keeps STATUS, REF_RESULT and REF_MATCH as its completed passes left them. The case gives
-  // these for the completed passes alone, and no field of the aborted pass's slot may change.
+  // A run that ABORT ends keeps STATUS, REF_RESULT, REF_MATCH and LOCK_ERROR as its completed passes left them. The
+  // case gives these for the completed passes alone, and no field of the aborted pass's slot may change.
   task automatic compare_aborted_run(input int channel, input int passes);
     logic [31:0] written;
 
@@ -1284,8 +1311,10 @@ module anadyr_eq_tb;
                 $sformatf("channel %0d REF_RESULT after ABORT in pass %0d (%s)", channel, passes, case_name[channel]));
     expect_read(partition_address(channel, P_REF_MATCH), 32'hFFFF_FFFF, expect_match[channel],
                 $sformatf("channel %0d REF_MATCH after ABORT in pass %0d (%s)", channel, passes, case_name[channel]));
-    settle($sformatf("channel %0d status and reference kept through ABORT in pass %0d (%s)", channel, passes,
-                     case_name[channel]));
+    expect_read(partition_address(channel, P_LOCK_ERROR), 32'hFFFF_FFFF, expect_lock[channel],
+                $sformatf("channel %0d LOCK_ERROR after ABORT in pass %0d (%s)", channel, passes, case_name[channel]));
+    settle($sformatf("channel %0d status, reference and lock measure kept through ABORT in pass %0d (%s)", channel,
+                     passes, case_name[channel]));
   endtask
 
   // Results, response and history of such a case, once its run is over, through ENGINE_CMD and SNAP_ADDR
@@ -1475,6 +1504,8 @@ module anadyr_eq_tb;
                 "channel 0 REF_RESULT after the timed runs without pilots");
     expect_read(partition_address(0, P_REF_MATCH), 32'hFFFF_FFFF, 32'h0,
                 "channel 0 REF_MATCH after the timed runs, with PILOT_CFG written during the first pass");
+    expect_read(partition_address(0, P_LOCK_ERROR), 32'hFFFF_FFFF, BLANK_LOCK_ERROR,
+                "channel 0 LOCK_ERROR after the timed runs on blank bursts");
     settle("results of the timed runs");
     per_symbol = real'(two_passes - one_pass) / real'(SYMBOLS);
     progress($sformatf("START to done_irq: %0d cycles for one pass, %0d for two", one_pass, two_passes));
@@ -1583,6 +1614,7 @@ module anadyr_eq_tb;
     start_sequence(8'hFF);
     watch_levels(8'hFF, 0, "replay");
     check_runs_arrived(8'hFF, 0, 32'h0000_000F, {30'b0, RUNNING}, "replay");
+    check_lock_cleared(8'hFF, "in the first pass of the replay");
     for (int k = 0; k < CHANNELS; k++) begin
       wait_channel_done(k);
       if (k % 2 == 1)
@@ -1613,6 +1645,23 @@ module anadyr_eq_tb;
     sequence_open = 1'b0;
     settle("global ABORT keeps DONE, STATUS and IRQ_STATUS.DONE");
 
+    // Run channel 3 again from its waiting burst and abort the run in its first pass, which stores nothing. The
+    // reference registers keep the replay's values, and LOCK_ERROR stays as the run start left it.
+    captured[3] = 0;
+    capture_open[3] = 1'b1;
+    part_write(3, P_CONTROL, ARM | RUN);
+    run_cycle[3] = clk_cycles;
+    abort_in_pass(3, 0);
+    expect_read(partition_address(3, P_STATUS), 32'h0000_000F, 32'h0, "channel 3 STATUS after ABORT in its first pass");
+    expect_read(partition_address(3, P_REF_RESULT), 32'hFFFF_FFFF, reference_model[3],
+                "channel 3 REF_RESULT after ABORT in its first pass");
+    expect_read(partition_address(3, P_REF_MATCH), 32'hFFFF_FFFF, expect_match[3],
+                "channel 3 REF_MATCH after ABORT in its first pass");
+    expect_read(partition_address(3, P_LOCK_ERROR), 32'hFFFF_FFFF, LOCK_CLEAR,
+                "channel 3 LOCK_ERROR after ABORT in its first pass");
+    settle("ABORT in the first pass of a run leaves LOCK_ERROR clear");
+    start_burst(3, 0);
+
     // Abort a capture in progress
     gap_percent[3] = 50;
     arm(3);
@@ -1785,6 +1834,31 @@ module anadyr_eq_tb;
     settle("ignored START left no sequence behind");
   endtask
 
+  // Wait until the masked channels run their second pass, and check that each holds a stored figure. The taps
+  // were not loaded, so the figure is known only to be one that a pass can store.
+  task automatic wait_second_pass(input logic [7:0] mask);
+    logic [31:0] value;
+
+    for (int k = 0; k < CHANNELS; k++) begin
+      if (!mask[k])
+        continue;
+      for (int i = 0; ; i++) begin
+        part_read(k, P_STATUS, value);
+        if (value[1:0] == RUNNING && value[7:4] == 4'd1)
+          break;
+        if (i == 100)
+          fail($sformatf("channel %0d does not reach its second pass (STATUS 0x%08h)", k, value));
+        clk_wait(1000);
+      end
+      part_read(k, P_LOCK_ERROR, value);
+      progress($sformatf("channel %0d LOCK_ERROR 0x%08h in its second pass", k, value));
+      if (value === LOCK_CLEAR || (!$isunknown(value) && (value[15:0] > LOCK_LARGEST || value[31:16] > LOCK_LARGEST)))
+        mismatch($sformatf("channel %0d LOCK_ERROR reads 0x%08h in its second pass, expected a stored figure", k,
+                           value));
+    end
+    settle("first passes stored their figures");
+  endtask
+
   task automatic test_core_reset();
     logic [31:0] value;
     logic [255:0] data;
@@ -1803,10 +1877,10 @@ module anadyr_eq_tb;
       read_across_core_reset(7, delay, 32'h0001_0005 | (32'(delay % 16) << 6));
     settle("reads across rst_n");
 
-    // Run channels 1 to 3, capture on the rest
+    // Run channels 1 to 3 for two passes, and capture on the rest once the first passes have stored their figures
     enable_irq(1'b1);
     for (int k = 1; k <= 3; k++) begin
-      part_write(k, P_CONFIG, case_config[k][0]);
+      part_write(k, P_CONFIG, with_passes(case_config[k][0], 2));
       arm(k);
       start_burst(k, 0);
     end
@@ -1818,6 +1892,7 @@ module anadyr_eq_tb;
     if (data !== '0)
       mismatch("a history fetch from a running channel is not zero");
     part_write(5, P_STEP, 32'h0000_4321);
+    wait_second_pass(8'h0E);
     for (int i = 0; i < 5; i++) begin
       start_burst(SLOW_CHANNELS[i], 90);
       arm(SLOW_CHANNELS[i]);
diff --git a/tb/anadyr_eq_tb_pkg.sv b/tb/anadyr_eq_tb_pkg.sv
index 5ed7fa3..d2970e8 100644
--- a/tb/anadyr_eq_tb_pkg.sv
+++ b/tb/anadyr_eq_tb_pkg.sv
@@ -55,7 +55,8 @@ package anadyr_eq_tb_pkg;
   localparam logic [7:0] P_RX_TAP = 8'h10;
   localparam logic [7:0] P_REF_RESULT = 8'h38;
   localparam logic [7:0] P_REF_MATCH = 8'h39;
-  localparam logic [7:0] P_UNUSED = 8'h3A;
+  localparam logic [7:0] P_LOCK_ERROR = 8'h3A;
+  localparam logic [7:0] P_UNUSED = 8'h3B;
 
   localparam logic [31:0] ARM = 32'h1;
   localparam logic [31:0] RUN = 32'h2;
@@ -64,6 +65,10 @@ package anadyr_eq_tb_pkg;
   localparam logic [31:0] CONFIG_RESET = 32'h0002_0812;
   localparam logic [31:0] STEP_RESET = 32'h0000_0020;
 
+  // LOCK_ERROR before any pass of the run has stored, and the largest figure a pass can store
+  localparam logic [31:0] LOCK_CLEAR = 32'hFFFF_FFFF;
+  localparam int LOCK_LARGEST = 8192;
+
   // Partition states
   localparam logic [1:0] IDLE = 2'd0;
   localparam logic [1:0] ARMED = 2'd1;
diff --git a/tb/xreset/anadyr_chan_xreset_tb.sv b/tb/xreset/anadyr_chan_xreset_tb.sv
index 1c7c2bf..aad0afe 100644
--- a/tb/xreset/anadyr_chan_xreset_tb.sv
+++ b/tb/xreset/anadyr_chan_xreset_tb.sv
@@ -157,7 +157,7 @@ module anadyr_chan_xreset_tb;
       read_register(P_PILOT + 8'(w), $sformatf("PILOT_%0d", w));
     read_register(P_REF_RESULT, "REF_RESULT");
     read_register(P_REF_MATCH, "REF_MATCH");
-    read_register(P_UNUSED, "unused address 0x3A");
+    read_register(P_UNUSED, $sformatf("unused address 0x%02h", P_UNUSED));
     for (int n = 0; n < 40; n++)
       read_register(P_RX_TAP + 8'(n), $sformatf("RX_TAP %0d", n));
     write_register(P_CONFIG, 32'h0000_4815, "CONFIG");
