set hook_dir [file dirname [info script]]

# The court's density screen served global placement only.
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
  }
}

source [file join $hook_dir port_buffers.tcl]
if {[info exists ::env(PORT_BUFFERS_AT_PINS)] && $::env(PORT_BUFFERS_AT_PINS)} {
  source [file join $hook_dir port_places.tcl]
}
source [file join $hook_dir spare_cells.tcl]
source [file join $hook_dir hold_room.tcl]
