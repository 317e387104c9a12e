--- a/rtl/ingress.sv
+++ b/rtl/ingress.sv
@@ -19,6 +19,7 @@
   input  logic         op_take,
   output logic         error_opcode,
   output logic         error_group,
+  output logic         error_range,
   output logic         clear_valid,
   output logic [7:0]   clear_mask
 );
@@ -88,10 +89,12 @@
   logic       bad_opcode;
   logic       write_enabled;
   logic       config_group_ok;
+  logic       write_group_ok;
   logic       write_ok;
   logic       packet_ok;
   logic       drop_opcode;
   logic       drop_group;
+  logic       drop_range;
 
   assign opcode = command_q[127:124];
   assign config_function = command_q[123:120];
@@ -107,14 +110,17 @@
 
   assign write_enabled = enable_padded[write_group];
   assign config_group_ok = 7'(config_group) < 7'(NUM_GROUPS);
+  assign write_group_ok = 7'(write_group) < 7'(NUM_GROUPS);
   assign write_ok = is_write && write_enabled;
   assign packet_ok = (is_setup || is_close) && config_group_ok;
 
   assign drop_opcode = command_valid_q && bad_opcode;
   assign drop_group = command_valid_q && ((is_write && !write_enabled) || ((is_setup || is_close) && !config_group_ok));
+  assign drop_range = command_valid_q && ((is_write && !write_group_ok) || ((is_setup || is_close) && !config_group_ok));
 
   assign error_opcode = drop_opcode;
   assign error_group = drop_group;
+  assign error_range = drop_range;
   assign clear_valid = command_valid_q && is_clear;
   assign clear_mask = command_q[7:0];
 
--- a/rtl/piculet_cgj.sv
+++ b/rtl/piculet_cgj.sv
@@ -96,6 +96,7 @@
   logic       ingress_take;
   logic       error_opcode;
   logic       error_group;
+  logic       error_range;
   logic       clear_valid;
   logic [7:0] clear_mask;
   logic       init_done;
@@ -116,6 +117,7 @@
     .op_take       (ingress_take),
     .error_opcode  (error_opcode),
     .error_group   (error_group),
+    .error_range   (error_range),
     .clear_valid   (clear_valid),
     .clear_mask    (clear_mask)
   );
@@ -631,19 +633,19 @@
   );
 
   // Error flags
-  logic [4:0] error_q;
-  logic [4:0] error_set;
+  logic [5:0] error_q;
+  logic [5:0] error_set;
 
-  assign error_set = {error_status, error_slot, error_stale, error_group, error_opcode};
+  assign error_set = {error_range, error_status, error_slot, error_stale, error_group, error_opcode};
 
   always_ff @(posedge clk) begin
     if (clk_reset) begin
-      error_q <= 5'd0;
+      error_q <= 6'd0;
     end else begin
-      error_q <= (error_q & ~(clear_valid ? clear_mask[4:0] : 5'd0)) | error_set;
+      error_q <= (error_q & ~(clear_valid ? clear_mask[5:0] : 6'd0)) | error_set;
     end
   end
 
-  assign err_status = {3'b000, error_q};
+  assign err_status = {2'b00, error_q};
 
 endmodule
