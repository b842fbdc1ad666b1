Release 2.2: IRQ_STATUS[4] ACCESS_ERROR and IRQ_ENABLE[4] in the model

The model sets bit 4 on every refused access that the register file performs (a
hole, read or written, and a replica write to an enabled or running code),
clears it on a write of 1 and on a core reset, keeps it through a bridge reset,
and masks IRQ_ENABLE to 0x1F. The registers case clears the new bit.

The changes to tests/cases/ below are generated, not written: they are the
output of model/make_cases.py run from the patched model in the copy.

--- a/model/correlator.py
+++ b/model/correlator.py
@@ -28,6 +28,11 @@
 REPLICA_BASE = 0x1000
 
 BLOCK_DONE, SAMPLE_STALL, TX_DISCARD = 0, 1, 2
+ACCESS_ERROR = 4
+
+# Status bits that the model follows; WINDOW_PEAK (bit 3) is left to the testbench
+IRQ_BITS = (BLOCK_DONE, SAMPLE_STALL, TX_DISCARD, ACCESS_ERROR)
+IRQ_ENABLE_MASK = 0x1F
 
 # Action kinds
 END, WAIT, SAMPLE, PING, DEPTH, APB_WRITE, APB_READ, CORE_RESET, APB_RESET, RESULT_READY = range(10)
@@ -179,7 +184,7 @@
         self.ping_queue = collections.deque()
         self.order = 0
         self.blocks = []
-        self.irq = [{"base": 0, "events": []} for _ in range(3)]
+        self.irq = {bit: {"base": 0, "events": []} for bit in IRQ_BITS}
         self.cycles_max = {"base": 0, "events": []}
         self.last_boundary = None
         self.sensitive_since_boundary = []
@@ -631,21 +636,26 @@
                     certain = False
         return codes, certain
 
+    def refuse(self):
+        # The register file sets ACCESS_ERROR before it answers, so any later access sees it
+        self.add_event(self.irq[ACCESS_ERROR], lambda point: True)
+        return 0, 1, True
+
     def apb_write(self, address, data, relaxed):
         point = self.now
         self.advance(APB_CYCLES)
         kind, where = self.decode_address(address)
         if kind == "hole":
-            return 0, 1, True
+            return self.refuse()
         if kind == "replica":
             code, bin_index = where
             running, certain = self.running_codes(point)
             if self.enable >> code & 1:
-                return 0, 1, True
+                return self.refuse()
             if code in running:
                 if not certain:
                     self.violation(f"replica write of code {code} near a block edge")
-                return 0, 1, True
+                return self.refuse()
             self.replica[code][bin_index] = data
             return 0, 0, True
         if kind in ("lead", "length"):
@@ -667,11 +677,11 @@
             self.check_sensitive("product shift write", relaxed, point)
             self.shift = data & 0xF
         elif where == IRQ_STATUS:
-            for bit in range(3):
+            for bit in IRQ_BITS:
                 if data >> bit & 1:
                     self.clear_events(self.irq[bit], point)
         elif where == IRQ_ENABLE:
-            self.irq_enable = data & 0x7
+            self.irq_enable = data & IRQ_ENABLE_MASK
         elif where == BLOCK_CYCLES_MAX:
             self.clear_events(self.cycles_max, point)
         return 0, 0, True
@@ -681,7 +691,7 @@
         self.advance(APB_CYCLES)
         kind, where = self.decode_address(address)
         if kind == "hole":
-            return 0, 1, True
+            return self.refuse()
         if kind == "replica":
             word = self.replica[where[0]][where[1]]
             return (0, 0, False) if word is None else (word, 0, True)
@@ -701,7 +711,7 @@
             return self.status(point)
         if where == IRQ_STATUS:
             value = 0
-            for bit in range(3):
+            for bit in IRQ_BITS:
                 state = self.event_state(self.irq[bit], point)
                 if state is None:
                     return 0, 0, False
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -524,14 +524,16 @@
         stim.write(replica_address(code, bin_index), word, error=0)
         assert stim.read(replica_address(code, bin_index), check=True) == word
 
