# SETTINGS
# Each group is one tie cell, whose net drives every input of the group, and
# this mix of cells: kind in the names, master and count.
set spare_tie TIELOx1_ASAP7_75t_R
set spare_mix {
  sdfh  SDFHx1_ASAP7_75t_R  1
  nand2 NAND2x1_ASAP7_75t_R 2
  nor2  NOR2x1_ASAP7_75t_R  2
  aoi22 AOI22x1_ASAP7_75t_R 1
  oai22 OAI22x1_ASAP7_75t_R 1
  inv   INVx2_ASAP7_75t_R   1
  buf   BUFx4_ASAP7_75t_R   1
}
# The units most likely to change, their instance patterns and their weights
# in the share of the dense groups. The register port took the last ECO.
set spare_units {
  regs   {u_regs.* u_core_regs.*} 2
  merge  {u_merge.*}              1
  writer {u_writer.*}             1
  drain0 {u_drain0.*}             1
  drain1 {u_drain1.*}             1
}
# A grid point is dropped when its group would come closer than this to a
# macro (um), or lie in a hard placement blockage (the hold rooms); so would a
# dense group, which moves instead.
set spare_margin 2.0
# A unit's dense groups spread over the box of its cells without this share of
# them on each side, in x and in y.
set spare_trim 0.1

# COUNTS
# The flow config sets the counts; there are no defaults.
foreach name {SPARE_GRID_COLUMNS SPARE_GRID_ROWS SPARE_DENSE_GROUPS} {
  if {![info exists ::env($name)]} {
    utl::error FLW 943 "Spare cells: $name is not set in the flow config."
  }
  if {![string is integer -strict $::env($name)] || $::env($name) < 0} {
    utl::error FLW 943 "Spare cells: $name is '$::env($name)', not a whole number of 0 or more."
  }
}
set columns [string trim $::env(SPARE_GRID_COLUMNS)]
set rows [string trim $::env(SPARE_GRID_ROWS)]
set dense [string trim $::env(SPARE_DENSE_GROUPS)]

# MASTERS
set db [ord::get_db]
set ::spare_block [ord::get_db_block]
set ::spare_masters {}
set ::spare_width 0
foreach {kind name count} [list tielo $spare_tie 1 {*}$spare_mix] {
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    utl::error FLW 944 "Spare cells: no master $name in the libraries."
  }
  lappend ::spare_masters $kind $master $count
  incr ::spare_width [expr {$count * [$master getWidth]}]
}

# ROWS
set dbu [$::spare_block getDbUnitsPerMicron]
set core [$::spare_block getCoreArea]
set site [[lindex [$::spare_block getRows] 0] getSite]
set ::spare_site [$site getWidth]
set ::spare_row [$site getHeight]
set ::spare_core [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]

# Makes group number, tie cell, net and mix, side by side on the row at the
# point x y (dbu), and returns the number of cells.
proc spare_group {number x y} {
  lassign $::spare_core core_x1 core_y1 core_x2 core_y2
  set x [expr {$x - $::spare_width / 2}]
  set x [expr {$core_x1 + round(double($x - $core_x1) / $::spare_site) * $::spare_site}]
  set x [expr {max($core_x1, min($x, $core_x2 - $::spare_width))}]
  set y [expr {$core_y1 + ($y - $core_y1) / $::spare_row * $::spare_row}]
  set y [expr {max($core_y1, min($y, $core_y2 - $::spare_row))}]
  set net [odb::dbNet_create $::spare_block spare_${number}_tie]
  if {$net eq "NULL"} {
    utl::error FLW 945 "Spare cells: can't create net spare_${number}_tie, which may exist already."
  }
  set cells 0
  foreach {kind master count} $::spare_masters {
    for {set i 1} {$i <= $count} {incr i} {
      set name spare_${number}_$kind
      if {$count > 1} {
        append name _$i
      }
      set inst [odb::dbInst_create $::spare_block $master $name]
      if {$inst eq "NULL"} {
        utl::error FLW 945 "Spare cells: can't create $name, which may exist already."
      }
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      incr x [$master getWidth]
      incr cells
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} continue
        if {$kind eq "tielo" || [$mterm getIoType] eq "INPUT"} {
          $iterm connect $net
        }
      }
      lappend ::spare_insts $inst
    }
  }
  return $cells
}

