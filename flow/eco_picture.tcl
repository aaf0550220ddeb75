foreach lef [concat [glob $::env(PLATFORM_LEF)/asap7_tech_*.lef] \
    [glob $::env(PLATFORM_LEF)/asap7sc7p5t_28_*_1x_*.lef] [glob $::env(PLATFORM_LEF)/fakeram*.lef]] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Cells only, since the wires over the port would hide the highlights.
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Misc/Scale bar" visible true

# ECO CELLS
# The cells and registers that the ECO added are highlighted, and the
# picture spans them with a margin.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set names {}
set edits [open $::env(PICTURE_EDITS)]
foreach line [split [read $edits] "\n"] {
  set fields [split $line "\t"]
  if {[lindex $fields 0] in {cell register}} {
    lappend names [string map {[ \\[ ] \\]} [lindex $fields 1]]
  }
}
close $edits
set box {}
foreach name $names {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 995 "no cell $name in the layout"
  }
  gui::highlight_inst $name 0
  set bbox [$inst getBBox]
  set corners [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
  if {$box eq {}} {
    set box $corners
  } else {
    lassign $box x0 y0 x1 y1
    set box [list [expr {min($x0, [lindex $corners 0])}] [expr {min($y0, [lindex $corners 1])}] \
      [expr {max($x1, [lindex $corners 2])}] [expr {max($y1, [lindex $corners 3])}]]
  }
}
set margin [expr {$::env(PICTURE_MARGIN) * $dbu}]
lassign $box x0 y0 x1 y1
set area [list [expr {double($x0 - $margin) / $dbu}] [expr {double($y0 - $margin) / $dbu}] \
  [expr {double($x1 + $margin) / $dbu}] [expr {double($y1 + $margin) / $dbu}]]
save_image -resolution $::env(PICTURE_RESOLUTION) -area $area $::env(PICTURE)
