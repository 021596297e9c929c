--- a/rtl/cfr_register_port.sv
+++ b/rtl/cfr_register_port.sv
@@ -2,6 +2,7 @@
 module cfr_register_port (
   input  logic        clk,
   input  logic        rst_n,
+  input  logic        scan_en,
   input  logic        reg_req,
   input  logic        reg_we,
   input  logic [11:0] reg_addr,
@@ -51,8 +52,18 @@
 
   // HOLDING REGISTERS
   // Not reset: they change only on acceptance, and the core side reads them
-  // only while the request it sees is high.
-  always_ff @(posedge clk) begin
+  // only while the request it sees is high. Their clock runs only at an
+  // acceptance, in which they load.
+  logic hold_clk;
+
+  cfr_clock_gate u_hold_gate (
+    .clk         (clk),
+    .enable      (accept),
+    .test_enable (scan_en),
+    .gated_clk   (hold_clk)
+  );
+
+  always_ff @(posedge hold_clk) begin
     if (accept) begin
       hold_write <= reg_we;
       hold_address <= reg_addr;
@@ -62,8 +73,18 @@
 
   // READ DATA
   // The core side's read data is stable from its acknowledge on, so it is
-  // taken only when the synchronized acknowledge arrives.
-  always_ff @(posedge clk or negedge rst_n) begin
+  // taken only when the synchronized acknowledge arrives. Its clock runs only
+  // then.
+  logic rdata_clk;
+
+  cfr_clock_gate u_rdata_gate (
+    .clk         (clk),
+    .enable      (respond),
+    .test_enable (scan_en),
+    .gated_clk   (rdata_clk)
+  );
+
+  always_ff @(posedge rdata_clk or negedge rst_n) begin
     if (!rst_n)
       reg_rdata <= '0;
     else if (respond)
--- a/rtl/cfr_registers.sv
+++ b/rtl/cfr_registers.sv
@@ -51,6 +51,7 @@
   cfr_register_port u_port (
     .clk          (reg_clk),
     .rst_n        (reg_side_rst_n),
+    .scan_en      (scan_en),
     .reg_req      (reg_req),
     .reg_we       (reg_we),
     .reg_addr     (reg_addr),
--- a/rtl/cfr_stage.sv
+++ b/rtl/cfr_stage.sv
@@ -103,6 +103,7 @@
 
     cfr_sram_256x32 u_table (
       .clk                (clk),
+      .scan_en            (scan_en),
       .port0_enable       (port0_access | lane0_table_enable[g]),
       .port0_write_enable (table_access & table_write),
       .port0_address      (table_access ? table_address : lane0_table_address[g*8+:8]),
--- a/rtl/kit/ihp/cfr_sram_256x32.sv
+++ b/rtl/kit/ihp/cfr_sram_256x32.sv
@@ -1,6 +1,7 @@
 // Pulse-table memory on the IHP two-port macro.
 module cfr_sram_256x32 (
   input  logic        clk,
+  input  logic        scan_en,
   input  logic        port0_enable,
   input  logic        port0_write_enable,
   input  logic [7:0]  port0_address,
@@ -11,10 +12,30 @@
   output logic [31:0] port1_read_data
 );
 
+  // PORT CLOCKS
+  // Each port's clock is gated by its own select, as on the sky130 macro: it runs only in the cycles in which
+  // the port reads or writes.
+  logic port0_clk;
+  logic port1_clk;
+
+  cfr_clock_gate u_port0_gate (
+    .clk         (clk),
+    .enable      (port0_enable),
+    .test_enable (scan_en),
+    .gated_clk   (port0_clk)
+  );
+
+  cfr_clock_gate u_port1_gate (
+    .clk         (clk),
+    .enable      (port1_enable),
+    .test_enable (scan_en),
+    .gated_clk   (port1_clk)
+  );
+
   // The DLY pins must be tied high for the macro's internal timing, and the
   // BIST inputs are unused.
   RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
-    .A_CLK       (clk),
+    .A_CLK       (port0_clk),
     .A_MEN       (port0_enable),
     .A_WEN       (port0_write_enable),
     .A_REN       (~port0_write_enable),
@@ -31,7 +52,7 @@
     .A_BIST_ADDR (8'd0),
     .A_BIST_DIN  (32'd0),
     .A_BIST_BM   (32'd0),
-    .B_CLK       (clk),
+    .B_CLK       (port1_clk),
     .B_MEN       (port1_enable),
     .B_WEN       (1'b0),
     .B_REN       (port1_enable),
--- a/rtl/kit/sky130/cfr_sram_256x32.sv
+++ b/rtl/kit/sky130/cfr_sram_256x32.sv
@@ -1,6 +1,7 @@
 // Pulse-table memory on the sky130 1RW+1R macro.
 module cfr_sram_256x32 (
   input  logic        clk,
+  input  logic        scan_en,
   input  logic        port0_enable,
   input  logic        port0_write_enable,
   input  logic [7:0]  port0_address,
@@ -11,17 +12,38 @@
   output logic [31:0] port1_read_data
 );
 
+  // PORT CLOCKS
+  // The macro's Liberty charges every clock edge of a port, selected or not, so each port's clock is gated by
+  // its own select: it runs only in the cycles in which the port reads or writes. The select is the gate's
+  // enable, so a stopped port is always a deselected one, and its read data holds as the macro's own does.
+  logic port0_clk;
+  logic port1_clk;
+
+  cfr_clock_gate u_port0_gate (
+    .clk         (clk),
+    .enable      (port0_enable),
+    .test_enable (scan_en),
+    .gated_clk   (port0_clk)
+  );
+
+  cfr_clock_gate u_port1_gate (
+    .clk         (clk),
+    .enable      (port1_enable),
+    .test_enable (scan_en),
+    .gated_clk   (port1_clk)
+  );
+
   // Read data settles after the falling edge, so both read ports must go
   // straight into registers with no logic in front of them.
   sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
-    .clk0   (clk),
+    .clk0   (port0_clk),
     .csb0   (~port0_enable),
     .web0   (~port0_write_enable),
     .wmask0 (4'b1111),
     .addr0  (port0_address),
     .din0   (port0_write_data),
     .dout0  (port0_read_data),
-    .clk1   (clk),
+    .clk1   (port1_clk),
     .csb1   (~port1_enable),
     .addr1  (port1_address),
     .dout1  (port1_read_data)
