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

# Crossings between core_clk and ring_clk
[[crossing]]
scheme = "synchroniser"
from = ["acknowledge_reg", "request_reg"]
reason = "four-phase request and acknowledge of the ring access, each through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["core_in_reset_reg"]
reason = "the ring side's core-in-reset flag, released through the core's own synchronizer"

[[crossing]]
scheme = "qualified"
from = ["response_status[*]_reg", "response_read_data[*]_reg"]
to = ["u_ring_node.serve_status[*]_reg", "u_ring_node.serve_read_data[*]_reg"]
reason = "the core holds the answer until the acknowledge falls; the ring side loads it on the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["request_write_reg", "request_write_data[*]_reg", "request_address[*]_reg"]
reason = "the ring side holds the request until acknowledged; the core loads it on the synchronized request"

# Asynchronous resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
reason = "asserted asynchronously, released through reset_sync on each clock that it resets"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
reason = "asserted asynchronously, released through reset_sync on ring_clk"

[[allow]]
what = "constant_output"
names = ["stage_out_tkeep[0]", "stage_out_tkeep[1]", "stage_out_tkeep[2]", "stage_out_tkeep[3]",
  "stage_out_tkeep[4]", "stage_out_tkeep[5]", "stage_out_tkeep[6]", "stage_out_tkeep[7]",
  "stage_out_tkeep[8]", "stage_out_tkeep[9]", "stage_out_tkeep[10]", "stage_out_tkeep[11]",
  "stage_out_tkeep[12]", "stage_out_tkeep[13]", "stage_out_tkeep[14]", "stage_out_tkeep[15]"]
reason = "every staging beat carries its first record, so the lower 16 tkeep bits are always set"
