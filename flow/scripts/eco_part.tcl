# Post-route ECO of the partition on top of the routed base variant

source $::env(SCRIPTS_DIR)/load.tcl
load_design ../base/6_final.odb ../base/6_final.sdc
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/../base/6_final.spef
}
set block [ord::get_db_block]

# Slew before the edit
report_check_types -max_slew -violators

remove_fillers
global_route -start_incremental

# Unchanged cells stay where they are
set locked {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] == "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

# Split of the scan_en leaf net2954
# Its east half sits 10 to 16 um from place2955, and the routed wire to it
# brings the SE slew over 320 ps although the flow's estimate stays near 150 ps.
# Those loads move to a buffer of their own at their centroid.
set east_loads {}
set sum_x 0
set sum_y 0
foreach pin [get_pins -of_objects [get_nets net2954] -filter "direction == input"] {
  set box [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  if { $x >= 79000 && [get_property $pin lib_pin_name] == "SE" } {
    lappend east_loads $pin
    incr sum_x $x
    incr sum_y $y
  }
}
set units [$block getDbUnitsPerMicron]
set count [llength $east_loads]
set location [list [expr { double($sum_x) / $count / $units }] [expr { double($sum_y) / $count / $units }]]
set buffer [insert_buffer -buffer_cell BUFx10_ASAP7_75t_L -net net2954 -load_pins $east_loads \
  -location $location -buffer_name scan_en_east -net_name scan_en_east]
set buffer [sta::sta_to_db_inst $buffer]
puts "Moved $count loads of net2954 to [$buffer getName] at $location."

detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Nets to reroute
foreach iterm [$buffer getITerms] {
  set net [$iterm getNet]
  if { $net != "NULL" && [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}

global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -droute_end_iter 64 -verbose 1
check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log
if { ![design_is_routed] } {
  utl::error FLW 941 "The ECO left unrouted nets."
}

filler_placement $::env(FILL_CELLS)
check_placement
global_connect

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $::env(RESULTS_DIR)/6_1_fill.sdc $::env(RESULTS_DIR)/6_final.sdc
