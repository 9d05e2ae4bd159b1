diff --git a/tb/README.rst b/tb/README.rst
index 3f9c86a..5e48f6a 100644
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -142,8 +142,9 @@ test                what it checks
                     reference registers must keep what its second pass left, and
                     ``IRQ_STATUS.DONE`` must stay clear. ``ENGINE_CMD`` and
                     ``SNAP_ADDR`` must then leave it clear too. The dropped
-                    channels of release 1.1 are tested last (see Dropped
-                    channels).
+                    channels of release 1.1 follow (see Dropped channels),
+                    and last the results of release 1.1 sequences (see
+                    Sequence results).
 ==================  ============================================================
 
 The tests ``stream``, ``core_reset`` and ``register_reset`` run the one-pass
@@ -605,6 +606,119 @@ average of about 1, the five runs took 18.2 s (``workload`` 8.3 s,
 ``sequence`` 2.7 s), and ``sequence`` passed at ``+period_ns=0.9`` and
 ``+period_ns=1.25`` too.
 
+Sequence results
+----------------
+
+Release 1.1 writes the four results of a channel and sets its bit of
+``STATUS[15:8]`` together, and answers an ARM or RUN written to a channel
+after its check read with a new check read (interface description,
+"Partition commands during a sequence" and "Global ABORT"; design review,
+rows R24 and R25). The end of ``sequence`` tests both in two steps, after
+``clk`` has returned from 0.9 ns to the period of the run. Every channel in
+these steps runs one pass.
+
+1. A global ABORT in the last cycles of processing. Channel 3 runs its own
+   burst with ``MU_STEP`` and ``RX_STEP`` 0 and ``PILOT_CFG`` 0, so every
+   run writes the same snapshot and the engine spends the same cycles on
+   it. The channel is armed with all beats but the last and given START
+   with the mask 0x08. The ABORT is requested at edge 26,600 of the START,
+   and the last beat is offered so that the request follows the beat by a
+   chosen number of edges (the offset).
+2. One START with the mask 0xCF, in which each channel takes one command
+   after its check read (table below). The sequence must end with
+   ``done_irq`` within two pass lengths of the last command, ``STATUS``
+   must read 0x0000_C5C5 and ``IRQ_STATUS.DONE`` must be set.
+
+In step 1 the results of channel 3 hold those of slot 1 before each START,
+which ``ENGINE_CMD`` computes from the second pass of ``quarter`` and which
+are compared with the case. ``ENGINE_CMD`` on slot 0 after the first START
+gives the new results, which must differ from the earlier ones in all four
+registers. Once ``STATUS`` reads bit 17 clear after the ABORT, bit 11 must
+be set exactly when the four registers hold the new results, and
+``IRQ_STATUS.DONE`` may be set only with it. Results of neither kind fail
+the test. The search starts at an offset of 26,448, doubles its step until
+both outcomes have been seen, then halves it until the two offsets are
+adjacent, and then runs the two offsets after the first late one. While a
+channel with RUN pending awaits its last beat, its ready falls every other
+cycle, so the beat moves only on edges of one parity. An offset of the other
+parity gets one ``clk`` cycle of two periods after the capture, which moves
+the later ``clk`` edges one period against ``reg_clk``. A run whose offset
+misses its aim fails. At the nominal periods the search needs four STARTs:
+
+======  =====================  =========================
+offset  ``STATUS``             results
+======  =====================  =========================
+26,447  0x0000_0008            earlier, DONE clear
+26,448  0x0000_0808            new, DONE clear
+26,449  0x0000_0808            new, DONE clear
+26,450  0x0000_0808            new, DONE clear
+======  =====================  =========================
+
+At other periods the phase of ``reg_clk`` drifts from one START to the
+next, so the outcome follows the offset only roughly, and the rule is
+checked at offsets 26,447 to 26,450 without a search. ``sequence`` passed
+at ``+period_ns=0.9`` and ``+period_ns=1.25``, in Verilator and in the
+four-state simulator.
+
+=======  =====================  ==============================  ============
+channel  state at START         command after the check read    outcome
+=======  =====================  ==============================  ============
+0        captured               RUN, while the engine           processed
+                                processes it                    from its new
+                                                                run
+1        captured               ARM, as soon as ``STATUS[1]``   dropped
+                                reads 1, while the engine
+                                processes channel 0
+2        captured               RUN, while it waits             processed
+                                                                from its new
+                                                                run
+3        captured               ARM, while the engine           dropped
+                                processes it
+6        armed, burst at edge   ARM with RUN and its burst,     processed
+         6,000                  while the engine processes it   from its new
+                                                                run
+7        armed, burst at edge   RUN, while the engine           processed
+         10,000                 processes it                    from its new
+                                                                run
+=======  =====================  ==============================  ============
+
+Channels 0 to 3 finish within a few cycles of each other, channel 1 about
+9 cycles after channel 0. The test reads ``STATUS`` before each command to
+see the engine busy with the channel's done level set, and after it to see
+the channel's bit of ``STATUS[15:8]`` still clear, and it fails if the
+engine has already written the results. The bursts of channels 6 and 7
+come late enough that each finishes alone, even for an engine that
+finishes channels 0 to 3 in turn. Once the sequence has ended, channels
+0, 2, 6 and 7 must be captured with DONE, one pass and slot 0, and
+channels 1 and 3 armed with DONE clear. Channels 1 and 3 must keep their
+earlier results (``tx_static``, and ``quarter`` from slot 1). Each of
+channels 0, 2, 6 and 7 must hold the results that ``ENGINE_CMD`` then
+computes from the slot that its ``STATUS`` shows, which must not all be 0.
+A sequence that does not end is ended by a global ABORT, and the results
+are compared all the same.
+
+Channels 6 and 7 are loaded with ``rx_static`` and ``tx_phase`` for step
+2, because ``hold`` leaves every result 0. Their loading is done during
+the first two runs of step 1, and must end at least 2,000 cycles before
+the run does, so that no partition access meets the slot read or the
+engine.
+
+On the RTL of the first four ECO patches, without the present sequencer,
+step 1 fails at offsets 26,447 to 26,449, where channel 3 holds its new
+results while ``STATUS`` reads 0x0000_0008. Run without step 1, step 2
+fails in four places. The sequence waits for channel 1 and no
+``done_irq`` comes (``STATUS`` 0x0002_C5C5). Channels 0 and 7 hold 0 in
+every result, and channel 6 holds 0, 0x8000, 0 and 0, where
+``ENGINE_CMD`` gives the results of their new runs. Channels 2 and 3 give
+the outcomes of the table there too.
+
+These steps add 203.5 us to ``sequence``, which runs 332.2 us, because
+each START of step 1 needs a run of its own and step 2 needs two runs in
+turn. Built by hand on the release 1.1 RTL with ``OPT_FAST=-O1`` and run
+alone at a load average of about 3, ``sequence`` took 16.3 s and 17.6 s,
+where it took 6.1 s and 7.6 s without them. Built with the optimization
+that Verilator chooses by default, it took 33.6 s, against 14.2 s.
+
 Throughput
 ----------
 
