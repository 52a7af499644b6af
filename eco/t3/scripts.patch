diff -ruN base/scripts/check_floorplan.py src/scripts/check_floorplan.py
--- base/scripts/check_floorplan.py
+++ src/scripts/check_floorplan.py
@@ -3,6 +3,7 @@
 
 import argparse
 import glob
+import importlib.util
 import os
 import re
 import sys
@@ -14,6 +15,10 @@
 EDGE = 1.0
 ROW_HEIGHT = 0.27
 
+# Register files of a three-tap partition, and the floorplan script that freezes the derivative's outlines
+REGISTER_FILES = {"fakeregfile_128x64": 1, "fakeregfile_64x64": 6}
+FLOORPLAN_SCRIPT = "flow/floorplan.py"
+
 SIDES = {
     "dpd_chain_t3": [
         ("east", r"m_axis_dac_"),
@@ -70,7 +75,7 @@
 
 
 def read_def(path):
-    design = {"components": {}, "pins": {}, "nets": {}, "rows": [], "wire_layers": set()}
+    design = {"components": {}, "pins": {}, "supply_layers": {}, "nets": {}, "rows": [], "wire_layers": set()}
     section = None
     statement = ""
     with open(path) as layout:
@@ -114,6 +119,8 @@
         if layer and placed:
             design["pins"][name] = (layer.group(1), int(placed.group(2)) / units, int(placed.group(3)) / units,
                                     use.group(1) if use else "SIGNAL")
+        if use and use.group(1) in ("POWER", "GROUND"):
+            design["supply_layers"][name] = set(re.findall(r"\+ LAYER (\w+)", statement))
     elif section == "NETS":
         design["nets"][name] = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", statement)]
         for layer in re.findall(r"(?:ROUTED|NEW) (\w+)", statement):
@@ -136,8 +143,10 @@
     die = design["die"]
     counted = {}
     for name, (layer, x, y, use) in design["pins"].items():
+        # Judge a supply pin by its highest shape, since the grid's straps also end in pin shapes on lower layers at the edge
         if use in ("POWER", "GROUND"):
-            check(layer == SUPPLY_PIN_LAYER[level], "supply pin %s is on %s, not %s" % (name, layer, SUPPLY_PIN_LAYER[level]))
+            highest = max(design["supply_layers"][name], key=lambda shape_layer: int(shape_layer[1:]))
+            check(highest == SUPPLY_PIN_LAYER[level], "supply pin %s reaches %s, not %s" % (name, highest, SUPPLY_PIN_LAYER[level]))
             continue
         side = side_of(x, y, die)
         wanted = next((rule_side for rule_side, pattern in SIDES[level] if re.match(pattern, name)), None)
@@ -162,11 +171,22 @@
     return (x, y, x + width, y + height)
 
 
-def check_outline(design, settings, summary):
+def frozen_outline(level):
+    spec = importlib.util.spec_from_file_location("floorplan", FLOORPLAN_SCRIPT)
+    floorplan = importlib.util.module_from_spec(spec)
+    spec.loader.exec_module(floorplan)
+    return floorplan.CHAIN_DIE if level == "dpd_chain_t3" else floorplan.ARRAY_DIE
+
+
+def check_outline(level, design, settings, summary):
     die = design["die"]
     frozen = [float(value) for value in settings["DIE_AREA"].split()]
     check(all(abs(placed - wanted) < 0.0005 for placed, wanted in zip(die, frozen)),
           "the die %s is not the frozen outline %s" % (" ".join("%.3f" % value for value in die), settings["DIE_AREA"]))
+    width, height = frozen_outline(level)
+    check(abs(die[2] - die[0] - width) < 0.0005 and abs(die[3] - die[1] - height) < 0.0005,
+          "the die is %.3f x %.3f um, not %.3f x %.3f as %s freezes it" % (die[2] - die[0], die[3] - die[1], width, height,
+                                                                          FLOORPLAN_SCRIPT))
 
     # Hold every row inside the frozen core
     core = [float(value) for value in settings["CORE_AREA"].split()]
@@ -220,6 +240,9 @@
                           100 * UTILIZATION_TOLERANCE, width, height))
 
     macros = sorted(name for name, entry in design["components"].items() if entry[0].startswith("fakeregfile"))
+    for master, wanted in sorted(REGISTER_FILES.items()):
+        found = sum(1 for name in macros if design["components"][name][0] == master)
+        check(found == wanted, "%d instances of %s, not %d" % (found, master, wanted))
     roles = {}
     for prefix, pattern in (("shadow", "shadow"), ("live", "live")):
         for tap, name in enumerate(sorted((name for name in macros if pattern in name), key=natural)):
