--- a/model/tsm_model.py
+++ b/model/tsm_model.py
@@ -228,7 +228,8 @@
         self.cycle = 0
         self.stats = {"present": 0, "cancelled": 0, "dropped": 0, "lost": 0, "filed": 0,
                       "full": 0, "late": 0, "too_late": 0, "packets": 0, "resyncs": 0,
-                      "offset_changes": 0, "sent": 0, "unwritten": 0, "unread": 0, "undefined": 0}
+                      "offset_changes": 0, "sent": 0, "unwritten": 0, "unread": 0, "undefined": 0,
+                      "late_kept": 0, "next_at_255": 0}
         self.sent = []
         self.crossing = 0
 
@@ -400,19 +401,33 @@
         return output
 
     def _file(self, link, word, cycle):
-        if word_late(word):
+        late = word_late(word)
+        if late and not self.config.late_enable:
             self.stats["late"] += 1
             return
         distance = lateness(self.bx, word_tag(word))
         if distance is None:
             self.stats["too_late"] += 1
             return
+
+        # a late word goes to the crossing after its own, one quality lower
+        if late:
+            quality = (word >> 21) & 0xF
+            if quality == 0:
+                self.stats["late"] += 1
+                return
+            word -= 1 << 21
+            distance -= 1
         target = self.crossing - distance
         slot = self.fill.get((link, target), 0)
         if slot >= 2:
             self.stats["full"] += 1
             return
         self.fill[(link, target)] = slot + 1
+        if late:
+            self.stats["late_kept"] += 1
+            if distance < 0 and self.last_read_offset == BUFFER_CROSSINGS - 1 and not self.empty_count:
+                self.stats["next_at_255"] += 1
 
         # a word for a crossing before the resynchronization is never read, but it takes a slot
         if target < self.era_start:
