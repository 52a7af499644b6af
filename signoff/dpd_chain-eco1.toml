include = "signoff/dpd_chain.limits.toml"
name = "dpd_chain-eco1"
design = "build/eco1/designs/dpd_chain.json"

[files]
synth = "build/eco1/dpd_chain/synth.v"
def = "build/dpd_chain/results/asap7/dpd_chain/eco1/6_final.def"
gds = "build/dpd_chain/results/asap7/dpd_chain/eco1/6_final.gds"

# The ECO starts from the released final layout
[frozen]
start = "build/dpd_chain/results/asap7/dpd_chain/eco/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "the except list holds the old fan-in cones of the 32 output data registers, which the ECO sweeps once the new cones drive the registers"
except = ["_40142_", "_40143_", "_40144_", "_40145_", "_40146_", "_40147_", "_40148_", "_40149_", "_40150_",
  "_40151_", "_40152_", "_40153_", "_40154_", "_40155_", "_40156_", "_40157_", "_40158_", "_40159_", "_40160_",
  "_40161_", "_40162_", "_40163_", "_40164_", "_40165_", "_40166_", "_40167_", "_40168_", "_40169_", "_40170_",
  "_40171_", "_40172_", "_40173_", "_40174_", "_40175_", "_40176_", "_40177_", "_40178_", "_40179_", "_40180_",
  "_40181_", "_40182_", "_40183_", "_40184_", "_40185_", "_40186_", "_40187_", "_40188_", "_40189_", "_40190_",
  "_40191_", "_40192_", "_40193_", "_40194_", "_40195_", "_40196_", "_40197_", "_40198_", "_40199_", "_40200_",
  "_40201_", "_40202_", "_40203_", "_40204_", "_40205_", "_40206_", "_40207_", "_40208_", "_40209_", "_40210_",
  "_40211_", "_40212_", "_40213_", "_40214_", "_40215_", "_40216_", "_40217_", "_40218_", "_40219_", "_40220_",
  "_40221_", "_40222_", "_40223_", "_40224_", "_40225_", "_40226_", "_40227_", "_40228_", "_40229_", "_40230_",
  "_40231_", "_40232_", "_40233_", "_40234_", "_40235_", "_40236_", "_40237_", "_40238_", "_40239_", "_40240_",
  "_40241_", "_40242_", "_40243_", "_40244_", "_40245_", "_40246_", "_40247_", "_40248_", "_40249_", "_40250_",
  "_40251_", "_40252_", "_40253_", "_40254_", "_40255_", "_40256_", "_40257_", "_40258_", "_40259_", "_40260_",
  "_40261_", "_40262_", "_40263_", "_40264_", "_40265_", "_40266_", "_40267_", "_40268_", "_40269_", "_40270_",
  "_40271_", "_40272_", "_40273_"]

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
model = ["build/eco1/src/rtl/mem/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
lef = "build/dpd_chain/macros/fakeregfile_128x64.lef"
model = ["build/eco1/src/rtl/mem/fakeregfile_128x64.sv"]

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

# Bounds on the change, derived in runs/eco1.rst
[[goal]]
figure = "cells_added"
max = 185

[[goal]]
figure = "cells_removed"
max = 140

[[goal]]
figure = "cells_resized"
max = 40

[[goal]]
figure = "nets_rerouted"
max = 420

[[goal]]                       # the setup margin of release 1.0
figure = "setup_slack_ns"
min = 0.010

# The zeroing taken out of the patched RTL again, which the bench must catch
[[fault]]
name = "no_zeroing"
build = "sh -c 'patch -p1 -d build/eco1/src < eco/eco1/faults/no_zeroing.patch'"
fails = "bench"
