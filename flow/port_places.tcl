# PORT BUFFERS AT THEIR PINS
# Global placement pulls a port buffer towards the logic behind it, which left
# up to 104 um of wire between a pin and its buffer. A model written from such a
# layout read the hold of drn_req_tile[3] 5 ps short of flat timing at TT, so
# each port buffer goes to the row next to its pin before legalization.
set block [ord::get_db_block]
set core [$block getCoreArea]
set moved 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} continue
  set net [$bterm getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] != 1} continue
  set iterm [lindex [$net getITerms] 0]
  set inst [$iterm getInst]
  if {![regexp {^BUF} [[$inst getMaster] getName]]} continue

  set pin [$bterm getBBox]
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2 - $width / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2 - $height / 2}]
  set x [expr {max([$core xMin], min($x, [$core xMax] - $width))}]
  set y [expr {max([$core yMin], min($y, [$core yMax] - $height))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr moved
}
utl::info FLW 949 "Port buffers: $moved placed at their pins."
