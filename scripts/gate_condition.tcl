# SETTINGS
proc fail {message} {
  puts "GATE CONDITION FAIL: $message"
  exit 1
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default ne ""} {
    return $default
  }
  fail "$name is not set"
}

proc input_file {path} {
  if {![file isfile $path] || ![file readable $path]} {
    fail "missing input $path"
  }
  return [file normalize $path]
}

set step [setting GATE_STEP]
set work [setting GATE_WORK]
set runs {flow kit signoff}
set count [setting GATE_COUNT 50]

# Each run lists far more endpoints than the table takes, so that an endpoint
# of another run's worst list is found in it too. The report fails if one is not.
set depth 1000
set traced 200

# LIBERTY CONDITION
set condition {when\s*:\s*"\(ENA\) \+ \(!ENA \* SE\)"\s*;}

proc liberty_text {path} {
  set channel [open $path rb]
  if {[string match *.gz $path]} {
    zlib push gunzip $channel
  }
  set text [read $channel]
  close $channel
  return $text
}

# Clock-gate cells of a file, and how often the condition appears in it
proc scan_liberty {path} {
  set text [liberty_text $path]
  set gates {}
  if {[string first clock_gating_integrated_cell $text] >= 0} {
    set cell ""
    foreach {match name} [regexp -all -inline {\mcell\s*\(\s*"?([^")\s]+)"?\s*\)|clock_gating_integrated_cell} $text] {
      if {$name ne ""} {
        set cell $name
      } elseif {$cell ne "" && [lindex $gates end] ne $cell} {
        lappend gates $cell
      }
    }
  }
  list $gates [regexp -all -- $::condition $text]
}

# TIMED PATH
proc pin_line {line} {
  if {[regexp {^\s*-?[0-9.]+\s+-?[0-9.]+\s+[\^v]\s+(\S+)\s+\(([^)]+)\)\s*$} $line -> pin cell]} {
    return [list $pin $cell]
  }
  return {}
}

proc owner {pin} {
  set slash [string last / $pin]
  if {$slash < 0} {
    return $pin
  }
  string range $pin 0 [expr {$slash - 1}]
}

# Clock gates on the launch and capture clock paths of the worst path to a
# pin, read from the timer's own report, and that path's slack. A side is
# "ideal" when the path ignores clock latency.
proc clock_gates {pin} {
  set report [file join $::work report.$::run.$::corner.txt]
  report_checks -path_delay $::delay -to $pin -format full_clock_expanded -sort_by_slack \
    -group_path_count 1 -endpoint_path_count 1 -digits 3 > $report
  set channel [open $report]
  set lines [split [read $channel] \n]
  close $channel

  set start ""
  set end ""
  set section launch
  set launch {}
  set capture {}
  set launch_clock 0
  set capture_clock 0
  set slack ""
  foreach line $lines {
    if {[regexp {^Startpoint: (\S+)} $line -> name]} {
      set start $name
    } elseif {[regexp {^Endpoint: (\S+)} $line -> name]} {
      set end $name
    } elseif {[regexp {clock \S+ \((rise|fall) edge\)} $line]} {
      if {$section eq "launch"} {
        set launch_clock 1
      } else {
        set capture_clock 1
      }
    } elseif {[regexp {data arrival time} $line] && $section in {launch data}} {
      set section capture
    } elseif {[regexp {data required time} $line] && $section eq "capture"} {
      set section done
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+slack \(} $line -> value]} {
      set slack $value
      break
    }
    set point [pin_line $line]
    if {![llength $point]} {
      continue
    }
    lassign $point point_pin cell
    set instance [owner $point_pin]
    if {$section eq "launch" && ($instance eq $start || $point_pin eq $start)} {
      set section data
    }
    if {$cell ni $::gate_cells} {
      continue
    }
    if {$section eq "launch" && $instance ne $start} {
      lappend launch $instance
    } elseif {$section eq "capture" && $instance ne $end} {
      lappend capture $instance
    }
  }
  file delete $report
  if {$slack eq "" || $start eq ""} {
    fail "no $::delay path reported to [get_full_name $pin]"
  }
  set launch [expr {$launch_clock ? ([llength $launch] ? [join [lsort -unique $launch] ,] : "none") : "ideal"}]
  set capture [expr {$capture_clock ? ([llength $capture] ? [join [lsort -unique $capture] ,] : "none") : "ideal"}]
  list $launch $capture $slack
}

