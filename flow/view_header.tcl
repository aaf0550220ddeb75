# Replace the comment lines that open a written view with our own, so that a
# view built again from the same layout is byte for byte the same.
proc set_view_header {path opening closing text} {
  set stream [open $path]
  set lines [split [read $stream] "\n"]
  close $stream
  while {[llength $lines] && [string match "$opening*" [string trim [lindex $lines 0]]]} {
    set lines [lrange $lines 1 end]
  }
  set stream [open $path w]
  puts $stream [string trimright "$opening $text $closing"]
  puts -nonewline $stream [join $lines "\n"]
  close $stream
}
