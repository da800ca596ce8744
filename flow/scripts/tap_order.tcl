# Tap and endcap cells in name order

# The tap step creates its endcaps in an order that changes from one run to
# the next, and global_connect then lists the supply pins in that order. The
# detailed router reads that list, and on otherwise identical global routes
# it gave 7,501 first-pass violations in one build and 7,650 in another (runs
# 22 and 24). Each tap and endcap is created again here, in name order, into
# the same table slots, so that every build writes the same database.
set block [ord::get_db_block]
set taps {}
foreach inst [$block getInsts] {
  if { [string match TAP_* [$inst getName]] || [string match PHY_EDGE_* [$inst getName]] } {
    lappend taps [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
      [$inst getPlacementStatus]]
  }
}
foreach entry $taps {
  odb::dbInst_destroy [$block findInst [lindex $entry 0]]
}
foreach entry [lsort -index 0 $taps] {
  lassign $entry name master x y orient status
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus $status
}
utl::info FLW 1033 "[llength $taps] tap and endcap cells in name order."
