diff --git a/design.json b/design.json
index 5cac591..f1cff64 100644
--- a/design.json
+++ b/design.json
@@ -86,6 +86,7 @@
    "+test=psk8",
    "+test=estimator",
    "+test=failing",
+   "+test=erasures",
    "+test=framing",
    "+test=backpressure +seed=1",
    "+test=backpressure +seed=2",
diff --git a/tb/iliamna_fec_tb.sv b/tb/iliamna_fec_tb.sv
index 308f1d2..5cb9685 100644
--- a/tb/iliamna_fec_tb.sv
+++ b/tb/iliamna_fec_tb.sv
@@ -1068,8 +1068,8 @@ module iliamna_fec_tb;
       test = "workload";
     end
     $display("test %s", test);
-    if (!(test inside {"workload", "qpsk", "psk8", "estimator", "failing", "framing", "backpressure", "core_reset",
-                       "ring_reset", "registers"})) begin
+    if (!(test inside {"workload", "qpsk", "psk8", "estimator", "failing", "erasures", "framing", "backpressure",
+                       "core_reset", "ring_reset", "registers"})) begin
       fail($sformatf("unknown test %s", test));
       finish_run();
     end
@@ -1130,6 +1130,14 @@ module iliamna_fec_tb;
     end
   end
 
+  initial begin
+    #1;
+    if (test == "erasures") begin
+      run_cases('{"erasure_limit", "erasure_off"});
+      finish_run();
+    end
+  end
+
   initial begin
     #1;
     if (test == "framing") begin
diff --git a/tests/unit/rs/rs_decoder_tb.sv b/tests/unit/rs/rs_decoder_tb.sv
index 444b0ab..ab96bc5 100644
--- a/tests/unit/rs/rs_decoder_tb.sv
+++ b/tests/unit/rs/rs_decoder_tb.sv
@@ -105,6 +105,25 @@ module rs_decoder_tb;
     end
   end
 
+  // ENGINE TIME
+  // Counted from the take to the result, with the cycles in which a correction write waited for an input write.
+  longint take_cycle = 0;
+  int     write_waits = 0;
+
+  always @(posedge clk) begin
+    if (dut.take) begin
+      take_cycle <= cycle;
+      write_waits <= 0;
+    end else if (dut.engine_write_want && !dut.engine_write_grant) begin
+      write_waits <= write_waits + 1;
+    end
+    if (dut.result_valid) begin
+      $display("ENGINE t %0d length %0d ok %0d fallback %0d count %0d cycles %0d waits %0d",
+               block_rs_code ? 4 : 8, dut.result_codeword ? block_length1 : block_length0, dut.result_ok,
+               dut.result_fallback, dut.result_count, cycle - take_cycle + 1, write_waits);
+    end
+  end
+
   // OUTPUT MONITOR
   // Bytes and status words are checked as one ordered stream, which also checks their order.
   always @(posedge clk) begin
diff --git a/tests/unit/rs/run.py b/tests/unit/rs/run.py
index d896ccd..6e05a1b 100644
--- a/tests/unit/rs/run.py
+++ b/tests/unit/rs/run.py
@@ -13,7 +13,7 @@ ROOT = Path(__file__).resolve().parents[3]
 sys.path.insert(0, str(ROOT))
 
 from model.rs import (RsBlock, chien_forney, erasure_positions, key_equation,  # noqa: E402
-                      rs_encode, syndromes)
+                      rs_decode, rs_encode, syndromes)
 
 BUILD = ROOT / "build" / "unit_rs"
 BENCH = Path(__file__).resolve().parent / "rs_decoder_tb.sv"