# TIME ONE RUN
if {$step eq "time"} {
  set run [setting GATE_RUN]
  if {$run ni $runs} {
    fail "GATE_RUN is $run, not one of $runs"
  }
  set corner [setting GATE_CORNER]
  set delay [setting GATE_DELAY]
  if {$delay ni {max min}} {
    fail "GATE_DELAY is $delay, not max or min"
  }
  set check [expr {$delay eq "max" ? "setup" : "hold"}]
  set lefs [lmap lef [setting GATE_LEF] {input_file $lef}]
  set libraries [lmap library [setting GATE_LIBERTY] {input_file $library}]
  set def [input_file [setting GATE_DEF]]
  set spef [input_file [setting GATE_SPEF]]
  set sdc [input_file [setting GATE_SDC]]
  file mkdir $work

  # Runs flow and kit read the kit's sequential views with the condition, and
  # run signoff reads copies without it.
  set gate_cells {}
  set conditions 0
  foreach library $libraries {
    lassign [scan_liberty $library] gates found
    lappend gate_cells {*}$gates
    incr conditions $found
    if {$run eq "signoff" && $found} {
      fail "$library still has the clock-gate condition ($found times)"
    }
  }
  set gate_cells [lsort -unique $gate_cells]
  if {![llength $gate_cells]} {
    fail "no clock-gate cell in the Liberty files of run $run"
  }
  if {$run ne "signoff" && !$conditions} {
    fail "no clock-gate condition in the Liberty files of run $run"
  }
  puts "gate condition: $run at $corner, [llength $gate_cells] clock-gate cells, condition found $conditions times"

  # LIBRARIES AND LAYOUT
  suppress_message STA 1212
  foreach lef $lefs {
    read_lef $lef
  }
  foreach library $libraries {
    read_liberty $library
  }
  read_def $def

  set placed_gates 0
  foreach cell $gate_cells {
    incr placed_gates [llength [get_cells -quiet -filter "ref_name == $cell" *]]
  }
  if {!$placed_gates} {
    fail "the layout has no instance of the clock-gate cells $gate_cells"
  }

  # CONSTRAINTS AND PARASITICS
  # The SPEF is read again after the constraints, because a load set after it
  # is timed wrongly until then.
  read_spef $spef
  set clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  read_spef $spef

  # WORST ENDPOINTS
  # Path ends are freed by the next search, so names, pins and slacks are
  # taken out before any report.
  set endpoints {}
  foreach path_end [find_timing_paths -path_delay $delay -group_path_count $depth -endpoint_path_count 1 -sort_by_slack] {
    set pin [get_property $path_end endpoint]
    set name [get_full_name $pin]
    if {[dict exists $endpoints $name]} {
      continue
    }
    dict set endpoints $name [list $pin [get_property $path_end slack] [get_full_name [get_property $path_end startpoint]]]
  }
  if {[dict size $endpoints] < $count} {
    fail "only [dict size $endpoints] $check endpoints found, fewer than $count"
  }

  set output [open [file join $work $run.$corner.tsv] w]
  puts $output "# Written by scripts/gate_condition.tcl: run $run, $check at $corner, timer [info nameofexecutable]"
  puts $output "#run\t$run"
  puts $output "#check\t$check"
  puts $output "#corner\t$corner"
  puts $output "#timer\t[info nameofexecutable]"
  puts $output "#def\t$def"
  puts $output "#spef\t$spef"
  puts $output "#sdc\t$sdc"
  puts $output "#liberty\t$libraries"
  puts $output "#rank\tendpoint\tslack ps\tstartpoint\tlaunch gates\tcapture gates"
  set rank 0
  dict for {name entry} $endpoints {
    lassign $entry pin slack start
    incr rank
    set launch ?
    set capture ?
    if {$rank <= $traced} {
      lassign [clock_gates $pin] launch capture reported
      if {abs($reported - $slack) > 0.01} {
        fail "$name: the report gives slack $reported, the search [format %.3f $slack]"
      }
    }
    puts $output [join [list $rank $name [format %.4f $slack] $start $launch $capture] \t]
  }
  close $output
  puts "gate condition: $run at $corner, [dict size $endpoints] $check endpoints written"
  exit 0
}

if {$step ne "report"} {
  fail "GATE_STEP is $step, not time or report"
}

# READ THE RUNS
proc read_run {path} {
  set channel [open [input_file $path]]
  set header {}
  set rows {}
  foreach line [split [read $channel] \n] {
    if {$line eq "" || [string match "# *" $line] || [string match "#rank*" $line]} {
      continue
    }
    set fields [split $line \t]
    if {[string match "#*" $line]} {
      dict set header [string range [lindex $fields 0] 1 end] [lindex $fields 1]
      continue
    }
    lassign $fields rank name slack start launch capture
    dict set rows $name [list $rank $slack $start $launch $capture]
  }
  close $channel
  foreach key {run check corner timer def spef sdc liberty} {
    if {![dict exists $header $key]} {
      fail "$path has no $key line"
    }
  }
  list $header $rows
}

