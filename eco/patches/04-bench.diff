diff --git a/design.json b/design.json
index 5af2bb2..516d46a 100644
--- a/design.json
+++ b/design.json
@@ -66,7 +66,8 @@
       "+test=stalls +case=lines +seed=2",
       "+test=gaps +seed=3",
       "+test=reset",
-      "+test=reset_cycles"
+      "+test=reset_cycles",
+      "+test=eps"
     ]
   },
   "spec": "doc/plan.rst",
diff --git a/tb/README.rst b/tb/README.rst
index 1233ea5..9ce90dd 100644
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -26,6 +26,7 @@ plusargs                                      what the run does
 ``+test=range``                               case ``range``, gapless input
 ``+test=short``                               case ``short``, gapless input
 ``+test=singular``                            case ``singular``, gapless input
+``+test=eps``                                 case ``eps``, gapless input
 ``+test=stalls +seed=1``                      case ``stress``, long output stalls and random gaps on both streams
 ``+test=stalls +case=lines +seed=2``          the same on case ``lines``, so that stalls meet line changes
 ``+test=gaps +seed=3``                        case ``stress``, random input gaps no faster than one sample a frame
diff --git a/tb/helicon_bf_tb.sv b/tb/helicon_bf_tb.sv
index cfa240c..422e651 100644
--- a/tb/helicon_bf_tb.sv
+++ b/tb/helicon_bf_tb.sv
@@ -783,7 +783,7 @@ module helicon_bf_tb;
         if (first_case == "") first_case = "workload";
         input_mode = INPUT_PACED;
       end
-      "lines", "range", "short", "singular": begin
+      "lines", "range", "short", "singular", "eps": begin
         if (first_case == "") first_case = test_name;
       end
       "stalls": begin
diff --git a/tb/tb.mk b/tb/tb.mk
index a77d7dd..611e38c 100644
--- a/tb/tb.mk
+++ b/tb/tb.mk
@@ -15,7 +15,7 @@ TB_SOURCES ?= rtl/hbf_pkg.sv $(filter-out rtl/hbf_pkg.sv,$(sort $(wildcard rtl/*
 # One run a word, its plusargs joined by commas
 TB_RUNS ?= test=workload test=lines test=range test=short test=singular \
            test=stalls,seed=1 test=stalls,case=lines,seed=2 test=gaps,seed=3 \
-           test=reset test=reset_cycles
+           test=reset test=reset_cycles test=eps
 
 # Frame length and output interval for the other sizes
 TB_INTERVAL_1 = 256
diff --git a/tests/unit/front/tb_input_stage.sv b/tests/unit/front/tb_input_stage.sv
index d985309..ff546d3 100644
--- a/tests/unit/front/tb_input_stage.sv
+++ b/tests/unit/front/tb_input_stage.sv
@@ -166,7 +166,10 @@ module tb_input_stage;
     logic [7:0] exponent;
     if (beat.kind) begin
       exponent = beat.data[30:23];
-      shadow_eps = (beat.data[31] || exponent == 8'h00 || exponent == 8'hFF) ? 32'h0 : beat.data[31:0];
+      if (beat.data[31] || exponent == 8'hFF)
+        shadow_eps = EPS_RESET;
+      else
+        shadow_eps = exponent == 8'h00 ? 32'h0 : beat.data[31:0];
       shadow_k = beat.data[34:32] > 3'd4 ? 3'd4 : beat.data[34:32];
       shadow_n = beat.data[63:48] == 16'd0 ? 65536 : int'(beat.data[63:48]);
     end else begin
@@ -217,7 +220,7 @@ module tb_input_stage;
       1: return 32'h7F80_0000;
       2: return 32'hFF80_0000;
       3: return 32'h7FC0_0001;
-      4: return {9'h000, 23'($urandom)};
+      4: return $urandom_range(1) ? {9'h000, 23'($urandom)} : {9'h100, 23'($urandom)};
       5: return {1'b1, 8'($urandom_range(254, 1)), 23'($urandom)};
       default: return {1'b0, 8'($urandom_range(254, 1)), 23'($urandom)};
     endcase
@@ -522,8 +525,8 @@ module tb_input_stage;
     push_samples(1);
     stream.push_back(config_beat(32'h0080_0000, 3'd3, 16'd1));
     push_samples(1);
-    directed = '{'{1'b1, 3'd4, 32'h3F80_0000}, '{1'b1, 3'd4, 32'h0}, '{1'b1, 3'd4, 32'h0},
-                 '{1'b1, 3'd0, 32'h0}, '{1'b1, 3'd1, 32'h0}, '{1'b1, 3'd2, 32'h0},
+    directed = '{'{1'b1, 3'd4, 32'h3F80_0000}, '{1'b1, 3'd4, EPS_RESET}, '{1'b1, 3'd4, EPS_RESET},
+                 '{1'b1, 3'd0, EPS_RESET}, '{1'b1, 3'd1, EPS_RESET}, '{1'b1, 3'd2, 32'h0},
                  '{1'b1, 3'd3, 32'h0080_0000}};
     drain(20000);
     finish_test("out_of_range");
