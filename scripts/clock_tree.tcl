source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CLOCK_ODB)
read_sdc $::env(CLOCK_SDC)
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]
if {[info exists ::env(CLOCK_SPEF)]} {
  read_spef $::env(CLOCK_SPEF)
} else {
  estimate_parasitics -placement
}

set ::failures {}
proc fail {message} {
  lappend ::failures $message
  puts "CLOCK TREE FAIL: $message"
}

# Clock latency of a rising-edge sink, midway between early and late, in ps.
proc latency {pin scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
  if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return ""
  }
  return [expr {($early + $late) / 2}]
}

# Buffers of the tree below a clock port, counted apart behind a gate, and
# the depth in buffers from the port of each gate and each register.
proc walk_tree {port} {
  set tree [dict create open 0 gated 0 gates {} registers {}]
  set pending [list [list [$port getNet] 0 open]]
  while {[llength $pending]} {
    lassign [lindex $pending 0] net depth side
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV)} $master]} {
        dict incr tree $side
        set next [list [expr {$depth + 1}] $side]
      } elseif {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        dict lappend tree gates $depth
        set next [list $depth gated]
      } else {
        if {[$iterm isClocked]} {
          dict lappend tree registers $depth
        }
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [list [$output getNet] {*}$next]
        }
      }
    }
  }
  return $tree
}

proc mean {values} {
  expr {[llength $values] ? [tcl::mathop::+ 0.0 {*}$values] / [llength $values] : 0.0}
}

set report [open $::env(CLOCK_REPORT).partial w]
set scenes [lmap scene [sta::scenes] {$scene name}]

# INSERTION AND SKEW
puts $report [format "%-8s %-6s %6s %8s %8s %8s %8s" clock corner sinks min mean max skew]
set macro_lines {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set registers {}
  set macros {}
  foreach pin [all_registers -clock $name -clock_pins -edge_triggered] {
    set inst [[ord::get_db_block] findInst [get_full_name [$pin instance]]]
    if {[[$inst getMaster] isBlock]} {
      lappend macros $pin
    } else {
      lappend registers $pin
    }
  }
  if {![llength $registers]} {
    fail "clock $name reaches no register"
    continue
  }
  foreach scene $scenes {
    set times {}
    set missing 0
    foreach pin $registers {
      set time [latency $pin $scene]
      if {$time eq ""} {
        incr missing
      } else {
        lappend times $time
      }
    }
    if {$missing} {
      fail "$missing sinks of $name have no rising clock arrival at $scene"
      continue
    }
    set average [mean $times]
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    puts $report [format "%-8s %-6s %6d %8.1f %8.1f %8.1f %8.1f" \
      $name $scene [llength $times] $low $average $high [expr {$high - $low}]]
    foreach pin $macros {
      set time [latency $pin $scene]
      if {$time eq ""} {
        fail "[get_full_name $pin] has no rising clock arrival at $scene"
      } else {
        lappend macro_lines [format "%-34s %-6s %8.1f %8.1f" \
          [get_full_name $pin] $scene $time [expr {$time - $average}]]
      }
    }
  }
}

# SRAMS AGAINST THE REGISTERS
puts $report ""
puts $report [format "%-34s %-6s %8s %8s" "macro clock pin" corner latency "to mean"]
puts $report [join $macro_lines "\n"]

# TREE ABOVE AND BELOW THE GATES
puts $report ""
puts $report [format "%-8s %9s %10s %6s %11s %15s" clock "open bufs" "gated bufs" gates "gate depth" "register depth"]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set port [[ord::get_db_block] findBTerm [get_full_name [lindex [get_property $clock sources] 0]]]
  set tree [walk_tree $port]
  if {[dict get $tree open] == 0} {
    fail "clock $name has no tree buffer after its port"
  }
  puts $report [format "%-8s %9d %10d %6d %11.1f %15.1f" $name [dict get $tree open] [dict get $tree gated] \
    [llength [dict get $tree gates]] [mean [dict get $tree gates]] [mean [dict get $tree registers]]]
}
close $report

if {[llength $::failures]} {
  file delete $::env(CLOCK_REPORT).partial
  exit 1
}
file rename -force $::env(CLOCK_REPORT).partial $::env(CLOCK_REPORT)
