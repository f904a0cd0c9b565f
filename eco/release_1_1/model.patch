--- a/model/bcd_model.py
+++ b/model/bcd_model.py
@@ -420,6 +420,14 @@
     return ViterbiResult(verdict, decoded)
 
 
+# descriptor ranges, checked from release 1.1
+
+def descriptor_rejected(job_type, K, table):
+    if job_type >= JOB_LTE_PBCH:
+        return not 24 <= K <= 64
+    return not 32 <= K <= 96 or table < 256 or table + 7 + -(-K // 2) > 511
+
+
 # whole job
 
 @dataclass
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -334,6 +334,57 @@
     assert model.unstalled_cycles(model.JOB_NR_PDCCH, 96) <= 2200
 
 
+# descriptor ranges of release 1.1
+
+@pytest.mark.parametrize("job_type", [model.JOB_NR_PBCH, model.JOB_NR_PDCCH])
+@pytest.mark.parametrize("K, table, rejected", [
+    (0, 256, True),
+    (31, 256, True),
+    (32, 256, False),
+    (96, 256, False),
+    (97, 256, True),
+    (127, 256, True),
+    (56, 0, True),
+    (56, 255, True),
+    (56, 256, False),
+    (32, 488, False),
+    (32, 489, True),
+    (33, 487, False),
+    (33, 488, True),
+    (95, 456, False),
+    (95, 457, True),
+    (96, 456, False),
+    (96, 457, True),
+    (64, 511, True),
+])
+def test_nr_descriptor_ranges(job_type, K, table, rejected):
+    assert model.descriptor_rejected(job_type, K, table) == rejected
+
+
+@pytest.mark.parametrize("job_type", [model.JOB_LTE_PBCH, model.JOB_LTE_PDCCH])
+@pytest.mark.parametrize("K, rejected", [
+    (0, True), (23, True), (24, False), (64, False), (65, True), (127, True),
+])
+@pytest.mark.parametrize("table", [0, 255, 511])
+def test_lte_descriptor_ranges(job_type, K, rejected, table):
+    assert model.descriptor_rejected(job_type, K, table) == rejected
+
+
+def test_nr_table_ends_at_word_511():
+    for K in range(32, 97):
+        last = 511 - 7 - (K + 1) // 2
+        assert not model.descriptor_rejected(model.JOB_NR_PDCCH, K, last)
+        assert model.descriptor_rejected(model.JOB_NR_PDCCH, K, last + 1)
+
+
+def test_cases_are_accepted_in_every_table_area():
+    for path in sorted(CASE_DIR.glob("*.case")):
+        case = read_case(path)
+        for slot in range(8):
+            table = 256 + 64 * (slot % 4) if case["type"] < model.JOB_LTE_PBCH else 0
+            assert not model.descriptor_rejected(case["type"], case["k"], table), (path.name, slot)
+
+
 # committed case files
 
 def test_case_files_match_generator(tmp_path):
