diff --git a/rtl/register_file.sv b/rtl/register_file.sv
--- a/rtl/register_file.sv
+++ b/rtl/register_file.sv
@@ -53,6 +53,7 @@
   logic [1:0]  rd_group;
   logic [3:0]  rd_port;
   logic [31:0] read_value;
+  logic [7:0]  release_value;
 
   function automatic logic [31:0] merge_bytes(logic [31:0] old_value, logic [31:0] new_value, logic [3:0] strobe);
     logic [31:0] merged;
@@ -140,6 +141,8 @@
   end
 
   // READ PATH
+  release_field u_release_field (.value(release_value));
+
   always_comb begin
     read_value = 32'd0;
     if (rd_config) begin
@@ -147,7 +150,7 @@
         NODE_ID_INDEX: read_value = {24'd0, node_id};
         DIM_ENABLE_INDEX: read_value = {24'd0, dim_enable};
         CONTROL_INDEX: read_value = {31'd0, route_enable};
-        PARAMS_INDEX: read_value = PARAMS_VALUE;
+        PARAMS_INDEX: read_value = {release_value, PARAMS_VALUE[23:0]};
         default: ;
       endcase
     end else if (rd_counter) begin
diff --git a/rtl/release_field.sv b/rtl/release_field.sv
new file mode 100644
--- /dev/null
+++ b/rtl/release_field.sv
@@ -0,0 +1,21 @@
+// Release number of the layout, held in tie cells so that a metal-only release can rewire it.
+module release_field (
+  output logic [7:0] value
+);
+
+  // Each tie pin drives a scalar wire, because Verilator resolved a pull onto one bit of a vector as 0.
+  wire value_0, value_1, value_2, value_3, value_4, value_5, value_6, value_7;
+
+  // 0x12: bits 1 and 4 on HI
+  sky130_fd_sc_hd__conb_1 bit_0 (.HI(), .LO(value_0));
+  sky130_fd_sc_hd__conb_1 bit_1 (.HI(value_1), .LO());
+  sky130_fd_sc_hd__conb_1 bit_2 (.HI(), .LO(value_2));
+  sky130_fd_sc_hd__conb_1 bit_3 (.HI(), .LO(value_3));
+  sky130_fd_sc_hd__conb_1 bit_4 (.HI(value_4), .LO());
+  sky130_fd_sc_hd__conb_1 bit_5 (.HI(), .LO(value_5));
+  sky130_fd_sc_hd__conb_1 bit_6 (.HI(), .LO(value_6));
+  sky130_fd_sc_hd__conb_1 bit_7 (.HI(), .LO(value_7));
+
+  assign value = {value_7, value_6, value_5, value_4, value_3, value_2, value_1, value_0};
+
+endmodule
diff --git a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -13,6 +13,7 @@
     "rtl/queue_control.sv",
     "rtl/queue_ram.sv",
     "rtl/register_file.sv",
+    "rtl/release_field.sv",
     "rtl/reset_delay.sv",
     "rtl/round_robin_arbiter.sv",
     "rtl/router.sv",
