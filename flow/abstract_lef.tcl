source [file join [file dirname [info script]] view_header.tcl]
read_db $::env(HANDOFF_ODB)
set block [ord::get_db_block]

# LAYERS OF THE SIGNAL WIRES
set signal_layers {}
set shapes [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [set wire [$net getWire]] eq "NULL"} {
    continue
  }
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {![$shape isVia]} {
      dict set signal_layers [[$shape getTechLayer] getName] 1
    }
  }
}
set top_signal 0
foreach layer [[$block getTech] getLayers] {
  if {[$layer getType] eq "ROUTING" && [dict exists $signal_layers [$layer getName]]} {
    set top_signal [$layer getRoutingLevel]
    set top_signal_name [$layer getName]
  }
}
if {$top_signal == 0} {
  error "no signal wires in $::env(HANDOFF_ODB)"
}

# ROUTING LAYERS ABOVE THE SIGNALS
# Only the supply straps may use them, and they stay pins without an obstruction,
# so that the top can join the straps and route between them.
set open_layers {}
foreach layer [[$block getTech] getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_signal} {
    lappend open_layers [$layer getName]
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] in $open_layers} {
        error "signal net [$net getName] has a special wire on [[$box getTechLayer] getName]"
      }
    }
  }
}
puts "signal wires up to $top_signal_name, no obstruction on $open_layers"

# ABSTRACT
set written $::env(HANDOFF_LEF).full
write_abstract_lef -bloat_occupied_layers $written
set stream [open $written]
set lines [split [read $stream] "\n"]
close $stream
file delete $written

set kept {}
set inside 0
set dropping 0
foreach line $lines {
  set words [regexp -all -inline {\S+} $line]
  if {[lindex $words 0] eq "OBS"} {
    set inside 1
  } elseif {$inside && [lindex $words 0] eq "END"} {
    set inside 0
    set dropping 0
  } elseif {$inside && [lindex $words 0] eq "LAYER"} {
    set dropping [expr {[lindex $words 1] in $open_layers}]
  }
  if {!($inside && $dropping)} {
    lappend kept $line
  }
}
set stream [open $::env(HANDOFF_LEF) w]
puts -nonewline $stream [join $kept "\n"]
close $stream
set_view_header $::env(HANDOFF_LEF) "#" "" "make handoff generates this file from the routed layout (flow/abstract_lef.tcl)."
