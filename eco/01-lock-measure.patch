Release 1.1 lock measure: LOCK_ERROR at partition address 0x3A, with the
reference model, case generator, model tests and unit testbenches that match
it. Apply from the repository root with patch -p1 --fuzz=0.

diff --git a/model/anadyr/partition.py b/model/anadyr/partition.py
index 49db8f7..2ca30f8 100644
--- a/model/anadyr/partition.py
+++ b/model/anadyr/partition.py
@@ -24,6 +24,9 @@ PILOT_WORDS = 4
 PILOTS_PER_WORD = 8
 MAX_PILOTS = PILOT_WORDS * PILOTS_PER_WORD
 TURNS = 4
+LOCK_BLOCK = 64
+LOCK_BOUND = 64
+LOCK_NONE = 0xFFFF
 
 COS = np.array([cos_tab(index) for index in range(TABLE_SIZE)], dtype=np.int64)
 SIN = np.array([sin_tab(index) for index in range(TABLE_SIZE)], dtype=np.int64)
@@ -147,6 +150,31 @@ def count_matches(decision, bits, counts_0, counts_1):
             counts_1[p][q] += (neg_i == 1 - ref_q) + (neg_q == ref_i)
 
 
+def lock_block_sums(eps):
+    """Block sums B_p[b] of one pass, as an array [p][b].
+
+    eps[n] holds the errors in the decision frame of symbol n (XI, XQ, YI,
+    YQ). Each lane adds min(|eps|, 64), and the fill symbols are left out of
+    block 0.
+    """
+    eps = np.asarray(eps, dtype=np.int64)
+    assert eps.shape == (SYMBOLS, LANES)
+    sizes = np.minimum(np.abs(eps), LOCK_BOUND)
+    sizes[:FILL_SYMBOLS] = 0
+    per_output = sizes[:, 0::2] + sizes[:, 1::2]
+    return per_output.reshape(SYMBOLS // LOCK_BLOCK, LOCK_BLOCK, 2).sum(axis=1).T
+
+
+def lock_figures(eps):
+    """The pass's figures (E_0, E_1), each the largest of its output's block sums."""
+    return tuple(int(value) for value in lock_block_sums(eps).max(axis=1))
+
+
+def lock_error_word(lock):
+    """LOCK_ERROR: E_0 in [15:0], E_1 in [31:16]."""
+    return lock[0] | (lock[1] << 16)
+
+
 @dataclass
 class RunResult:
     history: dict
@@ -157,6 +185,7 @@ class RunResult:
     last_slot: int
     references: dict = field(default_factory=dict)
     match: tuple = (0, 0, 0)
+    lock: tuple = (LOCK_NONE, LOCK_NONE)
     trace: dict = field(default_factory=dict)
 
     def snapshot(self, slot):
@@ -177,6 +206,11 @@ class RunResult:
         """REF_MATCH: S_0 in [6:0], S_1 in [14:8], U in [22:16]."""
         return ref_match_word(self.match)
 
+    @property
+    def lock_error(self):
+        """LOCK_ERROR of the run's last pass."""
+        return lock_error_word(self.lock)
+
 
 def ref_result_word(references):
     word = 0
@@ -312,6 +346,8 @@ class Partition:
         # Reference result of each slot written since reset, and the last pass's counts
         self.references = {}
         self.match = (0, 0, 0)
+        # Lock figures of the last pass of the current or last run
+        self.lock = (LOCK_NONE, LOCK_NONE)
         self.phase = 0
         self.freq = 0
 
@@ -335,7 +371,7 @@ class Partition:
         taps = self.taps
         rx = self.rx
         records = ({"phase": [], "theta": [], "freq": [], "error": [], "z": [],
-                    "decision": [], "reference": []}
+                    "decision": [], "eps": [], "reference": [], "lock": []}
                    if trace else None)
         pilots = dict(config.pilots())
         used = 2 * len(pilots)
@@ -346,6 +382,10 @@ class Partition:
         last_theta = 0
         last_freq = freq
         last_slot = 0
+
+        # Clear the lock figures at the run start
+        self.lock = (LOCK_NONE, LOCK_NONE)
+
         for pass_index in range(config.pass_count):
             linear = pass_index < config.rx_passes
             slot = pass_index % HISTORY_SLOTS
@@ -357,6 +397,7 @@ class Partition:
             gradient = None
             counts_0 = [[0, 0], [0, 0]]
             counts_1 = [[0, 0], [0, 0]]
+            pass_eps = np.zeros((SYMBOLS, LANES), dtype=np.int64)
 
             # Rewind the derotation phase to symbol 0, keep phi and f
             if pass_index > 0 and rewind_phase:
@@ -401,9 +442,11 @@ class Partition:
                     z[2 * pol + 1] = z_q
                     decision[2 * pol] = d_i
                     decision[2 * pol + 1] = d_q
+                    eps_i = d_i - z_i
+                    eps_q = d_q - z_q
+                    pass_eps[symbol, 2 * pol] = eps_i
+                    pass_eps[symbol, 2 * pol + 1] = eps_q
                     if not fill:
-                        eps_i = d_i - z_i
-                        eps_q = d_q - z_q
                         error[2 * pol] = sat(rnd(eps_i * cos_value - eps_q * sin_value, 10), 12)
                         error[2 * pol + 1] = sat(rnd(eps_q * cos_value + eps_i * sin_value, 10), 12)
                         phase_error += z_q * d_i - z_i * d_q
