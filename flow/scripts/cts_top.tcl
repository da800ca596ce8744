# Top clock tree, after the builder

source [file join [file dirname [info script]] clock_report_top.tcl]

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set branch_cell BUFx12_ASAP7_75t_L
set delay_cell BUFx4_ASAP7_75t_L
set gate_cell ICGx4_ASAP7_75t_L

# Buffer in front of some loads of one net, by odb, because insert_buffer stops
# on the parasitics that the builder left behind (EST-0104).
proc top_insert_buffer { master_name loads name x y } {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set net [[lindex $loads 0] getNet]
  set buffer [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType CLOCK
  foreach load $loads {
    $load disconnect
    $load connect $output
  }
  foreach iterm [$buffer getITerms] {
    if { [$iterm isInputSignal] } {
      $iterm connect $net
    } elseif { [$iterm isOutputSignal] } {
      $iterm connect $output
    }
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# SRAMs on the register tree, partitions on their root gates
# Each SRAM gets a BUFx12 of its own, beside the nearest leaf buffer of its own
# gated tree and fed from the net above that leaf. On the leaf net itself, the
# wire to the macro's pin would slow the leaf's clock edge past the slew limit.
foreach entry $::top_macro_clocks {
  lassign $entry name net_name
  set inst [$block findInst $name]
  set net [$block findNet $net_name]
  set pin [$inst findITerm clk]
  if { ![string match fakeram* [[$inst getMaster] getName]] } {
    $pin connect $net
    continue
  }

  set leaves {}
  set pending [list $net]
  while { [llength $pending] } {
    set pending [lassign $pending current]
    set registers 0
    foreach iterm [$current getITerms] {
      if { [$iterm isOutputSignal] } {
        continue
      }
      set master [[[$iterm getInst] getMaster] getName]
      set output [[$iterm getInst] getFirstOutput]
      if { [regexp {^BUFx} $master] && $output != "NULL" && [$output getNet] != "NULL" } {
        lappend pending [$output getNet]
      } elseif { [regexp {^(SDF|DFF|DLL|DHL)} $master] } {
        set registers 1
      }
    }
    set driver [$current getFirstOutput]
    if { $registers && $driver != "NULL" && [regexp {^BUFx} [[[$driver getInst] getMaster] getName]] } {
      lappend leaves $driver
    }
  }
  if { ![llength $leaves] } {
    utl::error FLW 922 "No buffered register leaf below $net_name for SRAM $name."
  }

  lassign [$pin getAvgXY] found x y
  set best {}
  set best_distance 0
  foreach leaf $leaves {
    lassign [$leaf getAvgXY] found leaf_x leaf_y
    set distance [expr { abs($leaf_x - $x) + abs($leaf_y - $y) }]
    if { $best eq "" || $distance < $best_distance } {
      set best $leaf
      set best_distance $distance
    }
  }
  set source [[[$best getInst] findITerm A] getNet]
  lassign [[$best getInst] getLocation] leaf_x leaf_y
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $branch_cell] clkbuf_sram_[$inst getId]]
  set output [odb::dbNet_create $block clknet_sram_[$inst getId]]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $output
  $pin connect $output
  $buffer setLocation $leaf_x $leaf_y
  $buffer setPlacementStatus PLACED
  utl::info FLW 923 [format "SRAM %s clocked from %s, beside leaf %s %.1f um away." $name \
    [$source getName] [[$best getInst] getName] [expr { $best_distance / double($units) }]]
}

# Root gates and their enable flops
# The enable flop is found from the gate's ENA through inverters and buffers,
# because synthesis may merge it with an equal register of another name.
set gates {}
set enables {}
foreach inst [$block getInsts] {
  if { ![string match ICG* [[$inst getMaster] getName]] || ![string match *root_gate* [$inst getName]] } {
    continue
  }
  lappend gates $inst
  set iterm [$inst findITerm ENA]
  while { 1 } {
    set driver [[$iterm getNet] getFirstOutput]
    if { $driver == "NULL" } {
      utl::error FLW 924 "Root gate [$inst getName] has an undriven enable."
    }
    set source [$driver getInst]
    set master [[$source getMaster] getName]
    if { [regexp {^(SDF|DFF)} $master] } {
      lappend enables $source
      break
    }
    if { ![regexp {^(INV|BUF)} $master] } {
      utl::error FLW 925 "Root gate [$inst getName] enable comes from $master, not from a flop."
    }
    set iterm [$source findITerm A]
  }
}
if { [llength $gates] != 4 } {
  utl::error FLW 926 "Found [llength $gates] root gates, expected 4."
}

# The wrapper's ICGx1 would drive the wire to a partition's clock pin with a
# slow edge, so the root gates are upsized here, past the flow's ban on ICGs.
foreach gate $gates {
  $gate swapMaster [[ord::get_db] findMaster $gate_cell]
}

# Root branch
# The branch is tapped where the clock trunk from the port first splits, and
# a buffer beside the root gates drives the gates and their enable flops.
set tap [[$block findBTerm clk] getNet]
while { 1 } {
  set loads [lmap iterm [$tap getITerms] { expr { [$iterm isOutputSignal] ? [continue] : $iterm } }]
  if { [llength $loads] != 1 } {
    break
  }
  set trunk [[lindex $loads 0] getInst]
  if { ![regexp {^BUFx} [[$trunk getMaster] getName]] } {
    break
  }
  set tap [[$trunk getFirstOutput] getNet]
}

set branch_pins {}
set sum_x 0
set sum_y 0
foreach inst [concat $gates $enables] {
  set iterm [$inst findITerm CLK]
  $iterm disconnect
  $iterm connect $tap
  lappend branch_pins $iterm
  lassign [$inst getLocation] x y
  incr sum_x $x
  incr sum_y $y
}
set count [llength $branch_pins]
set branch_buffer [top_insert_buffer $branch_cell $branch_pins clk_root_branch_buf \
  [expr { $sum_x / $count }] [expr { $sum_y / $count }]]
set branch [[$branch_buffer getFirstOutput] getNet]
utl::info FLW 927 "Root branch [$branch getName] tapped from [$tap getName]."

# Each enable flop stands beside its gate.
foreach gate $gates enable $enables {
  lassign [$gate getLocation] x y
  $enable setLocation [expr { $x + [[$gate getMaster] getWidth] }] $y
}

# Partition offset
# A partition's registers are clocked its own insertion delay after its clk
# pin. We take its mean midway between the fastest and slowest register that
# the slow view gives, and every partition pin must lead the top's registers
# by that much. The register side of the tap is delayed until the latest pin
# leads enough, then each root gate is delayed by its own excess. A stage of
# the delay chain is taken as the delay of one buffer at the slow corner.
set stream [open $::env(TOP_PART_SLOW_LIB)]
set view [read $stream]
close $stream
if { ![regexp {min_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.]+)"\)} $view -> early]
     || ![regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.]+)"\)} $view -> late] } {
  utl::error FLW 928 "No clock tree paths in $::env(TOP_PART_SLOW_LIB)."
}
set insertion [expr { ($early + $late) / 2.0 * 1e-12 }]
set stage 26e-12

