include = ["signoff/shofar_smd.limits.toml", "signoff/load_$load.toml", "signoff/bumps.toml"]
name = "shofar_smd-$load"
design = "design.json"

[vars]
load = "func"
stage = "6_final"

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/$stage.odb"
gds = "build/flow/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/func.sdc"]

[[mode]]
name = "bist"
sdc = ["flow/constraints/bist.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["flow/constraints/capture.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/macros/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_enable = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; function is compared with scan and test mode off"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "DLLx1 lockup latches at every change of clock tree inside a scan chain"

# scan_enable is a scan port like scan_in and scan_out. The func and bist
# constraints leave it free, so it carries the same 0.5 ns budget on core_clk.
[[timing.port]]
name = ["scan_enable"]
modes = ["func", "bist"]
input_ns = [0.0, 0.5]
