set orientation $::env(TRIAL_ORIENTATION)
set margin $::env(TRIAL_MARGIN)
set failures {}

read_lef $::env(TRIAL_TECH_LEF)
foreach lef $::env(TRIAL_CELL_LEFS) {
  read_lef $lef
}
read_lef $::env(TRIAL_MACRO_LEF)
read_liberty $::env(TRIAL_LIBERTY)
read_verilog $::env(TRIAL_NETLIST)
link_design $::env(TRIAL_TOP)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set instance [$block findInst $::env(TRIAL_INSTANCE)]
set master [$instance getMaster]
set units [$block getDbUnitsPerMicron]

# NETLIST, LEF AND LIBERTY
set lib_cell [get_full_name [get_lib_cells */[$master getName]]]
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  set iterm [$instance findITerm $name]
  if {[$iterm getNet] eq "NULL"} {
    lappend failures "LEF pin $name is not connected in the netlist"
  }
  set port [get_lib_pins -quiet "$lib_cell/$name"]
  if {![llength $port]} {
    lappend failures "LEF pin $name is not a Liberty pin"
  } elseif {[string tolower [$mterm getIoType]] ne [get_property $port direction]} {
    lappend failures "pin $name is [$mterm getIoType] in the LEF and [get_property $port direction] in the Liberty"
  }
}
foreach bterm [$block getBTerms] {
  if {[llength [[$bterm getNet] getITerms]] != 1} {
    lappend failures "port [$bterm getName] reaches no pin of the macro"
  }
}

# FLOORPLAN
set width [expr {[$master getWidth] / double($units)}]
set height [expr {[$master getHeight] / double($units)}]
set die_width [expr {$width + 2 * $margin}]
set die_height [expr {$height + 2 * $margin}]
initialize_floorplan -die_area "0 0 $die_width $die_height" -core_area "0 0 $die_width $die_height" \
  -site $::env(TRIAL_SITE)
source $::env(TRIAL_TRACKS)
# place_macro stops where no position puts every pin on track. The macro is then
# placed as asked, and the pins off track are listed below.
if {[catch {place_macro -macro_name $::env(TRIAL_INSTANCE) -location "$margin $margin" -orientation $orientation} message]} {
  lappend failures "place_macro: $message"
  place_macro -macro_name $::env(TRIAL_INSTANCE) -location "$margin $margin" -orientation $orientation -exact
}
$instance setPlacementStatus FIRM

# placed_box BOX: a box of the master in microns as placed
proc placed_box {box} {
  global instance units
  set placed [$instance getBBox]
  set x0 [$placed xMin]
  set y0 [$placed yMin]
  set w [expr {[$placed xMax] - $x0}]
  set h [expr {[$placed yMax] - $y0}]
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] left bottom right top
  switch [$instance getOrient] {
    R0 { set corners [list [expr {$x0 + $left}] [expr {$y0 + $bottom}] [expr {$x0 + $right}] [expr {$y0 + $top}]] }
    MX { set corners [list [expr {$x0 + $left}] [expr {$y0 + $h - $top}] [expr {$x0 + $right}] [expr {$y0 + $h - $bottom}]] }
    MY { set corners [list [expr {$x0 + $w - $right}] [expr {$y0 + $bottom}] [expr {$x0 + $w - $left}] [expr {$y0 + $top}]] }
    R180 { set corners [list [expr {$x0 + $w - $right}] [expr {$y0 + $h - $top}] [expr {$x0 + $w - $left}] [expr {$y0 + $h - $bottom}]] }
    default { error "orientation [$instance getOrient] is not a mirrored placement" }
  }
  return [lmap value $corners { expr {$value / double($units)} }]
}

# pin_shapes SUPPLY: {pin layer left bottom right top} of each pin shape as placed,
# of the supply pins or of the signal pins
proc pin_shapes {supply} {
  global master
  set shapes {}
  foreach mterm [$master getMTerms] {
    if {([$mterm getSigType] in {POWER GROUND}) != $supply} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [$mterm getName] [$box getTechLayer] {*}[placed_box $box]]
      }
    }
  }
  return $shapes
}

# SIGNAL PINS ON TRACKS
set off_track 0
foreach shape [pin_shapes 0] {
  lassign $shape name layer left bottom right top
  set grid [$block findTrackGrid $layer]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    set tracks [$grid getGridY]
    set centre [expr {round(($bottom + $top) / 2.0 * $units)}]
  } else {
    set tracks [$grid getGridX]
    set centre [expr {round(($left + $right) / 2.0 * $units)}]
  }
  if {$centre ni $tracks} {
    incr off_track
    if {$off_track <= 5} {
      lappend failures "pin $name on [$layer getName] is off its tracks at [expr {$centre / double($units)}]"
    }
  }
}
if {$off_track > 5} {
  lappend failures "[expr {$off_track - 5}] more pins off their tracks"
}

