diff -ruN a/model/pdv_model.py b/model/pdv_model.py
--- a/model/pdv_model.py
+++ b/model/pdv_model.py
@@ -188,6 +188,23 @@
     return crc_sum | count << 32 | int(sum_mismatch) << 60 | int(count_mismatch) << 61 | 2 << 62
 
 
+def tile_fails(record):
+    return record_type(record) == TILE_END and (bits(record, 0, 11) or bits(record, 43, 8) or bits(record, 51, 1))
+
+
+def first_fail(record, field_index):
+    """FIRST_FAIL (revision 2) just after it captures a failing tile record."""
+    return (
+        bits(record, 37, 3)
+        | bits(record, 40, 3) << 3
+        | int(bits(record, 0, 11) != 0) << 6
+        | int(bits(record, 43, 8) != 0) << 7
+        | bits(record, 51, 1) << 8
+        | (field_index & 0xFF) << 16
+        | 1 << 31
+    )
+
+
 def empty_tile():
     return [[0] * TILE_PIXELS for _ in range(TILE_PIXELS)]
 
@@ -228,6 +245,8 @@
         self.shot_count = 0
         self.references.clear()
         self.results = []
+        self.field_count = 0
+        self.first_fail = 0
 
     def add_reference(self, reference):
         self.references.append(reference)
@@ -269,21 +288,30 @@
             self.coverage[py][px] = min(PIXEL_MAX, self.coverage[py][px] + value)
         return bank_words(record)
 
+    def queue(self, record):
+        if tile_fails(record) and not self.first_fail >> 31:
+            self.first_fail = first_fail(record, self.field_count)
+        if record_type(record) == TRAILER:
+            self.field_count += 1
+        self.results.append(record)
+
+    def clear_first_fail(self):
+        """A write of 1 to STATUS bit 0 before the next record is queued, or in the cycle it is queued."""
+        self.first_fail = 0
+
     def finish_tile(self, index):
         if not self.references:
             raise ValueError("tile end without a reference tile")
         reference = self.references.popleft()
         fail_count, worst_diff, worst_pixel = compare(self.coverage, reference, self.threshold)
         mismatch = self.first_index is not None and self.first_index != index
-        self.results.append(
-            tile_record(fail_count, worst_diff, worst_pixel, index, self.flags_since_tile_end, mismatch)
-        )
+        self.queue(tile_record(fail_count, worst_diff, worst_pixel, index, self.flags_since_tile_end, mismatch))
         self.coverage = empty_tile()
         self.first_index = None
         self.flags_since_tile_end = 0
 
     def finish_field(self, expected_sum, expected_count):
-        self.results.append(
+        self.queue(
             field_record(
                 self.crc_sum,
                 self.shot_count,
@@ -305,6 +333,16 @@
     assert issue_cycles([(SHOT, bank_words(r)) for r in row]) == 3
     row = [shot(x, 100, 900, 500, 40) for x in (6500, 7500, 8500, 9500)]
     assert issue_cycles([(SHOT, bank_words(r)) for r in row]) == 3
+    verifier = Verifier()
+    verifier.add_reference(empty_tile())
+    verifier.add_reference(empty_tile())
+    verifier.push(trailer(0, 0))
+    verifier.push(reserved())
+    verifier.push(tile_end(5, 2))
+    verifier.push(tile_end(3, 6))
+    assert verifier.first_fail == 0x8001_0095
+    verifier.clear_first_fail()
+    assert verifier.first_fail == 0
 
 
 if __name__ == "__main__":
