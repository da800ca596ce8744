# Top timing repair after global route

# The stock incremental repair stays off at the top: its repair_design put
# long-wire buffers into the channels, beyond the legalizer's reach of 500
# sites from the spine (DPL-0036). This hook works on the global route's
# parasitics instead: setup by sizing and threshold swaps, with no new
# buffers, then hold by delay cells in front of each short input, then the
# late port registers. Run 14 repaired timing only after the tree and
# reached sign-off with setup -27.4 ps and hold -33.4 ps; its global route
# estimate had read -51.2 ps and -18.0 ps.

global_route -start_incremental
estimate_parasitics -global_routing

unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing_helper -setup -skip_buffering -skip_gate_cloning

# Hold by delay cells
# In run 15's first global route, repair_timing -hold stalled on one scan
# input, u_gs_unit/refresh_count_q[1][11]/SI at -64 ps, whose driver also
# feeds functional logic, and added over 300 buffers without moving its
# slack. Each short input now gets delay cells of its own in front of it
# alone.
source [file join [file dirname [info script]] hold_repair.tcl]
repair_hold_inputs $::env(HOLD_SLACK_MARGIN) $::env(HOLD_MACRO_MARGIN) hold_grt

# Late port registers on clock buffers of their own
# After run 15's tree the tail of scan chain 17, u_clk_ctrl/stretch_q[3],
# which drives scan_out[17], stood 50 to 62 ps late on a leaf in the south
# of the spine with no on-time leaf of its tree within 25 um (run 14: 72 ps
# at sign-off). A port register over 30 ps late on the global route's
# parasitics moves to a copy of the nearest leaf buffer within 50 um that
# clocks registers within 10 ps of the mean below the same clock gate or
# free tree, placed beside that buffer and fed from the same net, so that it
# is clocked about as early as that leaf. With no such leaf,
# the copy is of the first buffer up its own branch whose input leads the
# mean by 30 ps or more. This comes last: after cells made by odb, the
# resizer stops on the parasitics (EST-0104), as it did in the second try.
source [file join [file dirname [info script]] clock_report_top.tcl]

# The first cell above a clock net that is not a buffer, or the port
proc grt_clock_source { net } {
  set driver [$net getFirstOutput]
  if { $driver == "NULL" } {
    return port
  }
  set cell [$driver getInst]
  if { [regexp {^BUFx} [[$cell getMaster] getName]] } {
    return [grt_clock_source [[$cell findITerm A] getNet]]
  }
  return [$cell getName]
}

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
lassign [::clock_arrival::measure clk] name registers means
set mean [dict get $means slow]
set on_time {}
foreach inst [all_registers -cells] {
  set pin [top_clock_pin $inst]
  if { $pin eq "" } {
    continue
  }
  set times [top_arrival $pin]
  set net [[sta::sta_to_db_pin $pin] getNet]
  if { $net == "NULL" || ![dict exists $times slow] || abs([dict get $times slow] - $mean) > 10e-12
       || [$net getFirstOutput] == "NULL" } {
    continue
  }
  set leaf_buffer [[$net getFirstOutput] getInst]
  if { [regexp {^BUFx} [[$leaf_buffer getMaster] getName]] } {
    dict set on_time $leaf_buffer [grt_clock_source $net]
  }
}
set late_registers {}
dict for {name inst} [top_port_registers] {
  set pin [top_clock_pin $inst]
  set times [top_arrival $pin]
  set iterm [sta::sta_to_db_pin $pin]
  if { [string match *root_gate/en_q* $name] || ![dict exists $times slow] || [dict get $times slow] - $mean <= 30e-12 } {
    continue
  }
  set source [grt_clock_source [$iterm getNet]]
  lassign [[$iterm getInst] getLocation] x y
  set nearest "NULL"
  set nearest_distance [expr { 50 * $units }]
  dict for {leaf_buffer leaf_source} $on_time {
    lassign [$leaf_buffer getLocation] leaf_x leaf_y
    set distance [expr { abs($leaf_x - $x) + abs($leaf_y - $y) }]
    if { $leaf_source eq $source && $distance < $nearest_distance } {
      set nearest $leaf_buffer
      set nearest_distance $distance
    }
  }
  set late [expr { ([dict get $times slow] - $mean) * 1e12 }]
  if { $nearest == "NULL" } {
    # No such leaf: the copy goes up the register's own branch instead, to
    # the first buffer whose input is clocked 30 ps or more ahead of the mean,
    # one buffer's delay and the wire to the register.
    set net [$iterm getNet]
    while { [$net getFirstOutput] != "NULL" } {
      set cell [[$net getFirstOutput] getInst]
      if { ![regexp {^BUFx} [[$cell getMaster] getName]] } {
        break
      }
      set above [top_arrival [get_pins [$cell getName]/A]]
      if { [dict exists $above slow] && $mean - [dict get $above slow] >= 30e-12 } {
        set nearest $cell
        lassign [$cell getLocation] leaf_x leaf_y
        set nearest_distance [expr { abs($leaf_x - $x) + abs($leaf_y - $y) }]
        break
      }
      set net [[$cell findITerm A] getNet]
    }
  }
  if { $nearest == "NULL" } {
    utl::warn FLW 960 [format "Port register %s is %.1f ps late, with no earlier buffer of its tree to copy." $name $late]
    continue
  }
  dict lappend late_registers [$nearest getName] [list $x $y $name $iterm $late $nearest_distance]
}

# Registers that copy one buffer share copies, neighbours together, at most
# 12 to a copy. With a copy each, run 42's first global route hung 83 buffers
# on the egress merge's clock gate, the whole gated tree came some 700 ps
# late, and setup and hold read -713 and -820 ps.
set own_buffers 0
dict for {nearest_name entries} $late_registers {
  set nearest [$block findInst $nearest_name]
  lassign [$nearest getLocation] leaf_x leaf_y
  set count 0
  foreach entry [lsort -real -index 1 [lsort -real -index 0 $entries]] {
    lassign $entry x y name iterm late distance
    if { $count % 12 == 0 } {
      set buffer [odb::dbInst_create $block [$nearest getMaster] clkbuf_port_$own_buffers]
      set output [odb::dbNet_create $block clknet_port_$own_buffers]
      $output setSigType CLOCK
      [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
      [$buffer findITerm Y] connect $output
      $buffer setLocation $leaf_x $leaf_y
      $buffer setPlacementStatus PLACED
      incr own_buffers
    }
    incr count
    $iterm disconnect
    $iterm connect $output
    utl::info FLW 961 [format "Port register %s, %.1f ps late, clocked by %s beside %s, %.1f um away." $name $late \
      [$buffer getName] $nearest_name [expr { $distance / double($units) }]]
  }
}
utl::info FLW 962 "Late port registers: [llength [concat {*}[dict values $late_registers]]] on $own_buffers clock buffers of their own."


detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_top.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
