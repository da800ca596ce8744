# Scan chains stitched by location, run after global placement

set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]

# Settings
# SCAN_CHAINS holds one triple per clock domain: clock port, first chain, chain count.
set chain_settings $::env(SCAN_CHAINS)
set tail_settings {}
if { [info exists ::env(SCAN_CHAIN_TAILS)] } {
  set tail_settings $::env(SCAN_CHAIN_TAILS)
}
set lockup_master [$db findMaster DLLx1_ASAP7_75t_R]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
if { [info exists ::env(SCAN_SYNC_FIRST)] } {
  set sync_first $::env(SCAN_SYNC_FIRST)
} else {
  set sync_first {(^|[./])meta($|[^A-Za-z0-9_])}
}
if { [llength $chain_settings] % 3 != 0 || [llength $tail_settings] % 2 != 0 } {
  utl::error FLW 911 "Scan stitch: SCAN_CHAINS needs triples and SCAN_CHAIN_TAILS pairs."
}

proc scan_center { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc scan_port { name } {
  set bterm [[ord::get_db_block] findBTerm $name]
  if { $bterm == "NULL" } {
    utl::error FLW 912 "Scan stitch: there is no port $name."
  }
  return $bterm
}

proc scan_port_center { bterm } {
  set box [$bterm getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# The clock port behind a clock pin, through buffers, inverters and clock gates
proc scan_clock_source { iterm } {
  set net [$iterm getNet]
  for { set depth 0 } { $net != "NULL" && $depth < 64 } { incr depth } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "INPUT" } {
        return [$bterm getName]
      }
    }
    set next "NULL"
    foreach driver [$net getITerms] {
      if { ![$driver isOutputSignal] } {
        continue
      }
      set cell [$driver getInst]
      if { [string match ICG* [[$cell getMaster] getName]] } {
        set next [[$cell findITerm CLK] getNet]
      } else {
        set inputs [lmap pin [$cell getITerms] { expr { [$pin isInputSignal] ? $pin : [continue] } }]
        if { [llength $inputs] == 1 } {
          set next [[lindex $inputs 0] getNet]
        }
      }
    }
    set net $next
  }
  return ""
}

# Snake through a leg in bands across its long axis, away from the port
# when outward is 1 and back towards it otherwise.
proc scan_snake { flops long short outward } {
  if { [llength $flops] < 2 } {
    return [lmap flop $flops { lindex $flop 0 }]
  }
  set longs [lmap flop $flops { lindex $flop $long }]
  set shorts [lmap flop $flops { lindex $flop $short }]
  set extent [expr { max(1, [tcl::mathfunc::max {*}$longs] - [tcl::mathfunc::min {*}$longs]) }]
  set width [expr { max(1, [tcl::mathfunc::max {*}$shorts] - [tcl::mathfunc::min {*}$shorts]) }]
  # A band of sqrt(3 A / n) keeps the mean hop shortest for evenly spread flops.
  set band [expr { max(1, sqrt(3.0 * $extent * $width / [llength $flops])) }]
  set keyed {}
  foreach flop $flops {
    set distance [lindex $flop $long]
    if { !$outward } {
      set distance [expr { -$distance }]
    }
    lappend keyed [list [expr { int(floor($distance / $band)) }] [lindex $flop $short] [lindex $flop 0]]
  }
  set order {}
  set bands [lsort -integer -unique [lmap item $keyed { lindex $item 0 }]]
  set turn 0
  foreach index $bands {
    set members [lmap item $keyed { expr { [lindex $item 0] == $index ? $item : [continue] } }]
    set direction [expr { $turn % 2 ? "-decreasing" : "-increasing" }]
    foreach item [lsort -real $direction -index 1 $members] {
      lappend order [lindex $item 2]
    }
    incr turn
  }
  return $order
}

# Flops by clock domain
set domains {}
set flop_count 0
foreach inst [$block getInsts] {
  if { ![string match SDFH* [[$inst getMaster] getName]] } {
    continue
  }
  set source [scan_clock_source [$inst findITerm CLK]]
  if { $source == "" } {
    utl::error FLW 913 "Scan stitch: the clock of [$inst getName] comes from no port."
  }
  dict lappend domains $source $inst
  incr flop_count
}
set clocks [lmap {clock first count} $chain_settings { set clock }]
foreach source [dict keys $domains] {
  if { $source ni $clocks } {
    utl::error FLW 914 "Scan stitch: [llength [dict get $domains $source]] flops on $source, which has no chain."
  }
}

