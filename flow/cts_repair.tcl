# Nets of the tree below a clock net, reached through buffers alone, that
# drive clock gates or registers, with the places of those pins.
proc open_leaves {net} {
  set leaves {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set sinks {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {^BUF} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      } elseif {[$iterm isClocked] && ![[$inst getMaster] isBlock]} {
        lappend sinks [center [$iterm getBBox]]
      }
    }
    if {[llength $sinks]} {
      lappend leaves [list $net $sinks]
    }
  }
  return $leaves
}

proc center {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# SRAM CLOCKS
# Each SRAM gets a tree buffer of its own in front of its clock pin, fed from
# the nearest net that clocks gates or registers with no gate on the way. The
# SRAM is then clocked about one tree level ahead of the registers, which
# covers part of the hold time of its inputs.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set buffer_master [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) 0]]
set index 0
foreach entry $::sram_clock_pins {
  lassign $entry iterm net_name
  set sram [$iterm getInst]
  lassign [center [$iterm getBBox]] pin_x pin_y
  set best ""
  foreach leaf [open_leaves [$block findNet $net_name]] {
    foreach sink [lindex $leaf 1] {
      set distance [expr {abs([lindex $sink 0] - $pin_x) + abs([lindex $sink 1] - $pin_y)}]
      if {$best eq "" || $distance < [lindex $best 1]} {
        set best [list [lindex $leaf 0] $distance]
      }
    }
  }
  if {$best eq ""} {
    utl::error FLW 952 "no open leaf of the tree below $net_name for [$sram getName]"
  }
  lassign $best leaf distance

  set buffer [odb::dbInst_create $block $buffer_master "sram_clock_buffer_$index"]
  set net [odb::dbNet_create $block "sram_clock_$index"]
  $net setSigType CLOCK
  foreach pin [$buffer getITerms] {
    if {[$pin isInputSignal]} {
      $pin connect $leaf
    } elseif {[$pin isOutputSignal]} {
      $pin connect $net
    }
  }
  $iterm connect $net

  # The buffer goes in front of the pin face, and legalization moves it to a row.
  set box [$sram getBBox]
  set gap [expr {2 * $dbu}]
  if {$pin_x > ([$box xMin] + [$box xMax]) / 2} {
    set x [expr {[$box xMax] + $gap}]
  } else {
    set x [expr {[$box xMin] - $gap - [$buffer_master getWidth]}]
  }
  $buffer setLocation $x $pin_y
  $buffer setPlacementStatus PLACED
  utl::info FLW 953 [format "%s clocked through %s from %s, %.1f um from its nearest sink" \
    [$sram getName] [$buffer getName] [$leaf getName] [expr {double($distance) / $dbu}]]
  incr index
}
detailed_placement

# TIMING REPAIR
# The port budgets count from the mean clock arrival at the registers, which
# the constraints measure only once the tree stands, so they are read again.
set ::clock_tree_built 1
read_sdc $::env(TREE_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose

report_worst_slack -max
report_worst_slack -min
report_tns
