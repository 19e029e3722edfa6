diff --git a/tb/router_model.sv b/tb/router_model.sv
--- a/tb/router_model.sv
+++ b/tb/router_model.sv
@@ -16,6 +16,7 @@
   localparam logic [11:0] ADDR_CONTROL = 12'h008;
   localparam logic [11:0] ADDR_PARAMS = 12'h00C;
   localparam logic [11:0] ADDR_COUNTERS = 12'h100;
+  localparam logic [7:0] RELEASE = 8'h12;   // PARAMS[31:24] of release 1.2
 
   localparam int COUNT_RX = 0;
   localparam int COUNT_TX = 1;
@@ -56,7 +57,7 @@
   endfunction
 
   function automatic logic [31:0] params_value();
-    return 32'((DEPTH << 8) | VCS);
+    return {RELEASE, 24'((DEPTH << 8) | VCS)};
   endfunction
 
   function automatic register_e decode(logic [11:0] address, output int kind, output int port);
