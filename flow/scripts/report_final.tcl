# Timing, clock arrival and cell counts of the routed design, one corner a session

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set corner [lindex $::env(CORNERS) 0]
set spef $::env(RESULTS_DIR)/6_final.spef
if { ![file exists $spef] } {
  utl::error FLW 931 "There is no $spef to time the routed design with."
}
read_spef $spef
set_propagated_clock [all_clocks]

set reports $::env(REPORTS_DIR)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Worst paths
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {slew capacitance fanout input_pin} -digits 1 > $reports/final_paths_max_$corner.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded \
  -fields {slew capacitance fanout input_pin} -digits 1 > $reports/final_paths_min_$corner.rpt

# Cell counts by kind
set kinds {macro 0 tap 0 filler 0 buffer 0 inverter 0 clock_buffer 0 tie 0 flop 0 latch 0 clock_gate 0 other 0}
set vts {L 0 R 0 SL 0}
set cell_area 0.0
set macro_area 0.0
set clock_nets {}
foreach net [$block getNets] {
  if { [$net getSigType] == "CLOCK" } {
    dict set clock_nets [$net getName] 1
  }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr { double([$master getWidth]) * [$master getHeight] / $units / $units }]
  if { [$master isBlock] } {
    dict incr kinds macro
    set macro_area [expr { $macro_area + $area }]
    continue
  }
  if { [regexp {^(FILLER|DECAP)} $name] } {
    dict incr kinds filler
    continue
  }
  set cell_area [expr { $cell_area + $area }]
  if { [regexp {^TAPCELL} $name] } {
    dict incr kinds tap
    continue
  }
  if { [regexp {_ASAP7_75t_(SL|L|R)$} $name -> vt] } {
    dict incr vts $vt
  }
  if { [regexp {^(BUFx|HB\dx)} $name] } {
    set output [lindex [lmap iterm [$inst getITerms] { expr { [$iterm isOutputSignal] ? $iterm : [continue] } }] 0]
    if { [$output getNet] != "NULL" && [dict exists $clock_nets [[$output getNet] getName]] } {
      dict incr kinds clock_buffer
    } else {
      dict incr kinds buffer
    }
  } elseif { [regexp {^INVx} $name] } {
    dict incr kinds inverter
  } elseif { [regexp {^TIE} $name] } {
    dict incr kinds tie
  } elseif { [regexp {^(SDF|DFF)} $name] } {
    dict incr kinds flop
  } elseif { [regexp {^(DLL|DHL)} $name] } {
    dict incr kinds latch
  } elseif { [regexp {^ICG} $name] } {
    dict incr kinds clock_gate
  } else {
    dict incr kinds other
  }
}
set logic 0
foreach kind {buffer inverter clock_buffer tie flop latch clock_gate other} {
  incr logic [dict get $kinds $kind]
}
set core [$block getCoreArea]
set core_area [expr { double([$core dx]) * [$core dy] / $units / $units }]

# Clock arrival at the registers, midway between early and late as sign-off takes it
proc clock_arrivals { pins } {
  set arrivals {}
  foreach pin $pins {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if { $early == "" || $late == "" } {
      continue
    }
    lappend arrivals [expr { ($early + $late) / 2.0 }]
  }
  return $arrivals
}

set flop_pins {}
set macro_pins {}
foreach pin [get_pins -hierarchical */CLK] {
  if { [string match SDFH* [get_property [get_cells -of_objects $pin] ref_name]] } {
    lappend flop_pins $pin
  }
}
foreach pin [get_pins -hierarchical */clk] {
  if { [string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]] } {
    lappend macro_pins $pin
  }
}

# The SDC's driving cell on the clock port counts in every arrival, so the
# arrival at the tree's first input is given too.
set root_pins {}
foreach pin [get_pins -quiet -of_objects [get_nets -quiet clk]] {
  if { [get_property $pin direction] == "input" } {
    lappend root_pins $pin
  }
}
set root_arrivals [clock_arrivals $root_pins]
set flop_arrivals [clock_arrivals $flop_pins]
set macro_arrivals [clock_arrivals $macro_pins]
if { [llength $flop_arrivals] == 0 } {
  utl::error FLW 932 "No register clock pin has an arrival."
}

set summary [open $reports/final_summary_$corner.txt w]
puts $summary "design [$block getName]"
puts $summary "corner $corner"
puts $summary [format "utilization %.3f" [expr { ($cell_area + $macro_area) / $core_area }]]
puts $summary "cells $logic"
foreach kind [dict keys $kinds] {
  puts $summary "$kind [dict get $kinds $kind]"
}
foreach vt [dict keys $vts] {
  puts $summary [format "vt_%s %d %.1f%%" $vt [dict get $vts $vt] [expr { 100.0 * [dict get $vts $vt] / $logic }]]
}
puts $summary "setup_wns_ps [sta::format_time [sta::worst_slack_cmd max] 1]"
puts $summary "setup_tns_ps [sta::format_time [sta::total_negative_slack_cmd max] 1]"
puts $summary "hold_wns_ps [sta::format_time [sta::worst_slack_cmd min] 1]"
puts $summary "hold_tns_ps [sta::format_time [sta::total_negative_slack_cmd min] 1]"
puts $summary [format "flop_clock_ps mean %.1f min %.1f max %.1f" \
  [expr { [tcl::mathop::+ {*}$flop_arrivals] / [llength $flop_arrivals] }] \
  [tcl::mathfunc::min {*}$flop_arrivals] [tcl::mathfunc::max {*}$flop_arrivals]]
if { [llength $root_arrivals] > 0 } {
  puts $summary [format "root_clock_ps mean %.1f min %.1f max %.1f" \
    [expr { [tcl::mathop::+ {*}$root_arrivals] / [llength $root_arrivals] }] \
    [tcl::mathfunc::min {*}$root_arrivals] [tcl::mathfunc::max {*}$root_arrivals]]
}
if { [llength $macro_arrivals] > 0 } {
  puts $summary [format "macro_clock_ps mean %.1f min %.1f max %.1f" \
    [expr { [tcl::mathop::+ {*}$macro_arrivals] / [llength $macro_arrivals] }] \
    [tcl::mathfunc::min {*}$macro_arrivals] [tcl::mathfunc::max {*}$macro_arrivals]]
}

# The flow leaves scan_en free, so its setup at the functional period shows apart.
if { [llength [get_ports -quiet scan_en]] } {
  set_false_path -from [get_ports scan_en]
  puts $summary "setup_wns_without_scan_en_ps [sta::format_time [sta::worst_slack_cmd max] 1]"
  puts $summary "setup_tns_without_scan_en_ps [sta::format_time [sta::total_negative_slack_cmd max] 1]"
}
close $summary
puts [exec cat $reports/final_summary_$corner.txt]

# Layout picture, slow session only
if { $corner == "slow" } {
  set die [$block getDieArea]
  set resolution [expr { [$die dy] / double($units) / 2000 }]
  save_image -resolution $resolution -display_option {Instances/Physical/* false} $reports/final.png
}
