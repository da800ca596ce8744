# Cells left on blocked ground

# Global placement leaves port buffers in the channels and over the partitions'
# edges, next to their pins, and the nearest free row at the spine's edge is
# beyond the legalizer's reach. We move every cell found inside a placement
# blockage or over a macro to that box's spine side first, so that port buffers
# stand at the spine's edge as the plan has it.
set block [ord::get_db_block]
set die [$block getDieArea]
set middle [expr { ([$die xMin] + [$die xMax]) / 2 }]

set boxes {}
foreach blockage [$block getBlockages] {
  lappend boxes [$blockage getBBox]
}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend boxes [$inst getBBox]
  }
}

set moved 0
foreach inst [$block getInsts] {
  if { [$inst isFixed] || [[$inst getMaster] isBlock] } {
    continue
  }
  lassign [$inst getLocation] x y
  foreach box $boxes {
    if { $x < [$box xMin] || $x >= [$box xMax] || $y < [$box yMin] || $y >= [$box yMax] } {
      continue
    }
    if { [$box xMax] <= $middle } {
      set x [$box xMax]
    } else {
      set x [expr { [$box xMin] - [[$inst getMaster] getWidth] }]
    }
    $inst setLocation $x $y
    incr moved
    break
  }
}
utl::info FLW 908 "Moved $moved cells off blockages and macros toward the spine."
