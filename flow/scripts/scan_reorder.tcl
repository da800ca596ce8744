# Scan chains reordered by clock leaf, once the tree is built

# Chains are stitched by location before the tree exists, and at the top
# three links in four then joined flops on different leaves. Those links took
# 5,518 hold buffers (run 12), while links within a leaf took one. Each chain
# keeps its flops, ports and tail. Its free flops are walked leaf by leaf,
# nearest leaf first, and nearest flop first within a leaf.

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
if { [info exists ::env(SCAN_SYNC_FIRST)] } {
  set sync_first $::env(SCAN_SYNC_FIRST)
} else {
  set sync_first {(^|[./])meta($|[^A-Za-z0-9_])}
}

proc reorder_center { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc reorder_distance { a b } {
  return [expr { abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1]) }]
}

# The chain element that drives a pin, through the buffers that repair added
proc reorder_source { iterm } {
  set net [$iterm getNet]
  while { $net != "NULL" } {
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      return "NULL"
    }
    set inst [$driver getInst]
    if { ![regexp {^(BUFx|HB)} [[$inst getMaster] getName]] || [string match scan_in_buffer_* [$inst getName]] } {
      return $inst
    }
    set net [[$inst findITerm A] getNet]
  }
  return "NULL"
}

proc reorder_output { inst } {
  foreach name {QN Q Y} {
    set iterm [$inst findITerm $name]
    if { $iterm != "NULL" } {
      return $iterm
    }
  }
  utl::error FLW 940 "Scan reorder: [$inst getName] has no output."
}

proc reorder_input { inst } {
  set master [[$inst getMaster] getName]
  if { [string match SDF* $master] } {
    return [$inst findITerm SI]
  }
  if { [string match DLL* $master] } {
    return [$inst findITerm D]
  }
  return [$inst findITerm A]
}

# Links between flops on different leaves
proc reorder_crossings { flops } {
  set count 0
  set previous ""
  foreach inst $flops {
    set leaf [[[$inst findITerm CLK] getNet] getName]
    if { $previous ne "" && $leaf ne $previous } {
      incr count
    }
    set previous $leaf
  }
  return $count
}

# Successor of each element
proc reorder_successors { block } {
  set next {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if { !([string match SDF* $master] || [string match scan_lockup_* $name] || [string match scan_out_buffer_* $name]) } {
      continue
    }
    set source [reorder_source [reorder_input $inst]]
    if { $source == "NULL" } {
      utl::error FLW 941 "Scan reorder: the scan input of $name has no driver."
    }
    if { [dict exists $next $source] } {
      utl::error FLW 942 "Scan reorder: [$source getName] feeds two scan inputs."
    }
    dict set next $source $inst
  }
  return $next
}

