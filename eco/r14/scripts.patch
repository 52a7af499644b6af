diff -ruN base/scripts/check_floorplan.py src/scripts/check_floorplan.py
--- base/scripts/check_floorplan.py
+++ src/scripts/check_floorplan.py
@@ -338,6 +338,17 @@
                     queue.append(net_of[(inst, "Y")])
         return found
 
+    # Follow the buffers that hold repair puts between a scan mux and its flop
+    def flop_behind_mux(mux):
+        net = net_of[(mux, "Y")]
+        while True:
+            loads = design["nets"][net]
+            flop = next((inst for inst, pin in loads if pin == "D"), None)
+            if flop is not None:
+                return flop
+            net = next(net_of[(inst, "Y")] for inst, pin in loads
+                       if pin == "A" and inst in components and components[inst][0].startswith(buffers))
+
     lengths = []
     for chain in range(count):
         port = "scan_in[%d]" % (chain + offset)
@@ -353,7 +364,7 @@
                 end = item
                 break
             if kind == "mux":
-                item = next(inst for inst, pin in design["nets"][net_of[(item, "Y")]] if pin == "D")
+                item = flop_behind_mux(item)
                 kind = "flop"
             if kind == "flop":
                 flops += 1
diff -ruN base/scripts/flat_timing.tcl src/scripts/flat_timing.tcl
--- base/scripts/flat_timing.tcl
+++ src/scripts/flat_timing.tcl
@@ -116,15 +116,9 @@
 }
 puts "flat_timing: linked $top with [llength $partitions] partitions"
 
-# Read the top's constraints of the mode, with the tree built
-set ::clock_tree_built 1
-if {[catch {read_sdc $::env(FLAT_SDC)} message]} {
-  stop "cannot read $::env(FLAT_SDC): $message"
-}
-set_propagated_clock [all_clocks]
-puts "flat_timing: read [file tail $::env(FLAT_SDC)]"
-
-# Annotate the top's wires, then each partition's, after the loads of the constraints
+# Annotate the top's wires, then each partition's, ahead of the constraints
+# The port budgets count from the register nearest the mean clock arrival, which is chosen when the constraints are
+# read, so the wires must be in place by then, as in the sign-off's own timing.
 if {[catch {read_spef $::env(FLAT_ARRAY_SPEF)} message]} {
   stop "cannot read $::env(FLAT_ARRAY_SPEF): $message"
 }
@@ -135,6 +129,14 @@
 }
 puts "flat_timing: parasitics read for the top and [llength $partitions] partitions"
 
+# Read the top's constraints of the mode, with the tree built
+set ::clock_tree_built 1
+if {[catch {read_sdc $::env(FLAT_SDC)} message]} {
+  stop "cannot read $::env(FLAT_SDC): $message"
+}
+set_propagated_clock [all_clocks]
+puts "flat_timing: read [file tail $::env(FLAT_SDC)]"
+
 # Check that every driver with a load has its wires
 # A driver without a load (such as the unused CON of a half adder) has no wire to annotate and is passed over.
 # The nets that cross a partition's edge are split between two SPEF files, so they count as partly annotated.
diff -ruN base/scripts/handoff_signoff.py src/scripts/handoff_signoff.py
--- base/scripts/handoff_signoff.py
+++ src/scripts/handoff_signoff.py
@@ -29,12 +29,22 @@
     name = report["name"]
 
     # Refuse a report of other layouts, or of a partial run
+    # A release's copy of the project names a layout from its own folder, and the run names it from the project's. Where
+    # the run has no input of the copy's name, the one input whose path ends in that name and whose content is the
+    # layout's is taken, so a layout that changed after the run still fails.
+    judged_of = {}
     for layout in arguments.layout:
-        judged = report["inputs"].get(layout)
-        if judged is None:
-            sys.exit("handoff_signoff: FAIL: the sign-off of %s did not read %s" % (name, layout))
+        if layout in report["inputs"]:
+            judged = report["inputs"][layout]
+        else:
+            content = sha256(layout)
+            recorded = [path for path in report["inputs"] if path.endswith("/" + layout) and report["inputs"][path] == content]
+            if len(recorded) != 1:
+                sys.exit("handoff_signoff: FAIL: the sign-off of %s did not read %s as it is now" % (name, layout))
+            judged = content
         if judged != sha256(layout):
             sys.exit("handoff_signoff: FAIL: %s changed after the sign-off of %s; run it again" % (layout, name))
+        judged_of[layout] = judged
     if report["not_run"]:
         sys.exit("handoff_signoff: FAIL: the sign-off of %s left out %s" % (name, ", ".join(report["not_run"])))
 
@@ -45,7 +55,7 @@
     figures = report["figures"]
     lines = ["Sign-off of %s: %s" % (name, report["verdict"]), ""]
     lines += ["The run judged these layout files, which are the ones handed off:"]
-    lines += ["  %s  %s" % (report["inputs"][layout], layout) for layout in arguments.layout]
+    lines += ["  %s  %s" % (judged_of[layout], layout) for layout in arguments.layout]
     lines += ["", "Checks:"]
     for check, result in report["checks"].items():
         failed = [item["name"] for item in result["items"] if item["status"] not in ("pass", "n/a")]
diff -ruN base/scripts/handoff_tap.py src/scripts/handoff_tap.py
--- base/scripts/handoff_tap.py
+++ src/scripts/handoff_tap.py
@@ -24,6 +24,13 @@
 def evaluate(expression, values):
     """An integer expression of parameters, as the RTL writes it."""
     expression = re.sub(r"\w+::", "", expression)
+
+    # Take a conditional of one comparison, such as (DPD_NUM_TAPS == 2) ? 4 : 2, one branch at a time
+    conditional = re.fullmatch(r"\s*\((.+?)\s*(==|!=)\s*(.+?)\)\s*\?\s*(.+?)\s*:\s*(.+?)\s*", expression)
+    if conditional:
+        left, operator, right, chosen, other = conditional.groups()
+        equal = evaluate(left, values) == evaluate(right, values)
+        return evaluate(chosen if equal == (operator == "==") else other, values)
     names = set(re.findall(r"[A-Za-z_]\w*", expression))
     if names - set(values):
         raise Fault("unknown parameters %s in %s" % (sorted(names - set(values)), expression))
@@ -35,7 +42,7 @@
 def parameters(text, values, keyword):
     """Parameters of a package or a module header, in order, each from those before it."""
     values = dict(values)
-    for name, expression in re.findall(r"%s\s+int\s+(\w+)\s*=\s*([^,;)]+?)\s*[,;)]" % keyword, text):
+    for name, expression in re.findall(r"%s\s+int\s+(\w+)\s*=\s*((?:[^,;()]|\([^()]*\))+?)\s*[,;)]" % keyword, text):
         values[name] = evaluate(expression, values)
     return values
 