@@ -889,9 +1003,13 @@ The following is not checked by this testbench:
   second time, which no test sets up. The order of the two events is free.
 * After a global ABORT that stops the engine, ``RESP_X`` and ``RESP_Y`` are
   compared only where ``RESP_CHAN`` names another channel, because the
-  bins that the engine reached are not specified. An ABORT in the last
-  cycles of a sequence, which may leave ``IRQ_STATUS.DONE`` clear with
-  ``STATUS[15:8]`` equal to the mask, is not run.
+  bins that the engine reached are not specified. The ABORT in the last
+  cycles of processing is swept in single cycles for a sequence of one
+  channel, and at the nominal clock periods alone. Its outcome at the
+  other periods is checked at four offsets, without a search.
+* Commands after a check read are run once each, in one sequence. An ARM
+  or RUN that reaches a channel after the engine has written its results,
+  and ARM with RUN to a channel that waits, are not run.
 * A check read is tested only from its bound. A channel that is armed
   between its RUN and its check read, and is kept, is not run, because the
   interface gives no earliest time for the check read. The ABORT ahead of a
diff --git a/tb/anadyr_eq_tb.sv b/tb/anadyr_eq_tb.sv
index a5d96c4..256536b 100644
--- a/tb/anadyr_eq_tb.sv
+++ b/tb/anadyr_eq_tb.sv
@@ -2263,7 +2263,456 @@ module anadyr_eq_tb;
     end
   endtask
 
