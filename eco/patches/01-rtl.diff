diff --git a/rtl/hbf_input_stage.sv b/rtl/hbf_input_stage.sv
index ae2c18a..584f44f 100644
--- a/rtl/hbf_input_stage.sv
+++ b/rtl/hbf_input_stage.sv
@@ -48,6 +48,7 @@ module hbf_input_stage (
   logic [127:0] beat_data;
 
   logic         config_write;
+  logic         eps_damaged;
   logic         eps_usable;
   logic [30:0]  config_eps;
   logic [2:0]   config_k;
@@ -167,14 +168,17 @@ module hbf_input_stage (
       write_row <= write_row + 3'd1;
 
   // sanitize configuration fields
+  // A damaged eps (sign bit set, infinite or NaN) takes the reset loading factor,
+  // while +0 and positive subnormals still ask for no loading.
   assign config_write = beat_valid && beat_type;
-  assign eps_usable   = !beat_data[31] && beat_data[30:23] != 8'h00 && beat_data[30:23] != 8'hFF;
-  assign config_eps   = eps_usable ? beat_data[30:0] : 31'h0;
+  assign eps_damaged  = beat_data[31] || beat_data[30:23] == 8'hFF;
+  assign eps_usable   = !eps_damaged && beat_data[30:23] != 8'h00;
+  assign config_eps   = eps_damaged ? EPS_RESET[30:0] : eps_usable ? beat_data[30:0] : 31'h0;
   assign config_k     = beat_data[34:32] > 3'd4 ? 3'd4 : beat_data[34:32];
   assign config_n     = beat_data[63:48];
 
   // Fold the reset into the gated banks as a load of the reset values.
-  // The eps sign is never stored because a usable eps is positive.
+  // The eps sign is never stored because every stored eps is positive.
   hbf_en_reg #(.WIDTH(50)) u_shadow (
     .clk     (clk),
     .scan_en (scan_en),
