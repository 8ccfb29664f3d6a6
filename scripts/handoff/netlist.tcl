read_db $::env(HANDOFF_ODB)

# the netlist for simulation and timing leaves out the physical-only cells, which have no
# function and no Liberty view; the one with supply pins keeps every cell, as for LVS
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(HANDOFF_NETLIST)
write_verilog -include_pwr_gnd $::env(HANDOFF_NETLIST_PG)
puts "netlist: $::env(HANDOFF_NETLIST) and $::env(HANDOFF_NETLIST_PG)"