# Flops that end a chain behind a lock-up latch
set tails {}
foreach {chain pattern} $tail_settings {
  foreach flops [dict values $domains] {
    foreach inst $flops {
      if { [string match $pattern [string map {/ .} [$inst getName]]] } {
        dict lappend tails $chain $inst
      }
    }
  }
}

set lengths {}
set lockups 0
foreach {clock first count} $chain_settings {
  if { ![dict exists $domains $clock] } {
    utl::error FLW 915 "Scan stitch: no scan flop is clocked from $clock."
  }
  set chains [lmap index [lsearch -all [lrepeat $count x] x] { expr { $first + $index } }]
  set tail_flops {}
  foreach chain $chains {
    if { [dict exists $tails $chain] } {
      lappend tail_flops {*}[dict get $tails $chain]
    }
  }
  set free {}
  foreach inst [dict get $domains $clock] {
    if { $inst ni $tail_flops } {
      lappend free [list $inst {*}[scan_center $inst]]
    }
  }

  # Chain lengths, tails included, differ by one flop at most
  set total [expr { [llength $free] + [llength $tail_flops] }]
  set sizes {}
  foreach chain $chains {
    set size [expr { $total / $count + ($chain - $first < $total % $count) }]
    if { [dict exists $tails $chain] } {
      set size [expr { $size - [llength [dict get $tails $chain]] }]
    }
    dict set sizes $chain $size
  }

  # The chains cut the flops into strips along the long side of their spread.
  set xs [lmap flop $free { lindex $flop 1 }]
  set ys [lmap flop $free { lindex $flop 2 }]
  if { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] >= [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] } {
    set long 2
    set short 1
  } else {
    set long 1
    set short 2
  }
  set ports {}
  foreach chain $chains {
    set inputs [scan_port_center [scan_port "scan_in\[$chain\]"]]
    set outputs [scan_port_center [scan_port "scan_out\[$chain\]"]]
    lappend ports [list $chain [expr { ([lindex $inputs 0] + [lindex $outputs 0]) / 2 }] \
      [expr { ([lindex $inputs 1] + [lindex $outputs 1]) / 2 }]]
  }
  set free [lsort -real -index $short $free]
  set start 0
  foreach port [lsort -real -index $short $ports] {
    set chain [lindex $port 0]
    set strip [lrange $free $start [expr { $start + [dict get $sizes $chain] - 1 }]]
    incr start [dict get $sizes $chain]

    # Out along one half of the strip and back along the other, so both ends are near the ports
    set port_long [lindex $port $long]
    set longs [lmap flop $strip { lindex $flop $long }]
    set far [expr { abs([tcl::mathfunc::max {*}$longs] - $port_long) > abs([tcl::mathfunc::min {*}$longs] - $port_long) }]
    set strip [lmap flop $strip {
      list [lindex $flop 0] [expr { $far ? [lindex $flop 1] : -[lindex $flop 1] }] \
        [expr { $far ? [lindex $flop 2] : -[lindex $flop 2] }]
    }]
    set port_short [expr { $far ? [lindex $port $short] : -[lindex $port $short] }]
    set strip [lsort -real -index $short $strip]
    set half [expr { [llength $strip] / 2 }]
    set near_half [lrange $strip $half end]
    set far_half [lrange $strip 0 [expr { $half - 1 }]]
    if { abs([lindex [lindex $strip 0] $short] - $port_short) < abs([lindex [lindex $strip end] $short] - $port_short) } {
      set near_half [lrange $strip 0 [expr { $half - 1 }]]
      set far_half [lrange $strip $half end]
    }
    set order [concat [scan_snake $far_half $long $short 1] [scan_snake $near_half $long $short 0]]

    # A synchronizer's first stage must not end the chain, where it would capture scan_out's path.
    if { [llength $order] > 1 && ![dict exists $tails $chain] } {
      for { set index [expr { [llength $order] - 1 }] } { $index >= 0 } { incr index -1 } {
        if { ![regexp $sync_first [[lindex $order $index] getName]] } {
          break
        }
      }
      if { $index < 0 } {
        utl::error FLW 916 "Scan stitch: chain $chain holds only synchronizer first stages."
      }
      set last [lindex $order $index]
      set order [concat [lreplace $order $index $index] [list $last]]
    }

    # Tail flops go last, nearest first
    set sequence $order
    if { [dict exists $tails $chain] } {
      set remaining [dict get $tails $chain]
      set here [scan_center [lindex $order end]]
      while { [llength $remaining] > 0 } {
        set best [lindex [lsort -real -index 1 [lmap inst $remaining {
          set spot [scan_center $inst]
          list $inst [expr { abs([lindex $spot 0] - [lindex $here 0]) + abs([lindex $spot 1] - [lindex $here 1]) }]
        }]] 0 0]
        lappend sequence $best
        set here [scan_center $best]
        set remaining [lsearch -all -inline -not -exact $remaining $best]
      }
    }

    # Port buffers
    set scan_in [scan_port "scan_in\[$chain\]"]
    set scan_out [scan_port "scan_out\[$chain\]"]
    set out_net [$scan_out getNet]
    foreach iterm [$out_net getITerms] {
      set driver [$iterm getInst]
      if { [string match TIE* [[$driver getMaster] getName]] } {
        odb::dbInst_destroy $driver
      } else {
        utl::error FLW 917 "Scan stitch: scan_out\[$chain\] is driven by [$driver getName], not a tie cell."
      }
    }
    set in_buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$chain"]
    set out_buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    foreach {buffer bterm} [list $in_buffer $scan_in $out_buffer $scan_out] {
      $buffer setLocation {*}[scan_port_center $bterm]
      $buffer setPlacementStatus PLACED
    }
    [$in_buffer findITerm A] connect [$scan_in getNet]
    [$out_buffer findITerm Y] connect $out_net

    # Links, with a lock-up latch wherever the clock source or branch changes
    set previous_net [odb::dbNet_create $block "scan_chain_${chain}_in"]
    [$in_buffer findITerm Y] connect $previous_net
    set previous_key ""
    set previous_inst "NULL"
    foreach inst $sequence {
      set key [list [scan_clock_source [$inst findITerm CLK]] [expr { $inst in $tail_flops }]]
      if { $previous_key != "" && $key != $previous_key } {
        set latch [odb::dbInst_create $block $lockup_master "scan_lockup_${chain}_$lockups"]
        $latch setLocation {*}[scan_center $previous_inst]
        $latch setPlacementStatus PLACED
        [$latch findITerm D] connect $previous_net
        [$latch findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
        set previous_net [odb::dbNet_create $block "scan_lockup_${chain}_${lockups}_q"]
        [$latch findITerm Q] connect $previous_net
        incr lockups
      }
      set scan_input [$inst findITerm SI]
      $scan_input disconnect
      $scan_input connect $previous_net
      set previous_net [[$inst findITerm QN] getNet]
      set previous_key $key
      set previous_inst $inst
    }
    [$out_buffer findITerm A] connect $previous_net

    # Wire estimate, port to port
    set length 0
    set here [scan_port_center $scan_in]
    foreach inst [concat $sequence [list $scan_out]] {
      if { $inst == $scan_out } {
        set spot [scan_port_center $scan_out]
      } else {
        set spot [scan_center $inst]
      }
      set length [expr { $length + abs([lindex $spot 0] - [lindex $here 0]) + abs([lindex $spot 1] - [lindex $here 1]) }]
      set here $spot
    }
    dict set lengths $chain [list $clock [llength $sequence] [expr { double($length) / $units }]]
  }
}

foreach chain [lsort -integer [dict keys $lengths]] {
  lassign [dict get $lengths $chain] clock flops wire
  utl::info FLW 918 [format "Scan stitch: chain %d on %s, %d flops, %.0f um port to port." $chain $clock $flops $wire]
}
utl::info FLW 919 "Scan stitch: $flop_count flops on [dict size $lengths] chains, $lockups lock-up latches."