set corners [setting GATE_CORNERS "SS FF"]
set report_path [setting GATE_REPORT]
file delete $report_path
foreach corner $corners {
  foreach run $runs {
    lassign [read_run [file join $work $run.$corner.tsv]] header($run,$corner) rows($run,$corner)
    if {[dict get $header($run,$corner) run] ne $run || [dict get $header($run,$corner) corner] ne $corner} {
      fail "[file join $work $run.$corner.tsv] holds run [dict get $header($run,$corner) run] at [dict get $header($run,$corner) corner]"
    }
  }
  foreach key {check def spef sdc} {
    foreach run {kit signoff} {
      if {[dict get $header($run,$corner) $key] ne [dict get $header(flow,$corner) $key]} {
        fail "runs flow and $run at $corner differ in $key"
      }
    }
  }
  if {[dict get $header(kit,$corner) liberty] ne [dict get $header(flow,$corner) liberty]} {
    fail "runs flow and kit at $corner read different Liberty files"
  }
}

# COMPARE
proc unit {name} {
  if {[string first / $name] < 0} {
    return port
  }
  lindex [split [owner $name] .] 0
}

proc gate_side {launch capture} {
  if {$launch eq "ideal" && $capture eq "ideal"} {
    return ideal
  }
  set on_launch [expr {$launch ni {none ideal}}]
  set on_capture [expr {$capture ni {none ideal}}]
  if {$on_launch && $on_capture} {
    return both
  } elseif {$on_launch} {
    return launch
  } elseif {$on_capture} {
    return capture
  }
  return none
}

