# RELEASED PINS
# A speed grade is a drop-in for the released macro, so every signal pin goes
# exactly where the released LEF has it, on the same layer and with the same
# shape. place_pin fixes each one, and the pin placer then has none to move.
set lef [open $::env(RELEASED_PINS_LEF)]
set pins {}
set pin ""
set layer ""
foreach line [split [read $lef] "\n"] {
  set words [string map {";" ""} [string trim $line]]
  switch -- [lindex $words 0] {
    PIN {
      set pin [lindex $words 1]
      set use ""
    }
    USE {
      set use [lindex $words 1]
    }
    LAYER {
      set layer [lindex $words 1]
    }
    RECT {
      if {$pin ne "" && $use eq "SIGNAL"} {
        lappend pins [list $pin $layer {*}[lrange $words 1 4]]
      }
    }
    END {
      if {[lindex $words 1] eq $pin} {
        set pin ""
      }
    }
  }
}
close $lef

set block [ord::get_db_block]
set placed {}
foreach entry $pins {
  lassign $entry name layer x1 y1 x2 y2
  if {$name in $placed} {
    utl::error FLW 925 "Released pins: $name has more than one shape in $::env(RELEASED_PINS_LEF)."
  }
  if {[$block findBTerm $name] eq "NULL"} {
    utl::error FLW 925 "Released pins: the design has no port $name."
  }
  place_pin -pin_name $name -layer $layer \
    -location [list [expr {($x1 + $x2) / 2.0}] [expr {($y1 + $y2) / 2.0}]] \
    -pin_size [list [expr {$x2 - $x1}] [expr {$y2 - $y1}]]
  lappend placed $name
}

set missing {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getName] ni $placed} {
    lappend missing [$bterm getName]
  }
}
if {[llength $missing]} {
  utl::error FLW 926 "Released pins: [llength $missing] ports have no pin in the released LEF, such as [lindex $missing 0]."
}
utl::info FLW 927 "Released pins: [llength $placed] signal pins placed as in $::env(RELEASED_PINS_LEF)."
