--- a/rtl/cfr_register_file.sv
+++ b/rtl/cfr_register_file.sv
@@ -173,6 +173,8 @@
   logic       table2_error;
   logic       stage1_regrowth_flag;    // any stage 1 regrowth event
   logic       stage2_regrowth_flag;
+  logic       stage1_drop_flag;        // any stage 1 peak dropped
+  logic       stage2_drop_flag;
 
   assign status_write = write_strobe & (hold_address == 12'h002);
 
@@ -183,12 +185,16 @@
       table2_error <= 1'b0;
       stage1_regrowth_flag <= 1'b0;
       stage2_regrowth_flag <= 1'b0;
+      stage1_drop_flag <= 1'b0;
+      stage2_drop_flag <= 1'b0;
     end else begin
       phase_error_flag <= phase_error | (phase_error_flag & ~({2{status_write}} & hold_data[3:2]));
       table1_error <= table1_refused | (table1_error & ~(status_write & hold_data[4]));
       table2_error <= table2_refused | (table2_error & ~(status_write & hold_data[5]));
       stage1_regrowth_flag <= (|stage1_regrowth) | (stage1_regrowth_flag & ~(status_write & hold_data[6]));
       stage2_regrowth_flag <= (|stage2_regrowth) | (stage2_regrowth_flag & ~(status_write & hold_data[7]));
+      stage1_drop_flag <= (|stage1_drop) | (stage1_drop_flag & ~(status_write & hold_data[8]));
+      stage2_drop_flag <= (|stage2_drop) | (stage2_drop_flag & ~(status_write & hold_data[9]));
     end
   end
 
@@ -227,8 +233,9 @@
       case (hold_address)
         12'h000: register_value = {28'd0, 4'(GENERATORS)};
         12'h001: register_value = {29'd0, stage2_enable, stage1_enable, clip_enable};
-        12'h002: register_value = {24'd0, stage2_regrowth_flag, stage1_regrowth_flag, table2_error, table1_error,
-                                   phase_error_flag, stage2_idle, stage1_idle};
+        12'h002: register_value = {22'd0, stage2_drop_flag, stage1_drop_flag, stage2_regrowth_flag,
+                                   stage1_regrowth_flag, table2_error, table1_error, phase_error_flag, stage2_idle,
+                                   stage1_idle};
         12'h004: register_value = {16'd0, clip_threshold};
         12'h008: register_value = {16'd0, stage1_threshold};
         12'h009: register_value = {16'd0, stage1_gain};
