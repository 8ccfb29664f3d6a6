# clk_core
create_clock -name clk_core -period 941 [get_ports clk_core]
set_clock_uncertainty -setup 28 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# clk_ctl
# named on the buffer after the divider register, because a generated clock on the
# register's own output stops the clock tree builder
create_generated_clock -name clk_ctl -source [get_ports clk_core] -divide_by 2 \
  [get_pins {u_clock_divider.u_name_buffer/Y}]
set_clock_uncertainty -setup 56 [get_clocks clk_ctl]
set_clock_uncertainty -hold 8 [get_clocks clk_ctl]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# derates
# 5% early and late on every cell and net, and 10% on the macros, whose only view is
# the typical one
set macro_cells [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256 */fakeregfile_64x64}]
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
set_timing_derate -early -cell_delay 0.90 $macro_cells
set_timing_derate -late -cell_delay 1.10 $macro_cells

# functional mode
# both clock multiplexers pass the functional clocks, and every scan flop and clock gate
# takes its functional input
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# boundary drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]
set_load 20 [get_ports {msg_out_tdata[*] msg_out_tvalid msg_out_tlast msg_out_tuser[*] msg_in_tready}]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set ctl_outside [at_mean_arrival clk_ctl]

# south edge, clk_core
set south_inputs [get_ports {frag_in_tdata[*] frag_in_tvalid frag_in_tlast frag_in_tuser[*] rank_out_tready}]
set south_outputs [get_ports {frag_in_tready rank_out_tdata[*] rank_out_tvalid rank_out_tlast rank_out_tuser[*]}]
set_input_delay {*}$core_outside -max 380 $south_inputs
set_input_delay {*}$core_outside -min 0 $south_inputs
set_output_delay {*}$core_outside -max 380 $south_outputs
set_output_delay {*}$core_outside -min 0 $south_outputs

# north edge, clk_core
set north_inputs [get_ports {msg_in_tdata[*] msg_in_tvalid msg_in_tlast msg_in_tuser[*] msg_out_tready}]
set north_outputs [get_ports {msg_in_tready msg_out_tdata[*] msg_out_tvalid msg_out_tlast msg_out_tuser[*]}]
set_input_delay {*}$core_outside -max 470 $north_inputs
set_input_delay {*}$core_outside -min 0 $north_inputs
set_output_delay {*}$core_outside -max 470 $north_outputs
set_output_delay {*}$core_outside -min 0 $north_outputs

# west edge, clk_ctl
set west_inputs [get_ports {axil_awaddr[*] axil_awvalid axil_wdata[*] axil_wstrb[*] axil_wvalid axil_bready
  axil_araddr[*] axil_arvalid axil_rready scan_mode scan_en scan_in[*]}]
set west_outputs [get_ports {axil_awready axil_wready axil_bresp[*] axil_bvalid axil_arready axil_rdata[*]
  axil_rresp[*] axil_rvalid ctl_phase scan_out[*]}]
set_input_delay {*}$ctl_outside -max 940 $west_inputs
set_input_delay {*}$ctl_outside -min 0 $west_inputs
set_output_delay {*}$ctl_outside -max 940 $west_outputs
set_output_delay {*}$ctl_outside -min 0 $west_outputs

# ctl_phase is sampled by a clk_core register in the NIC, so a toggle must arrive by the
# first clk_core edge after the clk_ctl edge that launches it; that register is taken to
# sit as far outside as those of the south edge, which leaves it 380 ps of the core cycle
set_output_delay {*}$core_outside -max 380 -add_delay [get_ports ctl_phase]
set_output_delay {*}$core_outside -min 0 -add_delay [get_ports ctl_phase]

# scan paths
# scan_in, the lockup latches and scan_out carry data only while scan_en is 1, and their
# setup is timed in scan_shift; hold stays here, as for every clocked port
set_false_path -setup -from [get_ports {scan_in[*]}]
set_false_path -setup -to [get_ports {scan_out[*]}]

# each chain passes from clk_ctl to clk_core through a lockup latch on clk_ctl; here clk_ctl
# falls with every other clk_core rise, so the latch cannot hold its data for the clk_core
# flop after it, and the path only carries data in shift, where both ends are on clk_scan
# and its setup and hold are timed in scan_shift
set_false_path -through [get_pins {scan_lockup_*/Q}]

# resets
# assertion is asynchronous and release passes through the reset synchronizers, so the
# pins have no hold check and a bound of one clk_ctl cycle; the bound also covers the
# handshake gating to the ports, where it includes their output delay
set_max_delay -ignore_clock_latency 1882 -from [get_ports {rst_core_n rst_ctl_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_ctl_n}]
