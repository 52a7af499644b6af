include = "signoff/dpd_chain_t3.limits.toml"
name = "dpd_chain_t3"
design = "build/t3/designs/dpd_chain_t3.json"

[files]
synth = "build/t3/dpd_chain_t3/synth.v"
def = "build/t3/dpd_chain_t3/results/asap7/dpd_chain_t3/eco/6_final.def"
gds = "build/t3/dpd_chain_t3/results/asap7/dpd_chain_t3/eco/6_final.gds"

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
model = ["build/t3/src/rtl/mem/fakeregfile_64x64.sv", "eco/r12/port_clock_check.sv", "eco/t3/clock_gate_check.sv", "eco/t3/clock_gate_levels.sv"]

[[macro]]
name = "fakeregfile_128x64"
lef = "build/t3/dpd_chain_t3/macros/fakeregfile_128x64.lef"
model = ["build/t3/src/rtl/mem/fakeregfile_128x64.sv", "eco/r12/port_clock_check.sv", "eco/t3/clock_gate_check.sv", "eco/t3/clock_gate_levels.sv"]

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

# The zeroing of release 1.1 taken out again, which the bench must catch
[[fault]]
name = "no_zeroing"
build = "sh -c 'patch -p1 -d build/t3/src < eco/eco1/faults/no_zeroing.patch'"
fails = "bench"

# A read port's clock gate held open, which only the port clock check sees
[[fault]]
name = "enable_held"
build = "sh -c 'patch -p1 -d build/t3/src < eco/r12/faults/enable_held.patch'"
fails = "bench"

# The first live table's write gate held shut through COMMIT, which the bench must catch
[[fault]]
name = "commit_gate_shut"
build = "sh -c 'patch -p1 -d build/t3/src < eco/r12/faults/commit_gate_shut.patch'"
fails = "bench"

# Every BIST engine's clock gate held open by its test enable, which only the clock gate check sees
[[fault]]
name = "bist_gate_open"
build = "sh -c 'patch -p1 -d build/t3/src < eco/t3/faults/bist_gate_open.patch'"
fails = "bench"

# The tap sum left at two taps, which the bench must catch against the three-tap model vectors
[[fault]]
name = "third_tap_dropped"
build = "sh -c 'patch -p1 -d build/t3/src < eco/t3/faults/third_tap_dropped.patch'"
fails = "bench"
