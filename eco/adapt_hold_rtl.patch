diff -ruN a/rtl/axc_datapath.v b/rtl/axc_datapath.v
--- a/rtl/axc_datapath.v
+++ b/rtl/axc_datapath.v
@@ -8,6 +8,7 @@
     input  wire        smp_valid,
     input  wire [3:0]  lms_shift_next,
     input  wire        lms_adapt_next,
+    input  wire [3:0]  adapt_hold,
     output wire [15:0] dec_level,
     output wire [39:0] dec_soft,
     output wire        dec_valid,
@@ -431,7 +432,7 @@
                         adapt_copy <= lms_adapt_next;
                 end
 
-                wire lms_enable = (valid_s1 & adapt_copy) | ~core_rst_n;
+                wire lms_enable = (valid_s1 & adapt_copy & ~adapt_hold[out_pair]) | ~core_rst_n;
 
                 axc_lms_bank #(
                     .LAGS(PRED_LAGS)
diff -ruN a/rtl/axc_ring_core.v b/rtl/axc_ring_core.v
--- a/rtl/axc_ring_core.v
+++ b/rtl/axc_ring_core.v
@@ -14,10 +14,12 @@
     input  wire [7:0]  slot,
     input  wire [15:0] coef_value,
     output reg  [2:0]  window,
-    output wire        restart
+    output wire        restart,
+    output reg  [3:0]  adapt_hold
 );
 
     localparam ADDR_ERR_CONFIG = 8'h04;
+    localparam ADDR_ADAPT_HOLD = 8'h06;
 
     wire request_sync;
 
@@ -73,6 +75,7 @@
                 7'h03:   read_data = {5'd0, power[43:33]};
                 7'h04:   read_data = {13'd0, window};
                 7'h05:   read_data = {8'd0, slot};
+                7'h06:   read_data = {12'd0, adapt_hold};
                 default: read_data = 16'd0;
             endcase
         end
@@ -93,4 +96,11 @@
             window <= write_data[2:0];
     end
 
+    always @(posedge clk) begin
+        if (!rst_n)
+            adapt_hold <= 4'd0;
+        else if (serve && write && address == ADDR_ADAPT_HOLD)
+            adapt_hold <= write_data[3:0];
+    end
+
 endmodule
diff -ruN a/rtl/axc_tile.v b/rtl/axc_tile.v
--- a/rtl/axc_tile.v
+++ b/rtl/axc_tile.v
@@ -65,6 +65,7 @@
     wire        residual_valid;
     wire [7:0]  address;
     wire [15:0] coef_value;
+    wire [3:0]  adapt_hold;
 
     axc_datapath #(.PRED_LAGS(PRED_LAGS)) u_datapath (
         .clk(clk),
@@ -74,6 +75,7 @@
         .smp_valid(smp_valid),
         .lms_shift_next(ctl_in[3:0]),
         .lms_adapt_next(ctl_in[4]),
+        .adapt_hold(adapt_hold),
         .dec_level(dec_level),
         .dec_soft(dec_soft),
         .dec_valid(dec_valid),
@@ -120,7 +122,8 @@
         .slot(ctl_q[7:0]),
         .coef_value(coef_value),
         .window(window),
-        .restart(restart)
+        .restart(restart),
+        .adapt_hold(adapt_hold)
     );
 
     axc_ring_node u_ring_node (
