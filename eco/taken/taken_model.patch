diff -ruN a/model/pds_model.py b/model/pds_model.py
--- a/model/pds_model.py
+++ b/model/pds_model.py
@@ -79,6 +79,12 @@
 IN_FLIGHT = 12.0
 SWEEP_CYCLES = 2600.0
 
+# core_rst_n acts just after the second or third rising core_clk edge after
+# its fall, 1 to 3 cycles after it. The model takes the middle, and the
+# one-cycle margins around a line's ends cover the rest. In scan capture the
+# reset comes straight from its pin and acts at the fall.
+RESET_ACTS = 2.0
+
 # First cycle in which a flag shows, counted from the edge of the event
 # that sets it, and the margin around it within which a window sample's
 # halt is taken as open
@@ -1209,29 +1215,32 @@
             self.stage_reset(time, release)
 
     def core_reset(self, time, release):
-        # Lines not yet ended are cut, those not yet started never show
+        # Lines running when the reset acts are cut, those not yet started
+        # never show
+        acts = time if self.case.scan else time + RESET_ACTS
         for entry in self.expect_lines:
             if entry["cut"]:
                 continue
             begin = entry["s"] + 0.5
             finish = entry["s"] + LINE_CYCLES - 0.5
-            if time > finish + 1.0:
+            if acts > finish + 1.0:
                 continue
-            if abs(time - begin) < 1.0 or abs(time - finish) < 1.0:
-                raise Ambiguous("core reset at the first or last cycle of line %d" % entry["line"])
+            if abs(acts - begin) < 1.0 or abs(acts - finish) < 1.0:
+                raise Ambiguous("core reset acting at the first or last cycle of line %d"
+                                % entry["line"])
             if entry["either"]:
                 raise Ambiguous("core reset while line %d, which may be refused, is due"
                                 % entry["line"])
-            if time < finish:
+            if acts < finish:
                 entry["cut"] = 1
-                entry["until"] = time
+                entry["until"] = acts
                 self.log("  line %d of pass %d cut by core reset %s" % (
                     entry["line"], entry["pass"],
-                    "before its first codes" if time < begin else
-                    "after %d cycles" % math.ceil(time - begin)))
+                    "before its first codes" if acts < begin else
+                    "after %d cycles" % math.ceil(acts - begin)))
         for change in self.changes:
-            if change[2] == "line" and change[1] > time:
-                change[1] = time
+            if change[2] == "line" and change[1] > acts:
+                change[1] = acts
 
         # A sample evaluated next to the reset edge would leave the outcome open
         registers = self.registers_at(time, time, 1)
