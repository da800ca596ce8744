# Partition clock tree, before the builder runs

# The platform estimates clock wires at 51 ohm/um, near M2's figure, but the
# tree is routed on M4 to M6, so the builder sizes its buffers for M5.
set_wire_rc -clock -layer M5

# SRAM clock pins
# The tree builder would give the SRAMs a macro tree of their own, clocked well
# ahead of the registers. We take them off here and hang each on a leaf of the
# register tree in cts_part.tcl.
set block [ord::get_db_block]
set ::macro_clocks {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  foreach entry $::env(CTS_MACRO_CLOCK_PINS) {
    lassign [split $entry /] master_pattern pin
    if { ![string match $master_pattern [[$inst getMaster] getName]] } {
      continue
    }
    set iterm [$inst findITerm $pin]
    if { $iterm == "NULL" || [$iterm getNet] == "NULL" } {
      continue
    }

    # Flops on the same net before the tree, whose leaves the macro joins later
    set net [$iterm getNet]
    set flops {}
    foreach other [$net getITerms] {
      if { [string match SDFH* [[[$other getInst] getMaster] getName]] } {
        lappend flops [[$other getInst] getName]
      }
    }
    if { [llength $flops] == 0 } {
      utl::error FLW 921 "No register shares the clock net [$net getName] of [$inst getName]/$pin."
    }
    lappend ::macro_clocks [list [$inst getName] $pin $flops]
    $iterm disconnect
  }
}
utl::info FLW 922 "[llength $::macro_clocks] macro clock pins taken off before clock tree synthesis."
