# Partition views from the placed database, one corner a session

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place_abstract.sdc
estimate_parasitics -placement

set corner [lindex $::env(CORNERS) 0]
set name $::env(DESIGN_NAME)
write_timing_model -library_name ${name}_$corner $::env(RESULTS_DIR)/${name}_$corner.lib
if { $corner == "slow" } {
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$name.lef
}
