source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(PLACED_ODB)
source $::env(LAYER_PARASITICS_FILE)

set block [ord::get_db_block]
set ::failures {}
proc fail {message} {
  lappend ::failures $message
  puts "CHECK FAIL: $message"
}

# PLACEMENT
if {[catch {check_placement -verbose} result]} {
  fail "check_placement: $result"
} elseif {$result ne "" && $result != 0} {
  fail "check_placement: $result violations"
}

# MACROS
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    fail "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      fail "macro $name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}
if {[llength $macros] == 0} {
  fail "no macros found"
}

# SUPPLIES
foreach net_name {VDD VSS} {
  if {[$block findNet $net_name] eq "NULL"} {
    fail "no supply net $net_name"
  } elseif {[catch {check_power_grid -net $net_name} result]} {
    fail "check_power_grid $net_name: $result"
  }
}
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_supplies
      set example "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {$open_supplies} {
  fail "$open_supplies supply pins are unconnected, such as $example"
}

# SCAN ENABLE
# scan_en must reach every scan flop through a buffer tree. A net with far
# more pins than repair leaves on one driver means that the tree is missing.
set pending [list [[$block findBTerm scan_en] getNet]]
set largest 0
set reached 0
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    incr loads
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SE"} {
      incr reached
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  set largest [expr {max($largest, $loads)}]
}
# Spare flops of the speed grade wait for a metal-only ECO with every input
# tied, off the chains, so they are not counted.
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    incr scan_flops
  }
}
if {$reached != $scan_flops} {
  fail "scan_en reaches $reached of $scan_flops scan flops"
}
if {$largest > $::env(SCAN_ENABLE_MAX_FANOUT)} {
  fail "a scan_en net drives $largest pins, more than $::env(SCAN_ENABLE_MAX_FANOUT)"
}

# CONSTRAINTS
# Every object query in the constraints must match, as in sign-off. OpenSTA only
# warns, so each query is wrapped to fail on a pattern that matches nothing.
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command ${command}_unchecked
  proc $command {args} [string map [list COMMAND $command] {
    set options [lrange $args 0 end-1]
    set patterns [lindex $args end]
    if {[llength $args] == 0 || [string match -* $patterns] || "-quiet" in $options ||
        [lindex $options end] in {-filter -of_objects} || [lsearch -glob $options -of_object*] >= 0} {
      return [COMMAND_unchecked {*}$args]
    }
    foreach pattern $patterns {
      if {[llength [COMMAND_unchecked -quiet {*}$options [list $pattern]]] == 0} {
        fail "COMMAND '$pattern' in the constraints matches nothing"
      }
    }
    return [COMMAND_unchecked {*}$args]
  }]
}
if {[catch {read_sdc $::env(CHECK_SDC)} result]} {
  fail "read_sdc $::env(CHECK_SDC): $result"
}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command {}
  rename ${command}_unchecked $command
}

estimate_parasitics -placement
set setup_report $::env(CHECK_REPORT)
check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay \
  -loops -generated_clocks > $setup_report
set stream [open $setup_report]
set findings [string trim [read $stream]]
close $stream

# Spare flops have their clock pins on a tie net, so check_setup reports them
# as unclocked. They are taken out of the findings, and every other finding stays.
set spares [regexp -all -line {^\s*spare_\S+/CLK$} $findings]
regsub -all -line {^\s*spare_\S+/CLK\n?} $findings {} findings
regsub -line "^Warning: There are $spares unclocked register/latch pins\.\n?" $findings {} findings
set findings [string trim $findings]
if {$spares} {
  puts "check_setup: $spares spare flops with a tied clock pin left out"
}
if {$findings ne ""} {
  fail "check_setup reports gaps in $setup_report"
}
report_checks -unconstrained -path_delay max -group_path_count 1 >> $setup_report

# SETUP
# Setup is worst at the slow corner, so these figures are its own.
report_worst_slack -max >> $setup_report
report_tns -max >> $setup_report

# VERDICT
set verdict [open $::env(CHECK_VERDICT) w]
if {[llength $::failures]} {
  puts $verdict "fail"
  puts $verdict [join $::failures "\n"]
} else {
  puts $verdict "pass"
}
close $verdict
if {[llength $::failures]} {
  exit 1
}
