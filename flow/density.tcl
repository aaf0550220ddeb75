foreach lef [concat [glob $::env(PLATFORM_LEF)/asap7_tech_*.lef] \
    [glob $::env(PLATFORM_LEF)/asap7sc7p5t_28_*_1x_*.lef] [glob $::env(PLATFORM_LEF)/fakeram*.lef]] {
  read_lef $lef
}
read_def $::env(PLACED_DEF)

# Cell density in 10 um bins over the whole die
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_heatmap Placement rebuild
gui::set_heatmap Placement ShowLegend 1
gui::set_display_controls "Heat Maps/Placement Density" visible true

set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
save_image -resolution 0.25 -area [list 0 0 [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]] \
  $::env(PICTURE)
gui::dump_heatmap Placement $::env(DENSITY_TABLE)