set next [reorder_successors $block]
set crossings_before 0
set crossings_after 0
set removed 0
foreach in_buffer [$block getInsts] {
  if { ![regexp {^scan_in_buffer_([0-9]+)$} [$in_buffer getName] -> chain] } {
    continue
  }

  # The free flops run up to the first lock-up latch or the out buffer.
  set free {}
  set element $in_buffer
  while { 1 } {
    if { ![dict exists $next $element] } {
      utl::error FLW 943 "Scan reorder: chain $chain breaks after [$element getName]."
    }
    set element [dict get $next $element]
    if { ![string match SDF* [[$element getMaster] getName]] } {
      break
    }
    lappend free $element
  }
  set stop $element
  if { [llength $free] < 2 } {
    continue
  }

  incr crossings_before [reorder_crossings $free]

  # Leaves, each with its flops and centre
  set leaves {}
  foreach inst $free {
    dict lappend leaves [[[$inst findITerm CLK] getNet] getName] [list $inst {*}[reorder_center $inst]]
  }
  set centres {}
  dict for {leaf members} $leaves {
    set count [llength $members]
    set sum_x 0
    set sum_y 0
    foreach member $members {
      incr sum_x [lindex $member 1]
      incr sum_y [lindex $member 2]
    }
    dict set centres $leaf [list [expr { $sum_x / $count }] [expr { $sum_y / $count }]]
  }

  # The leaf nearest the chain's end goes last, so that the walk comes back.
  set end_at [reorder_center $stop]
  set last_leaf ""
  dict for {leaf centre} $centres {
    if { $last_leaf eq "" || [reorder_distance $centre $end_at] < [reorder_distance [dict get $centres $last_leaf] $end_at] } {
      set last_leaf $leaf
    }
  }

  set order {}
  set here [reorder_center $in_buffer]
  set remaining [lsearch -all -inline -not -exact [dict keys $leaves] $last_leaf]
  while { 1 } {
    if { [llength $remaining] } {
      set leaf [lindex [lsort -integer -index 1 [lmap leaf $remaining {
        list $leaf [reorder_distance [dict get $centres $leaf] $here]
      }]] 0 0]
      set remaining [lsearch -all -inline -not -exact $remaining $leaf]
    } elseif { $last_leaf ne "" } {
      set leaf $last_leaf
      set last_leaf ""
    } else {
      break
    }
    set members [dict get $leaves $leaf]
    while { [llength $members] } {
      set best 0
      set best_distance -1
      for { set index 0 } { $index < [llength $members] } { incr index } {
        set distance [reorder_distance [lrange [lindex $members $index] 1 2] $here]
        if { $best_distance < 0 || $distance < $best_distance } {
          set best $index
          set best_distance $distance
        }
      }
      set member [lindex $members $best]
      set members [lreplace $members $best $best]
      lappend order [lindex $member 0]
      set here [lrange $member 1 2]
    }
  }

  # A synchronizer's first stage must not end a chain that ends at its port.
  if { [string match scan_out_buffer_* [$stop getName]] } {
    for { set index [expr { [llength $order] - 1 }] } { $index >= 0 } { incr index -1 } {
      if { ![regexp $sync_first [[lindex $order $index] getName]] } {
        break
      }
    }
    if { $index < 0 } {
      utl::error FLW 944 "Scan reorder: chain $chain holds only synchronizer first stages."
    }
    set last [lindex $order $index]
    set order [concat [lreplace $order $index $index] [list $last]]
  }

  # Links
  set previous [[$in_buffer findITerm Y] getNet]
  foreach inst [concat $order [list $stop]] {
    set input [reorder_input $inst]
    set old [$input getNet]
    $input disconnect
    $input connect $previous
    set previous [[reorder_output $inst] getNet]
    if { $previous == "NULL" } {
      utl::error FLW 945 "Scan reorder: [$inst getName] has an unconnected output."
    }

    # A buffer left without loads goes, with any buffer behind it that then has none.
    while { $old != "NULL" && [llength [lmap iterm [$old getITerms] { expr { [$iterm isInputSignal] ? $iterm : [continue] } }]] == 0
            && [llength [$old getBTerms]] == 0 } {
      set driver [$old getFirstOutput]
      if { $driver == "NULL" || ![regexp {^(BUFx|HB)} [[[$driver getInst] getMaster] getName]]
           || [string match scan_in_buffer_* [[$driver getInst] getName]] } {
        break
      }
      set buffer [$driver getInst]
      set upstream [[$buffer findITerm A] getNet]
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $old
      incr removed
      set old $upstream
    }
  }

  incr crossings_after [reorder_crossings $order]
}

utl::info FLW 946 "Scan reorder: links between leaves $crossings_before before, $crossings_after after; $removed buffers removed."

# Every flop on exactly one chain again
set next [reorder_successors $block]
set chained 0
set flops 0
foreach inst [$block getInsts] {
  if { [string match SDF* [[$inst getMaster] getName]] } {
    incr flops
  }
  if { ![string match scan_in_buffer_* [$inst getName]] } {
    continue
  }
  set element $inst
  while { [dict exists $next $element] } {
    set element [dict get $next $element]
    if { [string match SDF* [[$element getMaster] getName]] } {
      incr chained
    }
  }
  if { ![string match scan_out_buffer_* [$element getName]] } {
    utl::error FLW 947 "Scan reorder: the chain from [$inst getName] ends at [$element getName]."
  }
}
if { $chained != $flops } {
  utl::error FLW 948 "Scan reorder: $chained of $flops scan flops are on a chain."
}
