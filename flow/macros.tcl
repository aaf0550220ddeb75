# GEOMETRY
# The flow sources hooks inside a procedure, so what the procedures below
# share is kept in global variables.
set ::block [ord::get_db_block]
set ::core [$::block getCoreArea]
set site [[lindex [$::block getRows] 0] getSite]
set ::site_width [$site getWidth]
set ::row_height [$site getHeight]
set dbu [$::block getDbUnitsPerMicron]
set ::hold_room [expr {round($::env(SRAM_HOLD_ROOM) * $dbu)}]
set ::halo_x [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
set ::halo_y [expr {round($::env(MACRO_ROWS_HALO_Y) * $dbu)}]
set channel [expr {round($::env(SRAM_CHANNEL) * $dbu)}]
set core $::core

proc find_sram {master_name pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 911 "[llength $found] instances of $master_name match $pattern, expected one"
  }
  return [lindex $found 0]
}

# Positions are snapped down onto the site grid, so a macro flush with the
# north or east edge of the core stays inside it by less than a site.
proc place_sram {inst x y orient} {
  set core $::core
  set x [expr {[$core xMin] + ($x - [$core xMin]) / $::site_width * $::site_width}]
  set y [expr {[$core yMin] + ($y - [$core yMin]) / $::row_height * $::row_height}]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus LOCKED
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    utl::error FLW 912 "[$inst getName] does not fit in the core"
  }

  # HALO
  odb::dbBox_create $inst $::halo_x $::halo_y $::halo_x $::halo_y

  # HOLD ROOM
  # The pin face follows from the pins as placed. The room is a hard blockage
  # through placement and turns soft when placement ends (hold_room.tcl), so
  # that no ordinary cell is placed or legalized there but repair can still
  # put hold buffers there.
  set pin_sum 0
  set pin_count 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set pin_box [$iterm getBBox]
    incr pin_sum [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    incr pin_count
  }
  if {$pin_sum / $pin_count > ([$box xMin] + [$box xMax]) / 2} {
    set room_x1 [$box xMax]
    set room_x2 [expr {min([$box xMax] + $::hold_room, [$core xMax])}]
  } else {
    set room_x1 [expr {max([$box xMin] - $::hold_room, [$core xMin])}]
    set room_x2 [$box xMin]
  }
  odb::dbBlockage_create $::block $room_x1 [$box yMin] $room_x2 [$box yMax] $inst
}

# STORE
# The edge word macro sits in the north-west corner with the two depth word
# macros stacked under it, all mirrored so that their pins face east.
set edge [find_sram fakeram7_64x256 *]
place_sram $edge [$core xMin] [expr {[$core yMax] - [[$edge getMaster] getHeight]}] MY

set below [[$edge getBBox] yMin]
foreach pattern {*zmin* *zmax*} {
  set depth [find_sram fakeram7_64x28 $pattern]
  place_sram $depth [$core xMin] [expr {$below - [[$depth getMaster] getHeight]}] MY
  set below [[$depth getBBox] yMin]
}

# BANK COURT
# The outer column stands on the east edge with its pins facing west. The inner
# column is mirrored and faces it across the channel.
set bank [[find_sram fakeram_256x64 *bank0*] getMaster]
set outer_x [expr {[$core xMax] - [$bank getWidth]}]
set outer_x [expr {[$core xMin] + ($outer_x - [$core xMin]) / $::site_width * $::site_width}]
set inner_x [expr {$outer_x - $channel - [$bank getWidth]}]
set north_y [expr {[$core yMax] - [$bank getHeight]}]

place_sram [find_sram fakeram_256x64 *bank0*] $inner_x [$core yMin] MY
place_sram [find_sram fakeram_256x64 *bank1*] $inner_x $north_y MY
place_sram [find_sram fakeram_256x64 *bank2*] $outer_x [$core yMin] R0
place_sram [find_sram fakeram_256x64 *bank3*] $outer_x $north_y R0

foreach inst [$::block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    utl::info FLW 913 [format "%-28s %-4s %8.3f %8.3f" [$inst getName] [$inst getOrient] \
      [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
  }
}