proc mean {values} {
  if {![llength $values]} {
    return 0.0
  }
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

set body {}
set summary {}
set largest {}
foreach corner $corners {
  set check [dict get $header(flow,$corner) check]
  set chosen {}
  foreach run {signoff flow} {
    dict for {name entry} $rows($run,$corner) {
      if {[lindex $entry 0] <= $count && $name ni $chosen} {
        lappend chosen $name
      }
    }
  }

  set table {}
  foreach name $chosen {
    set slacks {}
    foreach run $runs {
      if {![dict exists $rows($run,$corner) $name]} {
        fail "$name, among the worst $count $check endpoints, is not among the worst $depth per group of run $run"
      }
      lappend slacks [lindex [dict get $rows($run,$corner) $name] 1]
    }
    set side ""
    foreach run {signoff flow kit} {
      lassign [dict get $rows($run,$corner) $name] rank slack start launch capture
      if {$launch ne "?"} {
        set side [gate_side $launch $capture]
        break
      }
    }
    if {$side eq ""} {
      fail "$name: no run traced its clock paths"
    }
    lassign $slacks flow kit signoff
    set start [lindex [dict get $rows(signoff,$corner) $name] 2]
    lappend table [list $name $start $flow $kit $signoff [expr {$flow - $signoff}] [expr {$kit - $signoff}] \
      $side "[unit $start] > [unit $name]"]
  }
  set table [lsort -real -index 4 $table]

  append body "\n[string totitle $check] at $corner, [llength $table] endpoints (the worst $count by (c) and by (a))\n\n"
  append body [format "%4s %9s %9s %9s %7s %7s  %-7s %-24s %s\n" rank (a) (b) (c) (a)-(c) (b)-(c) gate class "start -> end"]
  set rank 0
  foreach row $table {
    lassign $row name start flow kit signoff flow_difference kit_difference side class
    incr rank
    append body [format "%4d %9.2f %9.2f %9.2f %7.2f %7.2f  %-7s %-24s %s -> %s\n" \
      $rank $flow $kit $signoff $flow_difference $kit_difference $side $class $start $name]
  }

  append summary "\n[string totitle $check] at $corner, [llength $table] endpoints\n"
  append summary [format "  worst slack: (a) %.2f, (b) %.2f, (c) %.2f ps\n" \
    [lindex [lsort -real [lmap row $table {lindex $row 2}]] 0] \
    [lindex [lsort -real [lmap row $table {lindex $row 3}]] 0] \
    [lindex [lsort -real [lmap row $table {lindex $row 4}]] 0]]
  foreach {label index} {(a)-(c) 5 (b)-(c) 6} {
    set differences [lmap row $table {lindex $row $index}]
    set magnitudes [lmap value $differences {expr {abs($value)}}]
    set widest 0.0
    foreach value $differences {
      if {abs($value) > abs($widest)} {
        set widest $value
      }
    }
    set over {}
    set classes {}
    foreach row $table {
      if {abs([lindex $row $index]) > 1.0} {
        lappend over $row
        dict incr classes [lindex $row 8]
      }
    }
    append summary [format "  %s: largest %.2f ps, mean %.3f ps, mean magnitude %.3f ps, %d over 1 ps\n" \
      $label $widest [mean $differences] [mean $magnitudes] [llength $over]]
    if {[dict size $classes]} {
      append summary "    over 1 ps by class: [join [lmap {class number} $classes {string cat $class " " $number}] {, }]\n"
    }
    foreach side {launch capture both none ideal} {
      set subset {}
      foreach row $table {
        if {[lindex $row 7] eq $side} {
          lappend subset [lindex $row $index]
        }
      }
      if {[llength $subset]} {
        append summary [format "    gate %-7s %3d endpoints, mean %.3f ps\n" $side [llength $subset] [mean $subset]]
      }
    }
  }

  # Every endpoint that all three runs list, for a wider view than the table
  set listed 0
  set listed_largest [dict create flow 0.0 kit 0.0]
  set listed_over [dict create flow 0 kit 0]
  dict for {name entry} $rows(signoff,$corner) {
    if {![dict exists $rows(flow,$corner) $name] || ![dict exists $rows(kit,$corner) $name]} {
      continue
    }
    incr listed
    foreach run {flow kit} {
      set difference [expr {[lindex [dict get $rows($run,$corner) $name] 1] - [lindex $entry 1]}]
      if {abs($difference) > abs([dict get $listed_largest $run])} {
        dict set listed_largest $run $difference
      }
      if {abs($difference) > 1.0} {
        dict incr listed_over $run
      }
    }
  }
  append summary [format "  over the %d endpoints that all runs list: (a)-(c) largest %.2f ps, %d over 1 ps; (b)-(c) largest %.2f ps, %d over 1 ps\n" \
    $listed [dict get $listed_largest flow] [dict get $listed_over flow] [dict get $listed_largest kit] [dict get $listed_over kit]]

  append largest "\n[string totitle $check] at $corner, the 10 largest (a)-(c)\n"
  set ranked [lmap row $table {linsert $row 0 [expr {abs([lindex $row 5])}]}]
  foreach row [lrange [lsort -real -decreasing -index 0 $ranked] 0 9] {
    set row [lrange $row 1 end]
    lassign $row name start flow kit signoff flow_difference kit_difference side class
    append largest [format "  %7.2f %7.2f  %-7s %-24s %s -> %s\n" $flow_difference $kit_difference $side $class $start $name]
  }
}

# REPORT
set output [open $report_path w]
puts $output "# Written by scripts/gate_condition.tcl from the runs in $work"
foreach corner $corners {
  set first $header(flow,$corner)
  puts $output "# [dict get $first check] at $corner"
  puts $output "#   layout [dict get $first def]"
  puts $output "#   parasitics [dict get $first spef]"
  puts $output "#   constraints [dict get $first sdc]"
  set shared {}
  foreach library [dict get $first liberty] {
    if {$library in [dict get $header(signoff,$corner) liberty]} {
      lappend shared $library
    }
  }
  puts $output "#   Liberty of every run:"
  foreach library $shared {
    puts $output "#     $library"
  }
  foreach run $runs {
    puts $output "#   run $run, timer [dict get $header($run,$corner) timer], also:"
    foreach library [dict get $header($run,$corner) liberty] {
      if {$library ni $shared} {
        puts $output "#     $library"
      }
    }
  }
}
puts $output "# (a) flow: the flow's timer with the kit's Liberty. (b) kit: openroad with the kit's Liberty."
puts $output "# (c) signoff: openroad with the sequential views without the clock-gate condition, as sign-off reads them."
puts $output "# Slacks and differences in ps. Gate tells whether the launch or capture clock path of the worst path"
puts $output "# passes a clock gate, as traced by (c) or, where (c) did not trace the endpoint, by (a). Ideal marks a"
puts $output "# path that ignores clock latency. Class is the unit of the start and of the end."
puts $output "\nSUMMARY"
puts -nonewline $output $summary
puts -nonewline $output $largest
puts $output "\nENDPOINTS"
puts -nonewline $output $body
close $output
puts "gate condition: report written to $report_path"
