--- a/model/rsch_model.py
+++ b/model/rsch_model.py
@@ -38,6 +38,7 @@
 TOP_DEFAULT_QUEUE = 0x000
 TOP_FLOW_MISS_COUNT = 0x001
 TOP_STATUS = 0x002
+DROP_MISS = 1 << 10  # bit of TOP_DEFAULT_QUEUE
 
 # slice registers (nodes 2..5, address[10:8])
 SLICE_LIMIT = 0
@@ -485,6 +486,7 @@
     # resets
     def core_reset(self, initialized=True):
         self.default_queue = 0
+        self.drop_miss = False
         self.flow_miss_count = 0
         self.flow_banks = [[0] * 256, [0] * 256]
         for slice_ in self.slices:
@@ -512,10 +514,13 @@
         self.flow_banks[bank][row] = (old & ~(MASK16 << shift)) | value << shift
 
     def _lookup(self, flow):
+        """The queue of a flow, or None for a miss that drop_miss drops."""
         entry = self.flow_entry(flow)
         if entry >> 15:
             return entry & 0x3FF
         self.flow_miss_count = (self.flow_miss_count + 1) & MASK32
+        if self.drop_miss:
+            return None
         return self.default_queue
 
     # mesh delivery
@@ -538,6 +543,8 @@
         if not self.core_ready:
             raise RuntimeError("event port does not accept during core reset or initialization")
         queue = self._lookup(flow_of(pack_evt(descriptor)))
+        if queue is None:
+            return []
         flit = Flit(ADMIT, queue >> 8, queue & 0xFF, descriptor=descriptor)
         return self._deliver(flit)[0]
 
@@ -613,8 +620,9 @@
         if address == TOP_DEFAULT_QUEUE:
             if write:
                 self.default_queue = data & 0x3FF
+                self.drop_miss = bool(data & DROP_MISS)
                 return RING_RESPONSE, data
-            return RING_RESPONSE, self.default_queue
+            return RING_RESPONSE, self.drop_miss << 10 | self.default_queue
         if write:
             return RING_ERROR, ERROR_ADDRESS
         if address == TOP_FLOW_MISS_COUNT:
