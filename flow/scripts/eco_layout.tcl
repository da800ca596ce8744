# ECO revision on the base top's routed database
#
# The netlist change comes from eco_netlist.py (ECO_PATCH): new gates and
# registers, and the register inputs whose cones they replace. Every other
# cell stays where it is, and only the nets that the change touches are
# routed again. Writes 6_1_fill.odb of the ECO variant.

source $::env(SCRIPTS_DIR)/load.tcl
load_design [file join .. $::env(ECO_BASE_VARIANT) 6_final.odb] [file join .. $::env(ECO_BASE_VARIANT) 6_final.sdc]
source $::env(ECO_PATCH)

# The platform bars the HB delay cells with every *xp* cell.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]

set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]

proc eco_class { master } {
  if { [regexp {^([A-Z0-9]+?)x(p?[0-9]+)f?_ASAP7_75t_[A-Z]+$} $master -> class] } {
    return $class
  }
  return $master
}

proc eco_center { object } {
  set box [$object getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc eco_distance { a b } {
  return [expr { abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1]) }]
}

proc eco_is_register { inst } {
  return [regexp {^(SDF|DFF|DLL|DHL|ICG)} [[$inst getMaster] getName]]
}

# Nets whose wires go, and what the ECO did, for the report at the end
set touched_nets {}
set added {}
set removed {}
proc eco_touch { net } {
  if { $net != "NULL" && [$net getSigType] ni {POWER GROUND} } {
    dict set ::touched_nets $net 1
  }
}

proc eco_add { master_name name } {
  set master [$::db findMaster $master_name]
  if { $master == "NULL" } {
    utl::error FLW 1000 "ECO: no master $master_name."
  }
  if { [$::block findInst $name] != "NULL" } {
    utl::error FLW 1001 "ECO: $name is already in the base database."
  }
  set inst [odb::dbInst_create $::block $master $name]
  lappend ::added $inst
  return $inst
}

# Fillers go first, so that the new cells find room beside their neighbours.
# With ECO_DRY set, the stage stops before routing and writes nothing.
set dry [expr { [info exists ::env(ECO_DRY)] && $::env(ECO_DRY) ne "" }]
remove_fillers
if { !$dry } {
  global_route -start_incremental
}

# New cells
# Synthesis maps flops to DFFHQN, which the base swapped for SDFH after the
# floorplan, so the new ones are SDFH of the same drive and flavor.
set new_outputs {}
foreach gate $eco_gates {
  lassign $gate name master outputs inputs
  set inst [eco_add $master $name]
  foreach pin $outputs {
    set net [odb::dbNet_create $block ${name}_$pin]
    [$inst findITerm $pin] connect $net
    dict set new_outputs $name $pin $net
  }
}
foreach flop $eco_flops {
  lassign $flop name master inputs
  if { ![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive vt] } {
    utl::error FLW 1002 "ECO: register $name is a $master, which has no scan twin."
  }
  set inst [eco_add SDFHx${drive}_ASAP7_75t_$vt $name]
  set net [odb::dbNet_create $block ${name}_QN]
  [$inst findITerm QN] connect $net
  dict set new_outputs $name QN $net
}

# Sources
# An unread input port gets a buffer of its own, as every other port has.
proc eco_port_net { name } {
  set bterm [$::block findBTerm $name]
  if { $bterm == "NULL" } {
    utl::error FLW 1003 "ECO: no port $name."
  }
  set net [$bterm getNet]
  if { [llength [$net getITerms]] } {
    return $net
  }
  set buffer [eco_add BUFx2_ASAP7_75t_R eco_input_[regsub -all {[^A-Za-z0-9_]} $name _]]
  set output [odb::dbNet_create $::block [$buffer getName]_Y]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  eco_touch $net
  dict set ::port_buffers $buffer $bterm
  return $output
}
set port_buffers {}
set source_nets {}