# TOP GRID
# Each supply gets straps across the top on the pitch of the macro's straps and in
# line with them, on the layers of the macro's supply pins.
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set macro_origin [list [expr {[[$instance getBBox] xMin] / double($units)}] [expr {[[$instance getBBox] yMin] / double($units)}]]

set straps {}
foreach shape [pin_shapes 1] {
  lassign $shape name layer left bottom right top
  if {[$layer getDirection] eq "HORIZONTAL"} {
    set across [list [expr {$top - $bottom}] [expr {($bottom + $top) / 2.0}]]
  } else {
    set across [list [expr {$right - $left}] [expr {($left + $right) / 2.0}]]
  }
  lassign [lmap value $across { format %.4f $value }] strap_width centre
  dict lappend straps [list $name [$layer getName] $strap_width] $centre
}
if {[dict size $straps] == 0} {
  lappend failures "the macro has no supply pins"
}

set top_straps {}
dict for {key centres} $straps {
  lassign $key net_name layer_name strap_width
  set layer [$tech findLayer $layer_name]
  set centres [lsort -real $centres]
  if {[llength $centres] < 2} {
    lappend failures "$net_name on $layer_name has [llength $centres] strap, too few for a pitch"
    continue
  }
  set pitch [expr {[lindex $centres 1] - [lindex $centres 0]}]
  foreach low [lrange $centres 0 end-1] high [lrange $centres 1 end] {
    if {abs($high - $low - $pitch) > 0.001} {
      lappend failures "$net_name straps on $layer_name are not on one pitch: [format %.3f $low] then [format %.3f $high]"
    }
  }
  set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
  puts [format "strap %s %s width %.3f pitch %.3f first centre %.3f from the macro's origin" $net_name $layer_name \
    $strap_width $pitch [expr {[lindex $centres 0] - [lindex $macro_origin $horizontal]}]]

  set net [$block findNet $net_name]
  set swire [odb::dbSWire_create $net ROUTED]
  set span [expr {$horizontal ? $die_height : $die_width}]
  for {set centre [expr {fmod([lindex $centres 0], $pitch)}]} {$centre + $strap_width / 2 <= $span} {set centre [expr {$centre + $pitch}]} {
    set low [expr {round(($centre - $strap_width / 2) * $units)}]
    set high [expr {round(($centre + $strap_width / 2) * $units)}]
    if {$low < 0} {
      continue
    }
    if {$horizontal} {
      set box [list 0 $low [expr {round($die_width * $units)}] $high]
    } else {
      set box [list $low 0 $high [expr {round($die_height * $units)}]]
    }
    odb::dbSBox_create $swire $layer {*}$box STRIPE
    dict lappend top_straps $layer_name [list $net_name $box]
  }
}

# STRAPS CLEAR OF THE MACRO
# A top strap may cross the macro only over pins of its own net.
foreach obstruction [$master getObstructions] {
  set layer [$obstruction getTechLayer]
  if {$layer eq "NULL" || ![dict exists $top_straps [$layer getName]]} {
    continue
  }
  set blocked [lmap value [placed_box $obstruction] { expr {round($value * $units)} }]
  foreach strap [dict get $top_straps [$layer getName]] {
    lassign $strap net_name box
    if {[lindex $box 0] < [lindex $blocked 2] && [lindex $blocked 0] < [lindex $box 2]
        && [lindex $box 1] < [lindex $blocked 3] && [lindex $blocked 1] < [lindex $box 3]} {
      lappend failures "the $net_name strap on [$layer getName] at [lmap value $box { expr {$value / double($units)} }] crosses an obstruction of the macro"
      break
    }
  }
}
foreach shape [concat [pin_shapes 0] [pin_shapes 1]] {
  set name [lindex $shape 0]
  set layer [lindex $shape 1]
  if {![dict exists $top_straps [$layer getName]]} {
    continue
  }
  set pin [lmap value [lrange $shape 2 end] { expr {round($value * $units)} }]
  foreach strap [dict get $top_straps [$layer getName]] {
    lassign $strap net_name box
    if {$net_name ne $name && [lindex $box 0] < [lindex $pin 2] && [lindex $pin 0] < [lindex $box 2]
        && [lindex $box 1] < [lindex $pin 3] && [lindex $pin 1] < [lindex $box 3]} {
      lappend failures "the $net_name strap on [$layer getName] touches pin $name"
    }
  }
}

