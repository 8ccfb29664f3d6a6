source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# coarse
# every opt pass runs with -keepdc: without it a register that has no reset and loads only
# a constant becomes that constant, and equal registers are merged, so the RTL comparison
# loses their partners and the per-macro copies of the staging buffer disappear. No FSM is
# extracted, so state registers keep their RTL encoding and names.
yosys proc
flatten
opt_expr -keepdc
opt_clean
opt -nodffe -nosdff -keepdc
opt -keepdc
wreduce -keepdc
peepopt
opt_clean
alumacc
share
opt -keepdc

# register arrays
# mapped word by word without opt_mem_widen, which would regroup the eight slot lengths of
# the receive splitter into two words and so rename their registers
opt_mem
opt_mem_priority
opt_mem_feedback
memory_dff
opt_clean
memory_share -nowiden
memory_collect
opt_clean
memory_map

# fine
opt -full -keepdc
techmap -map +/techmap.v -map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt -fast -keepdc
chformal -remove
delete {t:$print}
yosys rename -wire
opt -purge -keepdc
techmap -map $::env(LATCH_MAP_FILE)

# flops and fine-grained clock gates
# yosys ties the gates' test enable low, and the scan swap joins it to scan_en
clockgate -pos $::env(CLOCK_GATE_CELL) ENA:CLK:GCLK -tie_lo SE \
  -min_net_size $::env(CLOCK_GATE_MIN_FLOPS)
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt -keepdc
setundef -zero

# logic
abc {*}$abc_args
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
