include = "signoff/dpd_array.limits.toml"
name = "dpd_array-r14"
design = "build/r14/designs/dpd_array.json"

[files]
synth = "build/r14/dpd_array/synth.v"
def = "build/r14/dpd_array/results/asap7/dpd_array/eco/6_final.def"
gds = "build/r14/dpd_array/results/asap7/dpd_array/eco/6_final.gds"

# Release 1.4 is a new layout of the repaired RTL in the outline and pins of releases 1.0 to 1.2
# The ECOs of releases 1.1 and 1.2 kept the ports, pins and outline of the release 1.0 layout, which is the reference.
[frozen]
start = "build/dpd_array/results/asap7/dpd_array/eco/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]

[[mode]]
name = "func"
sdc = ["build/r14/constraints/dpd_array_func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/r14/constraints/dpd_array_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["build/r14/constraints/dpd_array_capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["build/r14/constraints/dpd_array_mbist.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["build/r14/src/rtl/mem/fakeregfile_64x64.sv", "eco/r12/port_clock_check.sv", "eco/t3/clock_gate_check.sv", "eco/r14/clock_gate_levels.sv"]

[[macro]]
name = "fakeregfile_128x64"
lef = "build/r14/dpd_chain/macros/fakeregfile_128x64.lef"
model = ["build/r14/src/rtl/mem/fakeregfile_128x64.sv", "eco/r12/port_clock_check.sv", "eco/t3/clock_gate_check.sv", "eco/r14/clock_gate_levels.sv"]

[[macro]]
name = "dpd_chain"
lef = "build/r14/dpd_chain/views/dpd_chain.lef"
gds = "build/r14/dpd_chain/results/asap7/dpd_chain/eco/6_final.gds"
lib = { slow = "build/r14/dpd_chain/views/dpd_chain_slow.lib", typical = "build/r14/dpd_chain/views/dpd_chain_typical.lib", fast = "build/r14/dpd_chain/views/dpd_chain_fast.lib" }
report = "build/signoff/dpd_chain-r14/report.json"

# Scan pins in the functional modes, idle but timed like the stream pins beside them
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.325]
output_ns = [0.0, 0.325]

# Asynchronous inputs and the crossings between tck and clk
[[crossing]]
scheme = "other"
from = ["axil_rst_n"]
to = ["u_axil.s_axil_bvalid", "u_axil.s_axil_rvalid"]
modes = ["func", "mbist"]
reason = "the register-bus reset clears the two response valids at once, because axi_clk may be stopped by a core reset; bus_reset holds their D inputs low from at most five clk edges after the pin falls until after it rises, so the release cannot load a one"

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
scheme = "synchroniser"
from = ["u_tap.start_armed"]
modes = ["func", "mbist"]
reason = "armed flag of the BIST start, set at Update-DR and cleared by trst_n at any time, into its own two-flop synchronizer on clk; it is read one cycle after the synchronized toggle edge, when both synchronizers show the same tck edge or a later trst_n"

[[crossing]]
scheme = "qualified"
from = ["u_tap.start_mask"]
modes = ["func", "mbist"]
reason = "start mask, loaded at Update-DR of BIST_START and held until the next such update at least four tck periods later, with no reset, so trst_n never changes it; bist_start loads it only in the cycle selected by the synchronized toggle and the synchronized armed flag"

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

[[goal]]                       # the setup margin of releases 1.1 and 1.2
figure = "setup_slack_ns"
min = 0.010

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

# Every BIST engine's clock gate held open by its test enable, which only the clock gate check sees
[[fault]]
name = "bist_gate_open"
build = "sh -c 'patch -p1 -d build/r14/src < eco/t3/faults/bist_gate_open.patch'"
fails = "bench"


# The last macro's BIST done dropped at the hub, which the all-macro BIST run of the bench must catch
[[fault]]
name = "last_bist_done_ignored"
build = "sh -c 'patch -p1 -d build/r14/src < eco/r14/faults/last_bist_done_ignored.patch'"
fails = "bench"
