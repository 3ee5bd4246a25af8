SAT_COUNT, release 1.3: the reference model counts saturated results, and
the generated cases give the count as config.hex line 13.

diff --git a/model/alder_model.py b/model/alder_model.py
index 45ffcd5..d51ea42 100644
--- a/model/alder_model.py
+++ b/model/alder_model.py
@@ -136,9 +136,10 @@ def empty_factor():
 
 
 def qr_update(factor, vector, trace=None):
-    """One vector through rows 0 to 15. Returns True on any saturation."""
+    """One vector through rows 0 to 15. Returns the number of saturated
+    results: each new diagonal and each entry update (r' and x' together)."""
     elements = list(vector)
-    saturated = False
+    saturations = 0
     for i in range(COILS):
         ai, aq = elements[i]
         diagonal = factor[i][i][0]
@@ -148,15 +149,15 @@ def qr_update(factor, vector, trace=None):
         if coef["identity"]:
             continue
         factor[i][i] = (coef["rho"], 0)
-        saturated |= coef["saturated"]
+        saturations += coef["saturated"]
         for j in range(i + 1, COILS):
             ri, rq = factor[i][j]
             xi, xq = elements[j]
             ri, rq, xi, xq, entry_saturated = arith.qr_entry(coef, ri, rq, xi, xq)
             factor[i][j] = (ri, rq)
             elements[j] = (xi, xq)
-            saturated |= entry_saturated
-    return saturated
+            saturations += entry_saturated
+    return saturations
 
 
 def freeze(factor, trace=None):
@@ -173,22 +174,23 @@ def freeze(factor, trace=None):
 
 
 def whiten(factor, reciprocals, vector, cal_shift):
-    """Forward substitution R^T w = y. Returns (w, saturated)."""
+    """Forward substitution R^T w = y. Returns (w, saturations), counting
+    each saturated w(i) and each saturated update of y(j)."""
     elements = list(vector)
     whitened = []
-    saturated = False
+    saturations = 0
     for i in range(COILS):
         yi, yq = elements[i]
         inv, shift = reciprocals[i]
         wi, wq, leading_saturated = arith.whiten_leading(yi, yq, inv, shift, cal_shift)
         whitened.append((wi, wq))
-        saturated |= leading_saturated
+        saturations += leading_saturated
         for j in range(i + 1, COILS):
             ri, rq = factor[i][j]
             oi, oq, entry_saturated = arith.whiten_entry(ri, rq, wi, wq, *elements[j], cal_shift)
             elements[j] = (oi, oq)
-            saturated |= entry_saturated
-    return whitened, saturated
+            saturations += entry_saturated
+    return whitened, saturations
 
 
 # ----------------------------------------------------------------------------
@@ -202,20 +204,21 @@ def identity_rows(columns):
 
 
 def jacobi_pair(column_a, column_b, trace=None):
-    """One step on a column pair, in place. Returns (rotation, sums, saturated)."""
+    """One step on a column pair, in place. Returns (rotation, sums,
+    saturations), counting each row whose a' or b' saturated."""
     sums = arith.jacobi_sums(column_a[:CAL_VECTORS], column_b[:CAL_VECTORS])
     rotation = arith.jacobi_rotation(*sums)
     if trace is not None:
         trace.append(sums + (rotation,))
     if rotation["skip"]:
-        return rotation, sums, False
-    saturated = False
+        return rotation, sums, 0
+    saturations = 0
     for t in range(COLUMN_ROWS):
         ai, aq, bi, bq, row_saturated = arith.jacobi_row(rotation, *column_a[t], *column_b[t])
         column_a[t] = (ai, aq)
         column_b[t] = (bi, bq)
-        saturated |= row_saturated
-    return rotation, sums, saturated
+        saturations += row_saturated
+    return rotation, sums, saturations
 
 
 def column_norm(column):
@@ -271,6 +274,7 @@ class AlderModel:
         self.cal_count = 0
         self.skip_count = 0
         self.sweep_count = 0
+        self.sat_count = 0
         self.accepted_words = 0
         self.finished = False
         self.trace_qr = [] if self.trace else None
@@ -293,9 +297,17 @@ class AlderModel:
             CAL_COUNT=self.cal_count,
             SKIP_COUNT=self.skip_count,
             SWEEP_COUNT=self.sweep_count,
+            SAT_COUNT=self.sat_count,
             ERROR=self.flags,
         )
 
+    # Every saturated result is one report of a lane, so SAT_COUNT counts
+    # results, not the vectors or steps that hold them.
+    def count_saturations(self, saturations):
+        if saturations:
+            self.flags |= SATURATION
+            self.sat_count = min(self.sat_count + saturations, COUNT_MAX)
+
     # NOISE and CALIBRATE
     def take_input(self, words):
         framing = InputFraming(self.config["NOISE_SHIFT"])
@@ -317,8 +329,7 @@ class AlderModel:
         if self.reciprocals is not None:
             self.flags |= NOISE_IN_CAL
             return
-        if qr_update(self.factor, vector, self.trace_qr):
-            self.flags |= SATURATION
+        self.count_saturations(qr_update(self.factor, vector, self.trace_qr))
         self.noise_count = min(self.noise_count + 1, COUNT_MAX)
 
     def take_calibration(self, vector):