proc eco_source { source } {
  set kind [lindex $source 0]
  if { $kind eq "new" } {
    lassign $source kind name pin
    return [dict get $::new_outputs $name $pin]
  }
  if { $kind eq "const" } {
    utl::error FLW 1004 "ECO: a constant input needs a tie cell, which this script does not add."
  }
  foreach candidate [lindex $source 1] {
    if { [lindex $candidate 0] eq "port" } {
      return [eco_port_net [lindex $candidate 1]]
    }
    lassign $candidate kind name pin class
    set inst [$::block findInst $name]
    if { $inst == "NULL" } {
      continue
    }
    set found [eco_class [[$inst getMaster] getName]]
    if { $found ne $class && !($class eq "DFFHQN" && $found eq "SDFH") } {
      continue
    }
    set net [[$inst findITerm $pin] getNet]
    if { $net != "NULL" } {
      dict set ::source_nets $net 1
      return $net
    }
  }
  utl::error FLW 1005 "ECO: none of the base's cells for $source is in the database."
}

# Data inputs of the new cells; clock pins are hung on leaves once placed.
set clock_sources {}
foreach entry [concat $eco_gates [lmap flop $eco_flops { list [lindex $flop 0] {} {} [lindex $flop 2] }]] {
  set name [lindex $entry 0]
  set inst [$block findInst $name]
  foreach {pin source} [lindex $entry 3] {
    if { $pin eq "CLK" } {
      dict set clock_sources $inst [eco_source $source]
      continue
    }
    set net [eco_source $source]
    [$inst findITerm $pin] connect $net
    eco_touch $net
  }
}

# Changed register inputs, and the cones they leave behind
set orphans {}
foreach endpoint $eco_endpoints {
  lassign $endpoint name pin source
  set inst [$block findInst $name]
  if { $inst == "NULL" } {
    utl::error FLW 1006 "ECO: register $name is not in the database."
  }
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  set net [eco_source $source]
  $iterm disconnect
  $iterm connect $net
  eco_touch $net
  lappend orphans $old
}
if { [llength $eco_ports] } {
  utl::error FLW 1007 "ECO: changed output ports are not handled by this script."
}

# A gate, buffer or tie left without loads goes, and so in turn may its drivers.
# A net may come up twice, so destroyed ones are remembered.
set swept 0
set destroyed {}
while { [llength $orphans] } {
  set orphans [lassign $orphans net]
  if { [dict exists $destroyed $net] || [$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK} } {
    continue
  }
  set loads [lmap iterm [$net getITerms] { expr { [$iterm isInputSignal] ? $iterm : [continue] } }]
  if { [llength $loads] || [llength [$net getBTerms]] } {
    eco_touch $net
    continue
  }
  set driver [$net getFirstOutput]
  if { $driver == "NULL" } {
    dict unset touched_nets $net
    dict set destroyed $net 1
    odb::dbNet_destroy $net
    continue
  }
  set inst [$driver getInst]
  if { [eco_is_register $inst] || [[$inst getMaster] isBlock] } {
    eco_touch $net
    continue
  }
  foreach iterm [$inst getITerms] {
    set input [$iterm getNet]
    if { [$iterm isInputSignal] && $input != "NULL" } {
      lappend orphans $input
    }
  }
  lappend removed [list [$inst getName] [[$inst getMaster] getName]]
  odb::dbInst_destroy $inst
  dict unset touched_nets $net
  dict set destroyed $net 1
  odb::dbNet_destroy $net
  incr swept
}
utl::info FLW 1008 [format "ECO: %d gates and %d registers added, %d register inputs changed, %d cells without loads removed." \
  [llength $eco_gates] [llength $eco_flops] [llength $eco_endpoints] $swept]

# Placement
# Each new cell goes to the mean of its drivers and loads, found in turn
# until the new cells settle. Nets with many pins pull through their driver.
proc eco_neighbours { inst } {
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [[$iterm getMTerm] getName] in {SI SE} } {
      continue
    }
    if { [$iterm isInputSignal] } {
      set driver [$net getFirstOutput]
      if { $driver != "NULL" } {
        lappend points [$driver getInst]
      }
      foreach bterm [$net getBTerms] {
        lappend points $bterm
      }
    } else {
      foreach load [$net getITerms] {
        if { [$load isInputSignal] } {
          lappend points [$load getInst]
        }
      }
      foreach bterm [$net getBTerms] {
        lappend points $bterm
      }
    }
  }
  return $points
}

