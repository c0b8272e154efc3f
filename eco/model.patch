diff --git a/model/make_cases.py b/model/make_cases.py
index 4f1d0a1..0aa6abd 100644
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -10,6 +10,7 @@ from multiprocessing import Pool
 
 from model import channel
 from model import interleaver
+from model import rs
 from model import transmitter
 from model.iliamna_fec import (DEFAULT_CONTROL, Descriptor, IliamnaFec, received_codewords, sample_word, split_sample,
                                split_status)
@@ -204,6 +205,45 @@ def weak_and_wrong(codeword, weak, wrong, threshold):
     return check
 
 
+def byte_counts(codeword, threshold, weak, weak_wrong, strong_wrong):
+    """Bytes of one codeword in pass 1 with reliability below threshold, the wrong ones among them, and the wrong
+    ones among the rest."""
+    def check(result, sent):
+        values, reliabilities = received_codewords(sent.descriptor, result.bits[0])[codeword]
+        found = [0, 0, 0]
+        for value, sent_value, reliability in zip(values, sent.codewords[codeword], reliabilities):
+            low = reliability < threshold
+            found[0] += low
+            found[1] += low and value != sent_value
+            found[2] += not low and value != sent_value
+        if found != [weak, weak_wrong, strong_wrong]:
+            return (f"{found[0]} bytes below {threshold}, {found[1]} of them wrong, {found[2]} other wrong bytes, "
+                    f"not {weak}, {weak_wrong} and {strong_wrong}")
+        return None
+    return check
+
+
+def no_fallback(codeword):
+    def check(result, sent):
+        entry = result.codewords[codeword]
+        if not entry.decoded or entry.fallback:
+            return f"codeword {codeword} did not decode without the fallback"
+        return None
+    return check
+
+
+def miscorrects_all_erased(codeword, threshold):
+    """With every weak byte of pass 1 erased, even 2t of them, the codeword decodes to wrong bytes."""
+    def check(result, sent):
+        values, reliabilities = received_codewords(sent.descriptor, result.bits[0])[codeword]
+        weak = [position for position, reliability in enumerate(reliabilities) if reliability < threshold]
+        ok, corrected, _ = rs.decode_with_erasures(values, weak, sent.descriptor.t)
+        if not ok or list(corrected) == list(sent.codewords[codeword]):
+            return f"codeword {codeword} with all {len(weak)} weak bytes erased is not miscorrected"
+        return None
+    return check
+
+
 def passes(count):
     def check(result, sent):
         return None if result.passes == count else f"{result.passes} passes, not {count}"
@@ -360,6 +400,75 @@ def case_weak_bytes():
                 control=0x0057)
 
 