@@ -227,9 +250,11 @@
     roles["delay"] = next((name for name in macros if design["components"][name][0] == "fakeregfile_128x64"), None)
     channel = [float(value) for value in settings["FLOORPLAN_CHANNEL"].split()]
     row_y = float(settings["FLOORPLAN_MACRO_Y"])
+    slotted = set()
     for slot in settings["FLOORPLAN_MACROS"].split():
         role, orientation, x = slot.split(":")
         name = roles.get(role)
+        slotted.add(name)
         if not check(name is not None, "no register file for %s" % role):
             continue
         master, placed_x, placed_y, placed_orientation = design["components"][name]
@@ -241,6 +266,8 @@
             check(box[0] >= channel[1], "%s %s is not east of the bus channel" % (role, name))
         else:
             check(box[2] <= channel[0], "%s %s is not west of the bus channel" % (role, name))
+    for name in macros:
+        check(name in slotted, "register file %s has no slot in the macro row" % name)
     summary.append("macros: %d in one row at y %.3f, %s" % (len(macros), row_y, settings["FLOORPLAN_MACROS"]))
     halo_x, halo_y = float(settings["MACRO_ROWS_HALO_X"]), float(settings["MACRO_ROWS_HALO_Y"])
     check_keepouts(design, sizes, macros, halo_x, halo_y, summary)
@@ -316,6 +343,20 @@
     scan_cells = [name for name, entry in components.items()
                   if entry[0].startswith("SDF") or entry[0].startswith("DFFASRHQN")]
 
+    # Find the flop behind a scan mux, through any hold buffers that the repair put in front of its D pin
+    def flop_behind(mux):
+        net = net_of.get((mux, "Y"))
+        passed = set()
+        while net is not None and net not in passed:
+            passed.add(net)
+            terms = design["nets"].get(net, [])
+            flop = next((inst for inst, pin in terms if pin == "D"), None)
+            if flop is not None:
+                return flop
+            buffer = next((inst for inst, pin in terms if pin == "A" and components.get(inst, ("",))[0].startswith(buffers)), None)
+            net = net_of.get((buffer, "Y")) if buffer is not None else None
+        return None
+
     def next_element(net, seen):
         found = []
         queue = [net]
@@ -353,7 +394,10 @@
                 end = item
                 break
             if kind == "mux":
-                item = next(inst for inst, pin in design["nets"][net_of[(item, "Y")]] if pin == "D")
+                mux = item
+                item = flop_behind(mux)
+                if not check(item is not None, "chain %d stops at the scan mux %s, which reaches no flop" % (chain, mux)):
+                    break
                 kind = "flop"
             if kind == "flop":
                 flops += 1
@@ -381,7 +425,7 @@
 def main():
     parser = argparse.ArgumentParser(description="Hold a placed DEF to the floorplan and scan targets")
     parser.add_argument("level", choices=sorted(SIDES))
