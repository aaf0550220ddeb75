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
set ::escape_room [expr {round($::env(SRAM_ESCAPE_ROOM) * $dbu)}]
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

# The router reaches the SRAM pins only along the tracks of their layer,
# which the row grid misses, so the macro moves by less than a track pitch,
# down or, at the south edge of the core, up.
proc snap_to_tracks {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} {
      lappend pins $iterm
    }
  }
  set shape [lindex [[lindex [[[lindex $pins 0] getMTerm] getMPins] 0] getGeometry] 0]
  set grid [$::block findTrackGrid [$shape getTechLayer]]
  lassign [$grid getGridPatternY 0] origin count step
  set box [[lindex $pins 0] getBBox]
  set shift [expr {(([$box yMin] + [$box yMax]) / 2 - $origin) % $step}]
  lassign [$inst getLocation] x y
  set y [expr {$y - $shift}]
  if {$y < [$::core yMin]} {
    incr y $step
  }
  $inst setLocation $x $y
  foreach iterm $pins {
    set box [$iterm getBBox]
    if {(([$box yMin] + [$box yMax]) / 2 - $origin) % $step} {
      utl::error FLW 914 "[$inst getName]/[[$iterm getMTerm] getName] lies off the tracks of its layer"
    }
  }
}

# Positions are snapped down onto the site grid, so a macro flush with the
# north or east edge of the core stays inside it by less than a site.
proc place_sram {inst x y orient} {
  set core $::core
  set x [expr {[$core xMin] + ($x - [$core xMin]) / $::site_width * $::site_width}]
  set y [expr {[$core yMin] + ($y - [$core yMin]) / $::row_height * $::row_height}]
  $inst setOrient $orient
  $inst setLocation $x $y
  snap_to_tracks $inst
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
  # put hold buffers there. It covers only the span of the input pins, so that
  # the read path's cells stand right in front of the data outputs. A room over
  # the outputs too drives those cells into the corner below it, where the read
  # data then crowd the routing.
  set pin_sum 0
  set pin_count 0
  set input_low [$box yMax]
  set input_high [$box yMin]
  set output_low [$box yMax]
  set output_high [$box yMin]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set pin_box [$iterm getBBox]
    incr pin_sum [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    incr pin_count
    if {[$iterm getIoType] eq "OUTPUT"} {
      set output_low [expr {min($output_low, [$pin_box yMin])}]
      set output_high [expr {max($output_high, [$pin_box yMax])}]
    }
    if {[$iterm getIoType] eq "INPUT"} {
      set input_low [expr {min($input_low, [$pin_box yMin])}]
      set input_high [expr {max($input_high, [$pin_box yMax])}]
    }
  }
  if {$pin_sum / $pin_count > ([$box xMin] + [$box xMax]) / 2} {
    set room_x1 [$box xMax]
    set room_x2 [expr {min([$box xMax] + $::hold_room, [$core xMax])}]
  } else {
    set room_x1 [expr {max([$box xMin] - $::hold_room, [$core xMin])}]
    set room_x2 [$box xMin]
  }
  # ESCAPE ROOM
  # A narrow keep-out in front of the data outputs. The 64x256 has 256 outputs
  # in 12 um of face, which fill every M4 track there, so their wires need a
  # few microns free of cell pins before they can turn.
  if {$output_high > $output_low && $::escape_room > 0} {
    if {$room_x1 == [$box xMax]} {
      set escape_x1 [$box xMax]
      set escape_x2 [expr {min([$box xMax] + $::escape_room, [$core xMax])}]
    } else {
      set escape_x1 [expr {max([$box xMin] - $::escape_room, [$core xMin])}]
      set escape_x2 [$box xMin]
    }
    odb::dbBlockage_create $::block $escape_x1 [expr {max($output_low - $::row_height, [$box yMin])}] $escape_x2 [expr {min($output_high + $::row_height, [$box yMax])}] $inst
  }
  set room_y1 [expr {max($input_low - $::row_height, [$box yMin])}]
  set room_y2 [expr {min($input_high + $::row_height, [$box yMax])}]
  odb::dbBlockage_create $::block $room_x1 $room_y1 $room_x2 $room_y2 $inst
}

# STORE
# The edge word macro sits in the north-west corner, turned by 180 degrees so
# that its pins face east with the read outputs at the top of the face. Mirrored
# instead, it put the read outputs at the foot of the face, and their wires,
# the write data and the bypass muxes met at its south-east corner, where
# global routing overflowed.
set edge [find_sram fakeram7_64x256 *]
place_sram $edge [$core xMin] [expr {[$core yMax] - [[$edge getMaster] getHeight]}] R180

# The depth word macros are mirrored, pins east, and stand a gap of rows below
# the edge word macro. With no gap, global routing overflowed beside its face.
set below [expr {[[$edge getBBox] yMin] - round($::env(STORE_DEPTH_GAP) * $dbu)}]
foreach pattern {*zmin* *zmax*} {
  set depth [find_sram fakeram7_64x28 $pattern]
  place_sram $depth [$core xMin] [expr {$below - [[$depth getMaster] getHeight]}] MY
  set below [[$depth getBBox] yMin]
}

# CORNER ROOM
# The rows under the south-east corner of the edge word macro stay free of
# cells through placement, as the hold rooms do, so that the wires between its
# face and the stepper turn the corner over empty rows.
set edge_box [$edge getBBox]
odb::dbBlockage_create $::block [expr {[$edge_box xMax] - round($::env(STORE_CORNER_ROOM) * $dbu)}] \
  [expr {[$edge_box yMin] - round($::env(STORE_DEPTH_GAP) * $dbu)}] \
  [expr {[$edge_box xMax] + $::escape_room}] [$edge_box yMin] $edge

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
