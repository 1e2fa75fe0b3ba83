diff -ru a/rtl/bf_ctrl_core.v b/rtl/bf_ctrl_core.v
--- a/rtl/bf_ctrl_core.v
+++ b/rtl/bf_ctrl_core.v
@@ -26,6 +26,7 @@
     input         flag_early_end,
     input         flag_orphan,
     input         flag_empty,
+    input         tx_done,
 
     // steering and table access to bf_delay_gen
     output        gen_req,
@@ -99,6 +100,7 @@
     wire sel_depth     = op_addr == 12'h012;
     wire sel_zone_len  = op_addr == 12'h013;
     wire sel_flags     = op_addr == 12'h014;
+    wire sel_tx_count  = op_addr == 12'h015;
     wire sel_config    = sel_burst_len || sel_depth || sel_zone_len;
     wire sel_table     = op_addr[11] || op_addr[10];
     wire blocked       = busy || run;
@@ -147,10 +149,21 @@
         end
     end
 
+    // transmits whose last line beat was taken
+    reg [15:0] tx_count;
+
+    always @(posedge clk) begin
+        if (rst) begin
+            tx_count <= 16'd0;
+        end else if (tx_done) begin
+            tx_count <= tx_count + 16'd1;
+        end
+    end
+
     // answer sequencing
-    wire refused    = (sel_config || sel_table) && blocked;
+    wire refused    = ((sel_config || sel_table) && blocked) || (sel_tx_count && op_we);
     wire go_check   = !refused && sel_config && op_we;
-    wire go_gen     = !refused && !sel_ctrl && !sel_flags && !sel_config;
+    wire go_gen     = !refused && !sel_ctrl && !sel_flags && !sel_config && !sel_tx_count;
     wire finish     = (state == STATE_DECODE && !go_check && !go_gen)
                       || (state == STATE_CHECK && check_finish)
                       || (state == STATE_GEN && gen_ack);
@@ -202,7 +215,8 @@
                             run <= op_wdata[0];
                         end
                         if (!op_we) begin
-                            rdata_reg <= sel_ctrl ? {31'd0, run} : sel_flags ? {29'd0, flags} : config_rdata;
+                            rdata_reg <= sel_ctrl ? {31'd0, run} : sel_flags ? {29'd0, flags}
+                                       : sel_tx_count ? {16'd0, tx_count} : config_rdata;
                         end
                     end
                 end
diff -ru a/rtl/bf_ctrl_regs.v b/rtl/bf_ctrl_regs.v
--- a/rtl/bf_ctrl_regs.v
+++ b/rtl/bf_ctrl_regs.v
@@ -1,6 +1,7 @@
 module bf_ctrl_regs #(
-    parameter LINES = 8,
-    parameter LANES = LINES / 2
+    parameter LINES    = 8,
+    parameter REVISION = 0,
+    parameter LANES    = LINES / 2
 ) (
     // control clock domain
     input         clk,
@@ -34,7 +35,7 @@
     localparam [1:0] STATE_CROSS = 2'd1;
     localparam [1:0] STATE_DONE  = 2'd2;
 
-    localparam [31:0] ID_VALUE = 32'h59420000 + LINES;
+    localparam [31:0] ID_VALUE = 32'h59420000 + 256 * REVISION + LINES;
 
     // status and acknowledge into the control domain; the acknowledge synchronizer is not
     // reset, so that a crossing still open from before a control reset is seen
@@ -61,7 +62,7 @@
     wire addr_local  = addr_id || addr_status;
     wire addr_lane   = ctrl_addr[3:0] < LANES;
 
-    wire addr_core = (ctrl_addr >= 12'h010 && ctrl_addr <= 12'h014)
+    wire addr_core = (ctrl_addr >= 12'h010 && ctrl_addr <= 12'h015)
                      || (ctrl_addr >= 12'h020 && ctrl_addr <= 12'h025)
                      || (ctrl_addr[11:4] == 8'h03 && addr_lane)
                      || (ctrl_addr[11:4] == 8'h04 && addr_lane)
diff -ru a/rtl/bf_line_out.v b/rtl/bf_line_out.v
--- a/rtl/bf_line_out.v
+++ b/rtl/bf_line_out.v
@@ -14,7 +14,8 @@
   output                 out_last,
   input                  out_ready,
 
-  output                 line_busy
+  output                 line_busy,
+  output                 tx_done
 );
 
   localparam [31:0] BEATS     = (LINES + 3) / 4;
@@ -130,4 +131,17 @@
   assign line_room = occupancy <= ROOM;
   assign line_busy = push | (occupancy != 4'd0);
 
+  // last line beat of a transmit taken
+  reg last_taken;
+
+  always @(posedge clk) begin
+    if (rst) begin
+      last_taken <= 1'b0;
+    end else begin
+      last_taken <= port_valid & port_last & out_ready;
+    end
+  end
+
+  assign tx_done = last_taken;
+
 endmodule
diff -ru a/rtl/yucca_bf.v b/rtl/yucca_bf.v
--- a/rtl/yucca_bf.v
+++ b/rtl/yucca_bf.v
@@ -1,5 +1,6 @@
 module yucca_bf #(
-  parameter LINES = 4
+  parameter LINES    = 4,
+  parameter REVISION = 1
 ) (
   input          clk_core,
   input          rst_core_n,
@@ -73,6 +74,7 @@
   wire        flag_early_end;
   wire        flag_orphan;
   wire        flag_empty;
+  wire        tx_done;
 
   // register port crossing
   wire        cross_req;
@@ -93,7 +95,8 @@
   wire        gen_steer_open;
 
   bf_ctrl_regs #(
-    .LINES (LINES)
+    .LINES    (LINES),
+    .REVISION (REVISION)
   ) u_ctrl_regs (
     .clk         (clk_ctrl),
     .rst         (rst_ctrl),
@@ -136,6 +139,7 @@
     .flag_early_end (flag_early_end),
     .flag_orphan    (flag_orphan),
     .flag_empty     (flag_empty),
+    .tx_done        (tx_done),
     .gen_req        (gen_req),
     .gen_we         (gen_we),
     .gen_addr       (gen_addr),
@@ -398,7 +402,8 @@
     .out_valid  (out_valid),
     .out_last   (out_last),
     .out_ready  (out_ready),
-    .line_busy  (line_busy)
+    .line_busy  (line_busy),
+    .tx_done    (tx_done)
   );
 
 endmodule