+  // Release 1.1: results of a sequence against partition commands after the check reads and a late global ABORT
+
+  // SKEW_X, GAIN_X, SKEW_Y and GAIN_Y of a channel as four 16-bit fields, SKEW_X lowest
+  task automatic read_result_fields(input int channel, output logic [63:0] fields);
+    logic [31:0] value;
+
+    for (int i = 0; i < 4; i++) begin
+      csr_read(SKEW_X + 16'(4 * channel + i), value);
+      fields[16 * i +: 16] = value[15:0];
+    end
+  endtask
+
+  function automatic string fields_text(input logic [63:0] fields);
+    return $sformatf("%04h %04h %04h %04h", fields[15:0], fields[31:16], fields[47:32], fields[63:48]);
+  endfunction
+
+  function automatic logic [63:0] case_result_fields(input int channel);
+    return {expect_results[channel][3][15:0], expect_results[channel][2][15:0], expect_results[channel][1][15:0],
+            expect_results[channel][0][15:0]};
+  endfunction
+
+  // Process a history slot through ENGINE_CMD and return the results that it writes
+  task automatic engine_slot_fields(input int channel, input int slot, output logic [63:0] fields);
+    csr_write(ENGINE_CMD, engine_command(channel, slot));
+    wait_engine_idle();
+    read_result_fields(channel, fields);
+  endtask
+
+  // A processed channel must hold the results of its last run, which ENGINE_CMD computes again from the slot that
+  // its STATUS shows
+  task automatic check_processed_results(input int channel, input string what);
+    logic [31:0] value;
+    logic [63:0] written;
+    logic [63:0] again;
+
+    read_result_fields(channel, written);
+    part_read(channel, P_STATUS, value);
+    engine_slot_fields(channel, int'(value[9:8]), again);
+    if (again == 64'h0)
+      fail($sformatf("%s: ENGINE_CMD on slot %0d of channel %0d gives 0 in every result, which tells nothing", what,
+                     value[9:8], channel));
+    if (written !== again)
+      mismatch($sformatf("%s: channel %0d holds results %s, ENGINE_CMD on its slot %0d gives %s", what, channel,
+                         fields_text(written), value[9:8], fields_text(again)));
+  endtask
+
+  task automatic check_kept_results(input int channel, input logic [63:0] earlier, input string what);
+    logic [63:0] fields;
+
+    read_result_fields(channel, fields);
+    if (fields !== earlier)
+      mismatch($sformatf("%s: channel %0d holds results %s, expected its earlier %s", what, channel,
+                         fields_text(fields), fields_text(earlier)));
+  endtask
+
+  // Poll STATUS until every bit of the mask reads 1
+  task automatic wait_status_set(input logic [31:0] mask, input longint limit, input string what,
+                                 output logic [31:0] value);
+    longint start;
+
+    start = clk_cycles;
+    forever begin
+      csr_read(STATUS, value);
+      if ((value & mask) == mask)
+        return;
+      if (clk_cycles - start > limit)
+        fail($sformatf("%s: STATUS reads 0x%08h after %0d cycles, waiting for 0x%08h", what, value, limit, mask));
+      #(100.0 * clk_period_ns);
+    end
+  endtask
+
+  // Wait for done_irq, and report instead of failing when it does not come
+  task automatic wait_done_level(input longint limit, output bit seen);
+    fork
+      wait (done_irq === 1'b1);
+      #(real'(limit) * clk_period_ns);
+    join_any
+    disable fork;
+    clk_wait(1);
+    seen = (done_irq === 1'b1);
+  endtask
+
+  // Offer beats 0 to count - 1 of a case's burst to a channel
+  task automatic offer_beats(input int channel, input int source, input int count);
+    clk_wait(1);
+    for (int i = 0; i < BURST_BEATS; i++)
+      burst[channel][i] = case_beats[source][i];
+    gap_percent[channel] = 0;
+    burst_length[channel] = count;
+    restart[channel] = 1'b1;
+  endtask
+
+  // Global ABORT in the last cycles of processing. Channel 3 runs its burst with MU_STEP and RX_STEP 0 and without
+  // pilots, so every run writes the same snapshot, the engine spends the same cycles on it, and its results differ
+  // from those of slot 1, which keeps the second pass of quarter turned by its reference result. The ABORT is
+  // requested at a fixed edge after START, and the edge of the last beat sets how far the ABORT follows it.
+  localparam int SWEEP_CHANNEL = 3;
+  localparam int SWEEP_ABORT_EDGE = 26_600;
+  localparam int SWEEP_FIRST_OFFSET = 26_448;
+  localparam int SWEEP_PROBES = 10;
+  localparam int SETUP_MARGIN = 2_000;
+
+  logic [63:0] sweep_earlier;
+  logic [63:0] sweep_new;
+  bit sweep_new_known = 1'b0;
+  bit sweep_holds_new = 1'b0;
+
+  // Edge of the ABORT request after START, and parity of the edges at which the last beat can move, from the first run
+  int sweep_request_edge = -1;
+  int sweep_beat_parity = 0;
+
+  // Channels to set up for the next test while a run of the sweep goes on
+  int setup_queue [$];
+
+  // Make one clk cycle two periods long, which moves every later clk edge one period against reg_clk
+  task automatic stretch_clock();
+    real period;
+
+    period = clk_period_ns;
+    @(posedge clk);
+    #(period * 0.25);
+    clk_period_ns = 3.0 * period;
+    @(negedge clk);
+    #(period * 0.25);
+    clk_period_ns = period;
+    clk_wait(1);
+  endtask
+
+  task automatic abort_probe(input int target, output bit late, output int offset);
+    logic [31:0] value;
+    logic [31:0] irq;
+    logic [63:0] fields;
+    longint beat_edge;
+    longint abort_request;
+    longint length;
+    int channel;
+    bit stretch;
+    bit processed;
+    bit is_new;
+    bit is_earlier;
+    string what;
+    string kind;
+    string note;
+
+    // Put the earlier results back
+    if (sweep_holds_new) begin
+      engine_slot_fields(SWEEP_CHANNEL, 1, fields);
+      if (fields !== sweep_earlier)
+        mismatch($sformatf("ENGINE_CMD on slot 1 of channel %0d gives %s, before %s", SWEEP_CHANNEL,
+                           fields_text(fields), fields_text(sweep_earlier)));
+      sweep_holds_new = 1'b0;
+    end
+
+    // While RUN is pending, the last beat moves only on edges of one parity after START. An offset of the other
+    // parity takes a stretched clk cycle after the capture, which brings the ABORT request one edge nearer. The first
+    // run takes the request as 5 edges after SWEEP_ABORT_EDGE and measures it.
+    stretch = 1'b0;
+    beat_edge = SWEEP_ABORT_EDGE + 5 - target;
+    if (sweep_request_edge >= 0 && nominal_clocks()) begin
+      beat_edge = sweep_request_edge - target;
+      if (beat_edge % 2 != sweep_beat_parity) begin
+        stretch = 1'b1;
+        beat_edge--;
+      end
+    end
+
+    if (beat_edge < RUN_EDGE[SWEEP_CHANNEL] + 30)
+      fail($sformatf("an offset of %0d edges would need the last beat before the RUN of START", target));
+
+    // Capture all beats but the last, START, then offer the last beat
+    arm(SWEEP_CHANNEL);
+    offer_beats(SWEEP_CHANNEL, SWEEP_CHANNEL, BURST_BEATS - 1);
+    for (int i = 0; captured[SWEEP_CHANNEL] < BURST_BEATS - 1; i++) begin
+      if (i == 1000)
+        fail($sformatf("channel %0d takes %0d beats, expected %0d", SWEEP_CHANNEL, captured[SWEEP_CHANNEL],
+                       BURST_BEATS - 1));
+      @(posedge clk);
+    end
+    start_sequence(8'h1 << SWEEP_CHANNEL);
+
+    // Release the last beat, which moves 3 edges later
+    wait_for_edge(beat_edge - 3);
+    burst_length[SWEEP_CHANNEL] = BURST_BEATS;
+    while (captured[SWEEP_CHANNEL] < BURST_BEATS)
+      @(posedge clk);
+    clk_wait(1);
+    if (stretch)
+      stretch_clock();
+
+    // Set up a channel for the next test, and finish well before the slot read and the engine
+    if (setup_queue.size() != 0) begin
+      channel = setup_queue.pop_front();
+      setup_channel(channel);
+      pass_length(length);
+      if (clk_cycles - capture_cycle[SWEEP_CHANNEL] > length - SETUP_MARGIN)
+        fail($sformatf("the set-up of channel %0d ended %0d edges after the capture, too close to the end of the run",
+                       channel, clk_cycles - capture_cycle[SWEEP_CHANNEL]));
+      progress($sformatf("channel %0d loaded with %s during the run", channel, case_name[channel]));
+    end
+
+    wait_for_edge(SWEEP_ABORT_EDGE);
+    abort_begin();
+    abort_request = request_cycle;
+    offset = int'(abort_request - capture_cycle[SWEEP_CHANNEL]);
+    if (sweep_request_edge < 0) begin
+      sweep_request_edge = int'(abort_request - start_ack_cycle);
+      sweep_beat_parity = int'(capture_cycle[SWEEP_CHANNEL] - start_ack_cycle) % 2;
+    end else if (offset != target && nominal_clocks()) begin
+      fail($sformatf("the ABORT was requested %0d edges after the last beat, aimed at %0d", offset, target));
+    end
+    what = $sformatf("ABORT %0d edges after the last beat", offset);
+    abort_finish(what);
+    csr_read(STATUS, value);
+    read_result_fields(SWEEP_CHANNEL, fields);
+    reg_wait(4);
+    csr_read(IRQ_STATUS, irq);
+
+    // The new results come from the slot that every run writes
+    if (!sweep_new_known) begin
+      engine_slot_fields(SWEEP_CHANNEL, 0, sweep_new);
+      sweep_new_known = 1'b1;
+      for (int i = 0; i < 4; i++)
+        if (sweep_new[16 * i +: 16] == sweep_earlier[16 * i +: 16])
+          fail($sformatf("the new results %s and the earlier %s of channel %0d agree in field %0d",
+                         fields_text(sweep_new), fields_text(sweep_earlier), SWEEP_CHANNEL, i));
+      progress($sformatf("channel %0d: earlier results %s, new results %s", SWEEP_CHANNEL,
+                         fields_text(sweep_earlier), fields_text(sweep_new)));
+      sweep_holds_new = 1'b1;
+    end else begin
+      sweep_holds_new = (fields !== sweep_earlier);
+    end
+
+    // STATUS[15:8] and the results must agree, and DONE needs the channel processed
+    processed = value[8 + SWEEP_CHANNEL];
+    is_new = (fields === sweep_new);
+    is_earlier = (fields === sweep_earlier);
+    if ((value[15:8] & ~(8'h1 << SWEEP_CHANNEL)) != 8'h0)
+      mismatch($sformatf("%s: STATUS reads 0x%08h, with channels outside the mask processed", what, value));
+    kind = "earlier";
+    if (is_new)
+      kind = "new";
+    note = "";
+    if (stretch)
+      note = " (clk stretched)";
+    if (!is_new && !is_earlier)
+      mismatch($sformatf("%s: channel %0d holds results %s, neither the earlier %s nor the new %s", what,
+                         SWEEP_CHANNEL, fields_text(fields), fields_text(sweep_earlier), fields_text(sweep_new)));
+    else if (processed != is_new)
+      mismatch($sformatf("%s: STATUS reads 0x%08h while channel %0d holds its %s results", what, value, SWEEP_CHANNEL,
+                         kind));
+    if (irq[0] && !processed)
+      mismatch($sformatf("%s: IRQ_STATUS.DONE is set while STATUS reads 0x%08h", what, value));
+    late = processed || is_new;
+    progress($sformatf("%s%s: STATUS 0x%08h, %s results, DONE %0d", what, note, value, kind, irq[0]));
+    if (irq[0])
+      clear_done();
+    else
+      sequence_open = 1'b0;
+  endtask
+
+  // Search for the offset at which the ABORT first finds the results written, from SWEEP_FIRST_OFFSET with steps that
+  // double until both outcomes are seen and then halve. Two more offsets follow the first late one, because a bit
+  // that is set some cycles after its results shows there.
+  task automatic sweep_abort_end();
+    int target;
+    int offset;
+    int early_offset;
+    int late_offset;
+    bit have_early;
+    bit have_late;
+    int step;
+    int probes;
+    bit late;
+    int probed [$];
+
+    part_write(SWEEP_CHANNEL, P_CONFIG, with_passes(case_config[SWEEP_CHANNEL][0], 1));
+    part_write(SWEEP_CHANNEL, P_STEP, 32'h0);
+    part_write(SWEEP_CHANNEL, P_PILOT_CFG, 32'h0);
+    pilot_shadow[SWEEP_CHANNEL][0] = 32'h0;
+    engine_slot_fields(SWEEP_CHANNEL, 1, sweep_earlier);
+    if (sweep_earlier !== case_result_fields(SWEEP_CHANNEL))
+      mismatch($sformatf("ENGINE_CMD on slot 1 of channel %0d gives %s, expected %s (%s)", SWEEP_CHANNEL,
+                         fields_text(sweep_earlier), fields_text(case_result_fields(SWEEP_CHANNEL)),
+                         case_name[SWEEP_CHANNEL]));
+    settle($sformatf("earlier results of channel %0d from slot 1", SWEEP_CHANNEL));
+
+    // Away from the nominal clocks the phase of reg_clk drifts from one run to the next, so the outcome follows the
+    // offset only roughly. Rule 1 is checked at four offsets there, without a search.
+    if (!nominal_clocks()) begin
+      for (int n = -1; n <= 2; n++)
+        abort_probe(SWEEP_FIRST_OFFSET + n, late, offset);
+      settle("ABORT at four offsets near the end of processing, with results and STATUS[15:8] in agreement");
+      return;
+    end
+
+    target = SWEEP_FIRST_OFFSET;
+    step = 1;
+    probes = 0;
+    have_early = 1'b0;
+    have_late = 1'b0;
+    forever begin
+      abort_probe(target, late, offset);
+      probed.push_back(offset);
+      probes++;
+      if (late && (!have_late || offset < late_offset))
+        late_offset = offset;
+      if (!late && (!have_early || offset > early_offset))
+        early_offset = offset;
+      have_late |= late;
+      have_early |= !late;
+      if (have_early && have_late && late_offset <= early_offset)
+        fail($sformatf("the ABORT found the results written %0d edges after the last beat but not %0d edges after it",
+                       late_offset, early_offset));
+      if (have_early && have_late && late_offset - early_offset == 1)
+        break;
+      if (probes == SWEEP_PROBES)
+        fail($sformatf("no end of processing found in %0d runs", probes));
+      if (!have_early)
+        target = late_offset - step;
+      else if (!have_late)
+        target = early_offset + step;
+      else
+        target = (early_offset + late_offset) / 2;
+      if (!(have_early && have_late))
+        step *= 2;
+    end
+    for (int extra = 1; extra <= 2; extra++)
+      if (!(late_offset + extra inside {probed}))
+        abort_probe(late_offset + extra, late, offset);
+    settle($sformatf("ABORT swept over the end of processing, %0d to %0d edges after the last beat", early_offset,
+                     late_offset + 2));
+  endtask
+
+  // One START with channels 0 to 3, 6 and 7, each commanded after its check read. Channels 0 to 3 start captured and
+  // finish within a few cycles of each other. Channels 6 and 7 start armed and take their bursts later, each more than
+  // the time that the engine spends on a channel after the one before, so each finishes alone and the engine takes
+  // it at once, even in a release whose engine finishes every channel that it has begun.
+  localparam int BURST_EDGES [2] = '{6_000, 10_000};
+  localparam int COUNTED_CHANNELS [4] = '{0, 2, 6, 7};
+
+  task automatic test_commands_after_check();
+    logic [31:0] value;
+    logic [63:0] earlier [CHANNELS];
+    longint limit;
+    longint length;
+    bit seen;
+
+    pass_length(length);
+    limit = length + length / 4;
+
+    // Channels 1 and 3 will be dropped, so their earlier results must not be 0
+    read_result_fields(1, earlier[1]);
+    if (earlier[1] == 64'h0)
+      fail("channel 1 holds no earlier results");
+    engine_slot_fields(3, 1, earlier[3]);
+    part_write(1, P_CONFIG, with_passes(case_config[1][0], 1));
+    part_write(3, P_CONFIG, with_passes(case_config[3][0], 1));
+
+    for (int k = 0; k < 4; k++) begin
+      arm(k);
+      start_burst(k, 0);
+    end
+    wait_captured(8'h0F, 20_000);
+    arm(6);
+    arm(7);
+    start_sequence(8'hCF);
+    wait_for_edge(BURST_EDGES[0]);
+    start_burst(6, 0);
+    wait_for_edge(BURST_EDGES[1]);
+    start_burst(7, 0);
+
+    // Channel 1 finishes about 9 cycles after channel 0, while the engine processes channel 0
+    wait_status_set(32'h0000_0002, limit, "channel 1 finishing", value);
+    if (value[16] !== 1'b1 || value[15:8] !== 8'h00 || value[0] !== 1'b1)
+      fail($sformatf("STATUS reads 0x%08h once channel 1 has finished, expected the engine on channel 0", value));
+    arm(1);
+    part_write(2, P_CONTROL, RUN);
+    part_write(0, P_CONTROL, RUN);
+    csr_read(STATUS, value);
+    if (value[8] !== 1'b0)
+      fail($sformatf("STATUS reads 0x%08h after RUN to channel 0, whose results were written before it", value));
+    progress("ARM to channel 1 and RUN to channel 2 while they wait, RUN to channel 0 while the engine processes it");
+
+    // The engine goes on to channel 3
+    wait_status_set(32'h0001_0008, limit, "engine on channel 3", value);
+    arm(3);
+    expect_read(STATUS, 32'h0000_0800, 32'h0, "STATUS after ARM to channel 3 while the engine processes it");
+
+    wait_status_set(32'h0001_0040, limit, "engine on channel 6", value);
+    rearm(6);
+    expect_read(STATUS, 32'h0000_4000, 32'h0, "STATUS after ARM with RUN to channel 6 while the engine processes it");
+
+    wait_status_set(32'h0001_0080, limit, "engine on channel 7", value);
+    part_write(7, P_CONTROL, RUN);
+    expect_read(STATUS, 32'h0000_8000, 32'h0, "STATUS after RUN to channel 7 while the engine processes it");
+    progress("ARM to channel 3, ARM with RUN to channel 6 and RUN to channel 7 while the engine processes each");
+
+    // The sequence waits for the new runs of channels 0, 2, 6 and 7 and drops channels 1 and 3. A sequence that does
+    // not end is aborted, so that the results can still be compared.
+    wait_done_level(2 * length, seen);
+    if (seen) begin
+      progress($sformatf("done_irq %0d cycles after START", clk_cycles - start_cycle));
+      expect_read(STATUS, 32'h0003_FFFF, 32'h0000_C5C5, "STATUS after the commands after the check reads");
+      expect_read(IRQ_STATUS, 32'hFFFF_FFFF, 32'h1, "IRQ_STATUS after the commands after the check reads");
+      foreach (COUNTED_CHANNELS[n])
+        expect_read(partition_address(COUNTED_CHANNELS[n], P_STATUS), 32'hFFFF_FFFF, done_status(1, CAPTURED),
+                    $sformatf("channel %0d STATUS after its second run", COUNTED_CHANNELS[n]));
+      expect_read(partition_address(1, P_STATUS), 32'h0000_000F, {30'b0, ARMED}, "channel 1 STATUS after ARM");
+      expect_read(partition_address(3, P_STATUS), 32'h0000_000F, {30'b0, ARMED}, "channel 3 STATUS after ARM");
+    end else begin
+      csr_read(STATUS, value);
+      mismatch($sformatf("no done_irq within %0d cycles of the last command (STATUS 0x%08h)", 2 * length, value));
+      abort_all("ABORT of the sequence that did not end");
+    end
+    check_kept_results(1, earlier[1], "ARM to a waiting channel");
+    check_kept_results(3, earlier[3], "ARM while the engine processes the channel");
+    foreach (COUNTED_CHANNELS[n])
+      check_processed_results(COUNTED_CHANNELS[n], "command after the check read");
+    clear_done();
+    abort_all("ABORT after the commands after the check reads");
+    settle("commands after the check reads: dropped channels keep their results, the others take their new runs");
+  endtask
+
+  // Return clk to the period of the run after the switch in Dropped channels. The period changes between edges, so
+  // the next edge keeps the old half period.
+  task automatic return_clock(input real period);
+    if (clk_period_ns == period)
+      return;
+    @(posedge clk);
+    #(clk_period_ns * 0.25);
+    clk_period_ns = period;
+    clk_wait(1);
+    progress($sformatf("clk period %.1f ns from here", period));
+  endtask
+
+  task automatic test_sequence_results();
+    // Channels 6 and 7 get cases of their own, because hold leaves every result 0. The run of hold moved the
+    // receiver-side taps of channel 7, so they are all written again.
+    load_case(6, "rx_static");
+    load_case(7, "tx_phase");
+    rx_shadow_known[7] = 1'b0;
+    setup_queue = '{7, 6};
+    sweep_abort_end();
+    while (setup_queue.size() != 0)
+      setup_channel(setup_queue.pop_front());
+    test_commands_after_check();
+  endtask
+
   task automatic test_sequence();
+    real period;
     logic [31:0] value;
     logic [31:0] first_results [4];
     longint cycles;
@@ -2274,6 +2723,7 @@ module anadyr_eq_tb;
     longint finished;
     int polls;
 
+    period = clk_period_ns;
     power_up();
     load_cases("saturate_high,tx_static,rx_static,quarter,hold,hold,hold,hold");
     enable_irq(1'b1);
@@ -2486,6 +2936,8 @@ module anadyr_eq_tb;
     settle("ENGINE_CMD and SNAP_ADDR leave IRQ_STATUS.DONE clear");
 
     test_dropped_channels();
+    return_clock(period);
+    test_sequence_results();
   endtask
 
   // Main
