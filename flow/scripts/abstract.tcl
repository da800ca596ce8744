# Partition views, one corner a session

source $::env(SCRIPTS_DIR)/load.tcl
set stage 6_final
if { [info exists ::env(VIEW_STAGE)] } {
  set stage $::env(VIEW_STAGE)
}
load_design $stage.odb ${stage}_abstract.sdc

# The routed views carry the extracted wires and the built tree. Views from
# placement, which only let CI take the top through floorplan, keep ideal clocks.
if { $stage == "6_final" } {
  set spef $::env(RESULTS_DIR)/6_final.spef
  if { ![file exists $spef] } {
    utl::error FLW 941 "There is no $spef for the views."
  }
  read_spef $spef
  set_propagated_clock [all_clocks]
}

set corner [lindex $::env(CORNERS) 0]
set name $::env(DESIGN_NAME)
set folder $::env(RESULTS_DIR)
if { [info exists ::env(VIEW_DIR)] } {
  set folder $::env(VIEW_DIR)
}
write_timing_model -library_name ${name}_$corner $folder/${name}_$corner.lib
if { $corner == "slow" } {
  write_abstract_lef -bloat_occupied_layers $folder/$name.lef
}
