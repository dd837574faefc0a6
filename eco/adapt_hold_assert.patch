diff -ruN a/rtl/axc_datapath.v b/rtl/axc_datapath.v
--- a/rtl/axc_datapath.v
+++ b/rtl/axc_datapath.v
@@ -445,6 +445,13 @@
                     .delta(lms_delta[in_pair*PRED_LAGS*16 +: PRED_LAGS*16]),
                     .acc(acc_all[(out_pair*4 + in_pair)*PRED_LAGS*16 +: PRED_LAGS*16])
                 );
+
+`ifdef VERILATOR
+                a_bank_held: assert property (@(posedge clk) disable iff (!core_rst_n)
+                    adapt_hold[out_pair] |=> $stable(acc_all[(out_pair*4 + in_pair)*PRED_LAGS*16 +: PRED_LAGS*16]));
+                a_bank_enable: assert property (@(posedge clk) disable iff (!core_rst_n)
+                    lms_enable == (valid_s1 && adapt_copy && !adapt_hold[out_pair]));
+`endif
             end
         end
     endgenerate
diff -ruN a/rtl/axc_ring_core.v b/rtl/axc_ring_core.v
--- a/rtl/axc_ring_core.v
+++ b/rtl/axc_ring_core.v
@@ -103,4 +103,14 @@
             adapt_hold <= write_data[3:0];
     end
 
+    // Only Verilator reads these concurrent assertions; Yosys and Icarus stop on them.
+    // The datapath gates with adapt_hold directly, so an update in the serve
+    // cycle of a write sees the old value and every later one the new value.
+`ifdef VERILATOR
+    a_hold_written: assert property (@(posedge clk) disable iff (!rst_n)
+        serve && write && address == ADDR_ADAPT_HOLD |=> adapt_hold == $past(write_data[3:0]));
+    a_hold_steady: assert property (@(posedge clk) disable iff (!rst_n)
+        !(serve && write && address == ADDR_ADAPT_HOLD) |=> $stable(adapt_hold));
+`endif
+
 endmodule
