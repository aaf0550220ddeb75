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

# HOLD
# Repair before the tree used estimated wires, and the routed wires take a few
# picoseconds of hold from some paths at the fast corner. The routed design is
# extracted, each corner reads the parasitics, and hold is repaired to the
# flow's margin again.
set spef $::env(RESULTS_DIR)/5_4_eco.spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
set_dont_use $::env(DONT_USE_CELLS)

# SETUP
# A speed grade whose clock leaves little room repairs setup here too, on the
# routed wires, before hold.
if {[info exists ::env(ECO_SETUP_MARGIN)]} {
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
}

repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} continue
  lappend edited_cells [$inst getName]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && $net ni $touched_nets} {
      lappend touched_nets $net
    }
  }
}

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
