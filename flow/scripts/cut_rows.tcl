# Rows under placement blockages

# The channels and escape gaps are routing only. Their rows are removed before
# tapcell, which would otherwise fill them with taps and endcaps that the
# placement check then reports as off the rows.
set block [ord::get_db_block]

set cut 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  foreach row [$block getRows] {
    set span [$row getBBox]
    if { [$span yMin] >= [$box yMax] || [$span yMax] <= [$box yMin]
         || [$span xMin] >= [$box xMax] || [$span xMax] <= [$box xMin] } {
      continue
    }
    set site [$row getSite]
    set step [$site getWidth]
    set name [$row getName]
    set orient [$row getOrient]
    lassign [$row getOrigin] x y
    set row_end [$span xMax]
    odb::dbRow_destroy $row

    set left [expr { ([$box xMin] - $x) / $step }]
    if { $left > 0 } {
      odb::dbRow_create $block ${name}_west $site $x $y $orient HORIZONTAL $left $step
    }
    set start [expr { $x + (([$box xMax] - $x + $step - 1) / $step) * $step }]
    set right [expr { ($row_end - $start) / $step }]
    if { $right > 0 } {
      odb::dbRow_create $block ${name}_east $site $start $y $orient HORIZONTAL $right $step
    }
    incr cut
  }
}
utl::info FLW 909 "Cut $cut rows at placement blockages."
