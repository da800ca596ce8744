# One sign-off mode's constraints on the routed top, written out for the hand-off

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef

# The SDC reads its mode from SIGNOFF_MODE, and its port delays count from
# the mean clock arrival of the built tree.
set mode $::env(HANDOFF_MODE)
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC_FILE)
write_sdc -no_timestamp $::env(HANDOFF_DIR)/$::env(DESIGN_NAME)_$mode.sdc
