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
