diff -ruN a/tb/axc_array_tb.sv b/tb/axc_array_tb.sv
--- a/tb/axc_array_tb.sv
+++ b/tb/axc_array_tb.sv
@@ -22,6 +22,7 @@
 
   localparam int ADDR_ERR_CONFIG = 8'h04;
   localparam int ADDR_CTL_SLOT = 8'h05;
+  localparam int ADDR_ADAPT_HOLD = 8'h06;
 
   localparam realtime RING_PERIOD = 5.0;
   localparam int READY_CYCLES = 16;
@@ -113,6 +114,8 @@
   int err_count [PORTS];
   int err_result [PORTS][4];
   int err_window [PORTS];
+  logic [3:0] adapt_hold [PORTS];
+  int update_cycle [PORTS];
 
   int cov_acc_high = 0;
   int cov_acc_low = 0;
@@ -167,18 +170,19 @@
       if (shift < slot_s_min) slot_s_min = shift;
       if (shift > slot_s_max) slot_s_max = shift;
       for (int q = 0; q < 4; q++)
-        for (int j = 0; j < 4; j++)
-          for (int l = 0; l < LAGS; l++) begin
-            int old_noise = noise_hist[p][j][l + 4];
-            int delta = (old_noise * 1024) >>> shift;
-            int sum;
-            if (old_noise < 0 && ((old_noise * 1024) % (1 << shift)) != 0) cov_shift_round[shift]++;
-            if (!sign_hist[p][q][2]) delta = -delta;
-            sum = acc[p][q][j][l] + delta;
-            if (sum > 32767) begin sum = 32767; cov_acc_high++; end
-            if (sum < -32768) begin sum = -32768; cov_acc_low++; end
-            acc[p][q][j][l] = sum;
-          end
+        if (!adapt_hold[p][q])
+          for (int j = 0; j < 4; j++)
+            for (int l = 0; l < LAGS; l++) begin
+              int old_noise = noise_hist[p][j][l + 4];
+              int delta = (old_noise * 1024) >>> shift;
+              int sum;
+              if (old_noise < 0 && ((old_noise * 1024) % (1 << shift)) != 0) cov_shift_round[shift]++;
+              if (!sign_hist[p][q][2]) delta = -delta;
+              sum = acc[p][q][j][l] + delta;
+              if (sum > 32767) begin sum = 32767; cov_acc_high++; end
+              if (sum < -32768) begin sum = -32768; cov_acc_low++; end
+              acc[p][q][j][l] = sum;
+            end
     end
 
     for (int q = 0; q < 4; q++) begin
@@ -280,6 +284,13 @@
   logic [15:0] held_level [PORTS];
   logic [39:0] held_wrapped [PORTS];
 
+  // an ADAPT_HOLD write in flight, applied by the model in the cycle after the serve cycle
+  int hold_due = -1;
+  int hold_tile = 0;
+  logic [3:0] hold_value = 0;
+  int hold_meetings = 0;
+  int hold_gaps = 0;
+
   // everything the local core reset clears
 
   function automatic void model_reset();
@@ -294,6 +305,8 @@
       end
       err_count[p] = 0;
       err_window[p] = 4;
+      adapt_hold[p] = 0;
+      update_cycle[p] = -1;
       seq_state[p] = SEQ_IDLE;
       seq_shift[p] = 6;
       seq_timer[p] = 0;
@@ -307,12 +320,14 @@
     end
     trn_done_reg = 0;
     trn_restart_reg = 0;