proc top_partition_leads { } {
  estimate_parasitics -placement
  lassign [::clock_arrival::measure clk] name registers means
  set leads {}
  foreach pin [get_pins u_part*/clk] {
    dict set leads [get_full_name [get_cells -of_objects $pin]] \
      [expr { [dict get $means slow] - [dict get [top_arrival $pin] slow] }]
  }
  return $leads
}

proc top_delay_chain { cell loads count name } {
  lassign [[lindex $loads 0] getAvgXY] found x y
  for { set index 0 } { $index < $count } { incr index } {
    top_insert_buffer $cell $loads ${name}_$index $x $y
  }
}

set leads [top_partition_leads]
set shortfall [expr { $insertion - [tcl::mathfunc::min {*}[dict values $leads]] }]
utl::info FLW 929 [format "Partition insertion %.1f ps, pins lead the registers by %s ps." \
  [expr { $insertion * 1e12 }] [join [lmap lead [dict values $leads] { format %.1f [expr { $lead * 1e12 }] }]]]
set count [expr { max(0, round($shortfall / $stage)) }]
if { $count > 0 } {
  set loads [lmap iterm [$tap getITerms] {
    expr { [$iterm isOutputSignal] || [$iterm getInst] == $branch_buffer ? [continue] : $iterm }
  }]
  top_delay_chain $delay_cell $loads $count clk_register_delay
  set leads [top_partition_leads]
}
utl::info FLW 931 "Added $count delay buffers ahead of the register tree."

