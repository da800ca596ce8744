# Top ECO, one round: detailed route of the nets that the edits touched (eco_top.sh)

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(TOP_ECO_EDIT) 5_route.sdc
set block [ord::get_db_block]
set_propagated_clock [all_clocks]

# A net's wire as text, to tell afterwards which wires the router changed
proc eco_wire_text { wire } {
  set text {}
  for { set index 0 } { $index < [$wire length] } { incr index } {
    lappend text [$wire getOpcode $index] [$wire getData $index]
  }
  return $text
}

set before {}
set unrouted 0
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} || [$net isSpecial] } {
    continue
  }
  if { [$net getWire] == "NULL" } {
    if { [$net getITermCount] + [$net getBTermCount] > 1 } {
      incr unrouted
      if { [llength [$net getGuides]] == 0 } {
        utl::error FLW 985 "ECO route: [$net getName] has neither a wire nor a global route."
      }
    }
    continue
  }
  dict set before [$net getName] [eco_wire_text [$net getWire]]
}
utl::info FLW 986 "ECO route: $unrouted nets to route, [dict size $before] wires kept."

# Every other wire stays, patches included. Run 16's first try extracted in
# the routing session, which drops the patches, and met 720,151 violations
# at 40% of the first pass. With the wires in place the router still walks
# the whole die in its first two passes, 27 and 28 minutes at four threads
# for 70 nets on run 18's top.
set arguments [list -output_drc $::env(REPORTS_DIR)/$::env(TOP_ECO_ROUTE_DRC) -verbose 1]
foreach {variable flag} {VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer
                         DETAILED_ROUTE_END_ITERATION -droute_end_iter} {
  if { [info exists ::env($variable)] && $::env($variable) ne "" } {
    lappend arguments $flag $::env($variable)
  }
}

# The router can stop with DRT-1231 (a pin without an access point) on a net
# that kept its wire, once cells beside it have moved. That net loses its
# wire too, and the route starts again.
set freed {}
for { set attempt 1 } { 1 } { incr attempt } {
  set start [clock seconds]
  utl::teeStringBegin
  set failed [catch { detailed_route {*}$arguments } message]
  set output [utl::teeStringEnd]
  utl::info FLW 987 "ECO route: attempt $attempt took [expr { [clock seconds] - $start }] s."
  if { !$failed } {
    break
  }
  set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $output]
  if { [llength $pins] == 0 || $attempt == 4 } {
    error "ECO route: detailed_route failed: $message"
  }
  foreach {- name} $pins {
    set slash [string last / $name]
    set inst [$block findInst [string range $name 0 [expr { $slash - 1 }]]]
    set iterm [expr { $inst == "NULL" ? "NULL" : [$inst findITerm [string range $name [expr { $slash + 1 }] end]] }]
    if { $iterm == "NULL" || [$iterm getNet] == "NULL" } {
      error "ECO route: DRT-1231 at $name, which is no connected pin."
    }
    set net [$iterm getNet]
    if { [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
    dict set freed [$net getName] 1
    utl::warn FLW 988 "ECO route: DRT-1231 at $name, so [$net getName] is routed again as well."
  }
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
if { ![design_is_routed] } {
  error "ECO route left unrouted nets."
}

# Wires that the router changed beyond the nets it was given
set changed {}
set freed_count 0
foreach net [$block getNets] {
  set name [$net getName]
  if { ![dict exists $before $name] } {
    continue
  }
  if { [dict exists $freed $name] } {
    incr freed_count
  } elseif { [$net getWire] == "NULL" || [eco_wire_text [$net getWire]] ne [dict get $before $name] } {
    lappend changed $name
  }
}
set report $::env(REPORTS_DIR)/[file rootname $::env(TOP_ECO_ROUTED)]_changed_nets.txt
set out [open $report w]
foreach name $changed {
  puts $out "$name [[$block findNet $name] getSigType]"
}
close $out
utl::info FLW 989 [format "ECO route: %d nets routed, %d more freed after DRT-1231, %d of the %d kept wires changed (%s)." \
  $unrouted $freed_count [llength $changed] [dict size $before] [file tail $report]]

write_db $::env(RESULTS_DIR)/$::env(TOP_ECO_ROUTED)