# SUPPLY PINS JOINED
set open_pins 0
foreach iterm [$instance getITerms] {
  if {[$iterm getSigType] ni {POWER GROUND}} {
    continue
  }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    lappend failures "supply pin [[$iterm getMTerm] getName] has no net"
    continue
  }
  set covers {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia]} {
        dict lappend covers [[$wire getTechLayer] getName] [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
      }
    }
  }
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [[$box getTechLayer] getName]
      set pin [lmap value [placed_box $box] { expr {round($value * $units)} }]
      set covered 0
      foreach wire [expr {[dict exists $covers $layer] ? [dict get $covers $layer] : {}}] {
        lassign $wire left bottom right top
        if {$left <= [lindex $pin 0] && $bottom <= [lindex $pin 1] && $right >= [lindex $pin 2] && $top >= [lindex $pin 3]} {
          set covered 1
          break
        }
      }
      if {!$covered} {
        incr open_pins
        lappend failures "[$net getName] pin on $layer at [lmap value $pin { expr {$value / double($units)} }] has no top strap over it"
      }
    }
  }
}

# ROUTING
place_pins -hor_layers $::env(TRIAL_PIN_LAYER_H) -ver_layers $::env(TRIAL_PIN_LAYER_V) -min_distance 2 -min_distance_in_tracks
set_routing_layers -signal $::env(TRIAL_ROUTING_LAYERS)
set markers none
if {[catch {
  global_route
  detailed_route -output_drc $::env(TRIAL_DRC)
} message]} {
  lappend failures "routing stopped: [string range $message 0 200]"
} else {
  set stream [open $::env(TRIAL_DRC)]
  set markers [regexp -all {violation type} [read $stream]]
  close $stream
  if {$markers} {
    lappend failures "detailed routing left $markers violations ($::env(TRIAL_DRC))"
  }
}

# SIGNAL NETS JOINED
# Shapes of a net that touch on one layer, or share a via, form one piece, and the
# pins of the macro and the top must all touch the same piece.
proc touching {a b} {
  expr {[lindex $a 0] <= [lindex $b 2] && [lindex $b 0] <= [lindex $a 2]
        && [lindex $a 1] <= [lindex $b 3] && [lindex $b 1] <= [lindex $a 3]}
}

proc shares_layer {a b} {
  foreach layer $a {
    if {$layer in $b} {
      return 1
    }
  }
  return 0
}

set open_nets 0
set shapes [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set pieces {}
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    $shapes begin $wire
    while {[$shapes next $shape]} {
      set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lappend pieces [list [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]] $box]
      } else {
        lappend pieces [list [list [[$shape getTechLayer] getName]] $box]
      }
    }
  }
  set terminals {}
  foreach iterm [$net getITerms] {
    set boxes {}
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        lappend boxes [list [list [[$box getTechLayer] getName]] [lmap value [placed_box $box] { expr {round($value * $units)} }]]
      }
    }
    lappend terminals $boxes
  }
  foreach bterm [$net getBTerms] {
    set boxes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend boxes [list [list [[$box getTechLayer] getName]] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
      }
    }
    lappend terminals $boxes
  }

  # Grow one piece from the first terminal over every shape that touches it
  set reached [lindex $terminals 0]
  set left $pieces
  set grown 1
  while {$grown} {
    set grown 0
    set rest {}
    foreach piece $left {
      set joined 0
      foreach part $reached {
        if {[shares_layer [lindex $piece 0] [lindex $part 0]] && [touching [lindex $piece 1] [lindex $part 1]]} {
          set joined 1
          break
        }
      }
      if {$joined} {
        lappend reached $piece
        set grown 1
      } else {
        lappend rest $piece
      }
    }
    set left $rest
  }
  foreach terminal [lrange $terminals 1 end] {
    set joined 0
    foreach box $terminal {
      foreach part $reached {
        if {[lindex $box 0 0] in [lindex $part 0] && [touching [lindex $box 1] [lindex $part 1]]} {
          set joined 1
          break
        }
      }
      if {$joined} {
        break
      }
    }
    if {!$joined} {
      incr open_nets
      if {$open_nets <= 5} {
        lappend failures "net [$net getName] is open"
      }
      break
    }
  }
}
if {$open_nets > 5} {
  lappend failures "[expr {$open_nets - 5}] more open nets"
}

# VERDICT
set signals [llength [lmap net [$block getNets] { expr {[$net getSigType] in {POWER GROUND} ? [continue] : 1} }]]
set summary "orientation $orientation: $signals signal nets routed with $markers violations and $open_nets open,\
$off_track macro pins off track, $open_pins supply pin shapes without a top strap"
puts $summary
set stream [open $::env(TRIAL_VERDICT) w]
if {[llength $failures]} {
  puts $stream "failed"
  foreach failure $failures {
    puts $stream $failure
  }
} else {
  puts $stream "pass"
  puts $stream $summary
}
close $stream
