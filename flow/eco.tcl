source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

remove_fillers
set placed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend placed [$inst getName]
  }
}
global_route -start_incremental

# EDITS
# An edit adds the nets whose pins it changes to touched_nets, and the names of
# the cells that it adds or resizes to edited_cells.
set touched_nets {}
set edited_cells {}

# PLACEMENT
# Cells that the edits left alone are locked, so that only new and resized
# cells move.
set locked {}
foreach name $placed {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && $name ni $edited_cells} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# ROUTING
foreach net $touched_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
if {[llength $touched_nets]} {
  detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1
}
utl::info FLW 961 "ECO: [llength $edited_cells] cells edited, [llength $touched_nets] nets routed again."

filler_placement $::env(FILL_CELLS)
global_connect
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
