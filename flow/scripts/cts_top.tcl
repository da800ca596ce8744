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

# Port registers
# Every register on a port path must be clocked within 45 ps of the mean. We
# aim at 30 ps, so that routing has room, and give each early register delay
# buffers of its own. Late ones are left where they are: moved up onto the
# net above their leaf, they loaded long trunk nets and slowed whole leaves
# by up to 220 ps.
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

# Timing repair against the built tree
set ::clock_tree_built 1
source $::env(TOP_SDC_FILE)
estimate_parasitics -placement

# The platform bars the HB delay cells with every *xp* cell. We free them
# here, where one stands in for two or three BUFx2 on a hold path.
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