+def erasure_block(tag, description, rs_code, faded, jammed, checks):
+    """BPSK 16 x 128, one codeword of 127 bytes, pass limit 1, with faded and jammed byte ranges."""
+    shapes = [fade_bytes(first, end, 0.025) for first, end in faded]
+    shapes += [jam_bytes(first, end, 300.0) for first, end in jammed]
+    return good_block(tag, description, 1, 16, 128, [127], rs_code=rs_code, pass_limit=1, shape=combine(*shapes),
+                      checks=checks)
+
+
+def erasure_limit_blocks(first, rs_code, tags, wrong):
+    """The six blocks of one code, from block number first. wrong holds the wrong weak bytes of each."""
+    t = 8 if rs_code == 0 else 4
+    code = f"BPSK 16 x 128, RS(127,{127 - 2 * t}), pass limit 1"
+    double = [(40, 40 + 2 * t)]
+    fewer = [(40, 39 + 2 * t)]
+    double_text = f"bytes 40 to {39 + 2 * t} faded, {2 * t} weak bytes"
+    fewer_text = f"bytes 40 to {38 + 2 * t} faded, {2 * t - 1} weak bytes"
+    return [
+        erasure_block(f"erasure_limit/{first}/{tags[0]}",
+                      f"{code}: the check bytes {127 - 2 * t} to 126 faded, {2 * t} weak bytes with {wrong[0]} "
+                      f"wrong, byte 100 jammed: decoded for errors only with the fallback flag. With all {2 * t} "
+                      f"weak bytes erased it would be miscorrected under a good status, with byte 100 left wrong",
+                      rs_code, [(127 - 2 * t, 127)], [(100, 101)],
+                      [byte_counts(0, 3, 2 * t, wrong[0], 1), falls_back(0), corrects, miscorrects_all_erased(0, 3)]),
+        erasure_block(f"erasure_limit/{first + 1}/{tags[1]}",
+                      f"{code}: {fewer_text} with {wrong[1]} wrong, byte 100 jammed: fails", rs_code, fewer,
+                      [(100, 101)], [byte_counts(0, 3, 2 * t - 1, wrong[1], 1), fails(0)]),
+        erasure_block(f"erasure_limit/{first + 2}/{tags[2]}",
+                      f"{code}: {fewer_text} with {wrong[2]} wrong: decoded with all of them erased", rs_code, fewer,
+                      [], [byte_counts(0, 3, 2 * t - 1, wrong[2], 0), no_fallback(0), corrects]),
+        erasure_block(f"erasure_limit/{first + 3}/{tags[3]}",
+                      f"{code}: {double_text} with {wrong[3]} wrong: decoded for errors only with the fallback flag",
+                      rs_code, double, [], [byte_counts(0, 3, 2 * t, wrong[3], 0), falls_back(0), corrects]),
+        erasure_block(f"erasure_limit/{first + 4}/{tags[4]}",
+                      f"{code}: bytes 40 to {40 + 2 * t} faded, {2 * t + 1} weak bytes with {wrong[4]} wrong: "
+                      f"decoded for errors only with the fallback flag", rs_code, [(40, 41 + 2 * t)], [],
+                      [byte_counts(0, 3, 2 * t + 1, wrong[4], 0), falls_back(0), corrects]),
+        erasure_block(f"erasure_limit/{first + 5}/{tags[5]}",
+                      f"{code}: {fewer_text} with {wrong[5]} wrong, bytes 90 and 100 jammed. Two errors beside "
+                      f"{2 * t - 1} erasures are beyond 2e + rho <= 2t, and the codeword fails", rs_code, fewer,
+                      [(90, 91), (100, 101)], [byte_counts(0, 3, 2 * t - 1, wrong[5], 2), fails(0)]),
+    ]
+
+
+def case_erasure_limit():
+    # Faded bytes are weak at threshold 3, and some of them are wrong. A jammed byte is wrong with full
+    # reliability, so it is never erased. The first block of each code fades the check bytes, so that a
+    # miscorrection leaves few wrong message bytes and the testbench still reaches its status word.
+    blocks = erasure_limit_blocks(0, 0, (11, 2, 2, 10, 0, 44), (5, 2, 7, 8, 8, 0)) \
+        + erasure_limit_blocks(6, 1, (39, 11, 12, 0, 1, 49), (3, 3, 6, 4, 4, 0))
+    return Case("erasure_limit", "At most 2t - 1 erasures. A codeword with 2t or 2t + 1 weak bytes decodes for "
+                "errors only, and one error beside 2t - 1 erasures is detected. Two errors beside 2t - 1 erasures, "
+                "beyond the guarantee, fail here.", blocks, control=0x0057)
+
+
+def case_erasure_off():
+    blocks = [
+        erasure_block("erasure_off/0/6", "BPSK 16 x 128, RS(127,111), pass limit 1: bytes 40 to 55 faded, 16 bytes "
+                      "below reliability 3 with 3 wrong, byte 100 jammed: at threshold 0 no byte is weak, and the "
+                      "codeword is decoded for errors only without the fallback flag", 0, [(40, 56)], [(100, 101)],
+                      [byte_counts(0, 3, 16, 3, 1), no_fallback(0), corrects]),
+        erasure_block("erasure_off/1/11", "BPSK 16 x 128, RS(127,119), pass limit 1: bytes 40 to 47 faded, 8 bytes "
+                      "below reliability 3 with 3 wrong, byte 100 jammed: at threshold 0 no byte is weak, and the "
+                      "codeword is decoded for errors only without the fallback flag", 1, [(40, 48)], [(100, 101)],
+                      [byte_counts(0, 3, 8, 3, 1), no_fallback(0), corrects]),
+    ]
+    return Case("erasure_off", "Threshold 0: faded bytes are not erased, and codewords decode for errors only.",
+                blocks, control=0x0054)
+
+
 def case_estimator():
     blocks = [
         good_block("estimator/0/7", "8PSK 1 x 2048, estimate errors: one codeword needs pass 2", 3, 1, 2048,
@@ -413,6 +522,8 @@ CASES = {
     "rs247": case_rs247,
     "failing": case_failing,
     "weak_bytes": case_weak_bytes,
+    "erasure_limit": case_erasure_limit,
+    "erasure_off": case_erasure_off,
     "estimator": case_estimator,
     "framing": case_framing,
     "workload": case_workload,
diff --git a/model/rs.py b/model/rs.py
index 966b4ea..8871106 100644
--- a/model/rs.py
+++ b/model/rs.py
@@ -83,9 +83,13 @@ def syndromes(received, t):
 
 
 def erasure_positions(reliabilities, t, threshold):
-    """Weak byte positions, the fallback flag and the positions actually erased."""
+    """Positions to erase and the fallback flag.
+
+    At most 2t - 1 weak bytes are erased, so that a check byte is left to detect a further error. With 2t or
+    more weak bytes the codeword falls back to errors only.
+    """
     weak = [i for i, reliability in enumerate(reliabilities) if reliability < threshold]
-    fallback = len(weak) > 2 * t
+    fallback = len(weak) >= 2 * t
     return (weak if not fallback else []), fallback
 
 
@@ -154,26 +158,35 @@ def chien_forney(locator, evaluator, n):
     return roots, corrections
 
 
-def rs_decode(received, reliabilities, t, threshold):
-    """Decode one codeword as the RTL does.
+def decode_with_erasures(received, erasures, t):
+    """Errors-and-erasures decode with the given erasure positions.
 
-    Returns (ok, corrected_bytes, corrected_count, fallback). A failed codeword
-    keeps its received bytes and reports a count of 0.
+    Returns (ok, corrected_bytes, corrected_count). A failed codeword keeps
+    its received bytes and reports a count of 0.
     """
     received = bytes(received)
     n = len(received)
-    erasures, fallback = erasure_positions(reliabilities, t, threshold)
     syndrome = syndromes(received, t)
     if not any(syndrome):
-        return True, received, 0, fallback
+        return True, received, 0
     locator, evaluator, length = key_equation(syndrome, erasures, n, t)
     roots, corrections = chien_forney(locator, evaluator, n)
     if roots != length or 2 * length > 2 * t + len(erasures):
-        return False, received, 0, fallback
+        return False, received, 0
     corrected = bytearray(received)
     for position, value in corrections:
         corrected[position] ^= value
-    return True, bytes(corrected), len(corrections), fallback
+    return True, bytes(corrected), len(corrections)
+
+
+def rs_decode(received, reliabilities, t, threshold):
+    """Decode one codeword as the RTL does.
+
+    Returns (ok, corrected_bytes, corrected_count, fallback).
+    """
+    erasures, fallback = erasure_positions(reliabilities, t, threshold)
+    ok, corrected, count = decode_with_erasures(received, erasures, t)
+    return ok, corrected, count, fallback
 
 
 # UNIT BEHAVIOUR OVER A BLOCK
diff --git a/model/test_model.py b/model/test_model.py
index 6faee44..1a0b625 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -173,6 +173,67 @@ def test_noisy_block_corrects():
     assert sum(status["corrected"] for status in statuses(outputs)) > 0
 
 
+# ERASURE LIMIT
+
+def weak_codeword(t, seed, weak, wrong):
+    """A 40-byte codeword and its received copy with weak bytes below threshold 3, the first few of them wrong."""
+    generator = random.Random(seed)
+    codeword = rs.rs_encode([generator.randrange(256) for _ in range(40 - 2 * t)], t)
+    positions = sorted(generator.sample(range(40), weak))
+    received = bytearray(codeword)
+    reliabilities = [3] * 40
+    for index, position in enumerate(positions):
+        reliabilities[position] = generator.randrange(3)
+        if index < wrong:
+            received[position] ^= generator.randrange(1, 256)
+    return codeword, received, reliabilities, positions
+
+
+def test_double_weak_falls_back():
+    for t in (8, 4):
+        for seed in range(4):
+            codeword, received, reliabilities, weak = weak_codeword(t, seed, 2 * t, t - 1)
+            strong = random.Random(seed).choice([position for position in range(40) if position not in weak])
+            received[strong] ^= 0x35
+            assert rs.erasure_positions(reliabilities, t, 3) == ([], True)
+            ok, corrected, count, fallback = rs.rs_decode(received, reliabilities, t, 3)
+            assert ok and fallback and corrected == codeword and count == t, (t, seed)
+
+            # Erasing all 2t weak bytes leaves no check byte, so the strong error is miscorrected.
+            ok, corrected, _ = rs.decode_with_erasures(received, weak, t)
+            assert ok and corrected != codeword, (t, seed)
+
+
+def test_error_beside_erasures_fails():
+    for t in (8, 4):
+        codeword, received, reliabilities, weak = weak_codeword(t, 10 + t, 2 * t - 1, t)
+        assert rs.erasure_positions(reliabilities, t, 3) == (weak, False)
+        strong = [position for position in range(40) if position not in weak]
+        for position in (strong[0], strong[len(strong) // 2], strong[-1]):
+            for value in range(1, 256):
+                changed = bytearray(received)
+                changed[position] ^= value
+                ok, corrected, count, fallback = rs.rs_decode(changed, reliabilities, t, 3)
+                assert not ok and not fallback and corrected == changed and count == 0, (t, position, value)
+
+
+def test_weak_bytes_alone_decode():
+    for t in (8, 4):
+        for weak_count, wrong, expected_fallback in ((2 * t - 1, 2 * t - 1, False), (2 * t, t, True)):
+            codeword, received, reliabilities, _ = weak_codeword(t, 20 + weak_count, weak_count, wrong)
+            ok, corrected, count, fallback = rs.rs_decode(received, reliabilities, t, 3)
+            assert ok and corrected == codeword and count == wrong and fallback == expected_fallback, (t, weak_count)
+
+
+def test_threshold_zero_erases_nothing():
+    for t in (8, 4):
+        codeword, received, _, _ = weak_codeword(t, 30 + t, 2 * t, t)
+        reliabilities = [0] * 40
+        assert rs.erasure_positions(reliabilities, t, 0) == ([], False)
+        ok, corrected, count, fallback = rs.rs_decode(received, reliabilities, t, 0)
+        assert ok and not fallback and corrected == codeword and count == t, t
+
+
 # OUTPUT ORDER
 
 def test_failed_codeword_goes_out_as_received():