+    hold_due = -1;
   endfunction
 
   function automatic logic [15:0] model_register(input int tile, input int address);
     if (address < 4) return 16'(err_result[tile][address]);
     if (address == ADDR_ERR_CONFIG) return 16'(err_window[tile]);
     if (address == ADDR_CTL_SLOT) return {8'h00, ctl_reg[tile][0]};
+    if (address == ADDR_ADAPT_HOLD) return {12'h000, adapt_hold[tile]};
     if (address >= 8'h80) begin
       int q = (address - 8'h80) >> 5;
       int j = (address >> 3) & 3;
@@ -529,6 +544,13 @@
       return;
     end
 
+    if (cyc == hold_due) begin
+      if (update_cycle[hold_tile] == cyc - 1) hold_meetings++;
+      else hold_gaps++;
+      adapt_hold[hold_tile] = hold_value;
+      hold_due = -1;
+    end
+
     control_edge();
     trn_done_reg = pin_done;
     trn_restart_reg = pin_restart;
@@ -539,6 +561,7 @@
         logic [15:0] level;
         logic [39:0] wrapped;
         process_symbol(p, pin_data[p], ctl_reg[p][0], level, wrapped);
+        if (ctl_reg[p][0][4]) update_cycle[p] = cyc;
         entry.due = cyc + 4;
         entry.level = level;
         entry.wrapped = wrapped;
@@ -637,6 +660,7 @@
   int max_ring_latency = 0;
   int reply_bound = 600;
   int alt_window [PORTS];
+  int alt_hold [PORTS];
 
   task automatic ring_monitor();
     bit have_header = 0;
@@ -777,6 +801,12 @@
       read_candidates.push_back(16'(alt_window[hops]));
       alt_window[hops] = -1;
     end
+    if (address == ADDR_ADAPT_HOLD && alt_hold[hops] >= 0) begin
+      if (value == 16'(alt_hold[hops])) adapt_hold[hops] = 4'(alt_hold[hops]);
+      else read_candidates.push_back({12'h000, adapt_hold[hops]});
+      read_candidates.push_back(16'(alt_hold[hops]));
+      alt_hold[hops] = -1;
+    end
     foreach (read_candidates[i]) if (read_candidates[i] == value) return;
     if (read_candidates.size() == 0)
       fail($sformatf("ring: tile %0d address %02h: status 0 with data %h while the core cannot have been ready",
@@ -942,6 +972,7 @@
       vec_next[p] = 0;
       last_sample[p] = 0;
       alt_window[p] = -1;
+      alt_hold[p] = -1;
       pin_data[p] = 0;
       pin_vector[p] = -1;
       for (int q = 0; q < 4; q++) for (int i = 0; i < 4; i++) xtalk[p][q][i] = 0;
@@ -1500,6 +1531,210 @@
     ring_read(4, coef_address(3, 3, 0));
   endtask
 
+  // A header sent in ring cycle r makes node i raise its request at the ring
+  // edge that starts cycle r + 4 + i. The core serves in the second clk cycle
+  // after that edge, once the request has passed its two synchronizer flops.
+  function automatic int serve_cycle(input int request_ring_cycle);
+    return cyc + int'($floor((ring_edge_of(request_ring_cycle) - cycle_start) / period)) + 2;
+  endfunction
+
+  // the model applies the write at the serve cycle that the ring timing gives,
+  // so a write that meets an update is predicted exactly
+  task automatic hold_write(input int tile, input int data, output int serve);
+    bit got;
+    int status;
+    logic [15:0] value;
+    @(posedge ring_clk);
+    #1;
+    serve = serve_cycle(ring_cycle + 4 + tile);
+    hold_tile = tile;
+    hold_value = 4'(data);
+    hold_due = serve + 1;
+    ring_access(tile, 1, ADDR_ADAPT_HOLD, data, 1, got, status, value);
+    if (!got || status != 0)
+      fail($sformatf("adapt_hold: write of %h to tile %0d answered with status %0d", 16'(data), tile, status));
+    if (hold_due >= 0)
+      fail($sformatf("adapt_hold: write to tile %0d answered before its serve cycle %0d", tile, serve));
+  endtask
+
+  // a held pair is constant, so its read has a single expected value
+  task automatic held_read(input int tile, input int q, input int j, input int m);
+    ring_read(tile, coef_address(q, j, m));
+    if (read_candidates.size() != 1)
+      fail($sformatf("adapt_hold: accumulator of pair %0d of tile %0d changed in the model while it was held", q, tile));
+  endtask
+
+  int snapshot [PORTS][4][4][LAGS];
+
+  function automatic bit pair_changed(input int tile, input int q);
+    for (int j = 0; j < 4; j++)
+      for (int l = 0; l < LAGS; l++)
+        if (acc[tile][q][j][l] != snapshot[tile][q][j][l]) return 1;
+    return 0;
+  endfunction
+
+  task automatic quiet(input int tile);
+    quota[tile] = 0;
+    while (expect_count[tile] > 0) tick();
+    mode[tile] = MODE_OFF;
+    ticks(6);
+  endtask
+
+  task automatic run_adapt_hold();
+    int sweep_tile = 5;
+    int serve;
+    int rise;
+    int kept = 0;
+    int replaced = 0;
+    bit [4:0] positions = 0;
+    max_cycles = 24000;
+    start_of_run();
+    snapshot = acc;
+
+    // 64 symbols on the sweep tile and the reset window elsewhere, each written
+    // with bits that a write taken as ADAPT_HOLD would set
+    for (int t = 0; t < PORTS; t++) ring_write(t, ADDR_ERR_CONFIG, t == sweep_tile ? 16'h0008 : 16'h000C);
+    traffic(12'hFFF, MODE_FULL, SRC_REAL, -1);
+    ticks(20);
+
+    // set and cleared while adapt is 0
+    hold_write(3, 16'hFFFB, serve);
+    ring_read(3, ADDR_ADAPT_HOLD);
+    hold_write(3, 16'h5A0A, serve);
+    ring_read(3, ADDR_ADAPT_HOLD);
+    ring_write(3, ADDR_CTL_SLOT, 16'h0005);
+    restart(12'hFFF);
+    ticks(300);
+    for (int j = 0; j < 4; j++) held_read(3, j % 2 ? 3 : 1, j, j % LAGS);
+    ring_read(3, coef_address(0, 2, 0));
+    ring_read(3, coef_address(2, 1, LAGS - 1));
+    for (int q = 0; q < 4; q++)
+      if (pair_changed(3, q) != (q % 2 == 0))
+        fail($sformatf("adapt_hold: pair %0d of tile 3 %s in the model", q, q % 2 ? "adapted while held" : "did not adapt"));
+    hold_write(3, 16'h0000, serve);
+
+    // one tile of the array
+    hold_write(7, 16'h0004, serve);
+    snapshot = acc;
+    ticks(200);
+    held_read(7, 2, 1, 0);
+    held_read(7, 2, 3, LAGS - 1);
+    ring_read(6, coef_address(2, 1, 0));
+    ring_read(8, coef_address(2, 3, LAGS - 1));
+    for (int p = 0; p < PORTS; p++)
+      if (pair_changed(p, 2) != (p != 7))
+        fail($sformatf("adapt_hold: pair 2 of tile %0d %s in the model", p, p == 7 ? "adapted while held" : "did not adapt"));
+    hold_write(7, 16'h0000, serve);
+
+    // each pair held alone, with the serve cycle at every position of the line pattern
+    traffic(12'(1 << sweep_tile), MODE_LINE, SRC_REAL, -1);
+    hold_meetings = 0;
+    hold_gaps = 0;
+    for (int i = 0; i < 10; i++) begin
+      int q = i % 4;
+      line_phase[sweep_tile] = i % 5;
+      hold_write(sweep_tile, (i << 4) | (1 << q), serve);
+      positions[(serve + line_phase[sweep_tile]) % 5] = 1;
+      held_read(sweep_tile, q, (i + 1) % 4, 0);
+      held_read(sweep_tile, q, (i + 3) % 4, LAGS - 1);
+    end
+    if (positions != 5'h1F || hold_meetings == 0 || hold_gaps == 0)
+      fail($sformatf("adapt_hold: serve cycles at line positions %b, %0d with an update and %0d without",
+                     positions, hold_meetings, hold_gaps));
+    $display("adapt_hold: sweep served %0d writes in a cycle with an update and %0d without", hold_meetings, hold_gaps);
+
+    // all four, and writes to other addresses that leave them held
+    hold_write(sweep_tile, 16'hA5FF, serve);
+    ring_read(sweep_tile, ADDR_ADAPT_HOLD);
+    ring_write(sweep_tile, 8'h07, 16'h0000);
+    ring_write(sweep_tile, 8'h46, 16'h0000);
+    ring_write(sweep_tile, 8'h86, 16'h0000);
+    ring_read(sweep_tile, 8'h07);
+    ring_read(sweep_tile, 8'h46);
+    for (int q = 0; q < 4; q++) held_read(sweep_tile, q, q, q % LAGS);
+    ring_read(sweep_tile, ADDR_ADAPT_HOLD);
+    hold_write(sweep_tile, 16'h0000, serve);
+    ticks(40);
+    quiet(sweep_tile);
+    for (int q = 0; q < 4; q++) ring_read(sweep_tile, q);
+    ring_read(sweep_tile, ADDR_ERR_CONFIG);
+
+    // ring_rst_n during a write; the cut tile is quiet, so only the value it keeps matters
+    hold_write(9, 16'h0006, serve);
+    hold_write(sweep_tile, 16'h0009, serve);
+    for (int i = 0; i < 4; i++) begin
+      int offsets [4] = '{3, 9, 10, 16};
+      int data = 4'hC ^ i;
+      int old_hold = adapt_hold[sweep_tile];
+      @(posedge ring_clk);
+      #1;
+      fork
+        begin
+          bit got;
+          int status;
+          logic [15:0] value;
+          ring_access(sweep_tile, 1, ADDR_ADAPT_HOLD, data, 0, got, status, value);
+          if (got) adapt_hold[sweep_tile] = 4'(data);
+          else alt_hold[sweep_tile] = data;
+        end
+        begin
+          ring_wait(offsets[i]);
+          ring_reset_pulse(3);
+        end
+      join
+      ring_read(sweep_tile, ADDR_ADAPT_HOLD);
+      if (adapt_hold[sweep_tile] == 4'(old_hold)) kept++;
+      else replaced++;
+      $display("adapt_hold: ring_rst_n low %0d ring cycles into a write of %h over %h: ADAPT_HOLD reads %h",
+               offsets[i], 4'(data), 4'(old_hold), adapt_hold[sweep_tile]);
+    end
+    if (kept == 0 || replaced == 0)
+      fail($sformatf("adapt_hold: ring resets kept the old value %0d times and the written one %0d times", kept, replaced));
+    traffic(12'(1 << sweep_tile), MODE_FULL, SRC_REAL, -1);
+    ticks(100);
+    for (int q = 0; q < 4; q++)
+      if (adapt_hold[sweep_tile][q]) held_read(sweep_tile, q, 3 - q, 0);
+    held_read(9, 1, 0, LAGS - 1);
+    held_read(9, 2, 2, 0);
+
+    // every tile, since each has its own register and gates; the two values
+    // between them hold every pair and write each data bit both ways
+    for (int t = 0; t < PORTS; t++) hold_write(t, 16'h0005 | t << 8, serve);
+    for (int t = 0; t < PORTS; t++) ring_read(t, ADDR_ADAPT_HOLD);
+    for (int t = 0; t < PORTS; t++) hold_write(t, 16'h000A, serve);
+    for (int t = 0; t < PORTS; t++) ring_read(t, ADDR_ADAPT_HOLD);
+
+    // rst_n alone while holds are set, and a write in the first ring cycle after the reset ends
+    core_reset(2, rise);
+    sched_force[rise + 2] = 12'hFFF;
+    while (cyc < rise + 2) tick();
+    snapshot = acc;
+    @(posedge ring_clk);
+    #1;
+    begin
+      bit got;
+      int status;
+      logic [15:0] value;
+      ring_access(0, 1, ADDR_ADAPT_HOLD, 16'h000F, 1, got, status, value);
+      if (!got || status != 1)
+        fail($sformatf("adapt_hold: write right after the reset answered with status %0d, expected 1 while ready is low", status));
+    end
+    ticks(60);
+    ring_read(0, ADDR_ADAPT_HOLD);
+    ring_read(9, ADDR_ADAPT_HOLD);
+    ring_read(sweep_tile, ADDR_ADAPT_HOLD);
+    restart(12'hFFF);
+    ticks(200);
+    stop_traffic();
+    for (int q = 0; q < 4; q++)
+      if (!pair_changed(0, q) || !pair_changed(9, q))
+        fail($sformatf("adapt_hold: pair %0d did not adapt after the reset", q));
+    ring_read(0, coef_address(0, 1, 0));
+    ring_read(0, coef_address(3, 2, LAGS - 1));
+    ring_read(9, coef_address(1, 0, 0));
+    ring_read(9, coef_address(2, 3, LAGS - 1));
+  endtask
+
   // main
 
   initial begin
@@ -1540,6 +1775,7 @@
       "transport": run_transport();
       "extremes": run_extremes();
       "vectors": run_vectors();
+      "adapt_hold": run_adapt_hold();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
 