@@ -32,6 +32,9 @@ SOURCES = [
 
 BLOCK, PASS, BIT, BYTE, STATUS, END_PASS, BUFFER, FINISH = 1, 2, 3, 4, 5, 6, 7, 9
 
+# Engine schedule from the take to the result for n = 255, 2t - 2 erasures and one error
+ENGINE_BOUND = {8: 385, 4: 329}
+
 
 # CODEWORD DAMAGE
 
@@ -54,6 +57,17 @@ def damage(rng, codeword, t, threshold, erasures, errors, weak_extra=0, wrong=0.
     return bytes(received), reliabilities
 
 
+def placed(rng, codeword, threshold, weak, wrong):
+    """Weak bytes and wrong bytes at the given positions; a wrong byte that is not weak is a strong error."""
+    received = bytearray(codeword)
+    reliabilities = [rng.randrange(threshold, 4) for _ in codeword]
+    for position in weak:
+        reliabilities[position] = rng.randrange(0, max(threshold, 1))
+    for position in wrong:
+        received[position] ^= rng.randrange(1, 256)
+    return bytes(received), reliabilities
+
+
 def garbage(rng, n):
     return bytes(rng.randrange(256) for _ in range(n)), [rng.randrange(4) for _ in range(n)]
 
@@ -89,11 +103,13 @@ class Writer:
         self.block_count = 0
         self.corrupted = False
 
-    def block(self, rng, lengths, t, threshold, passes, ready_mode=1, gap_style="mixed", require=None):
+    def block(self, rng, lengths, t, threshold, passes, ready_mode=1, gap_style="mixed", require=None,
+              expect=None):
         """passes: one list per pass of (received, reliabilities) per codeword.
 
         require, when given, is the model's codeword_failed mask expected after each pass, so that a
         scenario whose damage happened to decode (or miscorrect) differently is redrawn by the caller.
+        expect, when given, is the corrected count and fallback flag of each codeword after the last pass.
         """
         seed = rng.randrange(1, 128)
         number = self.block_count % 16
@@ -119,6 +135,8 @@ class Writer:
             records.append((END_PASS, int(model.complete), model.codeword_failed()))
             if require is not None and model.codeword_failed() != require[index]:
                 raise ValueError("scenario drew a different outcome")
+        if expect is not None and list(zip(model.corrected, model.fallback)) != expect:
+            raise ValueError("scenario drew a different count or fallback flag")
         self.records += records
         self.block_count += 1
         return model
@@ -172,6 +190,31 @@ def message(rng, n, t):
     return rs_encode(bytes(rng.randrange(256) for _ in range(n - 2 * t)), t)
 
 
+def miscorrected_case():
+    """The first draw of a fixed sequence that decodes to a codeword other than the one sent.
+
+    Each draw is an RS(255,247) codeword with 8 weak bytes, all wrong, and one strong error. With seed 7 this
+    is the eighth draw, which decodes in fallback with 4 corrections to a codeword 13 bytes away from the sent one.
+    """
+    rng = random.Random(7)
+    for draw in range(100):
+        sent = rs_encode(bytes(rng.randrange(256) for _ in range(247)), 4)
+        received = bytearray(sent)
+        reliabilities = [3] * 255
+        positions = rng.sample(range(255), 9)
+        for position in positions[:8]:
+            reliabilities[position] = 0
+            received[position] ^= rng.randrange(1, 256)
+        received[positions[8]] ^= rng.randrange(1, 256)
+        ok, decoded, _, _ = rs_decode(bytes(received), reliabilities, 4, 1)
+        if ok and decoded != sent:
+            distance = sum(a != b for a, b in zip(decoded, sent))
+            if draw != 7 or distance != 13:
+                raise ValueError("scenario drew a different outcome")
+            return sent, bytes(received), reliabilities
+    raise ValueError("scenario drew a different outcome")
+
+
 def scenarios(writer, rng):
     # Random single-pass blocks of both codes, full and shortened, within and beyond capacity
     for index in range(24):
@@ -215,15 +258,63 @@ def scenarios(writer, rng):
     received[weak[0]] ^= 0x81
     writer.block(rng, [255, 0], 4, 3, [[(bytes(received), reliabilities)]], require=[0b00])
 
-    # Sixteen corrected bytes, the largest count in the status word
-    codeword = message(rng, 255, 8)
-    writer.block(rng, [255, 0], 8, 3, [[damage(rng, codeword, 8, 3, 16, 0, wrong=1.0)]], require=[0])
+    # 2t - 1 erasures, all wrong: the most corrected bytes, 15 on RS(255,239) and 7 on RS(255,247)
+    for t in (8, 4):
+        for n in (255, 2 * t + 1):
+            codeword = message(rng, n, t)
+            weak = rng.sample(range(n), 2 * t - 1)
+            writer.block(rng, [n, 0], t, 3, [[placed(rng, codeword, 3, weak, weak)]],
+                         require=[0], expect=[(2 * t - 1, False)])
+
+    # Exactly 2t weak bytes: errors only with the fallback flag, so t wrong decode and t + 1 wrong fail
+    for t in (8, 4):
+        codeword = message(rng, 200, t)
+        weak = rng.sample(range(200), 2 * t)
+        writer.block(rng, [200, 0], t, 1, [[placed(rng, codeword, 1, weak, weak[:t])]],
+                     require=[0], expect=[(t, True)])
+        redraw(lambda: writer.block(rng, [200, 0], t, 1, [[placed(rng, codeword, 1, weak, weak[:t + 1])]],
+                                    require=[1], expect=[(0, True)]))
+
+    # 2t - 1 erasures and one strong error always fail, with the error in a message or a check byte
+    for t in (8, 4):
+        check = list(range(255 - 2 * t, 255))
+        error = rng.randrange(255 - 2 * t)
+        cases = [(255, error, rng.sample([p for p in range(255) if p != error], 2 * t - 1))]
+        error = rng.choice(check)
+        cases.append((255, error, [p for p in check if p != error]))
+        cases.append((2 * t + 1, 0, rng.sample(range(1, 2 * t + 1), 2 * t - 1)))
+        cases.append((2 * t + 1, 2 * t, rng.sample(range(2 * t), 2 * t - 1)))
+        for n, error, weak in cases:
+            codeword = message(rng, n, t)
+            wrong = [error] + [p for p in weak if rng.random() < 0.7]
+            writer.block(rng, [n, 0], t, 2, [[placed(rng, codeword, 2, weak, wrong)]],
+                         require=[1], expect=[(0, False)])
 
-    # Exactly 2t erasures (decodes), and 2t - 1 erasures with one error (fails)
-    for erasures, errors in ((16, 0), (15, 1)):
-        codeword = message(rng, 200, 8)
-        redraw(lambda: writer.block(rng, [200, 0], 8, 1, [[damage(rng, codeword, 8, 1, erasures, errors)]],
-                                    require=[errors]))
+    # 17 weak bytes and more, where the erasure count saturates: errors only with the fallback flag
+    for t in (8, 4):
+        for count in (17, 33, 100):
+            codeword = message(rng, 255, t)
+            weak = rng.sample(range(255), count)
+            writer.block(rng, [255, 0], t, 2, [[placed(rng, codeword, 2, weak, weak[:t])]],
+                         require=[0], expect=[(t, True)])
+
+    # Threshold 0 erases no byte of reliability 0, and threshold 3 erases every byte of reliability 2
+    for t in (8, 4):
+        codeword = message(rng, 255, t)
+        weak = rng.sample(range(255), 2 * t)
+        writer.block(rng, [255, 0], t, 0, [[placed(rng, codeword, 0, weak, weak[:t])]],
+                     require=[0], expect=[(t, False)])
+        weak = rng.sample(range(255), 2 * t - 1)
+        received, reliabilities = placed(rng, codeword, 3, weak, weak)
+        reliabilities = [2 if reliability < 3 else 3 for reliability in reliabilities]
+        writer.block(rng, [255, 0], t, 3, [[(received, reliabilities)]], require=[0], expect=[(2 * t - 1, False)])
+
+    # Limit of the bounded-distance decoder, outside the guarantee of the erasure rule: 2t weak bytes, all wrong,
+    # and one strong error are 2t + 1 errors for the errors-only decode, which here miscorrects under a good status
+    sent, received, reliabilities = miscorrected_case()
+    model = writer.block(rng, [255, 0], 4, 1, [[(received, reliabilities)]], require=[0], expect=[(4, True)])
+    if model.buffer[0] == sent:
+        raise ValueError("scenario drew a different outcome")
 
     # Kept codeword: codeword 0 fails in pass 1 and decodes in pass 2, codeword 1 keeps its pass-1 bytes
     for t in (8, 4):
@@ -267,7 +358,8 @@ def scenarios(writer, rng):
     codeword = message(rng, 100, 4)
     redraw(lambda: writer.block(rng, [100, 0], 4, 3, [[damage(rng, codeword, 4, 3, 12, 5)]], require=[0b01]))
 
-    # Latency at the SOVA rate with the output always ready: full codeword, worst key equation
+    # Latency at the SOVA rate with the output always ready: full codeword, then the most engine cycles
+    # (2t - 2 erasures and one error, all wrong, for 2t - 1 corrections)
     for t in (8, 4):
         first = message(rng, 128, t)
         second = message(rng, 255, t)
@@ -275,21 +367,38 @@ def scenarios(writer, rng):
             [damage(rng, first, t, 0, 0, t), damage(rng, second, t, 0, 0, t)],
         ], ready_mode=0, gap_style="sova")
         writer.block(rng, [128, 255], t, 2, [
-            [damage(rng, first, t, 2, 2 * t, 0), damage(rng, second, t, 2, 2 * t, 0)],
-        ], ready_mode=0, gap_style="sova")
+            [damage(rng, first, t, 2, 2 * t - 2, 1, wrong=1.0), damage(rng, second, t, 2, 2 * t - 2, 1, wrong=1.0)],
+        ], ready_mode=0, gap_style="sova", require=[0], expect=[(2 * t - 1, False), (2 * t - 1, False)])
 
 
 def coverage(records):
     """Counts of the status word cases that the vectors reached."""
