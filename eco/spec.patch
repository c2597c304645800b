--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -538,7 +538,10 @@
 therefore goes to the next crossing, *b* + 1. A word of quality 0 is dropped.
 Its late flag stays set in the stored and the output word. All other rules are
 unchanged, so a late word takes a slot only if one is free. With
-``late_enable`` clear, or in the base revision, late words are dropped.
+``late_enable`` clear, or in the base revision, late words are dropped. A
+control packet in crossing *n* sets ``late_enable`` for the words presented
+in crossing *n* + 1 and later, and for none presented in crossing *n* or
+earlier.
 
 In the ``eco`` revision a write for crossing *b* + 1 meets the read of the
 same buffer address when *O* = 255. The read of each slot comes at an earlier
