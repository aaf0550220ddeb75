set hook_dir [file dirname [info script]]
source [file join $hook_dir spare_cells.tcl]
source [file join $hook_dir hold_room.tcl]
