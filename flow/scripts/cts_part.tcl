# Partition clock tree, after the builder

set block [ord::get_db_block]

# SRAM clocks
# Each SRAM gets a BUFx12 of its own, fed from the net above the nearest leaf
# buffer of the registers that shared its clock net. Hung on the leaf net
# itself, the wire to the pin slowed that leaf's clock edge to 105 ps at the
# typical corner.
set units [$block getDbUnitsPerMicron]
set clock_buffer [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
foreach entry $::macro_clocks {
  lassign $entry name pin flops
  set macro [$block findInst $name]
  set pin_box [[$macro findITerm $pin] getBBox]
  set best "NULL"
  set best_distance 0
  foreach flop $flops {
    set net [[[$block findInst $flop] findITerm CLK] getNet]
    foreach driver [$net getITerms] {
      if { ![$driver isOutputSignal] } {
        continue
      }
      set box [[$driver getInst] getBBox]
      set distance [expr { abs([$box xMin] - [$pin_box xMin]) + abs([$box yMin] - [$pin_box yMin]) }]
      if { $best == "NULL" || $distance < $best_distance } {
        set best [$driver getInst]
        set best_distance $distance
      }
    }
  }
  if { $best == "NULL" } {
    utl::error FLW 923 "No clock leaf found for $name/$pin."
  }
  set source_net "NULL"
  foreach input [$best getITerms] {
    if { [$input isInputSignal] && [$input getNet] != "NULL" } {
      set source_net [$input getNet]
    }
  }
  if { $source_net == "NULL" } {
    utl::error FLW 925 "Clock leaf [$best getName] has no input net."
  }

  # Placed at the leaf buffer and legalized by the detailed placement below
  set buffer [odb::dbInst_create $block $clock_buffer "clkbuf_macro_[string map {/ _} $name]"]
  set location [$best getLocation]
  $buffer setLocation [lindex $location 0] [lindex $location 1]
  $buffer setPlacementStatus PLACED
  set macro_net [odb::dbNet_create $block "clknet_macro_[string map {/ _} $name]"]
  $macro_net setSigType CLOCK
  [$buffer findITerm A] connect $source_net
  [$buffer findITerm Y] connect $macro_net
  [$macro findITerm $pin] connect $macro_net
  utl::info FLW 924 [format "%s/%s on its own buffer from %s, leaf %s %.1f um away." $name $pin \
    [$source_net getName] [$best getName] [expr { double($best_distance) / $units }]]
}
global_connect

# Scan chains by leaf
source [file join [file dirname [info script]] scan_reorder.tcl]

# The SDC measures the port budgets from the mean register arrival once the tree exists.
set ::clock_tree_built 1
read_sdc $::env(CTS_SDC_FILE)

log_cmd estimate_parasitics -placement

# Setup repair
# Hold waits for global route, whose parasitics are close to the routed ones
# on the short scan links, where the placement estimate took a delay cell on
# most of them (run 21).
repair_timing_helper -setup -max_buffer_percent 40
detailed_placement
check_placement -verbose
log_cmd estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