set places {}
foreach inst $added {
  set fixed [lmap point [eco_neighbours $inst] { expr { $point in $added ? [continue] : [eco_center $point] } }]
  if { ![llength $fixed] } {
    set core [$block getCoreArea]
    set fixed [list [list [$core xCenter] [$core yCenter]]]
  }
  set x [expr { [tcl::mathop::+ {*}[lmap point $fixed { lindex $point 0 }]] / [llength $fixed] }]
  set y [expr { [tcl::mathop::+ {*}[lmap point $fixed { lindex $point 1 }]] / [llength $fixed] }]
  dict set places $inst [list $x $y]
}
for { set round 0 } { $round < 30 } { incr round } {
  foreach inst $added {
    set points [lmap point [eco_neighbours $inst] {
      expr { $point in $::added ? [dict get $places $point] : [eco_center $point] }
    }]
    if { [llength $points] } {
      dict set places $inst [list [expr { [tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points] }] \
        [expr { [tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points] }]]
    }
  }
}
proc eco_place { inst center } {
  set master [$inst getMaster]
  $inst setLocation [expr { [lindex $center 0] - [$master getWidth] / 2 }] [expr { [lindex $center 1] - [$master getHeight] / 2 }]
  $inst setPlacementStatus PLACED
}
dict for {inst center} $places {
  eco_place $inst $center
}
dict for {buffer bterm} $port_buffers {
  eco_place $buffer [eco_center $bterm]
  dict set places $buffer [eco_center $bterm]
}

# Clocks
# A register is clocked from the nearest leaf of its own tree: the buffered
# nets below its clock source that clock two registers or more and no
# clock gate, which leaves out the port registers' own buffers. The tree is followed through buffers only, so gated branches
# stay out.
proc eco_leaves { source } {
  set leaves {}
  set pending [list $source]
  while { [llength $pending] } {
    set pending [lassign $pending net]
    set registers 0
    set gates 0
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      # The tree's dummy loads (clkload*) include buffers whose output is
      # left open (run 35: clkload5 on clknet_3_6__leaf_clk_regs).
      if { [regexp {^BUFx} $master] } {
        set output [[$inst findITerm Y] getNet]
        if { $output != "NULL" } {
          lappend pending $output
        }
      } elseif { [string match SDF* $master] } {
        incr registers
      } elseif { [string match ICG* $master] || [[$inst getMaster] isBlock] } {
        incr gates
      }
    }
    if { $registers >= 2 && !$gates } {
      lappend leaves $net
    }
  }
  return $leaves
}

proc eco_nearest { nets point } {
  set best "NULL"
  set best_distance 0
  foreach net $nets {
    set driver [$net getFirstOutput]
    set distance [eco_distance [eco_center [$driver getInst]] $point]
    if { $best == "NULL" || $distance < $best_distance } {
      set best $net
      set best_distance $distance
    }
  }
  return [list $best $best_distance]
}

# A new register on a port path is clocked like the input slice beside it:
# by a copy of the slice's nearest leaf buffer, on the leaf's own input,
# which drives that register alone (DR-15).
proc eco_reaches_port { name } {
  foreach gate $::eco_gates {
    if { [lindex $gate 0] ne $name } {
      continue
    }
    foreach {pin source} [lindex $gate 3] {
      if { [lindex $source 0] eq "base" && [lindex [lindex [lindex $source 1] 0] 0] eq "port" } {
        return [lindex [lindex [lindex $source 1] 0] 1]
      }
      if { [lindex $source 0] eq "new" && [set port [eco_reaches_port [lindex $source 1]]] ne "" } {
        return $port
      }
    }
  }
  return ""
}

proc eco_slice_flops { prefix } {
  set flops {}
  foreach bterm [$::block getBTerms] {
    if { [$bterm getIoType] ne "INPUT" || ![string match ${prefix}* [$bterm getName]] || [$bterm getNet] == "NULL" } {
      continue
    }
    set pending [list [$bterm getNet]]
    while { [llength $pending] } {
      set pending [lassign $pending net]
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if { [regexp {^(BUFx|HB)} $master] && [$iterm isInputSignal] } {
          set output [[$inst findITerm Y] getNet]
          if { $output != "NULL" } {
            lappend pending $output
          }
        } elseif { [string match SDF* $master] && [[$iterm getMTerm] getName] eq "D" && $inst ni $::added } {
          lappend flops $inst
        }
      }
    }
  }
  return $flops
}