@@ -480,6 +523,7 @@ class Partition:
                     records["error"].append(error)
                     records["z"].append(z)
                     records["decision"].append(decision)
+                    records["eps"].append(pass_eps[symbol].tolist())
                 last_theta = theta
                 last_freq = freq
                 theta = wrap(theta + freq, PHASE_BITS)
@@ -490,8 +534,10 @@ class Partition:
             reference, best = reference_from_counts(counts_0, counts_1, used)
             self.references[slot] = reference
             self.match = (best[0], best[1], used)
+            self.lock = lock_figures(pass_eps)
             if trace:
                 records["reference"].append((counts_0, counts_1, reference, best, used))
+                records["lock"].append(lock_block_sums(pass_eps))
 
         self.taps = taps
         self.rx = rx
@@ -500,7 +546,8 @@ class Partition:
         result = RunResult(history=dict(self.history), taps=taps.copy(),
                            rx_taps=rx_taps_from_matrix(rx), phase=phase,
                            freq=wrap(freq, PHASE_BITS), last_slot=last_slot,
-                           references=dict(self.references), match=self.match)
+                           references=dict(self.references), match=self.match,
+                           lock=self.lock)
         if trace:
             references = records.pop("reference")
             result.trace = {key: np.array(value) for key, value in records.items()}
diff --git a/model/anadyr/run.py b/model/anadyr/run.py
index 5619729..5a8ad01 100644
--- a/model/anadyr/run.py
+++ b/model/anadyr/run.py
@@ -38,7 +38,8 @@ def run_registers(beats, taps, rx_taps, config_values):
         "history": history_image(result.snapshots, config.pass_count),
         "taps": tap_words(result.taps),
         "rx_taps": rx_tap_values(result.rx_taps),
-        "status": [result.phase, result.freq, result.ref_result, result.ref_match],
+        "status": [result.phase, result.freq, result.ref_result, result.ref_match,
+                   result.lock_error],
         "results": engine.words(),
     }, result, engine
 
diff --git a/rtl/chan/anadyr_chan.sv b/rtl/chan/anadyr_chan.sv
index 97b1393..031ea66 100644
--- a/rtl/chan/anadyr_chan.sv
+++ b/rtl/chan/anadyr_chan.sv
@@ -99,6 +99,7 @@ module anadyr_chan #(
   logic [8:0]   derotation_symbol;
   logic         decision_valid;
   logic [3:0]   decision_sign;
+  logic [47:0]  decision_error;
   logic [19:0]  reference_result;
 
   // The derotation and the snapshot rotation need only the table index bits
@@ -154,6 +155,7 @@ module anadyr_chan #(
     .snapshot_done    (snapshot_done),
     .decision_valid   (decision_valid),
     .decision_sign    (decision_sign),
+    .decision_error   (decision_error),
     .reference_result (reference_result),
     .tap_access_req   (tap_access_req),
     .tap_access_write (tap_access_write),
@@ -307,6 +309,7 @@ module anadyr_chan #(
     .phase            (phase),
     .decision_valid   (decision_valid),
     .decision_sign    (decision_sign),
+    .decision_error   (decision_error),
     .derotation_valid  (derotation_valid),
     .derotation_symbol (derotation_symbol),
     .derotation_phase  (derotation_phase),
