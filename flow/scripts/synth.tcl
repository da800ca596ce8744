# Yosys synthesis with inferred clock gates, run in place of the stock script
source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# Coarse synthesis, every module kept so cells carry their unit's name
# SYNTH_ARGS go to the first pass too, since -booth must act before alumacc
# turns the multipliers into macc cells.
synth -run :fine {*}$::env(SYNTH_ARGS)
keep_hierarchy
synth -flatten -run coarse:fine {*}$::env(SYNTH_ARGS)
synth -top $::env(DESIGN_NAME) -run fine: {*}$::env(SYNTH_ARGS) \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v

chformal -remove
delete t:\$print
# Tcl has its own rename, so the Yosys command is called by name.
yosys rename -wire
opt -purge

# Latches and clock gates
techmap -map $::env(LATCH_MAP_FILE)

# The gate's SE is tied low here and moved to scan_en by the scan swap after floorplan.
clockgate -pos {*}$::env(SYNTH_CLOCK_GATE) -tie_lo SE \
  -min_net_size $::env(SYNTH_CLOCK_GATE_MIN_FLOPS)

# Flops and logic
dfflibmap -liberty $::env(DFF_LIB_FILE) {*}$lib_dont_use_args
opt
setundef -zero
abc {*}$abc_args
splitnets
opt_clean -purge

# Ties and port buffers
hilomap -singleton \
  -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
  -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# Reports
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped

write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
