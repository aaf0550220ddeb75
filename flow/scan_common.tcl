# Centre of a cell
proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Mean centre of a set of cells
proc centre_of {insts} {
  set sum_x 0
  set sum_y 0
  foreach inst $insts {
    lassign [location $inst] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set size [llength $insts]
  return [list [expr {$sum_x / $size}] [expr {$sum_y / $size}]]
}

# A synchronizer's first stage may go metastable, so it must not drive a scan output.
proc is_first_stage {inst} {
  return [regexp {(^|[./])meta($|[$\[])} [$inst getName]]
}

# The last flop of the chain that is no first stage moves to its end.
proc end_chain {order chain} {
  set last [expr {[llength $order] - 1}]
  while {$last > 0 && [is_first_stage [lindex $order $last]]} {
    incr last -1
  }
  if {$last < 0 || [is_first_stage [lindex $order $last]]} {
    utl::error FLW 931 "chain $chain holds only synchronizer first stages"
  }
  return [concat [lreplace $order $last $last] [list [lindex $order $last]]]
}

# Nearest-neighbour walk through a set of flops from a point.
proc walk_flops {flops x y} {
  set left {}
  foreach inst $flops {
    lappend left [list $inst {*}[location $inst]]
  }
  set order {}
  while {[llength $left]} {
    set best 0
    set best_distance -1
    set index 0
    foreach entry $left {
      set distance [expr {abs([lindex $entry 1] - $x) + abs([lindex $entry 2] - $y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    lassign [lindex $left $best] inst x y
    lappend order $inst
    set left [lreplace $left $best $best]
  }
  return $order
}

# Port that a clock pin is fed from, through clock gates and buffers, or
# with a true last argument the clock gate above it where there is one.
proc clock_root {iterm {gate 0}} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set next "NULL"
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} continue
      if {$gate && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
        return [[$driver getInst] getName]
      }
      foreach input [[$driver getInst] getITerms] {
        if {[$input isInputSignal] && ($next eq "NULL" || [[$input getMTerm] getName] eq "CLK")} {
          set next $input
        }
      }
    }
    if {$next eq "NULL"} break
    set net [$next getNet]
  }
  return ""
}
