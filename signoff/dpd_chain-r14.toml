include = "signoff/dpd_chain.limits.toml"
name = "dpd_chain-r14"
design = "build/r14/designs/dpd_chain.json"

[files]
synth = "build/r14/dpd_chain/synth.v"
def = "build/r14/dpd_chain/results/asap7/dpd_chain/eco/6_final.def"
gds = "build/r14/dpd_chain/results/asap7/dpd_chain/eco/6_final.gds"

# Release 1.4 is a new layout of the repaired RTL in the outline and pins of releases 1.0 to 1.2
# The ECOs of releases 1.1 and 1.2 kept the ports, pins and outline of the release 1.0 layout, which is the reference.
[frozen]
start = "build/dpd_chain/results/asap7/dpd_chain/eco/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]

[[mode]]
name = "func"
sdc = ["build/r14/constraints/dpd_chain_func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/r14/constraints/dpd_chain_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["build/r14/constraints/dpd_chain_capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["build/r14/constraints/dpd_chain_mbist.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["build/r14/src/rtl/mem/fakeregfile_64x64.sv", "eco/r12/port_clock_check.sv", "eco/t3/clock_gate_check.sv", "eco/r14/clock_gate_levels.sv"]

[[macro]]
name = "fakeregfile_128x64"
lef = "build/r14/dpd_chain/macros/fakeregfile_128x64.lef"
model = ["build/r14/src/rtl/mem/fakeregfile_128x64.sv", "eco/r12/port_clock_check.sv", "eco/t3/clock_gate_check.sv", "eco/r14/clock_gate_levels.sv"]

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

[[goal]]                       # the setup margin of releases 1.1 and 1.2
figure = "setup_slack_ns"
min = 0.010

[[goal]]                       # the power of release 1.2 at the sign-off workload, at most its goal
figure = "power_mw"
max = 57.0

[power]
workload = "test=workload"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches that the scan stitch puts where a chain crosses clock-gate branches or clocks"

# The zeroing of release 1.1 taken out again, which the bench must catch
[[fault]]
name = "no_zeroing"
build = "sh -c 'patch -p1 -d build/r14/src < eco/eco1/faults/no_zeroing.patch'"
fails = "bench"

# A read port's clock gate held open, which only the port clock check sees
[[fault]]
name = "enable_held"
build = "sh -c 'patch -p1 -d build/r14/src < eco/r12/faults/enable_held.patch'"
fails = "bench"

# The first live table's write gate held shut through COMMIT, which the bench must catch
[[fault]]
name = "commit_gate_shut"
build = "sh -c 'patch -p1 -d build/r14/src < eco/r12/faults/commit_gate_shut.patch'"
fails = "bench"

# Every BIST engine's clock gate held open by its test enable, which only the clock gate check sees
[[fault]]
name = "bist_gate_open"
build = "sh -c 'patch -p1 -d build/r14/src < eco/t3/faults/bist_gate_open.patch'"
fails = "bench"