foreach gate $gates {
  set pin [lindex [lmap iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    expr { [[[$iterm getInst] getMaster] isBlock] ? $iterm : [continue] }
  }] 0]
  set partition [[$pin getInst] getName]
  set count [expr { max(0, round(([dict get $leads $partition] - $insertion) / $stage)) }]
  if { $count > 0 } {
    top_delay_chain $delay_cell [list [$gate findITerm CLK]] $count clk_gate_delay_$partition
  }
  utl::info FLW 932 "Added $count delay buffers ahead of the root gate of $partition."
}

# Slow clock leaves
# In run 14, 95 clock pins of the merge's gated trees reached 74 ps at TT
# against 60, on leaves that spread 49 to 57 um. The placement estimate at
# the slow corner, here, read 55 to 71 ps on those leaves, and every leaf
# that sign-off read over 60 ps read over 48 ps here. A leaf whose slowest
# clock pin estimates over 42 ps gets a second buffer, a copy of its own on
# the same input net, which takes the half of its loads beyond the median of
# the longer spread. Each buffer then stands amid its own loads.
proc top_split_leaf { net index } {
  set block [ord::get_db_block]
  set driver [[$net getFirstOutput] getInst]
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lassign [$iterm getAvgXY] found x y
      lappend loads [list $x $y $iterm]
    }
  }
  set xs [lsort -integer [lmap load $loads { lindex $load 0 }]]
  set ys [lsort -integer [lmap load $loads { lindex $load 1 }]]
  set axis [expr { [lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1 }]
  set sorted [lsort -integer -index $axis $loads]
  set half [expr { [llength $sorted] / 2 }]
  set kept [lrange $sorted 0 [expr { $half - 1 }]]
  set moved [lrange $sorted $half end]

  set clone [odb::dbInst_create $block [$driver getMaster] clkbuf_leaf_split_$index]
  set output [odb::dbNet_create $block clknet_leaf_split_$index]
  $output setSigType CLOCK
  [$clone findITerm A] connect [[$driver findITerm A] getNet]
  [$clone findITerm Y] connect $output
  foreach load $moved {
    set iterm [lindex $load 2]
    $iterm disconnect
    $iterm connect $output
  }
  foreach inst [list $driver $clone] group [list $kept $moved] {
    set sum_x 0
    set sum_y 0
    foreach load $group {
      incr sum_x [lindex $load 0]
      incr sum_y [lindex $load 1]
    }
    $inst setLocation [expr { $sum_x / [llength $group] }] [expr { $sum_y / [llength $group] }]
    $inst setPlacementStatus PLACED
  }
}

