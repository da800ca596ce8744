# Routed database with its parasitics and the constraints of one sign-off mode

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef

# The SDC takes its mode from SIGNOFF_MODE, and its port delays count from
# the mean clock arrival of the built tree.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
