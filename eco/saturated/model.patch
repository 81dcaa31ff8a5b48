# ----------------------------------------------------------------------
# model.patch    Saturated-row flag in the reference model
# ----------------------------------------------------------------------

--- a/model/lgt_model.py
+++ b/model/lgt_model.py
@@ -183,6 +183,11 @@
     return [saturate(value) for value in tile_sum(tables, codes)]
 
 
+def row_saturated(tables, codes):
+    """True when any token of the row is changed by the saturation (ERROR.SATURATED)."""
+    return any(saturate(value) != value for value in tile_sum(tables, codes))
+
+
 def direct_sums(chunk, codes):
     """Row sums by the plain dot product, for cross-checks."""
     total = [0] * TOKENS
@@ -260,10 +265,12 @@
     def __init__(self):
         self.chunks = []
         self.illegal = 0
+        self.saturated = False
 
     def load_chunk(self, chunk):
         self.chunks.append(build_tables(chunk))
 
     def row(self, set_index, codes, wc_last):
         self.illegal += sum(1 for code in codes if not is_legal(code))
+        self.saturated |= row_saturated(self.chunks[set_index], codes)
         return row_sums(self.chunks[set_index], codes), ps_last(wc_last)
--- a/model/test_lgt_model.py
+++ b/model/test_lgt_model.py
@@ -169,6 +169,22 @@
     assert word >> 60 == 0
 
 
+def test_saturated_flag():
+    ones = m.encode((1, 1, 1, 1))
+    minus_ones = m.encode((-1, -1, -1, -1))
+    low = [[-128] * m.ELEMENTS for _ in range(m.TOKENS)]
+    one_token = [[-128] * m.ELEMENTS] + [[0] * m.ELEMENTS for _ in range(m.TOKENS - 1)]
+    assert m.row_saturated(m.build_tables(low), [minus_ones] * 64)
+    assert m.row_saturated(m.build_tables(one_token), [minus_ones] * 64)
+    assert not m.row_saturated(m.build_tables(low), [ones] * 64)
+    tile = m.Tile()
+    tile.load_chunk(low)
+    tile.row(0, [ones] * 64, 0)
+    assert not tile.saturated
+    tile.row(0, [minus_ones] * 64, 1)
+    assert tile.saturated
+
+
 def test_ps_last_follows_wc_last():
     tile = m.Tile()
     tile.load_chunk([[1] * m.ELEMENTS for _ in range(m.TOKENS)])