# KEEP-OUTS
# Macros grown by the margin, and hard placement blockages.
set margin [expr {round($spare_margin * $dbu)}]
set ::spare_keepouts {}
foreach inst [$::spare_block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend ::spare_keepouts [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }
}
foreach blockage [$::spare_block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend ::spare_keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# Tells whether a group centered at x y (dbu) keeps clear of the keep-outs.
proc spare_free {x y} {
  set x1 [expr {$x - $::spare_width / 2}]
  set x2 [expr {$x1 + $::spare_width}]
  set y1 [expr {$y - $::spare_row / 2}]
  set y2 [expr {$y1 + $::spare_row}]
  foreach keepout $::spare_keepouts {
    lassign $keepout kx1 ky1 kx2 ky2
    if {$x1 < $kx2 && $x2 > $kx1 && $y1 < $ky2 && $y2 > $ky1} {
      return 0
    }
  }
  return 1
}

# GRID
# Points whose group would not keep clear are dropped.
set ::spare_insts {}
set groups 0
set cells 0
set grid_groups 0
lassign $::spare_core core_x1 core_y1 core_x2 core_y2
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {$core_x1 + round(($column + 0.5) * ($core_x2 - $core_x1) / $columns)}]
    set y [expr {$core_y1 + round(($row + 0.5) * ($core_y2 - $core_y1) / $rows)}]
    if {![spare_free $x $y]} continue
    incr groups
    incr grid_groups
    incr cells [spare_group $groups $x $y]
  }
}

# DENSE
# The dense groups are shared out by weight, the rest in list order. Each unit
# spreads its groups on a small grid over the trimmed box of its cells, and
# each point moves to the nearest cell of the unit not taken yet where a group
# keeps clear of the keep-outs, so that none lands on a macro or between units.
set weights 0
foreach {unit patterns weight} $spare_units {
  incr weights $weight
}
set shares {}
set given 0
foreach {unit patterns weight} $spare_units {
  dict set shares $unit [expr {$dense * $weight / $weights}]
  incr given [dict get $shares $unit]
}
foreach {unit patterns weight} $spare_units {
  if {$given >= $dense} break
  dict incr shares $unit
  incr given
}
foreach {unit patterns weight} $spare_units {
  set places($unit) {}
}
foreach inst [$::spare_block getInsts] {
  set name [$inst getName]
  foreach {unit patterns weight} $spare_units {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {[spare_free $x $y]} {
          lappend places($unit) [list $x $y]
        }
        break
      }
    }
  }
}
set summary {}
foreach {unit patterns weight} $spare_units {
  set count [llength $places($unit)]
  set share [dict get $shares $unit]
  if {$count == 0 || $count < $share} {
    utl::error FLW 946 "Spare cells: $count instances clear of the macros match $patterns\
      for unit $unit, too few for $share groups."
  }
  lappend summary "$unit $share"
  if {$share == 0} continue
  set xs [lsort -integer [lmap place $places($unit) {lindex $place 0}]]
  set ys [lsort -integer [lmap place $places($unit) {lindex $place 1}]]
  set low [expr {int($spare_trim * $count)}]
  set high [expr {$count - 1 - $low}]
  set x1 [lindex $xs $low]
  set x2 [lindex $xs $high]
  set y1 [lindex $ys $low]
  set y2 [lindex $ys $high]
  set unit_columns [expr {round(sqrt($share * double($x2 - $x1 + 1) / ($y2 - $y1 + 1)))}]
  set unit_columns [expr {max(1, min($share, $unit_columns))}]
  set unit_rows [expr {($share + $unit_columns - 1) / $unit_columns}]
  set taken {}
  for {set i 0} {$i < $share} {incr i} {
    set x [expr {$x1 + round(($i % $unit_columns + 0.5) * ($x2 - $x1) / $unit_columns)}]
    set y [expr {$y1 + round(($i / $unit_columns + 0.5) * ($y2 - $y1) / $unit_rows)}]
    set best -1
    set best_distance 0
    set index 0
    foreach place $places($unit) {
      lassign $place px py
      set distance [expr {abs($px - $x) + abs($py - $y)}]
      if {($best < 0 || $distance < $best_distance) && $index ni $taken} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    lappend taken $best
    lassign [lindex $places($unit) $best] x y
    incr groups
    incr cells [spare_group $groups $x $y]
  }
}

# SUPPLY AND DONT_TOUCH
# The supply pins join VDD and VSS by the block's rules. Cells with a clock
# pin stay touchable: a dont_touch flop stops the clock tree builder.
global_connect
foreach inst $::spare_insts {
  set clocked 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] eq "CLOCK"} {
      set clocked 1
    }
  }
  if {!$clocked} {
    $inst setDoNotTouch 1
  }
}
utl::info FLW 942 "Spare cells: $groups groups of [expr {$cells / max(1, $groups)}],\
  $cells cells: grid $grid_groups of [expr {$columns * $rows}] points,\
  dense [join $summary {, }]."
