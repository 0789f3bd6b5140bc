diff -ruN a/model/tru_model.py b/model/tru_model.py
--- a/model/tru_model.py	2026-12-21 02:30:12.573113000 +0000
+++ b/model/tru_model.py	2026-12-21 02:46:34.376944055 +0000
@@ -45,11 +45,13 @@
 CONTROL_COMMIT   = 0x01
 CONTROL_SNAPSHOT = 0x02
 CONTROL_CLEAR    = 0x04
+CONTROL_CLEAR_FAULT = 0x08
 
 RING_COMMIT_PENDING   = 0x01
 RING_SNAPSHOT_PENDING = 0x02
 RING_READBACK_PENDING = 0x04
 RING_CONFIG_LOST      = 0x08
+RING_TAIL_FAULT       = 0x10
 
 MISS_KIND          = 0
 COMPLETION_KIND    = 1
@@ -364,6 +366,9 @@
         self.readback_pending = False
         self.lost = False
         self.counts = [0] * 8
+        self.fault_seen = False
+        self.clear_request = False
+        self.clear_held = False
 
     def status(self):
         value = 0
@@ -375,6 +380,8 @@
             value |= RING_READBACK_PENDING
         if self.lost:
             value |= RING_CONFIG_LOST
+        if self.fault_seen:
+            value |= RING_TAIL_FAULT
         return value
 
     def read(self, address):
@@ -413,8 +420,19 @@
         if value & CONTROL_SNAPSHOT:
             self.snapshot_pending = True
 
+        # A clear written while a request is out is held, and merges with later ones
+        if value & CONTROL_CLEAR_FAULT:
+            if self.clear_request:
+                self.clear_held = True
+            else:
+                self.clear_request = True
+
     def ring_reset(self):
-        """ring_rst_n asserted: the copy request falls, the read-back is due."""
+        """ring_rst_n asserted: the copy request falls, the read-back is due.
+
+        A clear request that has risen is still served once; a held clear is dropped.
+        """
+        self.clear_held = False
         self.readback_pending = True
         self.snapshot_pending = False
         self.counts = [0] * 8
@@ -433,6 +451,26 @@
         self.core = Config()
         self.core_loaded = False
         self.core_in_reset = True
+        self.fault_seen = False
+
+    def result(self, lanes):
+        """A result transfers: a fault lane sets the tail fault flag."""
+        if any(lane.status == STATUS_FAULT for lane in lanes):
+            self.fault_seen = True
+
+    def clear_edge(self):
+        """The core takes the clear request at one edge; a result at that edge follows it.
+
+        A core in reset acknowledges the request without a clear. The handshake then
+        ends and a held clear is sent.
+        """
+        if not self.clear_request:
+            return False
+        if not self.core_in_reset:
+            self.fault_seen = False
+        self.clear_request = self.clear_held
+        self.clear_held = False
+        return True
 
     def core_release(self):
         self.core_in_reset = False
@@ -721,6 +759,68 @@
     check("status after both resets", ring.status(), 0x00)
     check("SHAPE[3] after both resets", ring.read(0x03), SHAPE_RESET)
 
+    # Tail fault flag
+    # A fault lane sets STATUS bit 4, CLEAR (bit 2) leaves it and CLEAR_FAULT (bit 3) leaves
+    # bit 3. A result at or after the clear edge sets it again, a clear written while the
+    # request is out is held and served once, a ring reset drops a held clear but serves the
+    # request, and rst_n clears the flag.
+    fault_lanes = [LaneResult(0, 0x20, STATUS_FAULT, 0)] + [LaneResult(0x1, 0, STATUS_RESIDENT, 0)] * 3
+    plain_lanes = [LaneResult(0x1, 0, STATUS_RESIDENT, 0)] * 4
+    ring = RingRegisters()
+    ring.core_copy()
+    ring.result(plain_lanes)
+    check("no fault", ring.status(), 0x00)
+    ring.result(fault_lanes)
+    check("fault sets bit 4", ring.status(), RING_TAIL_FAULT)
+    ring.ring_reset()
+    ring.write(0x03, 0x55)
+    ring.readback()
+    check("bit 3 and bit 4", ring.status(), RING_CONFIG_LOST | RING_TAIL_FAULT)
+    ring.write(ADDRESS_CONTROL, CONTROL_CLEAR)
+    check("CLEAR alone", ring.status(), RING_TAIL_FAULT)
+    check("no clear edge without a request", ring.clear_edge(), False)
+    ring.ring_reset()
+    ring.write(0x03, 0x55)
+    ring.readback()
+    ring.write(ADDRESS_CONTROL, CONTROL_CLEAR_FAULT)
+    check("CLEAR_FAULT before its clear edge", ring.status(), RING_CONFIG_LOST | RING_TAIL_FAULT)
+    ring.clear_edge()
+    check("CLEAR_FAULT alone", ring.status(), RING_CONFIG_LOST)
+    ring.result(fault_lanes)
+    ring.write(ADDRESS_CONTROL, CONTROL_CLEAR | CONTROL_CLEAR_FAULT)
+    ring.clear_edge()
+    check("CLEAR and CLEAR_FAULT", ring.status(), 0x00)
+    ring.write(ADDRESS_CONTROL, 0xF0)
+    ring.result(fault_lanes)
+    ring.write(ADDRESS_CONTROL, 0xF0)
+    check("CONTROL bits 7:4", (ring.clear_edge(), ring.status()), (False, RING_TAIL_FAULT))
+
+    ring.write(ADDRESS_CONTROL, CONTROL_CLEAR_FAULT)
+    ring.write(ADDRESS_CONTROL, CONTROL_CLEAR_FAULT)
+    ring.write(ADDRESS_CONTROL, CONTROL_CLEAR_FAULT)
+    ring.clear_edge()
+    ring.result(fault_lanes)
+    check("fault after the first clear edge", ring.status(), RING_TAIL_FAULT)
+    check("held clears served once", (ring.clear_edge(), ring.status()), (True, 0x00))
+    ring.result(fault_lanes)
+    check("no third clear edge", (ring.clear_edge(), ring.status()), (False, RING_TAIL_FAULT))
+
+    ring.write(ADDRESS_CONTROL, CONTROL_CLEAR_FAULT)
+    ring.write(ADDRESS_CONTROL, CONTROL_CLEAR_FAULT)
+    ring.ring_reset()
+    ring.readback()
+    check("request served after ring_rst_n", ring.clear_edge(), True)
+    ring.result(fault_lanes)
+    check("held clear dropped by ring_rst_n", (ring.clear_edge(), ring.status()), (False, RING_TAIL_FAULT))
+
+    ring.write(ADDRESS_CONTROL, CONTROL_CLEAR_FAULT)
+    ring.core_reset()
+    check("rst_n clears the flag", ring.status() & RING_TAIL_FAULT, 0)
+    check("request acknowledged in reset", ring.clear_edge(), True)
+    ring.core_release()
+    ring.result(fault_lanes)
+    check("no clear edge after rst_n", (ring.clear_edge(), ring.status() & RING_TAIL_FAULT), (False, RING_TAIL_FAULT))
+
     # Stream through a ring reset
     # F = {05, 83, 02} and G = {80, 12, 34} back to back, the node in reset for F's first two
     # bytes. Taken as a header, 02 would reach the node two hops on as hops 0, and G's 12 would
