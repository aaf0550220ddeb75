set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::die [$block getDieArea]
set ::core [$block getCoreArea]
set ::macro_gap [expr {round(2.0 * $dbu)}]

# Longest stretch of an edge (left, right, bottom) that the macros standing at
# that edge leave free, in microns.
proc free_stretch {edge} {
  set die $::die
  set core $::core
  set vertical [expr {$edge in {left right}}]
  if {$vertical} {
    set intervals [list [list [$die yMin] [$core yMin]] [list [$core yMax] [$die yMax]]]
    set low [$die yMin]
    set high [$die yMax]
  } else {
    set intervals [list [list [$die xMin] [$core xMin]] [list [$core xMax] [$die xMax]]]
    set low [$die xMin]
    set high [$die xMax]
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set touches [switch $edge {
      left {expr {[$box xMin] - [$core xMin] < $::macro_gap}}
      right {expr {[$core xMax] - [$box xMax] < $::macro_gap}}
      bottom {expr {[$box yMin] - [$core yMin] < $::macro_gap}}
    }]
    if {!$touches} continue
    if {$vertical} {
      lappend intervals [list [expr {[$box yMin] - $::macro_gap}] [expr {[$box yMax] + $::macro_gap}]]
    } else {
      lappend intervals [list [expr {[$box xMin] - $::macro_gap}] [expr {[$box xMax] + $::macro_gap}]]
    }
  }

  set best {0 0}
  set start $low
  foreach interval [lsort -integer -index 0 $intervals] {
    lassign $interval begin end
    if {$begin - $start > [lindex $best 1] - [lindex $best 0]} {
      set best [list $start $begin]
    }
    set start [expr {max($start, $end)}]
  }
  if {$high - $start > [lindex $best 1] - [lindex $best 0]} {
    set best [list $start $high]
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [format "%.3f-%.3f" [expr {double([lindex $best 0]) / $dbu}] [expr {double([lindex $best 1]) / $dbu}]]
}

# Ports whose names match, by name and then by bit.
proc ports_matching {pattern} {
  set keyed {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {![regexp $pattern $name]} continue
    if {![regexp {^(.*)\[([0-9]+)\]$} $name -> base bit]} {
      set base $name
      set bit -1
    }
    lappend keyed [list $base $bit $name]
  }
  set names {}
  foreach entry [lsort -index 0 [lsort -integer -index 1 $keyed]] {
    lappend names [lindex $entry 2]
  }
  return $names
}

# SETUP STREAM
set west [ports_matching {^tri_}]

# DRAIN PORT
set east [ports_matching {^drn_}]

# REGISTER PORT, CLOCKS, RESET AND SCAN
# Each chain's scan_in and scan_out stand side by side.
set south [ports_matching {^scan_en$}]
foreach scan_in [ports_matching {^scan_in\[}] {
  lappend south $scan_in [string map {scan_in scan_out} $scan_in]
}
lappend south {*}[ports_matching {^rst_n$}] {*}[ports_matching {^clk$}] {*}[ports_matching {^reg_clk$}]
foreach name [ports_matching {^reg_}] {
  if {$name ne "reg_clk"} {
    lappend south $name
  }
}

set placed [concat $west $east $south]
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getName] ni $placed} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  utl::error FLW 921 "ports with no edge: [lrange $unplaced 0 9]"
}

set_io_pin_constraint -region left:[free_stretch left] -pin_names $west -group -order
set_io_pin_constraint -region right:[free_stretch right] -pin_names $east -group -order
set_io_pin_constraint -region bottom:[free_stretch bottom] -pin_names $south -group -order