set port_registers {}
set leaf_of {}
set own_clock 0
dict for {inst source} $clock_sources {
  set place [eco_center $inst]
  set port ""
  foreach flop $eco_flops {
    if { [lindex $flop 0] eq [$inst getName] } {
      foreach {pin data} [lindex $flop 2] {
        if { $pin eq "D" && [lindex $data 0] eq "new" } {
          set port [eco_reaches_port [lindex $data 1]]
        }
      }
    }
  }
  if { $port ne "" } {
    set prefix [regsub {_[^_]*$} $port {}]
    set slice [eco_slice_flops $prefix]
    if { ![llength $slice] } {
      utl::error FLW 1010 "ECO: no register takes a port named ${prefix}*."
    }
    # The register stands beside the nearest slice flop, on that flop's leaf.
    set nearest [lindex [lsort -integer -index 1 [lmap flop $slice {
      list $flop [eco_distance [eco_center $flop] $place]
    }]] 0 0]
    eco_place $inst [eco_center $nearest]
    dict set places $inst [eco_center $nearest]
    set leaf [[$nearest findITerm CLK] getNet]
    set distance [eco_distance [eco_center [[$leaf getFirstOutput] getInst]] [eco_center $nearest]]
    set leaf_buffer [[$leaf getFirstOutput] getInst]
    set buffer [eco_add [[$leaf_buffer getMaster] getName] eco_clkbuf_port_$own_clock]
    set net [odb::dbNet_create $block eco_clknet_port_$own_clock]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[$leaf_buffer findITerm A] getNet]
    [$buffer findITerm Y] connect $net
    eco_place $buffer [eco_center $leaf_buffer]
    [$inst findITerm CLK] connect $net
    eco_touch $net
    eco_touch [[$leaf_buffer findITerm A] getNet]
    dict set port_registers $inst $leaf
    dict set leaf_of $inst $leaf
    incr own_clock
    utl::info FLW 1011 [format "ECO: port register %s (%s) beside %s, on its own copy of %s, %.1f um away." \
      [$inst getName] $port [$nearest getName] [$leaf_buffer getName] [expr { $distance / double($units) }]]
    continue
  }
  set leaves [eco_leaves $source]
  if { ![llength $leaves] } {
    utl::error FLW 1012 "ECO: no clock leaf below [$source getName] for [$inst getName]."
  }
  lassign [eco_nearest $leaves $place] leaf distance
  [$inst findITerm CLK] connect $leaf
  eco_touch $leaf
  dict set leaf_of $inst $leaf
  utl::info FLW 1013 [format "ECO: %s on leaf %s of %s, its buffer %.1f um away." [$inst getName] [$leaf getName] \
    [$source getName] [expr { $distance / double($units) }]]
}

# Scan
# Each new register joins a chain right behind the nearest flop of its leaf
# (for the port register, of the leaf its buffer copies), in the part of the
# chain ahead of its first lock-up latch. Behind that latch chain 19 carries
# the root gates' enable flops, clocked early on the root branch, where a
# leaf flop would miss shift hold by about 130 ps (DR-16).
proc eco_scan_input { inst } {
  set master [[$inst getMaster] getName]
  if { [string match SDF* $master] } {
    return [$inst findITerm SI]
  }
  if { [string match DLL* $master] } {
    return [$inst findITerm D]
  }
  return [$inst findITerm A]
}

# The chain element that drives a scan input, through the buffers on the link
proc eco_scan_source { iterm } {
  set net [$iterm getNet]
  while { $net != "NULL" } {
    if { [llength [$net getBTerms]] } {
      return [lindex [$net getBTerms] 0]
    }
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      return "NULL"
    }
    set inst [$driver getInst]
    set input [$inst findITerm A]
    if { ![regexp {^(BUFx|HB)} [[$inst getMaster] getName]] || [llength [[$input getNet] getBTerms]] } {
      return $inst
    }
    set net [$input getNet]
  }
  return "NULL"
}

