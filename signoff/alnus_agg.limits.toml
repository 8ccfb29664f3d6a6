# Alnus-AGG, one aggregation engine, signed off flat as one level.
# Corners are the kit's defaults for ASAP7 (SS, TT, FF in the flavours used).

kind = "block"
kit = "asap7"

# about 50,000 placed instances at 32 contexts; a ceiling of twice that
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# 4 mW for each 256x128 macro and 2 mW for each 64x256 or 64x64 macro, all taken as active
[power.macro_mw]
fakeram_256x128 = 4.0
fakeram7_64x256 = 2.0
fakeregfile_64x64 = 2.0

# clocks: 1.0625 GHz core, its divide-by-2 for AXI4-Lite, and a 100 MHz shift clock
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["clk_ctl"]
modes = ["func"]
period_ns = 1.882
uncertainty_ns = [0.008, 0.056]

# shift uncertainty is not given for setup; 100 ps is held here
[[timing.clock]]
name = ["clk_scan"]
modes = ["scan_shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.1]

# south edge: fragments in, per-rank lines out
[[timing.port]]
name = ["frag_in_*", "rank_out_*"]
modes = ["func", "scan_shift"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]
load_ff = 10.0

# north edge: messages to the packetizer and from the depacketizer, across the NIC
[[timing.port]]
name = ["msg_out_*", "msg_in_*"]
modes = ["func", "scan_shift"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
load_ff = 20.0

# west edge: AXI4-Lite, the clk_ctl phase and scan; on clk_ctl in func, on clk_scan in shift
[[timing.port]]
name = ["axil_*", "ctl_phase", "scan_*"]
modes = ["func", "scan_shift"]
input_ns = [0.0, 0.940]
output_ns = [0.0, 0.940]
load_ff = 10.0

# every port, clocks and resets included: driver and load
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# sustained workload: lines per 100 cycles at msg_out and at msg_in, header lines included;
# 400 Gb/s of payload in full halves needs 83 of the 100 that 544 Gb/s gives
[[goal]]
figure = "bench_tx_line_pct"
min = 85.0

[[goal]]
figure = "bench_rx_line_pct"
min = 85.0

# last line of a closing fragment at frag_in to the header line at an idle msg_out, worst over the runs
[[goal]]
figure = "bench_max_header_latency_cycles"
max = 9

# the outline: 2.5:1 with long edges north and south, sized for 54% starting utilization
# (die 378.0 x 151.2 um), fixed at RTL freeze
[[goal]]
figure = "die_area_um2"
max = 57154.0
