# Slack at the ECO's own pins on the routed ECO revision, one corner a session

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set corner [lindex $::env(CORNERS) 0]
set spef $::env(RESULTS_DIR)/6_final.spef
if { ![file exists $spef] } {
  utl::error FLW 1030 "There is no $spef to time the ECO with."
}
read_spef $spef
set_propagated_clock [all_clocks]

# Pins from the record of eco_layout.tcl: every input of an added register
# and the scan input of each register behind a splice. scan_en is free in
# the flow's SDC, so the scan links are timed as in shift.
set record $::env(REPORTS_DIR)/eco_changes.txt
if { ![file exists $record] } {
  utl::error FLW 1031 "There is no $record."
}
set pins {}
set section ""
foreach line [split [string trim [exec cat $record]] "\n"] {
  if { ![string match " *" $line] } {
    set section [lindex $line 0]
    continue
  }
  set fields [string trim $line]
  if { $section eq "added" && [regexp {^(SDF|DFF)} [lindex $fields 1]] } {
    foreach pin {D SI} {
      lappend pins [lindex $fields 0]/$pin
    }
  } elseif { $section eq "splices" } {
    set successor [string trimright [lindex $fields [expr { [lsearch $fields ahead] + 2 }]] ,]
    lappend pins $successor/[expr { [string match scan_out* $successor] ? "A" : "SI" }]
  } elseif { $section eq "endpoints" } {
    lappend pins [lindex $fields 0]
  }
}

set out [open $::env(REPORTS_DIR)/eco_timing_$corner.txt w]
puts $out [format "%-60s %10s %10s" "pin ($corner)" "setup ps" "hold ps"]
set worst_hold INF
foreach name [lsort -unique $pins] {
  set slacks {}
  foreach side {max min} {
    set path [lindex [find_timing_paths -to [get_pins $name] -path_delay $side] 0]
    lappend slacks [expr { $path eq "" ? "INF" : [format %.1f [get_property $path slack]] }]
  }
  lassign $slacks setup hold
  if { $hold ne "INF" && ($worst_hold eq "INF" || $hold < $worst_hold) } {
    set worst_hold $hold
  }
  puts $out [format "%-60s %10s %10s" $name $setup $hold]
}
puts $out ""
puts $out [format "design: worst setup %.1f ps, worst hold %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]] \
  [sta::time_sta_ui [sta::worst_slack_cmd min]]]
close $out
puts [exec cat $::env(REPORTS_DIR)/eco_timing_$corner.txt]
if { $worst_hold ne "INF" && $worst_hold < 0 } {
  utl::warn FLW 1032 "ECO: hold is missed at $corner on a pin of the ECO ($worst_hold ps)."
}
