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

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches that scan stitching places wherever a chain passes between clk_ctl and clk_core registers"

[[allow]]
what = "constant_output"
names = ["axil_bresp[0]", "axil_rresp[0]"]
reason = "the register file answers only OKAY (2'b00) and SLVERR (2'b10), so bit 0 of both responses is always 0"

[[allow]]
what = "unread_input"
names = ["axil_araddr[0]", "axil_araddr[1]", "axil_awaddr[0]", "axil_awaddr[1]"]
reason = "registers sit on 4-byte boundaries and address bits 1:0 are ignored (interface, register file)"

[[allow]]
what = "unread_input"
names = ["axil_wdata[8]", "axil_wdata[9]", "axil_wdata[10]", "axil_wdata[11]", "axil_wdata[12]", "axil_wdata[13]", "axil_wdata[14]", "axil_wdata[15]", "axil_wdata[16]", "axil_wdata[17]", "axil_wdata[18]", "axil_wdata[19]", "axil_wdata[20]", "axil_wdata[21]", "axil_wdata[22]", "axil_wdata[23]", "axil_wdata[24]", "axil_wdata[25]", "axil_wdata[26]", "axil_wdata[27]", "axil_wdata[28]", "axil_wdata[29]", "axil_wdata[30]", "axil_wdata[31]", "axil_wstrb[1]", "axil_wstrb[2]", "axil_wstrb[3]"]
reason = "every writable register field lies in bits 7:0 (NODE_ID, AGE_LIMIT, STATUS), so write data above bit 7 and its byte strobes are not read"
