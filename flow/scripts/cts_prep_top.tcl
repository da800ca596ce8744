# Top clock tree, before the builder runs

# The platform estimates clock wires at 51 ohm/um. The tree's trunks go on M5
# and above, so we let the builder size its buffers for M5.
set_wire_rc -clock -layer M5

# Macro clock pins
# The builder would put the SRAMs and the partitions on a macro tree of their
# own and balance everything else to the partitions' insertion delay. We take
# their clock pins off here and hang them back on in cts_top.tcl: the SRAMs on
# the register tree, the partitions on their root gates at the clock root.
set block [ord::get_db_block]
set ::top_macro_clocks {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set pin [$inst findITerm clk]
  if { $pin == "NULL" || [$pin getNet] == "NULL" } {
    utl::error FLW 920 "Macro [$inst getName] has no clock net."
  }
  lappend ::top_macro_clocks [list [$inst getName] [[$pin getNet] getName]]
  $pin disconnect
}
utl::info FLW 921 "Took [llength $::top_macro_clocks] macro clock pins off the tree builder's sinks."

# Unit clock gate clones
# A unit gate above thousands of flops is clocked a whole subtree ahead of
# the leaves that compute its enable, which leaves that path a fraction of the
# period. Each gate named in TOP_CLONE_GATES is split by location into clones
# that each drive at most TOP_CLONE_SINKS sinks, so each clone sits one small
# subtree above its flops. Every clone takes the same clock, enable and test
# enable, so the gating is unchanged.
proc top_split_sinks { sinks limit } {
  if { [llength $sinks] <= $limit } {
    return [list $sinks]
  }
  set xs {}
  set ys {}
  foreach sink $sinks {
    lassign [$sink getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  set wide [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
  set tall [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  set keyed {}
  foreach sink $sinks x $xs y $ys {
    lappend keyed [list [expr { $wide >= $tall ? $x : $y }] $sink]
  }
  set ordered [lmap entry [lsort -integer -index 0 $keyed] { lindex $entry 1 }]
  set half [expr { [llength $ordered] / 2 }]
  return [concat [top_split_sinks [lrange $ordered 0 [expr { $half - 1 }]] $limit] \
    [top_split_sinks [lrange $ordered $half end] $limit]]
}

set clone_limit 128
if { [info exists ::env(TOP_CLONE_SINKS)] } {
  set clone_limit $::env(TOP_CLONE_SINKS)
}
set clone_patterns {}
if { [info exists ::env(TOP_CLONE_GATES)] } {
  set clone_patterns $::env(TOP_CLONE_GATES)
}
foreach pattern $clone_patterns {
  set gates [lmap inst [$block getInsts] {
    expr { [string match ICG* [[$inst getMaster] getName]] && [string match $pattern [$inst getName]] ? $inst : [continue] }
  }]
  if { [llength $gates] != 1 } {
    utl::error FLW 955 "Clone pattern $pattern matches [llength $gates] clock gates, not one."
  }
  set gate [lindex $gates 0]
  set output [[$gate findITerm GCLK] getNet]
  set sinks [lmap iterm [$output getITerms] { expr { [$iterm isOutputSignal] ? [continue] : $iterm } }]
  set groups [top_split_sinks $sinks $clone_limit]
  set clone_places {}
  set index 0
  foreach group $groups {
    set sum_x 0
    set sum_y 0
    foreach sink $group {
      lassign [$sink getAvgXY] found x y
      set sum_x [expr { $sum_x + $x }]
      set sum_y [expr { $sum_y + $y }]
    }
    set count [llength $group]
    if { $index == 0 } {
      # The original keeps the first group and moves to its centre.
      set clone $gate
      set clone_net $output
    } else {
      set name "[$gate getName]_clone_$index"
      set clone [odb::dbInst_create $block [$gate getMaster] [string map {/ _} $name]]
      set clone_net [odb::dbNet_create $block "[string map {/ _} $name]_gclk"]
      $clone_net setSigType CLOCK
      foreach pin {CLK ENA SE} {
        [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      [$clone findITerm GCLK] connect $clone_net
      foreach sink $group {
        $sink disconnect
        $sink connect $clone_net
      }
    }
    $clone setLocation [expr { round($sum_x / $count) }] [expr { round($sum_y / $count) }]
    $clone setPlacementStatus PLACED
    lappend clone_places [list [$clone_net getName] [expr { $sum_x / $count }] [expr { $sum_y / $count }]]
    incr index
  }

  # An SRAM taken off this gate's net goes back on the nearest clone's.
  set entries {}
  foreach entry $::top_macro_clocks {
    lassign $entry name net_name
    if { $net_name eq [$output getName] } {
      lassign [[[$block findInst $name] findITerm clk] getAvgXY] found x y
      set best ""
      set best_distance 0
      foreach place $clone_places {
        lassign $place clone_name clone_x clone_y
        set distance [expr { abs($clone_x - $x) + abs($clone_y - $y) }]
        if { $best eq "" || $distance < $best_distance } {
          set best $clone_name
          set best_distance $distance
        }
      }
      set entry [list $name $best]
    }
    lappend entries $entry
  }
  set ::top_macro_clocks $entries
  utl::info FLW 956 "Clock gate [$gate getName] split into [llength $groups] clones over [llength $sinks] sinks."
}
if { [llength $clone_patterns] } {
  # The enable nets now reach every clone.
  detailed_placement
  estimate_parasitics -placement
  repair_design
  detailed_placement
}
