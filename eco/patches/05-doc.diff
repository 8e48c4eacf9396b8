diff --git a/doc/interface.rst b/doc/interface.rst
index 5699086..4222227 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -69,8 +69,12 @@ Out-of-range fields are handled as follows.
 
 - ``K`` of 5, 6 or 7 is taken as 4.
 - ``N = 0`` is taken as 65536.
-- An ``eps`` that is negative (sign bit set, -0 included), infinite, NaN or
-  subnormal is taken as +0.
+- An ``eps`` of +0 or a positive subnormal (sign bit clear, exponent field
+  zero) is taken as +0, which means no loading.
+- An ``eps`` that is negative (sign bit set, -0 and negative subnormals
+  included), infinite or NaN marks a damaged beat. Its ``eps`` is taken as
+  the reset value, 1/64 (0x3C800000), and its ``K`` and ``N`` follow the
+  rules above.
 
 Lines
 ~~~~~
@@ -141,6 +145,7 @@ configuration beat while a line is in progress    applies to the next line
 two configuration beats before a line             the later one applies
 configuration beat between the beats of a         applies to that line if the line's first sample has not
 line's first sample                               yet received its last beat, else to the next line
+damaged configuration beat                        follows the rules above like any other, with ``eps`` 1/64
 sample complete while the ``next`` slot is full   its beats wait in the FIFO
 FIFO full                                         ``in_ready`` is low; no beat is lost
 output buffer full                                solver programs and then frames wait; nothing is lost
diff --git a/doc/plan.rst b/doc/plan.rst
index 56e411f..2f59038 100644
--- a/doc/plan.rst
+++ b/doc/plan.rst
@@ -259,8 +259,11 @@ stage counts beats and samples. When the last beat of a sample is written
 it marks the slot full and, for a line's first sample, copies the shadow
 configuration into the line configuration that travels with the sample.
 Configuration beats therefore never wait, and the last one before a line's
-first sample applies to that line. Sample beats wait at the FIFO output
-while the ``next`` slot is full.
+first sample applies to that line. Before the shadow configuration is
+loaded, a damaged ``eps`` (sign bit set, so -0 and negative subnormals too,
+infinite or NaN) is replaced by the reset value 1/64, and a positive
+subnormal one by +0, as the interface document gives.
+Sample beats wait at the FIFO output while the ``next`` slot is full.
 
 Register file (``hbf_regfile``)
 ~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~
diff --git a/tests/cases/README.rst b/tests/cases/README.rst
index 92432be..dcfc595 100644
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -61,6 +61,11 @@ reset_a      97     12       8        a configuration beat (K = 1, N = 7) and 12
                                       second line is cut short by the reset that follows
 reset_b      96     12       8        12 samples with no configuration beat, to be run after a reset,
                                       so that it uses the reset configuration (K = 2, N = 256)
+eps          887    107      51       a line for each class of eps (usable, +0, subnormal, -0,
+                                      negative, negative subnormal, +inf, -inf, NaN with a payload),
+                                      a usable eps before each damaged one, and damaged beats inside a
+                                      line's last sample, between the beats of a line's first sample,
+                                      back to back and in the middle of a line
 ===========  =====  =======  =======  ================================================================
 
 Special outcomes
