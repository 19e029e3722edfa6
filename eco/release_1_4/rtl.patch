diff --git a/rtl/queue_control.sv b/rtl/queue_control.sv
index 67461fc..89bd4d1 100644
--- a/rtl/queue_control.sv
+++ b/rtl/queue_control.sv
@@ -492,7 +492,10 @@ module queue_control
   logic [QUEUE_BITS-1:0]    refresh_queue;
   logic                     refresh_read;
 
-  assign refreshing = route_enable && !route_ready;
+  // A read that lands in the cycle after ROUTE_ENABLE is cleared still holds
+  // off captures and refills, which would otherwise load the same entries
+  // with its route and move the scan pointer by its body count.
+  assign refreshing = (route_enable && !route_ready) || refresh_land;
 
   for (genvar queue = 0; queue < NUM_QUEUES; queue++) begin : g_refresh
     assign refresh_waiting[queue] = queue_held[queue] && ((QUEUE_BITS+1)'(queue) >= refresh_next);
diff --git a/rtl/release_field.sv b/rtl/release_field.sv
index 498dd20..52933b2 100644
--- a/rtl/release_field.sv
+++ b/rtl/release_field.sv
@@ -6,10 +6,10 @@ module release_field (
   // Each tie pin drives a scalar wire, because Verilator resolved a pull onto one bit of a vector as 0.
   wire value_0, value_1, value_2, value_3, value_4, value_5, value_6, value_7;
 
-  // 0x13: bits 0, 1 and 4 on HI
-  sky130_fd_sc_hd__conb_1 bit_0 (.HI(value_0), .LO());
-  sky130_fd_sc_hd__conb_1 bit_1 (.HI(value_1), .LO());
-  sky130_fd_sc_hd__conb_1 bit_2 (.HI(), .LO(value_2));
+  // 0x14: bits 2 and 4 on HI
+  sky130_fd_sc_hd__conb_1 bit_0 (.HI(), .LO(value_0));
+  sky130_fd_sc_hd__conb_1 bit_1 (.HI(), .LO(value_1));
+  sky130_fd_sc_hd__conb_1 bit_2 (.HI(value_2), .LO());
   sky130_fd_sc_hd__conb_1 bit_3 (.HI(), .LO(value_3));
   sky130_fd_sc_hd__conb_1 bit_4 (.HI(value_4), .LO());
   sky130_fd_sc_hd__conb_1 bit_5 (.HI(), .LO(value_5));