# Chains from each scan_in port to its scan_out port
proc eco_chains {} {
  set next {}
  set ins {}
  foreach inst [$::block getInsts] {
    set master [[$inst getMaster] getName]
    set scan_out 0
    set output [$inst findITerm Y]
    if { [regexp {^BUFx} $master] && [$output getNet] != "NULL" } {
      foreach bterm [[$output getNet] getBTerms] {
        set scan_out [string match scan_out* [$bterm getName]]
      }
    }
    if { !([string match SDF* $master] || [string match DLL* $master] || $scan_out) } {
      continue
    }
    set source [eco_scan_source [eco_scan_input $inst]]
    if { $source != "NULL" } {
      dict set next $source $inst
    }
  }
  set chains {}
  foreach bterm [$::block getBTerms] {
    if { ![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> chain] } {
      continue
    }
    set elements {}
    set element [lindex [lmap iterm [[$bterm getNet] getITerms] { $iterm getInst }] 0]
    while { [dict exists $next $element] } {
      set element [dict get $next $element]
      lappend elements $element
    }
    dict set chains $chain $elements
  }
  return $chains
}

proc eco_flop_count { elements } {
  return [llength [lmap inst $elements { expr { [string match SDF* [[$inst getMaster] getName]] ? $inst : [continue] } }]]
}

set chains [eco_chains]
set splices {}
dict for {inst leaf} $leaf_of {
  set place [eco_center $inst]
  set best {}
  set best_key {}
  dict for {chain elements} $chains {
    for { set index 0 } { $index < [llength $elements] - 1 } { incr index } {
      set flop [lindex $elements $index]
      set master [[$flop getMaster] getName]
      if { [string match DLL* $master] } {
        break
      }
      if { ![string match SDF* $master] || [[$flop findITerm CLK] getNet] != $leaf } {
        continue
      }
      set successor [lindex $elements [expr { $index + 1 }]]
      set same [expr { [string match SDF* [[$successor getMaster] getName]] && [[$successor findITerm CLK] getNet] == $leaf }]
      set key [list [expr { !$same }] [eco_distance [eco_center $flop] $place]]
      if { $best_key eq "" || [lindex $key 0] < [lindex $best_key 0]
           || ([lindex $key 0] == [lindex $best_key 0] && [lindex $key 1] < [lindex $best_key 1]) } {
        set best [list $chain $index $flop $successor]
        set best_key $key
      }
    }
  }
  if { $best eq "" } {
    utl::error FLW 1014 "ECO: no chain has a flop of [$leaf getName] ahead of its first lock-up latch."
  }
  lassign $best chain index flop successor
  set length [eco_flop_count [dict get $chains $chain]]
  set successor_input [eco_scan_input $successor]
  set link [$successor_input getNet]
  [$inst findITerm SI] connect $link
  [$inst findITerm SE] connect [[$flop findITerm SE] getNet]
  $successor_input disconnect
  $successor_input connect [[$inst findITerm QN] getNet]
  eco_touch $link
  eco_touch [[$inst findITerm SE] getNet]
  eco_touch [[$inst findITerm QN] getNet]
  dict set chains $chain [linsert [dict get $chains $chain] [expr { $index + 1 }] $inst]
  lappend splices [list $inst $chain [expr { $index + 1 }] $flop $successor $length]
  utl::info FLW 1015 [format "ECO: %s spliced into chain %d at place %d, behind %s and ahead of %s, %d flops now." \
    [$inst getName] $chain [expr { $index + 1 }] [$flop getName] [$successor getName] [expr { $length + 1 }]]
}
foreach chain [lsort -integer [dict keys $chains]] {
  set elements [dict get $chains $chain]
  if { [llength $elements] } {
    utl::info FLW 1016 "ECO: chain $chain, [eco_flop_count $elements] flops, [llength $elements] elements."
  }
}