@@ -326,10 +337,9 @@ class AlderModel:
             self.reciprocals, zero_found = freeze(self.factor, self.trace_recip)
             if zero_found:
                 self.flags |= ZERO_DIAGONAL
-        whitened, saturated = whiten(self.factor, self.reciprocals, vector,
-                                     self.config["CAL_SHIFT"])
-        if saturated:
-            self.flags |= SATURATION
+        whitened, saturations = whiten(self.factor, self.reciprocals, vector,
+                                       self.config["CAL_SHIFT"])
+        self.count_saturations(saturations)
         row = self.cal_count
         for j in range(COILS):
             self.columns[j][row] = whitened[j]
@@ -344,10 +354,9 @@ class AlderModel:
         for sweep in range(self.config["SWEEPS"]):
             for step, pairs in enumerate(schedule):
                 for lane, (p, q) in enumerate(pairs):
-                    rotation, sums, saturated = jacobi_pair(
+                    rotation, sums, saturations = jacobi_pair(
                         self.columns[p], self.columns[q], self.trace_form)
-                    if saturated:
-                        self.flags |= SATURATION
+                    self.count_saturations(saturations)
                     if rotation["skip"]:
                         self.skip_count = min(self.skip_count + 1, COUNT_MAX)
                     self.step_log.append(dict(sweep=sweep, step=step, lane=lane,
diff --git a/tests/gen_cases.py b/tests/gen_cases.py
index b606074..c1e4279 100644
--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -289,7 +289,7 @@ class Result:
             len(case.words), len(self.stream),
             self.registers["NOISE_COUNT"], self.registers["CAL_COUNT"],
             self.registers["SKIP_COUNT"], self.registers["SWEEP_COUNT"],
-            self.registers["ERROR"], self.accepted,
+            self.registers["ERROR"], self.accepted, self.registers["SAT_COUNT"],
         ]
 
 
@@ -377,7 +377,7 @@ def write_readme(folder, cases, results):
         "============== ==============================================================",
         "config.hex     SWEEPS, LEADING, NOISE_SHIFT, CAL_SHIFT, input words, stream",
         "               words, NOISE_COUNT, CAL_COUNT, SKIP_COUNT, SWEEP_COUNT, ERROR,",
-        "               input words accepted before ``in_ready`` stays low",
+        "               input words accepted before ``in_ready`` stays low, SAT_COUNT",
         "input.hex      west-port words {2'b00, tag, coil, data}, 10 digits",
         "expect.hex     east-port words {1'b0, type, data}, 9 digits, end word included",
         "============== ==============================================================",
@@ -389,7 +389,7 @@ def write_readme(folder, cases, results):
         "",
     ]
     header = ("Case", "Sweeps", "Lead", "Shifts", "Input", "Accept", "Stream",
-              "Noise", "Skip", "Flags")
+              "Noise", "Skip", "Saturated", "Flags")
     rows = []
     for case in cases:
         result = results[case.name]
@@ -397,7 +397,7 @@ def write_readme(folder, cases, results):
         flags = model.flag_names(result.registers["ERROR"])
         rows.append((case.name, str(line[0]), str(line[1]), f"{line[2]}/{line[3]}",
                      str(line[4]), str(line[11]), str(line[5]), str(line[6]),
-                     str(line[8]), ", ".join(flags) if flags else "none"))
+                     str(line[8]), str(line[12]), ", ".join(flags) if flags else "none"))
     widths = [max(len(row[k]) for row in rows + [header]) for k in range(len(header))]
     rule = " ".join("=" * width for width in widths)
     lines.append(rule)
@@ -472,7 +472,7 @@ def main():
         for case in cases:
             line = results[case.name].config_lines
             print(f"{case.name:<11} input {line[4]:5} accepted {line[11]:5} "
-                  f"stream {line[5]:4} skip {line[8]:4} "
+                  f"stream {line[5]:4} skip {line[8]:4} saturated {line[12]:5} "
                   f"flags {model.flag_names(line[10])}")
         return 0
 
diff --git a/tests/model_check.py b/tests/model_check.py
index c021177..5d98438 100644
--- a/tests/model_check.py
+++ b/tests/model_check.py
@@ -152,7 +152,7 @@ def build_factor(vectors, checkpoints=()):
     snapshots = {}
     saturated = False
     for count, vector in enumerate(vectors, start=1):
-        saturated |= model.qr_update(factor, vector)
+        saturated |= model.qr_update(factor, vector) > 0
         if count in checkpoints:
             snapshots[count] = factor_matrix(factor)
     return factor, snapshots, saturated
@@ -174,7 +174,7 @@ def check_whitening(checks):
         for vector in vectors:
             w, s = model.whiten(factor, reciprocals, vector, WHITENING_CAL_SHIFT)
             whitened.append(complex_vector(w))
-            whiten_saturated |= s
+            whiten_saturated |= s > 0
         w = numpy.array(whitened)
         covariance = scale * (w.T @ w.conj()) / len(vectors)
         errors[label] = numpy.abs(covariance - numpy.eye(COILS)).max()
