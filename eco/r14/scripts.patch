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
