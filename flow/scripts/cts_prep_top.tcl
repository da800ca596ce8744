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
