diff -ruN a/model/README.rst b/model/README.rst
--- a/model/README.rst
+++ b/model/README.rst
@@ -15,6 +15,15 @@
 A write that lands in the cycle a symbol leaves S3 is modelled by stepping that
 symbol with ``count_error=False`` and then calling ``write_err_config``.
 
+An ``ADAPT_HOLD`` write is modelled by ``write_adapt_hold`` between two steps,
+and ``read_register(0x06)`` returns the register. A write served in the cycle
+in which symbol ``k`` is in S1 comes after the step of symbol ``k``, since the
+update that lands in the serve cycle follows the value before the write.
+Instead of the written value, ``step`` also takes ``hold``, the register in the
+cycle in which the update from three symbols earlier lands, for a caller that
+follows the cycles itself. With the register at 0 the model gives the results
+of release 1.0.
+
 Vectors
 -------
 
diff -ruN a/model/axc_model.py b/model/axc_model.py
--- a/model/axc_model.py
+++ b/model/axc_model.py
@@ -103,6 +103,7 @@
     noise_sat: list
     update_source: int | None = None
     update: list | None = None
+    held: int = 0
     acc_sat_high: int = 0
     acc_sat_low: int = 0
     window_closed: bool = False
@@ -130,6 +131,8 @@
         self.err_count = 0
         self.err_power = [0] * PAIRS
 
+        self.adapt_hold = 0
+
         self.dec_level = 0
         self.dec_soft = 0
 
@@ -173,6 +176,10 @@
         self.err_count = 0
         return True
 
+    # adapt hold
+    def write_adapt_hold(self, value):
+        self.adapt_hold = value & 0xF
+
     def read_register(self, address):
         if 0x00 <= address <= 0x03:
             return self.err_power[address]
@@ -180,13 +187,15 @@
             return self.err_window
         if address == 0x05:
             raise NotImplementedError("CTL_SLOT follows the cycle timing, not the symbols")
+        if address == 0x06:
+            return self.adapt_hold
         if 0x80 <= address <= 0xFF:
             offset = address - 0x80
             return self.coef(offset >> 5, (offset >> 3) & 3, offset & 7) & 0xFFFF
         return 0
 
     # lms
-    def _apply_update(self, shift, adapt, result):
+    def _apply_update(self, shift, adapt, hold, result):
         source = self.symbols - UPDATE_DELAY
         if source < 0 or not adapt:
             return
@@ -196,6 +205,8 @@
         signs = self.sign_history[UPDATE_DELAY - 1]
         deltas = [[[0] * self.pred_lags for _ in range(PAIRS)] for _ in range(PAIRS)]
         for q in range(PAIRS):
+            if hold >> q & 1:
+                continue
             for j in range(PAIRS):
                 for m in range(self.pred_lags):
                     regressor = self.noise_history[m + UPDATE_DELAY + 1][j]
@@ -212,14 +223,16 @@
                     deltas[q][j][m] = new - old
         result.update_source = source
         result.update = deltas
+        result.held = hold
 
-    def step(self, sample48, shift, adapt, count_error=True):
+    def step(self, sample48, shift, adapt, count_error=True, hold=None):
         """One valid symbol.
 
         shift and adapt are the control slot value of this symbol, which
         governs the update from the symbol three earlier. count_error=False
         leaves the symbol out of the error-power sums, as when an ERR_CONFIG
-        write lands in the cycle it leaves S3.
+        write lands in the cycle it leaves S3. hold is ADAPT_HOLD in the cycle
+        in which that update lands; None takes the last written value.
         """
         xs = unpack_sample(sample48)
         sums = self.predict()
@@ -247,7 +260,7 @@
         )
 
         # the update from k-3 lands after symbol k has read its coefficients
-        self._apply_update(shift, adapt, result)
+        self._apply_update(shift, adapt, self.adapt_hold if hold is None else hold & 0xF, result)
 
         self.noise_history = [column("n")] + self.noise_history[:-1]
         self.sign_history = [column("sign")] + self.sign_history[:-1]
