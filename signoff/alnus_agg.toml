include = "signoff/alnus_agg.limits.toml"
design = "design.json"

# flow work folder, so that a trial run can be judged beside the main one
[vars]
flow = "flow"

[files]
synth = "build/$flow/results/asap7/alnus_agg/base/1_2_yosys.v"
odb = "build/$flow/results/asap7/alnus_agg/base/6_final.odb"
gds = "build/$flow/results/asap7/alnus_agg/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/scan_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; scan_out is tied low in the RTL"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_ctl_n"]
modes = ["func"]
reason = "both resets are asynchronous pins, synchronized for assertion and release by two clk_core flops"