estimate_parasitics -placement
set leaf_slews {}
foreach pin [get_pins -hierarchical */CLK] {
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  if { $net == "NULL" || $net == $branch } {
    continue
  }
  set slew [get_property $pin slew_max]
  if { ![dict exists $leaf_slews $net] || $slew > [dict get $leaf_slews $net] } {
    dict set leaf_slews $net $slew
  }
}
set split 0
dict for {net slew} $leaf_slews {
  set driver [$net getFirstOutput]
  if { $slew <= 42.0 || $driver == "NULL" } {
    continue
  }
  if { ![regexp {^BUFx} [[[$driver getInst] getMaster] getName]] || [llength [$net getITerms]] < 3 } {
    utl::warn FLW 953 [format "Clock leaf %s estimates %.1f ps and has no buffer to copy." [$net getName] $slew]
    continue
  }
  top_split_leaf $net $split
  incr split
}
utl::info FLW 954 "Clock leaves split: $split over 42 ps at the slow corner."

# Scan chains by leaf
source [file join [file dirname [info script]] scan_reorder.tcl]

# Chain 19 ends on a leaf flop
# The enable flops that end chain 19 are clocked 400 ps ahead of the mean, and
# as its last flops they drove scan_out[19] far outside the 45 ps port rule
# (run 12). The chain's free flop nearest to them moves behind them, after a
# second lock-up latch on the root branch, which holds the shifted bit until
# the leaf flop has captured the one before.
set chain_elements {}
set element [$block findInst scan_in_buffer_19]
while { [dict exists $next $element] } {
  set element [dict get $next $element]
  lappend chain_elements $element
}
set tail_start [lsearch -glob [lmap inst $chain_elements { $inst getName }] scan_lockup_*]
if { $tail_start < 1 || ![string match scan_out_buffer_* [[lindex $chain_elements end] getName]] } {
  utl::error FLW 935 "Chain 19 has no lock-up latch and tail ahead of scan_out\[19\]."
}
set last_enable [lindex $chain_elements end-1]
lassign [$last_enable getLocation] enable_x enable_y
set best -1
set best_distance 0
for { set index 0 } { $index < $tail_start } { incr index } {
  set inst [lindex $chain_elements $index]
  if { [regexp $sync_first [$inst getName]] } {
    continue
  }
  lassign [$inst getLocation] x y
  set distance [expr { abs($x - $enable_x) + abs($y - $enable_y) }]
  if { $best < 0 || $distance < $best_distance } {
    set best $index
    set best_distance $distance
  }
}
set moved [lindex $chain_elements $best]
if { $best == 0 } {
  set before [[[$block findInst scan_in_buffer_19] findITerm Y] getNet]
} else {
  set before [[reorder_output [lindex $chain_elements [expr { $best - 1 }]]] getNet]
}
set after_input [reorder_input [lindex $chain_elements [expr { $best + 1 }]]]
$after_input disconnect
$after_input connect $before

set latch [odb::dbInst_create $block [[ord::get_db] findMaster DLLx1_ASAP7_75t_R] scan_lockup_19_1]
[$latch findITerm D] connect [[reorder_output $last_enable] getNet]
[$latch findITerm CLK] connect [[$last_enable findITerm CLK] getNet]
set latch_net [odb::dbNet_create $block scan_lockup_19_1_q]
[$latch findITerm Q] connect $latch_net
$latch setLocation $enable_x $enable_y
$latch setPlacementStatus PLACED
set moved_input [$moved findITerm SI]
$moved_input disconnect
$moved_input connect $latch_net
set out_input [[lindex $chain_elements end] findITerm A]
$out_input disconnect
$out_input connect [[reorder_output $moved] getNet]
utl::info FLW 936 [format "Chain 19 now ends on %s, %.1f um from the last enable flop." [$moved getName] \
  [expr { $best_distance / double($units) }]]