diff --git a/rtl/chan/carrier_decision.sv b/rtl/chan/carrier_decision.sv
index d3f9c55..ca10a3f 100644
--- a/rtl/chan/carrier_decision.sv
+++ b/rtl/chan/carrier_decision.sv
@@ -30,6 +30,7 @@ module carrier_decision (
 
   output logic        decision_valid,
   output logic [3:0]  decision_sign,
+  output logic [47:0] decision_error,
 
   output logic        derotation_valid,
   output logic [8:0]  derotation_symbol,
@@ -212,9 +213,10 @@ module carrier_decision (
     end
 
     assign decision_sign[lane] = slice_level[lane][2];
+    assign decision_error[12 * lane +: 12] = slice_error[lane];
   end
 
-  // Pass the decision signs to the reference
+  // Pass the decision signs to the reference and the errors to the lock measure
   assign decision_valid = slice_valid;
 
   // The symbol stays on its broadcast for the whole slot
diff --git a/rtl/chan/chan_control.sv b/rtl/chan/chan_control.sv
index 85abe1a..aa83f55 100644
--- a/rtl/chan/chan_control.sv
+++ b/rtl/chan/chan_control.sv
@@ -50,6 +50,9 @@ module chan_control #(
   input  logic [3:0]  decision_sign,
   output logic [19:0] reference_result,
 
+  // lock measure
+  input  logic [47:0] decision_error,
+
   // tap bank access
   output logic        tap_access_req,
   output logic        tap_access_write,
@@ -73,7 +76,7 @@ module chan_control #(
   localparam int READ_CYCLES = 256 / PRODUCTS_PER_CYCLE;
   localparam int SLOT = READ_CYCLES + 14;
   localparam logic [6:0] LAST_CYCLE = 7'(SLOT - 1);
-  localparam logic [31:0] CAPS_VALUE = {16'd0, 8'(SLOT), 8'(PRODUCTS_PER_CYCLE)};
+  localparam logic [31:0] CAPS_VALUE = {15'd0, 1'b1, 8'(SLOT), 8'(PRODUCTS_PER_CYCLE)};
 
   localparam logic [1:0] STATE_IDLE = 2'd0;
   localparam logic [1:0] STATE_ARMED = 2'd1;
@@ -97,6 +100,7 @@ module chan_control #(
   localparam logic [7:0] ADDRESS_RX_TAP_END = 8'h38;
   localparam logic [7:0] ADDRESS_REF_RESULT = 8'h38;
   localparam logic [7:0] ADDRESS_REF_MATCH = 8'h39;
+  localparam logic [7:0] ADDRESS_LOCK_ERROR = 8'h3A;
 
   // Register the reset pin
   always_ff @(posedge clk) begin
@@ -539,6 +543,111 @@ module chan_control #(
     end
   end
 
+  // Size the decision errors of each output, bounded at 64 a lane
+  function automatic logic [6:0] error_size(input logic signed [11:0] value);
+    if (value >= 12'sd64 || value <= -12'sd64) begin
+      return 7'd64;
+    end
+    return value[11] ? 7'(-value) : 7'(value);
+  endfunction
+
+  logic       size_valid;
+  logic       size_block_start;
+  logic       size_block_end;
+  logic       size_first_block;
+  logic [7:0] symbol_size [2];
+
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      size_valid <= 1'b0;
+      size_block_start <= 1'b0;
+      size_block_end <= 1'b0;
+      size_first_block <= 1'b0;
+    end else begin
+      size_valid <= decision_valid;
+      size_block_start <= symbol[5:0] == 6'd0;
+      size_block_end <= symbol[5:0] == 6'd63;
+      size_first_block <= symbol[8:6] == 3'd0;
+    end
+  end
+
+  for (genvar p = 0; p < 2; p++) begin : g_error_size
+    logic [6:0] size_i;
+    logic [6:0] size_q;
+    logic [7:0] size_bits;
+
+    assign size_i = error_size(decision_error[24 * p +: 12]);
+    assign size_q = error_size(decision_error[24 * p + 12 +: 12]);
+
+    always_ff @(posedge clk) begin
+      if (reset || fill) begin
+        size_bits <= 8'd0;
+      end else begin
+        size_bits <= {1'b0, size_i} + {1'b0, size_q};
+      end
+    end
+
+    assign symbol_size[p] = size_bits;
+  end
+
+  // Sum each block of 64 symbols, and keep the largest block of the pass. The
+  // first symbol of a block restarts its sum and block 0 restarts the maximum,
+  // so a pass that ABORT ended leaves nothing behind for the next run.
+  logic        block_closed;
+  logic        closed_first;
+  logic [13:0] lock_figure [2];
+
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      block_closed <= 1'b0;
+      closed_first <= 1'b0;
+    end else begin
+      block_closed <= size_valid && size_block_end;
+      closed_first <= size_first_block;
+    end
+  end
+
+  for (genvar p = 0; p < 2; p++) begin : g_block
+    logic [13:0] block_sum;
+    logic [13:0] block_max;
+
+    always_ff @(posedge clk) begin
+      if (reset) begin
+        block_sum <= 14'd0;
+      end else if (size_valid) begin
+        block_sum <= (size_block_start ? 14'd0 : block_sum) + 14'(symbol_size[p]);
+      end
+    end
+
+    always_ff @(posedge clk) begin
+      if (reset) begin
+        block_max <= 14'd0;
+      end else if (block_closed && (closed_first || block_sum > block_max)) begin
+        block_max <= block_sum;
+      end
+    end
+
+    assign lock_figure[p] = block_max;
+  end
+
+  // Store the figures with the reference result. The last block closes three
+  // cycles after the decision of symbol 511, well ahead of the snapshot write.
+  logic [15:0] lock_x;
+  logic [15:0] lock_y;
+
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      lock_x <= 16'hFFFF;
+      lock_y <= 16'hFFFF;
+    end else if (start_run) begin
+      lock_x <= 16'hFFFF;
+      lock_y <= 16'hFFFF;
+    end else if (running && snapshot_done) begin
+      lock_x <= {2'd0, lock_figure[0]};
+      lock_y <= {2'd0, lock_figure[1]};
+    end
+  end
+
   // Sequence the slots
   logic       active_next;
   logic       prologue_next;
@@ -661,6 +770,7 @@ module chan_control #(
       ADDRESS_REF_RESULT: read_value = {3'd0, reference_result[19:15], 3'd0, reference_result[14:10],
                                         3'd0, reference_result[9:5], 3'd0, reference_result[4:0]};
       ADDRESS_REF_MATCH: read_value = {9'd0, match_used, 2'd0, match_y, 1'b0, match_x};
+      ADDRESS_LOCK_ERROR: read_value = {lock_y, lock_x};
       default: begin
         if (answer_address >= ADDRESS_RX_TAP && answer_address < ADDRESS_RX_TAP_END && !running) begin
           read_value = {16'd0, rx_tap_rdata};
diff --git a/scripts/gen_cases.py b/scripts/gen_cases.py
index 73834aa..e8ab8f1 100644
--- a/scripts/gen_cases.py
+++ b/scripts/gen_cases.py
@@ -332,6 +332,10 @@ def case_text(case, impairments, config, engine, result=None, comparisons=()):
     lines.append("")
     lines.append("The model columns are SKEW and GAIN as expect_results.hex holds them.")
     lines.append("")
+    if result is not None:
+        lines.append(f"Lock measure of the last pass: E_0 = {result.lock[0]}, E_1 = {result.lock[1]} "
+                     f"(LOCK_ERROR 0x{result.lock_error:08x}).")
+        lines.append("")
     other = []
     if impairments.rotation:
         other.append(f"polarization rotation {math.degrees(impairments.rotation):g} degrees")
diff --git a/tests/cases/README.rst b/tests/cases/README.rst
index d9adb6d..99b3f81 100644
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -42,8 +42,8 @@ file                    lines  digits  content
                                        S = min(passes, 4)
 ``expect_taps.hex``     64     16      main taps after the run, order of ``taps.hex``
 ``expect_rx_taps.hex``  40     4       ``RX_TAP`` values after the run
-``expect_status.hex``   4      8       ``PHASE``, ``FREQ``, ``REF_RESULT`` and
-                                       ``REF_MATCH`` after the run
+``expect_status.hex``   5      8       ``PHASE``, ``FREQ``, ``REF_RESULT``,
+                                       ``REF_MATCH`` and ``LOCK_ERROR`` after the run
 ``expect_results.hex``  36     8       ``SKEW_X``, ``GAIN_X``, ``SKEW_Y``, ``GAIN_Y``
                                        (sign-extended), then ``RESP_X[0..15]`` and
                                        ``RESP_Y[0..15]`` as {imaginary, real}
@@ -70,6 +70,11 @@ their history, taps and results are those they had before the pilot
 registers were added, and only the new lines of ``config.hex`` and
 ``expect_status.hex`` (all 0) were added to them.
 
+``LOCK_ERROR`` holds the figures ``E_0`` and ``E_1`` of the run's last pass
+(specification, "Lock measure"), and ``case.rst`` states them. The lock
+measure added this fifth line of ``expect_status.hex`` and that line of
+``case.rst`` to every case, and changed no other file.
+
 Cases
 -----
 
diff --git a/tests/model/test_cases.py b/tests/model/test_cases.py
index 9706621..2ccad57 100644
--- a/tests/model/test_cases.py
+++ b/tests/model/test_cases.py
@@ -57,3 +57,17 @@ def test_check_reads_the_pilot_registers(tmp_path, line, status_line):
     path.write_text("\n".join(lines) + "\n")
     mismatches = compare(str(tmp_path), run_directory(str(tmp_path)))
     assert any(text.startswith(f"expect_status.hex line {status_line}:") for text in mismatches)
+
+
+def test_check_reads_lock_error(tmp_path, expected):
+    """A status file without LOCK_ERROR fails the check, and so does a wrong E_1."""
+    shutil.copytree(os.path.join(CASES_DIR, "tx_static"), tmp_path, dirs_exist_ok=True)
+    path = tmp_path / "expect_status.hex"
+    lines = path.read_text().splitlines()
+    assert len(lines) == 5
+    path.write_text("\n".join(lines[:4]) + "\n")
+    assert compare(str(tmp_path), expected) == ["expect_status.hex: 4 lines, model gives 5"]
+    lines[4] = f"{int(lines[4], 16) ^ 0x1_0000:08x}"
+    path.write_text("\n".join(lines) + "\n")
+    mismatches = compare(str(tmp_path), expected)
+    assert len(mismatches) == 1 and mismatches[0].startswith("expect_status.hex line 4:")
diff --git a/tests/model/test_lock.py b/tests/model/test_lock.py
new file mode 100644
index 0000000..e057082
--- /dev/null
+++ b/tests/model/test_lock.py
@@ -0,0 +1,96 @@
+"""Lock measure (design review rows R15 to R17)."""
+
+import numpy as np
+
+from anadyr.channel import Impairments, burst
+from anadyr.partition import (Partition, Config, lock_block_sums, lock_figures, lock_error_word,
+                              LOCK_NONE)
+
+
+def hand_made_errors():
+    """Errors in the decision frame with known block sums, lanes XI, XQ, YI, YQ."""
+    eps = np.zeros((512, 4), dtype=np.int64)
+
+    # Fill symbols carry large errors, which the sums leave out
+    eps[:10] = 1000
+
+    # Output X: 3 + 5 a symbol, block 3 raised past the last block by two bounded errors
+    eps[10:, 0] = 3
+    eps[10:, 1] = -5
+    eps[200, 0] = 100
+    eps[201, 1] = -2048
+
+    # Output Y: block 0 largest, one error just inside the bound and one just past it
+    eps[10:64, 2] = -64
+    eps[300, 3] = 63
+    eps[511, 3] = 65
+    return eps
+
+
+def test_block_sums_of_hand_made_errors():
+    sums = lock_block_sums(hand_made_errors())
+    print(f"B_0 {sums[0].tolist()}, B_1 {sums[1].tolist()}")
+    assert list(sums[0]) == [54 * 8, 512, 512, 512 - 3 + 64 - 5 + 64, 512, 512, 512, 512]
+    assert list(sums[1]) == [54 * 64, 0, 0, 0, 63, 0, 0, 64]
+    assert lock_figures(hand_made_errors()) == (632, 3456)
+    assert lock_error_word((632, 3456)) == 0x0D80_0278
+
+
+def test_largest_figure_is_8192():
+    eps = np.full((512, 4), -2048, dtype=np.int64)
+    sums = lock_block_sums(eps)
+    assert list(sums[0]) == [54 * 128] + [64 * 128] * 7
+    assert lock_figures(eps) == (8192, 8192)
+    assert max(lock_figures(eps)) < LOCK_NONE
+
+
+def ideal_samples(seed=1):
+    rng = np.random.default_rng(seed)
+    samples = np.zeros((1024, 4), dtype=np.int64)
+    samples[0::2] = 16 * (2 * rng.integers(0, 8, (512, 4)) - 7)
+    return samples
+
+
+def test_ideal_burst_reads_zero():
+    result = Partition().run(ideal_samples(), Config(passes=2))
+    assert result.lock == (0, 0)
+    assert result.lock_error == 0
+
+
+def test_partition_reads_none_before_a_pass():
+    partition = Partition()
+    assert partition.lock == (LOCK_NONE, LOCK_NONE)
+    assert lock_error_word(partition.lock) == 0xFFFF_FFFF
+
+
+def test_each_pass_stores_its_own_figures():
+    samples, _ = burst(2, Impairments(tx_skew=(0.05, 0.0), snr_db=30, seed=4))
+    result = Partition().run(samples, Config(passes=2), trace=True)
+    eps = result.trace["eps"]
+    decisions = result.trace["decision"]
+    z = result.trace["z"]
+    assert np.array_equal(eps, decisions - z)
+
+    # The trace's block sums are those of each pass's errors, and the last pass is stored
+    for pass_index in range(2):
+        errors = eps[512 * pass_index:512 * (pass_index + 1)]
+        assert np.array_equal(result.trace["lock"][pass_index], lock_block_sums(errors))
+    figures = [tuple(int(value) for value in sums.max(axis=1)) for sums in result.trace["lock"]]
+    print(f"figures of passes 0 and 1: {figures}")
+    assert result.lock == figures[1] == lock_figures(eps[512:])
+    assert figures[0] != figures[1]
+
+    # A run of one pass stores the first pass's figures
+    single = Partition().run(samples, Config(passes=1))
+    assert single.lock == figures[0]
+
+
+def test_unlocked_run_reads_above_locked_run():
+    samples, _ = burst(2, Impairments(tx_skew=(0.05, 0.0), snr_db=30, seed=5))
+    locked = Partition().run(samples, Config(passes=1))
+
+    # KP and KF of 15 leave the carrier loop all but open, so a carrier offset is never caught
+    drifting, _ = burst(2, Impairments(tx_skew=(0.05, 0.0), freq=0.02, snr_db=30, seed=5))
+    unlocked = Partition().run(drifting, Config(passes=1, kp=15, kf=15))
+    print(f"locked {locked.lock}, unlocked {unlocked.lock}")
+    assert max(locked.lock) < 2048 <= min(unlocked.lock)
diff --git a/tests/unit/anadyr_chan_tb.sv b/tests/unit/anadyr_chan_tb.sv
index 4021031..0d5a968 100644
--- a/tests/unit/anadyr_chan_tb.sv
+++ b/tests/unit/anadyr_chan_tb.sv
@@ -60,7 +60,7 @@ module anadyr_chan_tb;
   logic [255:0] expect_history [64];
   logic [63:0]  expect_taps [64];
   logic [15:0]  expect_rx_taps [40];
-  logic [31:0]  expect_status [4];
+  logic [31:0]  expect_status [5];
 
   int passed = 0;
   int failed = 0;
@@ -160,6 +160,7 @@ module anadyr_chan_tb;
     logic [255:0] word;
     int passes;
     int start_cycle;
+    int abort_cycles;
     if (!$value$plusargs("case=%s", folder)) begin
       folder = "tests/cases/qpsk";
     end
@@ -179,22 +180,40 @@ module anadyr_chan_tb;
     rst_n <= 1'b1;
     repeat (4) @(negedge clk);
 
+    // Lock measure after reset
+    read_register(8'h07, value);
+    compare(value[16] === 1'b1, $sformatf("CAPS %08h, expected bit 16 set", value));
+    read_register(8'h3A, value);
+    compare(value === 32'hFFFF_FFFF, $sformatf("LOCK_ERROR %08h after reset, expected ffffffff", value));
+
     // Optionally abort a first run part way, so that the checked run starts
-    // from whatever state an abort leaves behind
+    // from whatever state an abort leaves behind. A pass that the abort ended
+    // stores nothing, so LOCK_ERROR holds the figures of the last pass stored,
+    // or 0xFFFF_FFFF before the first.
     if ($test$plusargs("abort_first")) begin
+      if (!$value$plusargs("abort_cycles=%d", abort_cycles)) begin
+        abort_cycles = 30000;
+      end
       load_case();
       write_register(8'h00, 32'h3);
       streaming = 1'b1;
       while (sent < 256) begin
         @(negedge clk);
       end
-      repeat (30000) @(negedge clk);
+      repeat (abort_cycles) @(negedge clk);
       write_register(8'h00, 32'h4);
       streaming = 1'b0;
       read_register(8'h01, value);
       compare(value[1:0] == 2'd0, $sformatf("STATUS %08h after abort", value));
+      read_register(8'h3A, high);
+      if (value[7:4] == 4'd0) begin
+        compare(high === 32'hFFFF_FFFF, $sformatf("LOCK_ERROR %08h after an abort in the first pass", high));
+      end else begin
+        compare(high[15:0] <= 16'd8192 && high[31:16] <= 16'd8192,
+                $sformatf("LOCK_ERROR %08h after an abort past the first pass", high));
+      end
       sent = 0;
-      $display("anadyr_chan: first run aborted");
+      $display("anadyr_chan: first run aborted after %0d passes, LOCK_ERROR %08h", value[7:4], high);
     end
 
     // Capture with the run pending, then wait for the run
@@ -202,6 +221,15 @@ module anadyr_chan_tb;
     write_register(8'h00, 32'h3);
     streaming = 1'b1;
     start_cycle = cycle_count;
+
+    // LOCK_ERROR is cleared at the start of the run
+    value = '0;
+    while (value[1:0] != 2'd3 && cycle_count - start_cycle < 20 * 512 * 100) begin
+      read_register(8'h01, value);
+    end
+    read_register(8'h3A, value);
+    compare(value === 32'hFFFF_FFFF, $sformatf("LOCK_ERROR %08h in the first pass, expected ffffffff", value));
+
     while (!ctl_done && cycle_count - start_cycle < 20 * 512 * 100) begin
       @(negedge clk);
     end
@@ -240,6 +268,10 @@ module anadyr_chan_tb;
     read_register(8'h39, value);
     compare(value === expect_status[3], $sformatf("REF_MATCH %08h, expected %08h", value, expect_status[3]));
 
+    // Lock measure of the last pass
+    read_register(8'h3A, value);
+    compare(value === expect_status[4], $sformatf("LOCK_ERROR %08h, expected %08h", value, expect_status[4]));
+
     $display("anadyr_chan: %0d passed, %0d failed", passed, failed);
     if (failed != 0) begin
       $fatal(1, "anadyr_chan: mismatches");
diff --git a/tests/unit/control_tb.sv b/tests/unit/control_tb.sv
index 3cd4f3e..cb5ca04 100644
--- a/tests/unit/control_tb.sv
+++ b/tests/unit/control_tb.sv
@@ -66,6 +66,7 @@ module control_tb;
   logic [127:0] beat_data;
   logic         decision_valid = 1'b0;
   logic [3:0]   decision_sign = '0;
+  logic [47:0]  decision_error = '0;
   logic [19:0]  reference_result;
 
   assign rx_tap_rdata = 16'(rx_tap_index) * 16'd977 + 16'd5;
@@ -109,6 +110,7 @@ module control_tb;
     .decision_valid   (decision_valid),
     .decision_sign    (decision_sign),
     .reference_result (reference_result),
+    .decision_error   (decision_error),
     .tap_access_req   (tap_access_req),
     .tap_access_write (tap_access_write),
     .tap_access_bank  (tap_access_bank),
@@ -238,6 +240,7 @@ module control_tb;
   endtask
 
   // Broadcast checks during runs
+  logic [31:0] expect_lock = 32'hFFFF_FFFF;
   int          run_cycles = 0;
   int          expected_passes = 1;
   int          expected_linear = 0;
@@ -291,6 +294,9 @@ module control_tb;
       end
       beats_seen++;
     end
+    if (run_prologue && !prologue_before) begin
+      expect_lock = 32'hFFFF_FFFF;
+    end
     tap_copy_before = tap_copy;
     cycle_before = slot_cycle;
     symbol_before = symbol;
@@ -299,12 +305,14 @@ module control_tb;
   end
 
   // Stand-in for the averaging: a snapshot per pass, after the pass ends
+  localparam int SNAPSHOT_DELAY = 16;
+
   always @(negedge clk) begin
     snapshot_done <= 1'b0;
     if (run_active && slot_cycle == 7'(SLOT - 1) && symbol == 9'd511) begin
       fork
         begin
-          repeat (16) @(negedge clk);
+          repeat (SNAPSHOT_DELAY) @(negedge clk);
           snapshot_done <= 1'b1;
         end
       join_none
@@ -348,9 +356,53 @@ module control_tb;
     endcase
   endfunction
 
-  // Stand-in for the slicer: random decision signs once a slot, and at the
-  // pilots the reference of each pass's aimed exchange and turns, with some
-  // signs flipped
+  // Stand-in errors in the decision frame. Each pass has an error level and
+  // may have one loud block, whose errors reach the bound and pass it. Fill
+  // symbols carry errors of any size, and a loud last block ends with -2048
+  // on every lane, so its figure depends on the last symbol.
+  int          error_level [MAX_PASSES];
+  int          loud_block [MAX_PASSES];
+  logic [47:0] errors [MAX_PASSES][SYMBOLS];
+  int          error_seed = 7;
+
+  // Draw from a generator of its own, so that the pilot tests keep their draws
+  function automatic int unsigned error_draw();
+    return $random(error_seed);
+  endfunction
+
+  function automatic logic [11:0] random_error(input int level, input bit loud);
+    int bound;
+    int draw;
+    draw = error_draw() % 100;
+    if (loud && draw < 4) begin
+      return 12'h800;
+    end
+    if (loud && draw < 20) begin
+      return 12'(error_draw());
+    end
+    bound = loud ? 64 : 3 + 20 * level;
+    return 12'(int'(error_draw() % (2 * bound + 1)) - bound);
+  endfunction
+
+  function automatic logic [47:0] symbol_errors(input int pass_index, input int n);
+    logic [47:0] lanes;
+    bit          loud;
+    loud = n / 64 == loud_block[pass_index];
+    for (int lane = 0; lane < 4; lane++) begin
+      if (n < 10) begin
+        lanes[12 * lane +: 12] = 12'(error_draw());
+      end else if (loud && n == SYMBOLS - 1) begin
+        lanes[12 * lane +: 12] = 12'h800;
+      end else begin
+        lanes[12 * lane +: 12] = random_error(error_level[pass_index], loud);
+      end
+    end
+    return lanes;
+  endfunction
+
+  // Stand-in for the slicer: random decision signs and errors once a slot,
+  // and at the pilots the reference of each pass's aimed exchange and turns,
+  // with some signs flipped
   logic [3:0] decisions [MAX_PASSES][SYMBOLS];
   int         aim_exchange [MAX_PASSES];
   int         aim_turn [MAX_PASSES][2];
@@ -361,6 +413,7 @@ module control_tb;
     int         pilot;
     decision_valid <= 1'b0;
     decision_sign <= 4'($urandom);
+    decision_error <= {error_draw(), error_draw()};
     if (run_active && slot_cycle == 7'(DECISION_CYCLE) && pass_counter < MAX_PASSES) begin
       signs = 4'($urandom);
       pilot = pilot_at(run_pilot_config, int'(symbol));
@@ -376,8 +429,10 @@ module control_tb;
         end
       end
       decisions[pass_counter][symbol] = signs;
+      errors[pass_counter][symbol] = symbol_errors(pass_counter, int'(symbol));
       decision_valid <= 1'b1;
       decision_sign <= signs;
+      decision_error <= errors[pass_counter][symbol];
     end
   end
 
@@ -389,6 +444,48 @@ module control_tb;
   int          exchanges_seen = 0;
   int          odd_turns_seen = 0;
 
+  // Expected figures of a pass from the recorded errors
+  int lock_passes = 0;
+  int largest_in_block [8] = '{default: 0};
+  int falls_seen = 0;
+  int bounded_seen = 0;
+
+  task automatic expect_lock_figures(input int pass_index);
+    int value;
+    int block_sum;
+    int block_max [2];
+    int largest [2];
+    for (int p = 0; p < 2; p++) begin
+      block_max[p] = -1;
+      largest[p] = 0;
+      for (int b = 0; b < 8; b++) begin
+        block_sum = 0;
+        for (int n = 64 * b; n < 64 * b + 64; n++) begin
+          for (int lane = 2 * p; lane < 2 * p + 2; lane++) begin
+            value = int'(signed'(errors[pass_index][n][12 * lane +: 12]));
+            value = value < 0 ? -value : value;
+            if (n >= 10) begin
+              bounded_seen += int'(value > 64);
+              block_sum += value > 64 ? 64 : value;
+            end
+          end
+        end
+        if (block_sum > block_max[p]) begin
+          block_max[p] = block_sum;
+          largest[p] = b;
+        end
+      end
+      largest_in_block[largest[p]]++;
+    end
+    if (lock_passes > 0 && expect_lock != 32'hFFFF_FFFF && block_max[0] < int'(expect_lock[15:0])) begin
+      falls_seen++;
+    end
+    lock_passes++;
+    expect_lock = {16'(block_max[1]), 16'(block_max[0])};
+    $display("control: pass %0d LOCK_ERROR %08h, largest blocks %0d and %0d", pass_index, expect_lock, largest[0],
+             largest[1]);
+  endtask
+
   task automatic expect_pass(input int pass_index);
     int spacing;
     int count;
@@ -451,6 +548,7 @@ module control_tb;
     expect_match = {9'd0, 7'(2 * used), 1'b0, 7'(s[1][1 - x]), 1'b0, 7'(s[0][x])};
     $display("control: pass %0d reference k_0 %0d, k_1 %0d, x %0d, REF_MATCH %06h", pass_index, k[0][x], k[1][1 - x], x,
              expect_match);
+    expect_lock_figures(pass_index);
   endtask
 
   task automatic check_reference(input string what);
@@ -458,6 +556,7 @@ module control_tb;
     result_word = {3'd0, expect_slot[3], 3'd0, expect_slot[2], 3'd0, expect_slot[1], 3'd0, expect_slot[0]};
     expect_register(8'h38, result_word, $sformatf("REF_RESULT %s", what));
     expect_register(8'h39, expect_match, $sformatf("REF_MATCH %s", what));
+    expect_register(8'h3A, expect_lock, $sformatf("LOCK_ERROR %s", what));
     check(reference_result === {expect_slot[3], expect_slot[2], expect_slot[1], expect_slot[0]},
           $sformatf("reference to the snapshot port %s", what));
   endtask
@@ -481,6 +580,8 @@ module control_tb;
       aim_exchange[pass_index] = $urandom % 2;
       aim_turn[pass_index][0] = $urandom % 4;
       aim_turn[pass_index][1] = $urandom % 4;
+      error_level[pass_index] = error_draw() % 3;
+      loud_block[pass_index] = error_draw() % 10;
     end
   endtask
 
@@ -513,6 +614,31 @@ module control_tb;
     check(!smp_ready, "ready low when full");
   endtask
 
+  // Run one pass and write ABORT so that it acts `lead` cycles ahead of the
+  // snapshot write, 0 for the write's own cycle
+  task automatic abort_at_snapshot(input int lead);
+    write_register(8'h00, 32'h1);
+    capture_burst(100);
+    aim_passes(0);
+    loud_block[0] = 7;
+    write_register(8'h02, 32'h2_0800 | (32'd1 << 2));
+    pass_counter = 0;
+    expected_passes = 1;
+    write_register(8'h00, 32'h2);
+    while (!(run_active && slot_cycle == 7'(SLOT - 1) && symbol == 9'd511)) begin
+      @(negedge clk);
+    end
+    repeat (SNAPSHOT_DELAY - 1 - lead) @(negedge clk);
+    ctl_valid <= 1'b1;
+    ctl_write <= 1'b1;
+    ctl_addr <= 8'h00;
+    ctl_wdata <= 32'h4;
+    @(negedge clk);
+    ctl_valid <= 1'b0;
+    repeat (SNAPSHOT_DELAY) @(negedge clk);
+    check(!ctl_done && !run_active, $sformatf("ABORT %0d cycles ahead of the snapshot stops the run", lead));
+  endtask
+
   task automatic wait_done();
     int limit;
     limit = 0;
@@ -542,7 +668,7 @@ module control_tb;
     expect_register(8'h04, 32'd0, "FREQ_INIT");
     expect_register(8'h05, 32'h12_3456, "PHASE");
     expect_register(8'h06, 32'hFE_DCBA, "FREQ");
-    expect_register(8'h07, {16'd0, 8'(SLOT), 8'(PRODUCTS_PER_CYCLE)}, "CAPS");
+    expect_register(8'h07, {15'd0, 1'b1, 8'(SLOT), 8'(PRODUCTS_PER_CYCLE)}, "CAPS");
     expect_register(8'h08, 32'd0, "TAP_ADDR");
     expect_register(8'h0B, 32'd0, "PILOT_CFG");
     for (int w = 0; w < 4; w++) begin
@@ -550,7 +676,8 @@ module control_tb;
     end
     expect_register(8'h38, 32'd0, "REF_RESULT");
     expect_register(8'h39, 32'd0, "REF_MATCH");
-    expect_register(8'h3A, 32'd0, "unused 0x3A");
+    expect_register(8'h3A, 32'hFFFF_FFFF, "LOCK_ERROR");
+    expect_register(8'h3B, 32'd0, "unused 0x3B");
     expect_register(8'hFF, 32'd0, "unused 0xFF");
     check(!smp_ready, "ready low after reset");
     $display("control: reset values checked");
@@ -574,8 +701,10 @@ module control_tb;
     end
     write_register(8'h38, 32'hFFFF_FFFF);
     write_register(8'h39, 32'hFFFF_FFFF);
+    write_register(8'h3A, 32'd0);
     expect_register(8'h38, 32'd0, "REF_RESULT read only");
     expect_register(8'h39, 32'd0, "REF_MATCH read only");
+    expect_register(8'h3A, 32'hFFFF_FFFF, "LOCK_ERROR read only");
 
     // Receiver-side taps
     for (int n = 0; n < 40; n += 13) begin
@@ -642,6 +771,7 @@ module control_tb;
     expected_linear = 0;
     write_register(8'h00, 32'h2);
     expect_register(8'h01, 32'h103, "STATUS running");
+    expect_register(8'h3A, 32'hFFFF_FFFF, "LOCK_ERROR from the start of a run");
     write_register(8'h10, 32'h7777);
     expect_register(8'h10, 32'd0, "RX_TAP while running");
     expect_register(8'h09, 32'd0, "TAP_LO while running");
@@ -707,6 +837,47 @@ module control_tb;
     pass_counter = 0;
     $display("control: reference checked");
 
+    // A loud pass aborted after several blocks, then a quiet pass, whose
+    // figures must not keep the loud blocks
+    write_register(8'h00, 32'h1);
+    capture_burst(100);
+    aim_passes(0);
+    error_level[0] = 2;
+    loud_block[0] = 1;
+    write_register(8'h02, 32'h2_0800 | (32'd1 << 2));
+    pass_counter = 0;
+    expected_passes = 1;
+    write_register(8'h00, 32'h2);
+    repeat (12000) @(negedge clk);
+    write_register(8'h00, 32'h4);
+    check_reference("after an abort in a loud pass");
+    write_register(8'h00, 32'h1);
+    capture_burst(100);
+    aim_passes(0);
+    error_level[0] = 0;
+    loud_block[0] = 9;
+    pass_counter = 0;
+    write_register(8'h00, 32'h2);
+    wait_done();
+    expect_pass(0);
+    check(expect_lock[15:0] < 16'd512 && expect_lock[31:16] < 16'd512, "quiet pass after an aborted loud one");
+    check_reference("in a quiet pass after an aborted loud one");
+
+    // ABORT a cycle ahead of the snapshot write keeps nothing of the pass, and
+    // ABORT in the write's own cycle keeps its figures and reference
+    abort_at_snapshot(1);
+    check_reference("after ABORT a cycle ahead of the snapshot write");
+    abort_at_snapshot(0);
+    expect_pass(0);
+    check_reference("after ABORT in the cycle of the snapshot write");
+    pass_counter = 0;
+    $display("control: %0d passes, largest block at 0 to 7 in %0d %0d %0d %0d %0d %0d %0d %0d outputs, %0d falls, %0d bounded errors",
+             lock_passes, largest_in_block[0], largest_in_block[1], largest_in_block[2], largest_in_block[3],
+             largest_in_block[4], largest_in_block[5], largest_in_block[6], largest_in_block[7], falls_seen, bounded_seen);
+    check(largest_in_block[0] > 0 && largest_in_block[7] > 0 && largest_in_block[3] + largest_in_block[4] > 0
+          && falls_seen > 0 && bounded_seen > 0, "largest blocks first, inner and last, falls and bounded errors all met");
+    $display("control: lock measure checked");
+
     // Core reset in the middle of a capture
     write_register(8'h00, 32'h1);
     offered = 0;
@@ -728,6 +899,7 @@ module control_tb;
     expect_register(8'h0B, 32'd0, "PILOT_CFG after reset");
     expect_register(8'h38, 32'd0, "REF_RESULT after reset");
     expect_register(8'h39, 32'd0, "REF_MATCH after reset");
+    expect_register(8'h3A, 32'hFFFF_FFFF, "LOCK_ERROR after reset");
     write_register(8'h00, 32'h1);
     capture_burst(100);
     expect_register(8'h01, 32'h2, "STATUS captured");
