# COURT DENSITY
# The grade's netlist has 8% more cells than release 1.1's, most of them in
# the writer and the drain, and global placement packed the rows between the
# bank columns above the floorplan's bound. A partial blockage over those rows
# holds them to a lower density through global placement, and the detailed
# placement hook removes it again.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set inner {}
set outer {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
  if {[regexp {bank[01]} [$inst getName]]} {
    lappend inner [$inst getBBox]
  } elseif {[regexp {bank[23]} [$inst getName]]} {
    lappend outer [$inst getBBox]
  }
}
if {[llength $inner] != 2 || [llength $outer] != 2} {
  utl::error FLW 931 "Court density: the bank columns are not found."
}
set x1 [tcl::mathfunc::max {*}[lmap box $inner {$box xMax}]]
set x2 [tcl::mathfunc::min {*}[lmap box $outer {$box xMin}]]
set core [$block getCoreArea]
set ::court_blockage [create_blockage -region [list [expr {double($x1) / $dbu}] [expr {double([$core yMin]) / $dbu}] \
  [expr {double($x2) / $dbu}] [expr {double([$core yMax]) / $dbu}]] -max_density $::env(COURT_PLACE_DENSITY)]
utl::info FLW 932 [format "Court density: %.1f to %.1f um held to %s%% in global placement." \
  [expr {double($x1) / $dbu}] [expr {double($x2) / $dbu}] $::env(COURT_PLACE_DENSITY)]
