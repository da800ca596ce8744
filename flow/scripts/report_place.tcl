# Timing, cell counts and utilization of the placed design, slow corner alone

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

set reports $::env(REPORTS_DIR)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Worst paths
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew capacitance fanout input_pin} -digits 1 > $reports/place_paths_max.rpt
report_checks -path_delay max -group_path_count 200 -format end -digits 1 \
  > $reports/place_ends_max.rpt
check_setup -verbose > $reports/place_check_setup.rpt

# Cell counts by kind
set kinds {macro 0 tap 0 buffer 0 tie 0 flop 0 clock_gate 0 other 0}
set vts {L 0 R 0 SL 0}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr { double([$master getWidth]) * [$master getHeight] / $units / $units }]
  if { [$master isBlock] } {
    dict incr kinds macro
    set macro_area [expr { $macro_area + $area }]
    continue
  }
  set cell_area [expr { $cell_area + $area }]
  if { [regexp {^(TAPCELL|FILLER|DECAP)} $name] } {
    dict incr kinds tap
    continue
  }
  if { [regexp {_ASAP7_75t_(SL|L|R)$} $name -> vt] } {
    dict incr vts $vt
  }
  if { [regexp {^(BUFx|HB\dx)} $name] } {
    dict incr kinds buffer
  } elseif { [regexp {^TIE} $name] } {
    dict incr kinds tie
  } elseif { [regexp {^(SDF|DFF)} $name] } {
    dict incr kinds flop
  } elseif { [regexp {^ICG} $name] } {
    dict incr kinds clock_gate
  } else {
    dict incr kinds other
  }
}

set logic [expr { [dict get $kinds buffer] + [dict get $kinds tie] + [dict get $kinds flop] \
  + [dict get $kinds clock_gate] + [dict get $kinds other] }]
set without [expr { $logic - [dict get $kinds buffer] - [dict get $kinds tie] }]
set core [$block getCoreArea]
set core_area [expr { double([$core dx]) * [$core dy] / $units / $units }]
set die [$block getDieArea]

set summary [open $reports/place_summary.txt w]
puts $summary "design [$block getName]"
puts $summary [format "die_um %.3f x %.3f" [expr { [$die dx] / double($units) }] \
  [expr { [$die dy] / double($units) }]]
puts $summary [format "core_um %.3f x %.3f" [expr { [$core dx] / double($units) }] \
  [expr { [$core dy] / double($units) }]]
puts $summary [format "utilization %.3f" [expr { ($cell_area + $macro_area) / $core_area }]]
puts $summary "cells $logic"
puts $summary "cells_without_buffers_ties $without"
foreach kind [dict keys $kinds] {
  puts $summary "$kind [dict get $kinds $kind]"
}
foreach vt [dict keys $vts] {
  puts $summary [format "vt_%s %d %.1f%%" $vt [dict get $vts $vt] \
    [expr { 100.0 * [dict get $vts $vt] / $logic }]]
}
puts $summary "wns_ps [sta::format_time [sta::worst_slack_cmd max] 1]"
puts $summary "tns_ps [sta::format_time [sta::total_negative_slack_cmd max] 1]"

# The flow leaves scan_en free, so its setup at the functional period shows apart.
if { [llength [get_ports -quiet scan_en]] } {
  set_false_path -from [get_ports scan_en]
  puts $summary "wns_without_scan_en_ps [sta::format_time [sta::worst_slack_cmd max] 1]"
  puts $summary "tns_without_scan_en_ps [sta::format_time [sta::total_negative_slack_cmd max] 1]"
  report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {slew capacitance fanout input_pin} -digits 1 > $reports/place_paths_without_scan_en.rpt
}
close $summary
puts [exec cat $reports/place_summary.txt]

# Layout picture without the grid and taps, 2000 pixels high
set resolution [expr { [$die dy] / double($units) / 2000 }]
save_image -resolution $resolution \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/* false} $reports/place_layout.png

# Checks that stop the flow: constraints that match nothing, unconstrained
# endpoints, macros off the core or overlapping, supply pins left open
set problems {}

set synth_log $::env(LOG_DIR)/1_synth.log
if { ![file exists $synth_log] } {
  lappend problems "no synthesis log $synth_log to check the constraints against"
} else {
  set stream [open $synth_log]
  foreach line [split [read $stream] "\n"] {
    if { [regexp {^\[WARNING STA-[0-9]+\] .* not found\.$} $line] } {
      lappend problems "constraint matches nothing: $line"
    }
  }
  close $stream
}

if { [file size $reports/place_check_setup.rpt] > 0 } {
  lappend problems "check_setup reports problems, see place_check_setup.rpt"
}

set macros [lmap inst [$block getInsts] {
  expr { [[$inst getMaster] isBlock] ? $inst : [continue] }
}]
foreach macro $macros {
  set box [$macro getBBox]
  if { ![$macro isFixed] } {
    lappend problems "macro [$macro getName] is not fixed"
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
       || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    lappend problems "macro [$macro getName] extends beyond the core"
  }
  foreach other $macros {
    set next [$other getBBox]
    set dx [expr { min([$box xMax], [$next xMax]) - max([$box xMin], [$next xMin]) }]
    set dy [expr { min([$box yMax], [$next yMax]) - max([$box yMin], [$next yMin]) }]
    if { $other != $macro && $dx > 0 && $dy > 0 } {
      lappend problems "macro [$macro getName] overlaps [$other getName]"
    }
  }
}

set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] in {POWER GROUND} && [$iterm getNet] == "NULL" } {
      incr open_supplies
    }
  }
}
if { $open_supplies > 0 } {
  lappend problems "$open_supplies supply pins are not connected"
}

foreach problem $problems {
  utl::warn FLW 905 $problem
}
if { [llength $problems] > 0 } {
  utl::error FLW 906 "[llength $problems] flow checks failed after placement."
}
utl::info FLW 907 "Flow checks after placement passed."
