include = "signoff/dpd_array.limits.toml"
name = "dpd_array-r12"
design = "build/r12/designs/dpd_array.json"

[files]
synth = "build/r12/dpd_array/synth.v"
def = "build/dpd_array/results/asap7/dpd_array/r12/6_final.def"
gds = "build/dpd_array/results/asap7/dpd_array/r12/6_final.gds"

# The top's netlist, placement and routing stay as released
# The check refuses a start layout equal to the final one, which the top's is, so it starts from the released netlist, and make holds the DEF byte for byte to the release.
[frozen]
start = "build/dpd_array/results/asap7/dpd_array/eco/6_final.v"
keep = ["ports", "netlist", "clock_tree", "logic"]

[[mode]]
name = "func"
sdc = ["constraints/dpd_array_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dpd_array_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/dpd_array_capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/dpd_array_mbist.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["build/r12/src/rtl/mem/fakeregfile_64x64.sv", "eco/r12/port_clock_check.sv"]

[[macro]]
name = "fakeregfile_128x64"
lef = "build/dpd_chain/macros/fakeregfile_128x64.lef"
model = ["build/r12/src/rtl/mem/fakeregfile_128x64.sv", "eco/r12/port_clock_check.sv"]

[[macro]]
name = "dpd_chain"
lef = "build/r12/dpd_chain/views/dpd_chain.lef"
gds = "build/dpd_chain/results/asap7/dpd_chain/r12/6_final.gds"
lib = { slow = "build/r12/dpd_chain/views/dpd_chain_slow.lib", typical = "build/r12/dpd_chain/views/dpd_chain_typical.lib", fast = "build/r12/dpd_chain/views/dpd_chain_fast.lib" }
report = "build/signoff/dpd_chain-r12/report.json"

# Scan pins in the functional modes, idle but timed like the stream pins beside them
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.325]
output_ns = [0.0, 0.325]

# Asynchronous inputs and the crossings between tck and clk
[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "axil_rst_n"]
modes = ["func", "mbist"]
reason = "outside reset pins, each sampled by a two-flop synchronizer on clk"

[[crossing]]
scheme = "other"
from = ["trst_n"]
modes = ["func", "mbist"]
reason = "the TAP reset of IEEE 1149.1 clears the TAP flip-flops at once and is released with TMS high, which holds Test-Logic-Reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_tap.start_toggle"]
modes = ["func", "mbist"]
reason = "BIST start request from the TAP, a toggle into a two-flop synchronizer on clk"

[[crossing]]
scheme = "qualified"
from = ["u_tap.start_mask", "u_tap.start_armed"]
modes = ["func", "mbist"]
reason = "start mask and its armed flag, held by the TAP from one toggle to the next and loaded on clk only at the synchronized toggle edge"

[[crossing]]
scheme = "synchroniser"
from = ["u_bist.status_done", "u_bist.status_fail", "u_bist.status_refused"]
modes = ["func", "mbist"]
reason = "BIST status levels, one two-flop synchronizer on tck for each bit; done rises only after fail has settled"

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

[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]"]
reason = "every register is a 32-bit word, so the byte-address bits below it are ignored"


# Bounds on the change: the top is timed with the ECO partition's views and changes nothing
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]                       # the setup margin of release 1.0
figure = "setup_slack_ns"
min = 0.010
