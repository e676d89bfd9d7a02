--- a/rtl/regs.sv
+++ b/rtl/regs.sv
@@ -57,7 +57,7 @@
   localparam logic [9:0] ZERO_COUNT = 10'h011;
   localparam logic [9:0] LATE_COUNT = 10'h012;
 
-  localparam logic [7:0] VERSION = 8'd1;
+  localparam logic [7:0] VERSION = 8'd2;
 
   logic        ctrl_enable;
   logic        ctrl_rate;
--- a/rtl/replay_ctrl.sv
+++ b/rtl/replay_ctrl.sv
@@ -253,7 +253,7 @@
   always_ff @(posedge clk) begin
     if (rst || start) begin
       zero_count <= 16'd0;
-    end else if (zero_skip) begin
+    end else if (zero_skip && !(&zero_count)) begin
       zero_count <= zero_count + 16'd1;
     end
   end
@@ -261,7 +261,7 @@
   always_ff @(posedge clk) begin
     if (rst || start) begin
       late_count <= 16'd0;
-    end else if (late_pkt) begin
+    end else if (late_pkt && !(&late_count)) begin
       late_count <= late_count + 16'd1;
     end
   end
