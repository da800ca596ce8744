# Partition timing repair after global route

# The stock incremental repair stays off here (SKIP_INCREMENTAL_REPAIR),
# because repair_timing's hold repair uses one cell for every case, the one
# with the best delay per area (HB4xp67), where most scan links need a few
# ps. This hook repairs design rules and setup on the global route's
# parasitics, then hold with the smallest delay cell that covers each
# shortfall.
global_route -start_incremental
estimate_parasitics -global_routing
repair_design_helper
repair_timing_helper -setup

# Hold
# Run 13 repaired hold after the tree, on placement parasitics, against
# 20 ps, and 3,682 buffers went in. Routed, their median slack at FF was
# +59 ps (run 21). The global route's estimate is within a few ps of the
# routed extraction on these links (run 25), so hold is repaired here.
source [file join [file dirname [info script]] hold_repair.tcl]
repair_hold_inputs $::env(HOLD_SLACK_MARGIN) $::env(HOLD_MACRO_MARGIN) hold_grt

# A delay cell in front of an SRAM input sits near the old driver and drives
# the long wire to the macro: two HB1xp67 in run 25 reached 0.329 ns of slew
# at SS against 0.32. Design rules are repaired once more behind them.
repair_design_helper
detailed_placement
global_route -end_incremental

# Scan enable leaves
# A BUFx10 leaf of 86 SE loads passed the flow's slew estimate and reached
# 330 ps after extraction (run 09). Leaves over the cap move their farther
# half, cut at the median of the longer spread, onto a buffer of their own.
# SE pins are held constant in both modes, so the added stage costs no timing.
set scan_fanout_cap 64
set block [ord::get_db_block]
set split 0
global_route -start_incremental

foreach net [$block getNets] {
  if { [$net getSigType] != "SIGNAL" } {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && [[$iterm getMTerm] getName] == "SE" } {
      lassign [$iterm getAvgXY] found x y
      lappend loads [list $x $y [$iterm getName]]
    }
  }
  if { [llength $loads] <= $scan_fanout_cap } {
    continue
  }

  set xs [lsort -integer [lmap load $loads { lindex $load 0 }]]
  set ys [lsort -integer [lmap load $loads { lindex $load 1 }]]
  set axis [expr { [lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1 }]
  set sorted [lsort -integer -index $axis $loads]
  set half [expr { [llength $sorted] / 2 }]

  # The driver keeps the half nearer to it
  set driver [lindex [$net getITerms] 0]
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver $iterm
    }
  }
  lassign [$driver getAvgXY] found driver_x driver_y
  set driver_at [list $driver_x $driver_y]
  set low [lrange $sorted 0 [expr { $half - 1 }]]
  set high [lrange $sorted $half end]
  set moved $high
  if { [lindex $driver_at $axis] > [lindex [lindex $sorted $half] $axis] } {
    set moved $low
  }

  set pins {}
  set sum_x 0
  set sum_y 0
  foreach load $moved {
    lassign $load x y name
    lappend pins [get_pins $name]
    incr sum_x $x
    incr sum_y $y
  }
  set units [$block getDbUnitsPerMicron]
  set count [llength $moved]
  set location [list [expr { double($sum_x) / $count / $units }] [expr { double($sum_y) / $count / $units }]]
  insert_buffer -buffer_cell BUFx10_ASAP7_75t_L -net [$net getName] -load_pins $pins -location $location \
    -buffer_name scan_en_split -net_name scan_en_split_net
  puts "Split [$net getName]: $count of [llength $loads] SE loads to a buffer at $location"
  incr split
}

detailed_placement
global_connect
global_route -end_incremental
puts "Scan enable leaves split: $split"
