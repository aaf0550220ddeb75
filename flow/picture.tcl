foreach lef [concat [glob $::env(PLATFORM_LEF)/asap7_tech_*.lef] \
    [glob $::env(PLATFORM_LEF)/asap7sc7p5t_28_*_1x_*.lef] [glob $::env(PLATFORM_LEF)/fakeram*.lef]] {
  read_lef $lef
}
read_def $::env(PLACED_DEF)

# Cells, macros, pins and the hold rooms; the grid above M1 would hide them.
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/M1" visible true
gui::set_display_controls "Layers/M4" visible true
gui::set_display_controls "Layers/M5" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Nets/Signal" visible true
gui::set_display_controls "Misc/Instances/Blockages" visible true
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Blockages/*" visible true
# Offscreen there is no window to take the area from, so the die is named.
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
save_image -resolution $::env(PICTURE_RESOLUTION) -area [list 0 0 [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]] \
  $::env(PICTURE)