# Legalize the new cells alone
proc eco_legalize {} {
  set locked {}
  foreach inst [$::block getInsts] {
    if { $inst ni $::added && [$inst getPlacementStatus] eq "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}
eco_legalize
set moves {}
dict for {inst center} $places {
  lappend moves [list [$inst getName] [expr { [eco_distance $center [eco_center $inst]] / double($units) }]]
}
lassign [lindex [lsort -real -decreasing -index 1 $moves] 0] farthest move
utl::info FLW 1017 [format "ECO: %d new cells legalized, largest move %.1f um (%s)." [llength $added] $move $farthest]

# Timing of the new paths
# Parasitics are estimated from placement, since this session routes. Hold
# is judged at the fast corner with scan_en free, so the spliced scan links
# are timed in shift as well as the new data paths in function. A pin that
# misses takes the smallest delay cell that covers the shortfall, as in
# eco_top.tcl, if setup at the slow corner keeps 25 ps beyond its cost.
set hold_margin 10.0
set hold_cells {
  HB1xp67_ASAP7_75t_R 11 30
  HB2xp67_ASAP7_75t_R 18 45
  HB3xp67_ASAP7_75t_R 26 65
  HB4xp67_ASAP7_75t_R 35 85
}
set checked_pins {}
foreach endpoint $eco_endpoints {
  lappend checked_pins "[lindex $endpoint 0]/[lindex $endpoint 1]"
}
foreach flop $eco_flops {
  lappend checked_pins "[lindex $flop 0]/D" "[lindex $flop 0]/SI"
}
foreach splice $splices {
  set successor [lindex $splice 4]
  lappend checked_pins "[$successor getName]/[[[eco_scan_input $successor] getMTerm] getName]"
}
set checked_pins [lsort -unique $checked_pins]

proc eco_slack { pin side corner } {
  set path [lindex [find_timing_paths -to [get_pins $pin] -path_delay $side -corner $corner] 0]
  if { $path eq "" } {
    return INF
  }
  return [get_property $path slack]
}

estimate_parasitics -placement

# Base nets that the new cones read
# The new loads and their wires slow the base's own paths on such a net. In
# the first run the srs_store clock gate's enable, behind u_clk_ctrl/_245_,
# went from +3.7 to -11.2 ps of setup at SS that way. Where the driver has
# under 100 ps of setup slack at SS by this estimate, the new loads move to
# a buffer of their own beside the driver.
set isolated 0
dict for {net -} $source_nets {
  set driver [$net getFirstOutput]
  if { $driver == "NULL" || [$net getSigType] eq "CLOCK" } {
    continue
  }
  set driver_pin "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
  set slack [get_property [get_pins $driver_pin] slack_max]
  if { $slack eq "INF" || $slack >= 100.0 } {
    continue
  }
  set loads [lmap iterm [$net getITerms] { expr { [$iterm isInputSignal] && [$iterm getInst] in $added ? $iterm : [continue] } }]
  # The buffer stands beside the driver, and the new loads may be far off:
  # in run 33 a BUFx2 drove 146 um to clk_ctrl's region and sign-off read
  # 360 ps of slew at its loads (limit 320). Beyond 50 um it is a BUFx12f.
  lassign [eco_center [$driver getInst]] driver_x driver_y
  set reach 0
  foreach iterm $loads {
    lassign [eco_center [$iterm getInst]] x y
    set reach [expr { max($reach, abs($x - $driver_x) + abs($y - $driver_y)) }]
  }
  set isolate_cell [expr { $reach > 50 * $units ? "BUFx12f_ASAP7_75t_R" : "BUFx2_ASAP7_75t_R" }]
  set buffer [eco_add $isolate_cell eco_isolate_$isolated]
  set output [odb::dbNet_create $block eco_isolate_${isolated}_Y]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  eco_place $buffer [eco_center [$driver getInst]]
  dict set places $buffer [eco_center [$driver getInst]]
  eco_touch $output
  incr isolated
  utl::info FLW 1027 [format "ECO: %s has %.1f ps of setup at SS, its %d new loads moved to a buffer of their own." \
    $driver_pin $slack [llength $loads]]
}
if { $isolated } {
  eco_legalize
  estimate_parasitics -placement
}

set delay_cells 0
foreach pin $checked_pins {
  set hold [eco_slack $pin min fast]
  set setup [eco_slack $pin max slow]
  utl::info FLW 1018 "ECO: $pin hold $hold ps at FF, setup $setup ps at SS, placement estimate."
  if { $hold eq "INF" || $hold >= $hold_margin } {
    continue
  }
  set need [expr { $hold_margin - $hold }]
  set choice {}
  foreach {cell gain cost} $hold_cells {
    set choice [list $cell $cost]
    if { $gain >= $need } {
      break
    }
  }
  lassign $choice cell cost
  if { $setup ne "INF" && $setup < $cost + 25.0 } {
    utl::warn FLW 1019 "ECO: $pin misses hold by [expr { -$hold }] ps, and setup has no room for $cell."
    continue
  }
  set sta_pin [get_pins $pin]
  set iterm [sta::sta_to_db_pin $sta_pin]
  set name eco_hold_$delay_cells
  insert_buffer -buffer_cell $cell -net [get_full_name [get_nets -of_objects $sta_pin]] -load_pins $sta_pin \
    -buffer_name $name -net_name ${name}_net
  set buffer [[[$iterm getNet] getFirstOutput] getInst]
  lappend added $buffer
  foreach buffer_pin [$buffer getITerms] {
    eco_touch [$buffer_pin getNet]
  }
  eco_place $buffer [eco_center [$iterm getInst]]
  incr delay_cells
  utl::info FLW 1020 "ECO: $cell before $pin, for [format %.1f $need] ps of hold."
}
if { $delay_cells } {
  eco_legalize
  estimate_parasitics -placement
  foreach pin $checked_pins {
    utl::info FLW 1021 "ECO: $pin hold [eco_slack $pin min fast] ps at FF after the delay cells."
  }
}
check_placement -verbose
global_connect
if { $dry } {
  utl::info FLW 1026 "ECO: dry run, [llength $added] cells added, [llength $removed] removed, nothing routed or written."
  exit
}

# Routing
# Only the touched nets lose their wires. Extraction must not run in this
# session: it drops the router's patches (run 16), so the final report
# extracts in a session of its own.
set wired 0
dict for {net -} $touched_nets {
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
    incr wired
  }
}
utl::info FLW 1022 "ECO: [dict size $touched_nets] nets touched, $wired of them had wires."
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

set route_args {}
foreach {variable flag} {VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer
                         DETAILED_ROUTE_END_ITERATION -droute_end_iter} {
  if { [info exists ::env($variable)] && $::env($variable) ne "" } {
    lappend route_args $flag $::env($variable)
  }
}
# On a routed block the router can stop with DRT-1231 at a pin of a net
# that the ECO did not touch. That net's wire goes too, and the route runs
# again.
# The pin is named in the router's log, not in the error that it raises
# (run 32 stopped so at u_clk_ctrl/sent_count_q[8]'s SI), so the log of
# each attempt is kept and read, as eco_route_top.tcl does.
for { set attempt 1 } { 1 } { incr attempt } {
  utl::teeStringBegin
  set failed [catch { detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1 {*}$route_args } message]
  set output [utl::teeStringEnd]
  if { !$failed } {
    break
  }
  if { $attempt >= 4 || ![regexp {DRT-1231} "$message $output"] } {
    error $message
  }
  set nets {}
  foreach {- name} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $output] {
    set slash [string last / $name]
    set inst [$block findInst [string range $name 0 [expr { $slash - 1 }]]]
    set iterm [expr { $inst == "NULL" ? "NULL" : [$inst findITerm [string range $name [expr { $slash + 1 }] end]] }]
    if { $iterm != "NULL" && [$iterm getNet] != "NULL" } {
      lappend nets [$iterm getNet]
    }
  }
  if { ![llength $nets] } {
    error $message
  }
  foreach net $nets {
    if { [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
    eco_touch $net
    utl::warn FLW 1023 "ECO: DRT-1231 on [$net getName], its wire destroyed, route again."
  }
}

filler_placement $::env(FILL_CELLS)
check_placement
global_connect
if { ![design_is_routed] } {
  utl::error FLW 1024 "ECO: unrouted nets are left."
}

# Record
set report [open $::env(REPORTS_DIR)/eco_changes.txt w]
puts $report "added [llength $added]"
foreach inst $added {
  lassign [eco_center $inst] x y
  puts $report [format "  %s %s %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
    [expr { $x / double($units) }] [expr { $y / double($units) }]]
}
puts $report "removed [llength $removed]"
foreach entry $removed {
  puts $report "  [join $entry]"
}
puts $report "endpoints [llength $eco_endpoints]"
foreach endpoint $eco_endpoints {
  puts $report "  [lindex $endpoint 0]/[lindex $endpoint 1]"
}
puts $report "touched nets [dict size $touched_nets]"
dict for {net -} $touched_nets {
  puts $report "  [$net getName]"
}
puts $report "splices [llength $splices]"
foreach splice $splices {
  lassign $splice inst chain place flop successor length
  puts $report "  [$inst getName] chain $chain place $place behind [$flop getName] ahead of [$successor getName], $length -> [expr { $length + 1 }] flops"
}
close $report
utl::info FLW 1025 "ECO: [llength $added] cells added, [llength $removed] removed."

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