-    words = [r[1] for r in records if r[0] == STATUS]
+    coded = []
+    code = 8
+    for record in records:
+        if record[0] == BLOCK:
+            code = 4 if record[3] else 8
+        elif record[0] == STATUS:
+            coded.append((code, record[1]))
+    words = [w for _, w in coded]
     failed = sum(w & 1 for w in words)
     fallback = sum((w >> 8) & 1 for w in words)
     fallback_ok = sum(1 for w in words if (w >> 8) & 1 and not w & 1)
-    corrected = [(w >> 3) & 0x1F for w in words if not w & 1]
     later = sum(1 for w in words if (w >> 1) & 3 > 1)
+    most = {t: [(w >> 3) & 0x1F for code, w in coded if code == t and not w & 1] for t in (8, 4)}
     return (f"status words {len(words)}: failed {failed}, fallback {fallback} ({fallback_ok} decoded), "
-            f"output after pass 1 {later}, corrected counts {min(corrected)} to {max(corrected)}, "
-            f"16 corrected {corrected.count(16)}")
+            f"output after pass 1 {later}, most corrected {max(most[8])} for t = 8 ({most[8].count(15)} times) "
+            f"and {max(most[4])} for t = 4 ({most[4].count(7)} times)")
+
+
+def engine_times(log):
+    """Worst engine time of each code, from the take to the result, less the cycles a correction write waited."""
+    worst = {t: 0 for t in ENGINE_BOUND}
+    for match in re.finditer(r"^ENGINE t (\d+) length \d+ ok \d+ fallback \d+ count \d+ cycles (\d+) waits (\d+)$",
+                             log, re.M):
+        t, cycles, waits = (int(value) for value in match.groups())
+        worst[t] = max(worst[t], cycles - waits)
+    return worst
 
 
 # BUILD AND RUN
@@ -337,6 +446,8 @@ def main():
     latencies = [line for line in log.splitlines() if line.startswith("LATENCY") and "ready_mode 0" in line]
     for line in latencies:
         print(line)
+    worst = engine_times(log)
+    print("engine cycles " + ", ".join(f"t = {t}: worst {worst[t]}, bound {ENGINE_BOUND[t]}" for t in ENGINE_BOUND))
     match = re.search(r"RESULT checks (\d+) errors (\d+)", log)
     if result.returncode != 0 or not match:
         print(log[-3000:])
@@ -344,6 +455,8 @@ def main():
     checks, errors = int(match.group(1)), int(match.group(2))
     if errors != 0 or checks != expected_checks:
         raise SystemExit(f"rs bench: FAIL, {errors} mismatches, {checks} of {expected_checks} checks")
+    if worst != ENGINE_BOUND:
+        raise SystemExit("rs bench: FAIL, engine time above the bound or the worst case not reached")
     print(f"rs bench: PASS, {writer.block_count} blocks, {checks} checks")
     print(coverage(writer.records))
 
