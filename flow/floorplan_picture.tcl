foreach lef [concat [glob $::env(PLATFORM_LEF)/asap7_tech_*.lef] \
    [glob $::env(PLATFORM_LEF)/asap7sc7p5t_28_*_1x_*.lef] [glob $::env(PLATFORM_LEF)/fakeram*.lef]] {
  read_lef $lef
}
read_def $::env(PLACED_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ROOMS
# The rooms are the placement blockages that belong to a macro. The final DEF
# has lost them, so they can be read from the placed DEF (PICTURE_ROOMS), and
# every other blockage, such as the court's partial one, is dropped.
if {[info exists ::env(PICTURE_ROOMS)]} {
  foreach blockage [$block getBlockages] {
    odb::dbBlockage_destroy $blockage
  }
  set def [open $::env(PICTURE_ROOMS)]
  set scale 1.0
  set section ""
  while {[gets $def line] >= 0} {
    if {[regexp {^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)} $line -> units]} {
      set scale [expr {double($dbu) / $units}]
    } elseif {[regexp {^\s*BLOCKAGES\s} $line]} {
      while {[gets $def line] >= 0 && ![regexp {^\s*END\s+BLOCKAGES} $line]} {
        append section $line "\n"
      }
      break
    }
  }
  close $def
  set corner {\(\s*(-?\d+)\s+(-?\d+)\s*\)}
  foreach statement [split $section ";"] {
    if {![regexp {PLACEMENT} $statement] || ![regexp {COMPONENT\s+(\S+)} $statement -> owner]} continue
    set inst [$block findInst $owner]
    if {$inst eq "NULL"} {
      utl::error FLW 963 "Floorplan picture: room of $owner, which is not in the layout."
    }
    foreach {- x1 y1 x2 y2} [regexp -all -inline "RECT\\s*$corner\\s*$corner" $statement] {
      odb::dbBlockage_create $block [expr {round($x1 * $scale)}] [expr {round($y1 * $scale)}] \
        [expr {round($x2 * $scale)}] [expr {round($y2 * $scale)}] $inst
    }
  }
} else {
  foreach blockage [$block getBlockages] {
    if {[$blockage getInstance] eq "NULL"} {
      odb::dbBlockage_destroy $blockage
    }
  }
}
utl::info FLW 964 "Floorplan picture: [llength [$block getBlockages]] rooms."

# DISPLAY
# Wires and the grid are hidden. The GUI hatches the macros with the same
# brush as the rooms, so the macros are also filled, in the last of the eight
# highlight groups (blue).
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/Macro" visible true
gui::set_display_controls "Blockages/Placement" visible true
gui::set_display_controls "Blockages/Placement" color white

set macro_group 7
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    gui::highlight_inst [$inst getName] $macro_group
  }
}

if {[info exists ::env(PICTURE_CELLS)]} {
  # LISTED CELLS
  # Every cell is outlined and the listed ones are filled. A highlight is drawn
  # at low opacity, so the listed cells go into both the green and the yellow
  # group, which stack to a brighter yellow-green. Names may be given as in the
  # netlist, with plain brackets.
  gui::set_display_controls "Instances/StdCells/*" visible true
  set cell_groups {0 1}

  set names {}
  set list [open $::env(PICTURE_CELLS)]
  foreach line [split [read $list] "\n"] {
    set name [string trim $line]
    if {$name ne ""} {
      lappend names $name
    }
  }
  close $list
  if {![llength $names]} {
    utl::error FLW 965 "Floorplan picture: no names in $::env(PICTURE_CELLS)."
  }

  set box {}
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst eq "NULL"} {
      utl::error FLW 966 "Floorplan picture: no cell $name in the layout."
    }
    foreach group $cell_groups {
      gui::highlight_inst [$inst getName] $group
    }
    set bbox [$inst getBBox]
    if {$box eq {}} {
      set box [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
    } else {
      lassign $box x1 y1 x2 y2
      set box [list [expr {min($x1, [$bbox xMin])}] [expr {min($y1, [$bbox yMin])}] \
        [expr {max($x2, [$bbox xMax])}] [expr {max($y2, [$bbox yMax])}]]
    }
  }
  # Nets listed in PICTURE_NETS are drawn in red, with the signal layers below
  # M6 shown, and the box takes in their wires too.
  if {[info exists ::env(PICTURE_NETS)]} {
    foreach layer {M1 M2 M3 M4 M5} {
      gui::set_display_controls "Layers/$layer" visible true
    }
    gui::set_display_controls "Nets/Signal" visible true
    set list [open $::env(PICTURE_NETS)]
    foreach name [split [read $list] "\n"] {
      set name [string trim $name]
      if {$name eq ""} continue
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        utl::error FLW 967 "Floorplan picture: no net $name in the layout."
      }
      gui::highlight_net [$net getName] 2
    }
    close $list
  }
  set margin [expr {$::env(PICTURE_MARGIN) * $dbu}]
  lassign $box x1 y1 x2 y2
  save_image -resolution $::env(PICTURE_RESOLUTION) \
    -area [list [expr {double($x1 - $margin) / $dbu}] [expr {double($y1 - $margin) / $dbu}] \
      [expr {double($x2 + $margin) / $dbu}] [expr {double($y2 + $margin) / $dbu}]] $::env(PICTURE)
} else {
  # UNITS
  # Highlight group and instance patterns of each unit. Cell outlines would
  # grey the colours, so only the highlights are drawn. The writer shares its
  # group with the bank logic, and the register port with the reset.
  set unit_groups {
    0 {u_intake.* u_store.*}
    1 {u_stepper.*}
    2 {u_array.*}
    3 {u_merge.*}
    4 {u_writer.* u_bank?.*}
    5 {u_regs.* u_core_regs.* u_reset.*}
    6 {u_drain0.* u_drain1.*}
  }
  set loose {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE"} continue
    set name [$inst getName]
    foreach {group patterns} $unit_groups {
      foreach pattern $patterns {
        if {[string match $pattern $name]} {
          set unit($inst) $group
          break
        }
      }
      if {[info exists unit($inst)]} break
    }
    if {![info exists unit($inst)]} {
      lappend loose $inst
    }
  }

  # BUFFERS
  # Hold, repair and port buffers carry no unit in their names. Each takes the
  # unit that most of its neighbours on small signal nets belong to, repeated
  # so that chains of buffers fill in. Clock tree and spare cells stay undrawn.
  set fanout_limit 40
  while {[llength $loose]} {
    set found {}
    set left {}
    foreach inst $loose {
      array unset votes
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        set pins [$net getITerms]
        if {[llength $pins] > $fanout_limit} continue
        foreach pin $pins {
          set neighbour [$pin getInst]
          if {[info exists unit($neighbour)]} {
            incr votes($unit($neighbour))
          }
        }
      }
      if {[array size votes]} {
        lappend found $inst [lindex [lsort -stride 2 -index 1 -integer -decreasing [array get votes]] 0]
      } else {
        lappend left $inst
      }
    }
    if {![llength $found]} break
    foreach {inst group} $found {
      set unit($inst) $group
    }
    set loose $left
  }
  utl::info FLW 962 "Floorplan picture: [array size unit] cells in units, [llength $loose] undrawn."

  foreach {inst group} [array get unit] {
    gui::highlight_inst [$inst getName] $group
  }
  set die [$block getDieArea]
  save_image -resolution $::env(PICTURE_RESOLUTION) \
    -area [list 0 0 [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]] $::env(PICTURE)
}
