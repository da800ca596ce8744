# Partition views from the routed database, one corner a session

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final_abstract.sdc
set spef $::env(RESULTS_DIR)/6_final.spef
if { ![file exists $spef] } {
  utl::error FLW 941 "There is no $spef for the views."
}
read_spef $spef
set_propagated_clock [all_clocks]

set corner [lindex $::env(CORNERS) 0]
set name $::env(DESIGN_NAME)
write_timing_model -library_name ${name}_$corner $::env(RESULTS_DIR)/${name}_$corner.lib
if { $corner == "slow" } {
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$name.lef
}
