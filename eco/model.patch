diff --git a/model/top.py b/model/top.py
index ad08868..3f69286 100644
--- a/model/top.py
+++ b/model/top.py
@@ -118,6 +118,7 @@ class FrameReceiver:
         self.pass_through = 0
         self.count = 0
         self.sync_events = []
+        self.sync_lost = 0
 
     def receive(self, nibble):
         previous = self.previous
@@ -142,6 +143,7 @@ class FrameReceiver:
                 if self.misses == 2:
                     self.in_sync = False
                     self.losses += 1
+                    self.sync_lost = 1
                     self.sync_events.append(("loss", self.count - 1))
                     self.candidates = []
             return
@@ -171,6 +173,21 @@ class FrameReceiver:
             self.crc_errors += 1
             self.section_error = 1
 
+    def clear_sync_lost(self):
+        """Host write of FRAME_STATUS with bit 1 set.
+
+        A loss in the cycle of the write wins, so the caller clears before it
+        passes on the nibble of that cycle.
+        """
+        self.sync_lost = 0
+
+    def stop(self):
+        """frame_enable at 0: sync and candidates are dropped, no loss is counted."""
+        self.in_sync = False
+        self.candidates = []
+        self.misses = 0
+        self.position = 0
+
     def _hunt(self, match):
         kept = []
         confirmed = False
