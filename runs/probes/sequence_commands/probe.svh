  // Probe of release 1.1 sequences

  // Channel 0 runs tx_phase and channel 1 rx_static, one pass each. Channel 2 only holds saturate_high, whose beats
  // serve as a second burst.
  localparam int PROBE_SPARE = 2;

  int probe_findings = 0;
  logic [63:0] probe_first;
  logic [63:0] probe_earlier;
  bit probe_earlier_known = 1'b0;

  // Edges of the STATUS reads around the rise of channel 0's bit, from the first polled sequence
  longint probe_clear_edge = -1;
  longint probe_rise_edge = -1;

  task automatic finding(input string text);
    probe_findings++;
    $display("%12.2f ns  FINDING: %s", $realtime, text);
  endtask

  function automatic longint edge_now();
    return clk_cycles - start_ack_cycle;
  endfunction

  function automatic longint request_edge();
    return request_cycle - start_ack_cycle;
  endfunction

  function automatic string command_name(input logic [31:0] command);
    if (command == ARM)
      return "ARM";
    if (command == RUN)
      return "RUN";
    if (command == (ARM | RUN))
      return "ARM with RUN";
    return $sformatf("0x%0h", command);
  endfunction

  function automatic string kind_of(input logic [63:0] fields, input logic [63:0] fresh, input bit fresh_known);
    if (fields === probe_first)
      return "first";
    if (fresh_known && fields === fresh)
      return "new";
    if (probe_earlier_known && fields === probe_earlier)
      return "earlier";
    if (fields === 64'h0)
      return "zeros";
    return "other";
  endfunction

  // Reload channels 0 and 1 with their cases, so every sequence starts from the same taps
  task automatic probe_setup();
    for (int k = 0; k < 2; k++) begin
      rx_shadow_known[k] = 1'b0;
      setup_channel(k);
    end
  endtask

  // Put the results of slot 1 of channel 0 back, so that a channel 0 that is not processed shows them
  task automatic restore_earlier();
    logic [63:0] fields;

    if (!probe_earlier_known)
      return;
    engine_slot_fields(0, 1, fields);
    if (fields !== probe_earlier)
      finding($sformatf("ENGINE_CMD on slot 1 of channel 0 gives %s, before %s", fields_text(fields),
                        fields_text(probe_earlier)));
  endtask

  // Channel 0 is captured at START. Channel 1 is captured too, or armed without its burst when it is to finish late.
  task automatic probe_start(input bit other_late);
    probe_setup();
    restore_earlier();
    arm(0);
    start_burst(0, 0);
    if (!other_late) begin
      arm(1);
      start_burst(1, 0);
    end
    wait_captured(other_late ? 8'h01 : 8'h03, 20_000);
    if (other_late)
      arm(1);
    start_sequence(8'h03);
  endtask

  // Wait for done_irq, and report a sequence that does not end or ends without DONE
  task automatic probe_wait_end(input longint limit, input string what, output bit seen, output longint end_edge,
                                output logic [31:0] status, output logic [31:0] irq);
    wait_done_level(limit, seen);
    end_edge = edge_now();
    csr_read(STATUS, status);
    csr_read(IRQ_STATUS, irq);
    if (!seen)
      finding($sformatf("%s: no done_irq within %0d cycles (STATUS 0x%08h)", what, limit, status));
    else if (status[17:16] != 2'b00 || irq[0] != 1'b1)
      finding($sformatf("%s: done_irq with STATUS 0x%08h and IRQ_STATUS 0x%08h", what, status, irq));
  endtask

  // Return every channel to idle
  task automatic probe_close(input bit seen);
    if (seen)
      clear_done();
    abort_all("ABORT after the probe sequence");
    sequence_open = 1'b0;
  endtask

  // Bring the next register request to the given edge after csr_ack of START. Requests start a quarter reg_clk period
  // after a reg_clk edge, so they fall on every fourth clk edge, and each stretched clk cycle moves them one edge
  // earlier.
  task automatic align_request(input longint target);
    longint now;

    wait_for_edge(target - 60);
    forever begin
      csr.wait_cycles(1);
      now = edge_now();
      if (now == target)
        return;
      if (now > target)
        fail($sformatf("request aimed at edge %0d, already at edge %0d", target, now));
      if ((target - now) % 4 != 0)
        stretch_clock();
    end
  endtask

  // Run channel 0 for two passes on the spare burst, so that its slot 1 gives results of neither probe run
  task automatic prepare_earlier();
    logic [31:0] value;

    rx_shadow_known[0] = 1'b0;
    setup_channel(0);
    part_write(0, P_CONFIG, with_passes(case_config[0][0], 2));
    arm(0);
    offer_beats(0, PROBE_SPARE, BURST_BEATS);
    part_write(0, P_CONTROL, RUN);
    wait_channel_done(0);
    part_read(0, P_STATUS, value);
    engine_slot_fields(0, 1, probe_earlier);
    probe_earlier_known = 1'b1;
    progress($sformatf("channel 0 STATUS 0x%08h after two passes on the spare burst, slot 1 gives %s", value,
                       fields_text(probe_earlier)));
    if (probe_earlier === probe_first)
      finding("the results of slot 1 equal the first-run results of channel 0, so they cannot be told apart");
  endtask

  // Case 1: a command to channel 0 after the engine has written its results
  task automatic probe_after_results(input logic [31:0] command, input bit other_late);
    string what;
    logic [31:0] value;
    logic [31:0] status_before;
    logic [31:0] status_after;
    logic [31:0] status;
    logic [31:0] irq;
    logic [31:0] part0;
    logic [31:0] part1;
    logic [63:0] at_rise;
    logic [63:0] at_end;
    logic [63:0] other;
    logic [63:0] fresh;
    longint length;
    longint clear_edge;
    longint rise_edge;
    longint command_edge;
    longint end_edge;
    bit seen;

    what = $sformatf("%s to channel 0 after its results, channel 1 %s", command_name(command),
                     other_late ? "armed without its burst" : "captured at START");
    progress({"case 1: ", what});
    pass_length(length);
    probe_start(other_late);

    // Poll until channel 0 counts as processed
    clear_edge = -1;
    forever begin
      csr_read(STATUS, value);
      if (value[8] || !value[17])
        break;
      clear_edge = request_edge();
      if (edge_now() > 3 * length)
        fail($sformatf("%s: channel 0 not processed after %0d edges (STATUS 0x%08h)", what, edge_now(), value));
    end
    rise_edge = request_edge();
    if (!other_late && probe_rise_edge < 0) begin
      probe_clear_edge = clear_edge;
      probe_rise_edge = rise_edge;
    end
    read_result_fields(0, at_rise);
    csr_read(STATUS, status_before);
    if (value[17] != 1'b1 || value[8] != 1'b1)
      finding($sformatf("%s: STATUS reads 0x%08h, not busy with channel 0 processed", what, value));

    // Command channel 0, with a new burst after ARM with RUN
    if (command[0]) begin
      captured[0] = 0;
      capture_open[0] = 1'b1;
    end
    part_write(0, P_CONTROL, command);
    command_edge = request_edge();
    if (command == (ARM | RUN))
      offer_beats(0, PROBE_SPARE, BURST_BEATS);
    csr_read(STATUS, status_after);
    progress($sformatf("%s: bit 8 read clear at edge %0d and set at edge %0d (STATUS 0x%08h), results %s, STATUS 0x%08h before and 0x%08h after the command at edge %0d",
                       what, clear_edge, rise_edge, value, fields_text(at_rise), status_before, status_after, command_edge));
    if (at_rise !== probe_first)
      finding($sformatf("%s: channel 0 holds %s when its bit rises, the model gives %s", what, fields_text(at_rise),
                        fields_text(probe_first)));

    // Give channel 1 its burst once the command is in
    if (other_late) begin
      clk_wait(1000);
      start_burst(1, 0);
    end

    probe_wait_end(3 * length, what, seen, end_edge, status, irq);
    read_result_fields(0, at_end);
    read_result_fields(1, other);
    part_read(0, P_STATUS, part0);
    part_read(1, P_STATUS, part1);
    progress($sformatf("%s: done_irq %0d by edge %0d, STATUS 0x%08h, IRQ_STATUS 0x%08h, channel 0 STATUS 0x%08h results %s, channel 1 STATUS 0x%08h results %s",
                       what, seen, end_edge, status, irq, part0, fields_text(at_end), part1, fields_text(other)));
    if (status[15:8] != 8'h03)
      finding($sformatf("%s: STATUS reads 0x%08h at the end, channels 0 and 1 not both processed", what, status));
    if (at_end !== at_rise)
      finding($sformatf("%s: channel 0 ends with %s (%s), it held %s when its bit rose", what, fields_text(at_end),
                        kind_of(at_end, 64'h0, 1'b0), fields_text(at_rise)));
    if (other !== case_result_fields(1))
      finding($sformatf("%s: channel 1 ends with %s, the model gives %s", what, fields_text(other),
                        fields_text(case_result_fields(1))));

    // Results of channel 0's new run, to show that they differ from the kept ones
    if (seen && command[1]) begin
      wait_channel_done(0);
      part_read(0, P_STATUS, part0);
      engine_slot_fields(0, int'(part0[9:8]), fresh);
      progress($sformatf("%s: new run of channel 0 ends with STATUS 0x%08h, ENGINE_CMD on slot %0d gives %s",
                         what, part0, part0[9:8], fields_text(fresh)));
      if (fresh === at_rise)
        finding($sformatf("%s: the new run gives the kept results, so this run cannot tell them apart", what));
    end
    probe_close(seen);
  endtask

  // A STATUS read raised at the given edge, to place the rise of channel 0's bit to the cycle
  task automatic probe_status_read(input longint target, output bit shown);
    logic [31:0] value;
    logic [31:0] status;
    logic [31:0] irq;
    longint length;
    longint end_edge;
    bit seen;

    pass_length(length);
    probe_start(1'b0);
    align_request(target);
    csr_read(STATUS, value);
    if (request_edge() != target)
      fail($sformatf("STATUS read raised at edge %0d, aimed at %0d", request_edge(), target));
    shown = value[8];
    progress($sformatf("STATUS read raised at edge %0d reads 0x%08h", target, value));
    probe_wait_end(3 * length, "sequence of a timed STATUS read", seen, end_edge, status, irq);
    probe_close(seen);
  endtask

  // Case 1 sweep: RUN to channel 0 raised at the given edge after START
  logic [63:0] sweep_fresh;
  bit sweep_fresh_known = 1'b0;
  longint swept_edges [$];
  string swept_lines [$];
  bit swept_late [longint];
  string swept_kind [longint];

  task automatic probe_sweep_run(input longint target, output bit late);
    string what;
    string kind;
    string verdict;
    logic [31:0] status;
    logic [31:0] irq;
    logic [31:0] part0;
    logic [63:0] held;
    logic [63:0] other;
    logic [63:0] fresh;
    longint length;
    longint end_edge;
    bit seen;
    bit ok;

    what = $sformatf("RUN to channel 0 raised at edge %0d", target);
    pass_length(length);
    probe_start(1'b0);
    align_request(target);
    part_write(0, P_CONTROL, RUN);
    if (request_edge() != target)
      fail($sformatf("%s: raised at edge %0d instead", what, request_edge()));

    probe_wait_end(3 * length, what, seen, end_edge, status, irq);
    read_result_fields(0, held);
    read_result_fields(1, other);
    fresh = 64'h0;
    if (seen) begin
      wait_channel_done(0);
      part_read(0, P_STATUS, part0);
      engine_slot_fields(0, int'(part0[9:8]), fresh);
      if (!sweep_fresh_known) begin
        sweep_fresh = fresh;
        sweep_fresh_known = 1'b1;
        progress($sformatf("new run of channel 0 after RUN: ENGINE_CMD on slot %0d gives %s, first run %s, slot 1 %s",
                           part0[9:8], fields_text(fresh), fields_text(probe_first), fields_text(probe_earlier)));
        if (fresh === probe_first || fresh === probe_earlier)
          finding("the new-run results of channel 0 equal the first-run or slot 1 results");
      end else if (fresh !== sweep_fresh) begin
        finding($sformatf("%s: the new run gives %s, earlier new runs %s", what, fields_text(fresh),
                          fields_text(sweep_fresh)));
      end
    end
    kind = kind_of(held, fresh, seen);
    ok = seen && status[17:16] == 2'b00 && irq[0] && status[15:8] == 8'h03 && (kind == "first" || kind == "new")
         && other === case_result_fields(1);
    verdict = ok ? "follows the rules" : "BREAKS A RULE";
    if (!ok)
      finding($sformatf("%s: done_irq %0d, STATUS 0x%08h, IRQ_STATUS 0x%08h, channel 0 results %s (%s), channel 1 %s",
                        what, seen, status, irq, fields_text(held), kind, fields_text(other)));
    late = (kind == "first");
    swept_late[target] = late;
    swept_kind[target] = kind;
    swept_edges.push_back(target);
    swept_lines.push_back($sformatf("edge %0d: done_irq %0d by edge %0d, STATUS 0x%08h, IRQ_STATUS.DONE %0d, channel 0 %s (%s), %s",
                                    target, seen, end_edge, status, irq[0], fields_text(held), kind, verdict));
    progress({"sweep ", swept_lines[$]});
    probe_close(seen);
  endtask

  task automatic probe_sweep_at(input longint target, output bit late);
    if (swept_late.exists(target))
      late = swept_late[target];
    else
      probe_sweep_run(target, late);
  endtask

  // Place the rise of channel 0's bit to the cycle, find the edge from which RUN leaves the first results, and run
  // every edge within 10 of it
  task automatic probe_sweep();
    longint low;
    longint high;
    longint middle;
    longint rise;
    longint turn;
    bit shown;
    bit late;
    int first_count;
    int new_count;

    // Rise of the bit, as STATUS reads show it
    if (probe_clear_edge < 0 || probe_rise_edge < 0)
      fail("no STATUS read before the rise of channel 0's bit was recorded");
    low = probe_clear_edge;
    high = probe_rise_edge;
    probe_status_read(low, shown);
    if (shown)
      fail($sformatf("a STATUS read at edge %0d already shows channel 0 processed", low));
    probe_status_read(high, shown);
    if (!shown)
      fail($sformatf("a STATUS read at edge %0d does not show channel 0 processed", high));
    while (high - low > 1) begin
      middle = (low + high) / 2;
      probe_status_read(middle, shown);
      if (shown)
        high = middle;
      else
        low = middle;
    end
    rise = high;
    progress($sformatf("first STATUS read that shows channel 0 processed is raised at edge %0d", rise));

    // Edge from which RUN finds the results written
    low = rise - 300;
    high = rise + 40;
    probe_sweep_at(low, late);
    if (late)
      finding($sformatf("RUN raised at edge %0d, well inside the processing, leaves the first results", low));
    probe_sweep_at(high, late);
    if (!late)
      finding($sformatf("RUN raised at edge %0d, after the bit rose, does not leave the first results", high));
    turn = rise;
    if (swept_late[high] && !swept_late[low]) begin
      while (high - low > 1) begin
        middle = (low + high) / 2;
        probe_sweep_at(middle, late);
        if (late)
          high = middle;
        else
          low = middle;
      end
      turn = high;
    end
    progress($sformatf("RUN leaves the first results from edge %0d, the bit reads set from edge %0d", turn, rise));

    for (longint target = turn - 10; target <= turn + 10; target++)
      probe_sweep_at(target, late);

    // Summary in edge order
    swept_edges.sort();
    first_count = 0;
    new_count = 0;
    $display("sweep of RUN to channel 0, edges after csr_ack of START (bit 8 first read set at edge %0d):", rise);
    foreach (swept_edges[n]) begin
      $display("  edge %0d (%0d from the turn): %s", swept_edges[n], swept_edges[n] - turn,
               swept_kind[swept_edges[n]]);
      if (swept_kind[swept_edges[n]] == "first")
        first_count++;
      if (swept_kind[swept_edges[n]] == "new")
        new_count++;
    end
    foreach (swept_lines[n])
      $display("  %s", swept_lines[n]);
    progress($sformatf("sweep: %0d runs, %0d kept the first results, %0d took the new run", swept_edges.size(),
                       first_count, new_count));
    if (first_count == 0 || new_count == 0)
      finding("the sweep did not see both outcomes");
  endtask

  // Case 2: ARM with RUN to channel 1 while it waits for the engine, which processes channel 0
  task automatic probe_waiting_rearm(input int delay, input bit reload);
    string what;
    logic [31:0] value;
    logic [31:0] status_after;
    logic [31:0] status;
    logic [31:0] irq;
    logic [31:0] part1;
    logic [63:0] old;
    logic [63:0] held0;
    logic [63:0] held1;
    logic [63:0] fresh;
    logic [63:0] model;
    longint length;
    longint level_edge;
    longint command_edge;
    longint burst_edge;
    longint end_edge;
    bit seen;

    if (reload)
      what = "ARM with RUN to waiting channel 1, reloaded with saturate_high before its burst";
    else
      what = $sformatf("ARM with RUN to waiting channel 1, spare burst %0d cycles after the command", delay);
    progress({"case 2: ", what});
    pass_length(length);
    old = case_result_fields(1);
    probe_start(1'b0);

    // Wait for channel 1's done level while the engine processes channel 0
    forever begin
      csr_read(STATUS, value);
      if (value[1] || !value[17])
        break;
      if (edge_now() > 3 * length)
        fail($sformatf("%s: channel 1 does not finish (STATUS 0x%08h)", what, value));
    end
    level_edge = request_edge();
    if (value[17:16] != 2'b11 || value[15:8] != 8'h00 || value[1:0] != 2'b11)
      finding($sformatf("%s: STATUS reads 0x%08h, not the engine on channel 0 with channel 1 waiting", what, value));

    captured[1] = 0;
    capture_open[1] = 1'b1;
    part_write(1, P_CONTROL, ARM | RUN);
    command_edge = request_edge();
    csr_read(STATUS, status_after);
    if (status_after[9])
      finding($sformatf("%s: STATUS reads 0x%08h after the command, channel 1 already processed", what, status_after));

    // Offer the new burst
    if (reload) begin
      load_case(1, "saturate_high");
      rx_shadow_known[1] = 1'b0;
      setup_channel(1);
      start_burst(1, 0);
    end else begin
      if (delay > 0)
        clk_wait(delay);
      offer_beats(1, PROBE_SPARE, BURST_BEATS);
    end
    burst_edge = edge_now();
    progress($sformatf("%s: STATUS 0x%08h at edge %0d, command at edge %0d, STATUS 0x%08h after it, burst at edge %0d",
                       what, value, level_edge, command_edge, status_after, burst_edge));

    probe_wait_end(3 * length, what, seen, end_edge, status, irq);
    read_result_fields(0, held0);
    read_result_fields(1, held1);
    part_read(1, P_STATUS, part1);
    progress($sformatf("%s: done_irq %0d by edge %0d, STATUS 0x%08h, IRQ_STATUS 0x%08h, channel 1 STATUS 0x%08h results %s, channel 0 results %s",
                       what, seen, end_edge, status, irq, part1, fields_text(held1), fields_text(held0)));
    if (status[15:8] != 8'h03)
      finding($sformatf("%s: STATUS reads 0x%08h at the end", what, status));
    if (part1 !== done_status(1, CAPTURED))
      finding($sformatf("%s: channel 1 STATUS reads 0x%08h at the end, not captured with DONE after one pass", what,
                        part1));
    if (held0 !== probe_first)
      finding($sformatf("%s: channel 0 ends with %s, the model gives %s", what, fields_text(held0),
                        fields_text(probe_first)));
    if (seen) begin
      engine_slot_fields(1, int'(part1[9:8]), fresh);
      progress($sformatf("%s: ENGINE_CMD on slot %0d of channel 1 gives %s, its old run gives %s", what, part1[9:8],
                         fields_text(fresh), fields_text(old)));
      if (fresh === old || fresh === 64'h0)
        finding($sformatf("%s: the new run gives %s, which does not tell it from the old run (%s)", what,
                          fields_text(fresh), fields_text(old)));
      if (held1 !== fresh)
        finding($sformatf("%s: channel 1 ends with %s, its new run gives %s", what, fields_text(held1),
                          fields_text(fresh)));
    end
    if (reload) begin
      model = case_result_fields(1);
      if (held1 !== model)
        finding($sformatf("%s: channel 1 ends with %s, the model of saturate_high gives %s", what,
                          fields_text(held1), fields_text(model)));
      load_case(1, "rx_static");
    end
    probe_close(seen);
  endtask

  task automatic test_probe();
    power_up();
    load_cases("tx_phase,rx_static,saturate_high,hold,hold,hold,hold,hold");
    enable_irq(1'b1);
    probe_first = case_result_fields(0);
    progress($sformatf("first-run results from the model: channel 0 %s, channel 1 %s", fields_text(probe_first),
                       fields_text(case_result_fields(1))));
    prepare_earlier();

    for (int late = 0; late < 2; late++) begin
      probe_after_results(ARM, late != 0);
      probe_after_results(RUN, late != 0);
      probe_after_results(ARM | RUN, late != 0);
    end

    probe_sweep();

    probe_waiting_rearm(0, 1'b0);
    probe_waiting_rearm(500, 1'b0);
    probe_waiting_rearm(0, 1'b1);

    progress($sformatf("probe over: %0d findings, %0d mismatches of the bench's own checks", probe_findings,
                       mismatches));
    if (probe_findings != 0 || mismatches != 0)
      fail($sformatf("probe: %0d findings, %0d mismatches", probe_findings, mismatches));
  endtask

  initial begin
    wait (options_read);
    if (test_name == "probe") begin
      test_probe();
      finish_pass();
    end
  end
