diff --git a/model/gen_cases.py b/model/gen_cases.py
index 8c5d28f..c7db61d 100755
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -161,6 +161,75 @@ def case_short(rng):
     return stream
 
 
+def case_eps(rng):
+    stream = Stream()
+    damaged = lambda eps, k, n: model.config_word(eps, k, n)
+
+    # one line for each class of eps, most damaged ones after a usable one
+    lines = [
+        (fp_bits(2.0 ** -3), 1, 4),
+        (fp.NEG_ZERO, 1, 4),
+        (fp_bits(2.0 ** -2), 1, 4),
+        (fp_bits(-0.25), 1, 4),
+        (fp.POS_ZERO, 1, 4),
+        (fp.POS_INF, 0, 3),
+        (0x00000123, 1, 4),
+        (fp.NEG_INF, 2, 6),
+        (fp_bits(2.0 ** -5), 1, 4),
+        (0x7FC12345, 1, 4),
+        (fp_bits(2.0 ** -4), 1, 4),
+        (0x807FFFFF, 7, 9),
+        (fp_bits(2.0 ** -1), 1, 4),
+        (0xFFA00001, 1, 4),
+        (fp.MIN_NORMAL, 1, 4),
+        (fp_bits(-(2.0 ** -6)), 1, 3),
+    ]
+    for eps, k, n in lines:
+        stream.config(eps, k, n)
+        stream.samples(random_samples(rng, n))
+
+    # damaged beat inside a line's last sample applies to the next line only
+    stream.config(fp_bits(2.0 ** -3), 1, 4)
+    block = random_samples(rng, 4)
+    stream.samples(block[:3])
+    stream.sample(block[3], {4: [damaged(0xC0000000, 1, 4)]})
+    stream.samples(random_samples(rng, 4))
+
+    # damaged beat between the beats of a line's first sample applies to that line
+    stream.config(fp_bits(2.0 ** -2), 2, 9)
+    block = random_samples(rng, 5)
+    stream.sample(block[0], {2: [damaged(0xFFC00000, 1, 5)]})
+    stream.samples(block[1:])
+
+    # the same just before the first sample's last beat, then +0 overrides a damaged beat there
+    stream.config(fp_bits(2.0 ** -4), 1, 6)
+    block = random_samples(rng, 4)
+    stream.sample(block[0], {7: [damaged(0x80000000, 1, 4)]})
+    stream.samples(block[1:])
+    block = random_samples(rng, 4)
+    stream.config(0xBF800000, 1, 4)
+    stream.sample(block[0], {6: [model.config_word(fp.POS_ZERO, 1, 4)]})
+    stream.samples(block[1:])
+
+    # back to back: damaged then usable, usable then damaged
+    stream.config(fp.NEG_INF, 0, 3)
+    stream.config(fp_bits(2.0 ** -5), 1, 4)
+    stream.samples(random_samples(rng, 4))
+    stream.config(fp_bits(2.0 ** -5), 0, 3)
+    stream.config(0x7F800001, 1, 4)
+    stream.samples(random_samples(rng, 4))
+
+    # damaged beat in the middle of a line, then overridden before the next line
+    stream.config(fp_bits(2.0 ** -3), 1, 5)
+    block = random_samples(rng, 5)
+    stream.samples(block[:2])
+    stream.sample(block[2], {3: [damaged(0xFF800000, 1, 4)]})
+    stream.samples(block[3:])
+    stream.config(fp.POS_ZERO, 1, 4)
+    stream.samples(random_samples(rng, 4))
+    return stream
+
+
 def full_scale_patterns(rng):
     """Samples of +32767 and -32768 that drive the windowed sums to their extremes."""
     low = FULL_NEGATIVE
@@ -284,6 +353,7 @@ CASES = [
     ("stress", case_stress, 6),
     ("reset_a", case_reset_a, 7),
     ("reset_b", case_reset_b, 8),
+    ("eps", case_eps, 9),
 ]
 
 
diff --git a/model/hbf_model.py b/model/hbf_model.py
index 423c2eb..e669852 100755
--- a/model/hbf_model.py
+++ b/model/hbf_model.py
@@ -76,7 +76,9 @@ def decode_beat(word):
 def sanitize(word):
     eps = word & 0xFFFFFFFF
     biased = (eps >> 23) & 0xFF
-    if eps >> 31 or biased == 0 or biased == 0xFF:
+    if eps >> 31 or biased == 0xFF:
+        eps = EPS_RESET
+    elif biased == 0:
         eps = fp.POS_ZERO
     k = min((word >> 32) & 7, 4)
     n = (word >> 48) & 0xFFFF
diff --git a/model/test_model.py b/model/test_model.py
index f49c3e5..a722666 100755
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -372,15 +372,21 @@ def check_sanitize(sanitize=model.sanitize):
         (word(0x3D000000, 4, 9), model.LineConfig(0x3D000000, 4, 9)),
         (word(0x3D000000, 0, 0), model.LineConfig(0x3D000000, 0, 65536)),
         (word(0x3D000000, 1, 0xFFFF), model.LineConfig(0x3D000000, 1, 65535)),
-        (word(0xBD000000, 2, 9), model.LineConfig(0, 2, 9)),
-        (word(0x80000000, 2, 9), model.LineConfig(0, 2, 9)),
-        (word(0x7F800000, 2, 9), model.LineConfig(0, 2, 9)),
-        (word(0xFF800000, 2, 9), model.LineConfig(0, 2, 9)),
-        (word(0x7FC00000, 2, 9), model.LineConfig(0, 2, 9)),
-        (word(0x7F800001, 2, 9), model.LineConfig(0, 2, 9)),
+        (word(0xBD000000, 2, 9), model.LineConfig(0x3C800000, 2, 9)),
+        (word(0x80000000, 2, 9), model.LineConfig(0x3C800000, 2, 9)),
+        (word(0x7F800000, 2, 9), model.LineConfig(0x3C800000, 2, 9)),
+        (word(0xFF800000, 2, 9), model.LineConfig(0x3C800000, 2, 9)),
+        (word(0x7FC00000, 2, 9), model.LineConfig(0x3C800000, 2, 9)),
+        (word(0x7F800001, 2, 9), model.LineConfig(0x3C800000, 2, 9)),
         (word(0x00000001, 2, 9), model.LineConfig(0, 2, 9)),
         (word(0x007FFFFF, 2, 9), model.LineConfig(0, 2, 9)),
         (word(0x00000000, 2, 9), model.LineConfig(0, 2, 9)),
+        (word(0x807FFFFF, 2, 9), model.LineConfig(0x3C800000, 2, 9)),
+        (word(0x80000001, 2, 9), model.LineConfig(0x3C800000, 2, 9)),
+        (word(0xFFC12345, 2, 9), model.LineConfig(0x3C800000, 2, 9)),
+        (word(0x7FA00001, 2, 9), model.LineConfig(0x3C800000, 2, 9)),
+        (word(0xBC800000, 2, 9), model.LineConfig(0x3C800000, 2, 9)),
+        (word(0xBE800000, 2, 9), model.LineConfig(0x3C800000, 2, 9)),
         (word(0x00800000, 2, 9), model.LineConfig(0x00800000, 2, 9)),
         (word(0x7F7FFFFF, 2, 9), model.LineConfig(0x7F7FFFFF, 2, 9)),
         (word(0x3D000000, 3, 9, 0x1FFF, (1 << 64) - 1), model.LineConfig(0x3D000000, 3, 9)),