-    parser.add_argument("def_file", nargs="?", help="default: the level's placed DEF under build/")
+    parser.add_argument("def_file", nargs="?", help="default: the level's placed DEF, from build/t3")
     parser.add_argument("--settings", nargs="+", help="default: the level's config.mk and its generated outline.mk")
     parser.add_argument("--lef", action="append", default=[], help="further LEF; the top takes the partition's abstract")
     parser.add_argument("--routed", action="store_true",
@@ -389,11 +433,11 @@
     arguments = parser.parse_args()
     level = arguments.level
     if not arguments.def_file:
-        arguments.def_file = "build/%s/results/asap7/%s/base/3_place.def" % (level, level)
+        arguments.def_file = "%s/results/asap7/%s/base/3_place.def" % (level, level)
     if not arguments.settings:
-        arguments.settings = ["flow/%s/config.mk" % level, "build/%s/outline.mk" % level]
+        arguments.settings = ["flow/%s/config.mk" % level, "%s/outline.mk" % level]
     if level == "dpd_array_t3" and not arguments.lef:
-        arguments.lef = ["build/dpd_chain_t3/views/dpd_chain_t3.lef"]
+        arguments.lef = ["dpd_chain_t3/views/dpd_chain_t3.lef"]
 
     platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
     lefs = glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_220121a.lef"))
@@ -404,7 +448,7 @@
     design = read_def(arguments.def_file)
 
     summary = []
-    check_outline(design, settings, summary)
+    check_outline(level, design, settings, summary)
     check_pins(arguments.level, design, summary)
     if arguments.level == "dpd_chain_t3":
         check_chain_floorplan(design, sizes, settings, summary, arguments.routed)
diff -ruN base/scripts/final_sims.mk src/scripts/final_sims.mk
--- base/scripts/final_sims.mk
+++ src/scripts/final_sims.mk
@@ -140,9 +140,9 @@
 	grep "bist: FAIL" $(FINALSIM)/bist/unexpected.log
 	@echo "bist-sim: passed, and the faulty macro $(FINALSIM_FAULTY_INDEX) was reported failing"
 
-# Macro 29 is the live table of tap 1 in chain 5
+# Macro 40 is the live table of tap 1 in chain 5, seven macros a chain
 FINALSIM_FAULTY_MACRO := u_chain5.gen_tap[1].u_live_memory.gen_table.u_macro
-FINALSIM_FAULTY_INDEX := 29
+FINALSIM_FAULTY_INDEX := 40
 
 # Copy the table model with a read data bit that sticks at 1 in the instance named by +faulty_macro, so that one build serves both runs
 $(FINALSIM)/bist/fakeregfile_64x64.sv: $(FINALSIM_MEMORY)/fakeregfile_64x64.sv
diff -ruN base/scripts/measure_levels.py src/scripts/measure_levels.py
--- base/scripts/measure_levels.py
+++ src/scripts/measure_levels.py
@@ -19,6 +19,8 @@
 CLOCK_SOURCE_REGISTERS = re.compile(r"^u_clocks\.divider\W")
 FILL_CELL = re.compile(r"^(FILLER|DECAP)")
 BUFFER_CELL = re.compile(r"^(BUF|HB|INV)")
+REGISTER_FILES = {"fakeregfile_128x64": 1, "fakeregfile_64x64": 6}
+MAX_CHANNEL = 10.0
 
 results = []
 
@@ -26,12 +28,12 @@
 def record(level, figure, value, limit, passed):
     verdict = "PASS" if passed else "FAIL"
     results.append(verdict)
-    print("measure: %-9s %-44s %-22s %-26s %s" % (level, figure, value, limit, verdict))
+    print("measure: %-12s %-44s %-22s %-26s %s" % (level, figure, value, limit, verdict))
 
 
 def missing(level, figure, reason):
     results.append("FAIL")
-    print("measure: %-9s %-44s %-22s %-26s %s" % (level, figure, "-", reason, "FAIL"))
+    print("measure: %-12s %-44s %-22s %-26s %s" % (level, figure, "-", reason, "FAIL"))
 
 
 def unescape(name):
@@ -55,7 +57,7 @@
 
 
 def read_def(path):
-    design = {"components": {}, "nets": {}, "pin_net": {}}
+    design = {"components": {}, "placed": {}, "nets": {}, "pin_net": {}}
     section = None
     pending = ""
     with open(path) as def_file:
@@ -71,6 +73,9 @@
                 section = None
             elif section == "COMPONENTS" and words[0] == "-":
                 design["components"][unescape(words[1])] = words[2]
+                placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
+                if placed:
+                    design["placed"][unescape(words[1])] = (int(placed.group(1)), int(placed.group(2)))
             elif section == "NETS":
                 if words[0] == "-":
                     pending = line
@@ -221,7 +226,7 @@
             missing(level, "scan chain from %s" % port, "ends at %s" % end)
             continue
         traced[index] = chain
-        print("measure: %-9s chain %d from %s to %s, %d flops, %d lockup latches" % (level, index, port, end, len(chain), latches))
+        print("measure: %-12s chain %d from %s to %s, %d flops, %d lockup latches" % (level, index, port, end, len(chain), latches))
     record(level, "scan chains in the final layout", "%d" % len(traced), "exactly %d" % CHAIN_COUNT[level],
            len(traced) == CHAIN_COUNT[level])
     if traced:
@@ -234,6 +239,34 @@
     record(level, "chain map against the final layout", "%d chains" % len(chains), "same flops in each chain", agree)
 
 
+# Register files of the partition, and of all eight partitions in the top
+def check_register_files(partition, array):
+    counts = {master: 0 for master in REGISTER_FILES}
+    for cell in partition["components"].values():
+        if cell in counts:
+            counts[cell] += 1
+    each = sum(counts.values())
+    record("dpd_chain_t3", "register files", ", ".join("%d %s" % (counts[master], master) for master in sorted(counts)),
+           ", ".join("%d %s" % (REGISTER_FILES[master], master) for master in sorted(REGISTER_FILES)), counts == REGISTER_FILES)
+    instances = sorted(name for name, cell in array["components"].items() if cell == "dpd_chain_t3")
+    wanted = sum(REGISTER_FILES.values()) * len(PARTITIONS)
+    record("dpd_array_t3", "register files in the partitions", "%d in %d partitions" % (each * len(instances), len(instances)),
+           "exactly %d" % wanted, instances == sorted(PARTITIONS) and each * len(instances) == wanted)
+
+
+# Channels between neighbouring partitions of the column, from their placed origins and the abstract's height
+def check_channels(array, sizes):
+    height = sizes["dpd_chain_t3"][1]
+    units = array["units"]
+    bottoms = sorted(array["placed"][name][1] / units for name in PARTITIONS if name in array["placed"])
+    if len(bottoms) != len(PARTITIONS):
+        missing("dpd_array_t3", "channels between partitions", "%d of %d partitions placed" % (len(bottoms), len(PARTITIONS)))
+        return
+    channels = [upper - (lower + height) for lower, upper in zip(bottoms, bottoms[1:])]
+    record("dpd_array_t3", "channels between partitions (um)", "%.3f to %.3f" % (min(channels), max(channels)),
+           "above 0, at most %.0f" % MAX_CHANNEL, all(0 < channel <= MAX_CHANNEL for channel in channels))
+
+
 # The divider's register drives axi_clk, so it is a source of the tree rather than a sink and is left out of the skew.
 def read_arrivals(path):
     registers = {}
@@ -282,7 +315,7 @@
     for level in ["top"] + PARTITIONS:
         values = registers[level]
         level_mean = sum(values) / len(values)
-        print("measure: %-9s clk at %s: %d registers, %.1f to %.1f ps, mean %.1f" % (level, corner, len(values), min(values),
+        print("measure: %-12s clk at %s: %d registers, %.1f to %.1f ps, mean %.1f" % (level, corner, len(values), min(values),
                                                                                   max(values), level_mean))
 
 
@@ -311,6 +344,7 @@
     print("measure: %d cell and block sizes read" % len(sizes))
 
     # Measure each level
+    designs = {}
     for level in ("dpd_chain_t3", "dpd_array_t3"):
         results_dir = os.path.join(build, level, "results", "asap7", level)
         final_def = os.path.join(results_dir, variant, "6_final.def")
@@ -326,6 +360,7 @@
                        "%.0f%% +- %.0f" % (100 * UTILIZATION, 100 * UTILIZATION_TOLERANCE),
                        abs(placed - UTILIZATION) <= UTILIZATION_TOLERANCE)
             design = read_def(final_def)
+            designs[level] = design
             routed = utilization(design, sizes, area)
             record(level, "utilization after routing", "%.1f%% of %.0f um2" % (100 * routed, area), "reported", True)
         except (OSError, ValueError) as error:
@@ -345,6 +380,16 @@
         except (OSError, ValueError) as error:
             missing(level, "scan chains", str(error))
 
+    # Register files and channels of the final layouts
+    if len(designs) == 2:
+        check_register_files(designs["dpd_chain_t3"], designs["dpd_array_t3"])
+        try:
+            check_channels(designs["dpd_array_t3"], sizes)
+        except KeyError as error:
+            missing("dpd_array_t3", "channels between partitions", "no size for %s" % error)
+    else:
+        missing("both", "register files and channels", "a final layout is missing")
+
     # Clock arrival of every register, from the flat timing run
     netlists = [os.path.join(build, level, "results", "asap7", level, variant, "6_final.v") for level in ("dpd_chain_t3", "dpd_array_t3")]
     for corner in ("SS", "FF"):
diff -ruN base/scripts/tb/bist_final_tb.sv src/scripts/tb/bist_final_tb.sv
--- base/scripts/tb/bist_final_tb.sv
+++ src/scripts/tb/bist_final_tb.sv
@@ -22,7 +22,7 @@
 module bist_final_tb;
 
   localparam int CHAINS = 8;
-  localparam int MACROS = 5;
+  localparam int MACROS = 7;
   localparam int ALL_MACROS = CHAINS * MACROS;
   localparam int STATUS_BITS = 2 * ALL_MACROS + CHAINS;
   localparam realtime CLK_HALF = 0.407;
@@ -32,7 +32,7 @@
   localparam logic [3:0] IR_IDCODE = 4'b0001;
   localparam logic [3:0] IR_BIST_START = 4'b1000;
   localparam logic [3:0] IR_BIST_STATUS = 4'b1001;
-  localparam logic [31:0] IDCODE = 32'h0D9DA001;
+  localparam logic [31:0] IDCODE = 32'h1D9DA001;
 
   logic clk = 1'b0;
   logic rst_n = 1'b0;
@@ -170,7 +170,7 @@
     if (data_out[31:0] !== IDCODE) fail($sformatf("IDCODE %h, expected %h", data_out[31:0], IDCODE));
     else $display("bist: IDCODE %h", data_out[31:0]);
 
-    // Start all 40 engines at once
+    // Start all 56 engines at once
     tap_shift_ir(IR_BIST_START);
     tap_shift_dr(ALL_MACROS, 128'({ALL_MACROS{1'b1}}), data_out);
     if (data_out[ALL_MACROS-1:0] !== '0) fail($sformatf("BIST_START captured %h, expected zero", data_out[ALL_MACROS-1:0]));
