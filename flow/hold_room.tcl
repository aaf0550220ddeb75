# HOLD ROOMS
# The rooms in front of the SRAM pin faces are hard blockages until the cells
# are legalized and improved here, so that no ordinary cell lands in them. The
# flow's own detailed placement then runs without the improvement step, which
# would move cells into soft rooms. Soft from here on, the rooms take the hold
# buffers of later repair.
detailed_placement
improve_placement

set block [ord::get_db_block]
set rooms {}
foreach blockage [$block getBlockages] {
  set inst [$blockage getInstance]
  if {$inst eq "NULL" || [$blockage isSoft]} continue
  set box [$blockage getBBox]
  lappend rooms [list $blockage $inst [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach room $rooms {
  lassign $room blockage inst x1 y1 x2 y2
  odb::dbBlockage_destroy $blockage
  [odb::dbBlockage_create $block $x1 $y1 $x2 $y2 $inst] setSoft
}
utl::info FLW 941 "[llength $rooms] hold rooms made soft."