-    # Discard a ping of a disabled code
+    # Discard a ping of a disabled code, beside ACCESS_ERROR from the holes
     stim.ping(1, 100)
     stim.wait(100)
-    assert stim.read(model.IRQ_STATUS, check=True) == 0x4
+    assert stim.read(model.IRQ_STATUS, check=True) == 0x14
     stim.write(model.IRQ_STATUS, 0x3, error=0)
-    assert stim.read(model.IRQ_STATUS, check=True) == 0x4
+    assert stim.read(model.IRQ_STATUS, check=True) == 0x14
     stim.write(model.IRQ_ENABLE, 0x7, error=0)
     stim.write(model.IRQ_STATUS, 0x4, error=0)
+    assert stim.read(model.IRQ_STATUS, check=True) == 0x10
+    stim.write(model.IRQ_STATUS, 0x10, error=0)
     assert stim.read(model.IRQ_STATUS, check=True) == 0x0
 
     # Start the time base on channel 0 alone
--- a/model/test_correlator.py
+++ b/model/test_correlator.py
@@ -283,6 +283,41 @@
     print(f"reset_core: {split} records in the first epoch, {len(second)} in the second")
 
 
+def test_access_error():
+    stim = cases.Stimulus("test_access_error")
+    stim.new_epoch(cases.Scene(seed=13))
+
+    # Set by a hole and cleared by a write of 1
+    stim.read(0x020, error=1)
+    assert stim.read(model.IRQ_STATUS, check=True) == 0x10
+    stim.write(model.IRQ_STATUS, 0x0F, error=0)
+    assert stim.read(model.IRQ_STATUS, check=True) == 0x10
+    stim.write(model.IRQ_STATUS, 0x10, error=0)
+    assert stim.read(model.IRQ_STATUS, check=True) == 0x0
+
+    # Left alone by accesses that are performed
+    stim.write(model.IRQ_ENABLE, 0xFFFFFFFF, error=0)
+    assert stim.read(model.IRQ_ENABLE, check=True) == 0x1F
+    stim.write(cases.replica_address(1, 3), 0x1234, error=0)
+    stim.write(model.SAMPLE_COUNT, 0xFFFFFFFF, error=0)
+    assert stim.read(model.IRQ_STATUS, check=True) == 0x0
+
+    # Set by a replica write to an enabled code, kept through a bridge reset
+    cases.enable_codes(stim, [1])
+    stim.write(cases.replica_address(1, 3), 0x5678, error=1)
+    stim.apb_reset()
+    assert stim.read(model.IRQ_STATUS, check=True) == 0x10
+    assert stim.read(model.IRQ_ENABLE, check=True) == 0x1F
+
+    # Cleared by a core reset with its enable
+    stim.write(0xFFC, 0, error=1)
+    stim.core_reset()
+    assert stim.read(model.IRQ_STATUS, check=True) == 0x0
+    assert stim.read(model.IRQ_ENABLE, check=True) == 0x0
+    stim.finish(drain=100)
+    print("ACCESS_ERROR: set by holes and refused replica writes, cleared by a write of 1 and by a core reset")
+
+
 # Rejection of wrong inputs
 
 def test_rule_checker_rejects_an_event_near_a_boundary():
--- a/tests/cases/registers/actions.hex
+++ b/tests/cases/registers/actions.hex
@@ -36,7 +36,7 @@
 6000000800000000
 6000000c00000000
 6000001000000000
-6000001400000007
+600000140000001f
 6000001800000000
 6000001c00000000
 600000400000ffff
@@ -68,7 +68,7 @@
 6000000800000000
 6000000c00000000
 6000001000000000
-6000001400000002
+600000140000001a
 6000001800000000
 6000001c00000000
 6000004000005a5a
@@ -181,11 +181,13 @@
 60001ffc00ff00ff
 3000000040000064
 1000000000000064
-6000001000000004
+6000001000000014
 5000001000000003
-6000001000000004
+6000001000000014
 5000001400000007
 5000001000000004
+6000001000000010
+5000001000000010
 6000001000000000
 4000000000000028
 4000000020000028
