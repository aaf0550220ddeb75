# PORT BUFFERS
# Timing-driven global placement takes the buffer off an input whose budget
# is short, as it did for drn_rsp_ready[0] at this grade, and sign-off wants a
# buffer at every port that switches. Each input that drives anything but one
# buffer gets one here, and every port buffer is then kept from later repair.
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster $::env(PORT_BUFFER_CELL)]
if {$buffer_master eq "NULL"} {
  utl::error FLW 947 "Port buffers: no master $::env(PORT_BUFFER_CELL)."
}

proc port_buffer {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    lappend loads $iterm
  }
  if {[llength $loads] != 1} {
    return ""
  }
  set inst [[lindex $loads 0] getInst]
  if {[[$inst getMaster] getType] ne "CORE" || ![regexp {^BUF} [[$inst getMaster] getName]]} {
    return ""
  }
  return $inst
}

set added 0
set kept 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  set clocked 0
  foreach iterm [$net getITerms] {
    if {[$iterm isClocked]} {
      set clocked 1
    }
  }
  if {$clocked} continue

  set buffer [port_buffer $net]
  if {$buffer eq "" && [$bterm getIoType] eq "INPUT"} {
    insert_buffer -buffer_cell $::env(PORT_BUFFER_CELL) -net [$net getName] \
      -buffer_name port_input -net_name port_input
    set buffer [port_buffer $net]
    if {$buffer eq ""} {
      utl::error FLW 947 "Port buffers: [$bterm getName] has no buffer after insert_buffer."
    }
    incr added
  }
  if {$buffer ne ""} {
    $buffer setDoNotTouch 1
    incr kept
  }
}
utl::info FLW 948 "Port buffers: $added inputs buffered again, $kept port buffers kept from repair."