# Port registers
# They are judged after the reorder, which picks the last flop of each
# chain, and that flop drives a scan_out port: in run 14 the reorder ended
# chain 17 on u_clk_ctrl/stretch_q[3], 72 ps late at sign-off.
# Every register on a port path must be clocked within 45 ps of the mean. We
# aim at 30 ps, so that routing has room, and give each early register delay
# buffers of its own.
estimate_parasitics -placement
lassign [::clock_arrival::measure clk] name registers means
set early {}
dict for {name inst} [top_port_registers] {
  set pin [top_clock_pin $inst]
  set iterm [sta::sta_to_db_pin $pin]
  if { [$iterm getNet] == $branch || [$iterm getInst] in $enables } {
    continue
  }
  set times [top_arrival $pin]
  if { ![dict exists $times slow] } {
    continue
  }
  set offset [expr { [dict get $times slow] - [dict get $means slow] }]
  if { $offset < -30e-12 } {
    dict lappend early [list [[$iterm getNet] getName] [expr { round(-$offset / $stage) }]] $iterm
  }
}
set index 0
dict for {key loads} $early {
  lassign $key net_name count
  top_delay_chain $delay_cell $loads $count clk_port_delay_$index
  incr index
}
utl::info FLW 934 "Port registers: [dict size $early] groups of early ones delayed."

# Late port registers move to an earlier leaf of their own tree. Moved up
# onto the net above their own leaf instead, they loaded long trunk nets and
# slowed whole leaves by up to 220 ps (run 08). In run 14 the tail of chain
# 17 was 82 ps late here already, on a leaf of its own. A register over 30 ps
# late goes to the nearest leaf that clocks registers within 15 ps of the
# mean, hangs below the same clock gate, or the same free tree, and is driven
# from within 25 um; the leaf gains one load and at most 25 um of wire. A
# register with no such leaf stays, and is listed.
proc top_clock_origin { net } {
  while { 1 } {
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      return port
    }
    set inst [$driver getInst]
    if { ![regexp {^BUFx} [[$inst getMaster] getName]] } {
      return [$inst getName]
    }
    set net [[$inst findITerm A] getNet]
  }
}

