include = "signoff/dpd_chain.limits.toml"
name = "dpd_chain-r12"
design = "build/r12/designs/dpd_chain.json"

[files]
synth = "build/r12/dpd_chain/synth.v"
def = "build/dpd_chain/results/asap7/dpd_chain/r12/6_final.def"
gds = "build/dpd_chain/results/asap7/dpd_chain/r12/6_final.gds"

# Release 1.2 starts from the released 1.1 final layout
[frozen]
start = "build/dpd_chain/results/asap7/dpd_chain/eco1/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "the except list holds the five register files, whose ports move from their clock buffer to the new port clock gates, and the ten gates"
except = ["gen_tap[0].u_live_memory.gen_table.u_macro", "gen_tap[0].u_live_memory.u_read_clock_gate.u_cell", "gen_tap[0].u_live_memory.u_write_clock_gate.u_cell",
  "gen_tap[0].u_shadow_memory.gen_table.u_macro", "gen_tap[0].u_shadow_memory.u_read_clock_gate.u_cell", "gen_tap[0].u_shadow_memory.u_write_clock_gate.u_cell",
  "gen_tap[1].u_live_memory.gen_table.u_macro", "gen_tap[1].u_live_memory.u_read_clock_gate.u_cell", "gen_tap[1].u_live_memory.u_write_clock_gate.u_cell",
  "gen_tap[1].u_shadow_memory.gen_table.u_macro", "gen_tap[1].u_shadow_memory.u_read_clock_gate.u_cell", "gen_tap[1].u_shadow_memory.u_write_clock_gate.u_cell",
  "u_delay_memory.gen_delay.u_macro", "u_delay_memory.u_read_clock_gate.u_cell", "u_delay_memory.u_write_clock_gate.u_cell"]

[[mode]]
name = "func"
sdc = ["constraints/dpd_chain_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dpd_chain_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/dpd_chain_capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/dpd_chain_mbist.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["build/r12/src/rtl/mem/fakeregfile_64x64.sv", "eco/r12/port_clock_check.sv"]

[[macro]]
name = "fakeregfile_128x64"
lef = "build/dpd_chain/macros/fakeregfile_128x64.lef"
model = ["build/r12/src/rtl/mem/fakeregfile_128x64.sv", "eco/r12/port_clock_check.sv"]

# Port budgets of the partition: the top's budget plus its own wire and buffers to the pin
[[timing.port]]
name = ["s_axis_tx_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]

[[timing.port]]
name = ["m_axis_dac_*"]
modes = ["func", "mbist"]
output_ns = [0.0, 0.415]

[[timing.port]]
name = ["rx_in_*"]
modes = ["func", "mbist"]
input_ns = [-0.020, 0.480]

[[timing.port]]
name = ["rx_out_*"]
modes = ["func", "mbist"]
output_ns = [0.0, 0.445]

# Pins fed from the top's spine pipelines: the minimum budgets put the hold repair where the data is launched
[[timing.port]]
name = ["rst_n", "fb_*", "reg_*", "bist_*"]
modes = ["func", "mbist"]
input_ns = [0.020, 0.400]
output_ns = [-0.020, 0.400]

# Scan pins in the functional modes, idle but timed like the stream pins beside them
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]

[[timing.port]]
name = ["*"]
modes = ["shift", "capture"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow swaps the flops for scan flops after the floorplan and stitches the chains after global placement"

[power]
workload = "test=workload"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches that the scan stitch puts where a chain crosses clock-gate branches or clocks"

# Bounds on the change: the ten gates, and the nets of their clocks, enables and scan enable with what the router moved beside them
[[goal]]
figure = "cells_added"
max = 10

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 40

[[goal]]                       # the setup margin of release 1.1
figure = "setup_slack_ns"
min = 0.010

[[goal]]                       # power recovery at the sign-off workload, 1.1: 62.71 mW
figure = "power_mw"
max = 57.0

# The zeroing of release 1.1 taken out again, which the bench must catch
[[fault]]
name = "no_zeroing"
build = "sh -c 'patch -p1 -d build/r12/src < eco/eco1/faults/no_zeroing.patch'"
fails = "bench"

# A read port's clock gate held open, which only the port clock check sees
[[fault]]
name = "enable_held"
build = "sh -c 'patch -p1 -d build/r12/src < eco/r12/faults/enable_held.patch'"
fails = "bench"

# The first live table's write gate held shut through COMMIT, which the bench must catch
[[fault]]
name = "commit_gate_shut"
build = "sh -c 'patch -p1 -d build/r12/src < eco/r12/faults/commit_gate_shut.patch'"
fails = "bench"