estimate_parasitics -placement
lassign [::clock_arrival::measure clk] name registers means
set mean [dict get $means slow]
set leaf_pins {}
foreach inst [all_registers -cells] {
  set pin [top_clock_pin $inst]
  if { $pin eq "" } {
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  if { [$iterm getNet] == "NULL" || [[[$iterm getInst] getMaster] isBlock] } {
    continue
  }
  dict lappend leaf_pins [$iterm getNet] $pin
}
set leaves {}
dict for {net pins} $leaf_pins {
  set driver [$net getFirstOutput]
  set times [top_arrival [lindex $pins 0]]
  if { $driver == "NULL" || ![dict exists $times slow] } {
    continue
  }
  lassign [[$driver getInst] getLocation] x y
  lappend leaves [list $net [top_clock_origin $net] [expr { [dict get $times slow] - $mean }] $x $y]
}
set late_reach [expr { 25 * $units }]
set moved 0
dict for {name inst} [top_port_registers] {
  set pin [top_clock_pin $inst]
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  if { $net == $branch || [$iterm getInst] in $enables } {
    continue
  }
  set times [top_arrival $pin]
  if { ![dict exists $times slow] || [dict get $times slow] - $mean <= 30e-12 } {
    continue
  }
  set origin [top_clock_origin $net]
  lassign [[$iterm getInst] getLocation] x y
  set best "NULL"
  set best_distance 0
  foreach leaf $leaves {
    lassign $leaf leaf_net leaf_origin offset leaf_x leaf_y
    if { $leaf_net == $net || $leaf_origin ne $origin || abs($offset) > 15e-12 } {
      continue
    }
    set distance [expr { abs($leaf_x - $x) + abs($leaf_y - $y) }]
    if { $distance > $late_reach } {
      continue
    }
    if { $best == "NULL" || $distance < $best_distance } {
      set best $leaf_net
      set best_distance $distance
    }
  }
  set late [format %.1f [expr { ([dict get $times slow] - $mean) * 1e12 }]]
  if { $best == "NULL" } {
    utl::warn FLW 949 "Port register $name is $late ps late and has no earlier leaf of its own tree near it."
    continue
  }
  $iterm disconnect
  $iterm connect $best
  incr moved
  utl::info FLW 950 [format "Port register %s, %s ps late, moved to leaf %s %.1f um away." $name $late \
    [$best getName] [expr { $best_distance / double($units) }]]
}
utl::info FLW 951 "Port registers: $moved late ones moved to earlier leaves."

# Long scan links
# Links between leaves can run the length of the spine: in run 14 one ran
# 214 um from a flop's QN to the next one's SI and reached 562 ps of slew at
# SS, and scan_in_buffer_16 drove 170 um. A link over 60 um gets a buffer
# every 60 um or less, in front of its scan input only, on the straight line
# between its ends. Both ends stand in the spine, which is a rectangle, so the
# line does too; a point over a macro moves off it, to its nearest side, and
# detailed placement legalizes the rest. The buffers add shift delay, which
# the 5 ns shift clock has to spare, and hold repair sees them.
set link_cell BUFx4_ASAP7_75t_L
set link_step [expr { 60 * $units }]
set macro_boxes {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
proc top_off_macros { x y boxes } {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if { $x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1 } {
      continue
    }
    set sides [list [list [expr { $x - $x0 }] [expr { $x0 - 1000 }] $y] [list [expr { $x1 - $x }] [expr { $x1 + 1000 }] $y] \
      [list [expr { $y - $y0 }] $x [expr { $y0 - 1000 }]] [list [expr { $y1 - $y }] $x [expr { $y1 + 1000 }]]]
    lassign [lindex [lsort -real -index 0 $sides] 0] gap x y
  }
  return [list $x $y]
}
set links 0
set link_buffers 0
dict for {source inst} [reorder_successors $block] {
  set output [reorder_output $source]
  set input [reorder_input $inst]
  lassign [$output getAvgXY] found x0 y0
  lassign [$input getAvgXY] found x1 y1
  set length [expr { abs($x1 - $x0) + abs($y1 - $y0) }]
  if { $length <= $link_step } {
    continue
  }
  set count [expr { int(ceil(double($length) / $link_step)) - 1 }]
  set net [$output getNet]
  for { set index 1 } { $index <= $count } { incr index } {
    set fraction [expr { double($index) / ($count + 1) }]
    lassign [top_off_macros [expr { round($x0 + ($x1 - $x0) * $fraction) }] \
      [expr { round($y0 + ($y1 - $y0) * $fraction) }] $macro_boxes] x y
    set name scan_link_buf_${links}_$index
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $link_cell] $name]
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block ${name}_net]
    [$buffer findITerm Y] connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr link_buffers
  }
  $input disconnect
  $input connect $net
  incr links
}
utl::info FLW 952 "Long scan links: $links buffered with $link_buffers buffers."

# Timing repair against the built tree
set ::clock_tree_built 1
source $::env(TOP_SDC_FILE)
estimate_parasitics -placement

# Setup and hold. Unlike the partition, the top keeps its hold repair here:
# with hold left to global route, 12,882 endpoints were short there, and
# the per-pin repair of hold_repair.tcl did not get through them: its first
# pass was stopped after more than an hour, and with its slacks read first it
# was still inserting cells 45 minutes later (run 27). The platform bars the HB delay cells with every *xp* cell,
# and we free them here.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing_helper -max_buffer_percent 40
detailed_placement
global_connect

# Wiring rules of the gated trees
# The builder gives the root nets of every gated subtree a double-spacing
# rule of their own. Forty-one such nets of the merge's gates crossed one edge
# in the spine, and the global router stopped on that edge (GRT-0229). Only
# the main tree from the clk port keeps its rule.
set main_rule [[$block findNet clknet_0_clk] getNonDefaultRule]
set cleared 0
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if { $rule != "NULL" && $rule != $main_rule } {
    $net setNonDefaultRule NULL
    incr cleared
  }
}
utl::info FLW 937 "Wiring rule cleared on $cleared gated tree nets."

estimate_parasitics -placement
top_report_clocks $::env(REPORTS_DIR)/4_clock_arrivals.rpt
