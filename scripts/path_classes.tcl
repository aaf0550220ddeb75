# LIBRARIES AND LAYOUT
# The kit's cell views have timing groups on output pins, which are passed by.
suppress_message STA 1212
foreach lef $::env(PATHS_LEF) {
  read_lef $lef
}
foreach library $::env(PATHS_LIBERTY) {
  read_liberty $library
}
read_def $::env(PATHS_DEF)

# CONSTRAINTS AND PARASITICS
# The port budgets count from the clock arrival at the registers only with
# clock_tree_built set. A load set after a SPEF is timed wrongly until the
# SPEF is read again, so it is read before and after the constraints.
read_spef $::env(PATHS_SPEF)
set clock_tree_built 1
read_sdc $::env(PATHS_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(PATHS_SPEF)

set corner $::env(PATHS_CORNER)
set delay $::env(PATHS_DELAY)
set check [expr {$delay eq "max" ? "setup" : "hold"}]
set failures {}

# SELECTIONS
proc instance_of {pin_name} {
  string range $pin_name 0 [expr {[string last / $pin_name] - 1}]
}

# Data pins of registers and macros, and clock-gate enables, each with its
# instance name, selected by instance pattern. The scan pins are left out,
# since in func their checks remain but the flop never takes them.
set register_inputs {}
foreach pin [all_registers -data_pins] {
  if {[get_property $pin lib_pin_name] in {SI SE}} {
    continue
  }
  lappend register_inputs [instance_of [get_full_name $pin]] $pin
}
set gate_enables {}
foreach gate [get_cells -filter "ref_name =~ ICG*" *] {
  foreach pin [get_pins -of_objects $gate] {
    if {[get_property $pin lib_pin_name] eq "ENA"} {
      lappend gate_enables [get_full_name $gate] $pin
    }
  }
}

proc select {pins pattern} {
  set selected {}
  foreach {instance pin} $pins {
    if {[string match $pattern $instance]} {
      lappend selected $pin
    }
  }
  return $selected
}

proc inputs_of {pattern} {
  select $::register_inputs $pattern
}

proc enables_of {pattern} {
  select $::gate_enables $pattern
}

proc cells_of {args} {
  set cells {}
  foreach pattern $args {
    lappend cells {*}[get_cells -quiet $pattern]
  }
  return $cells
}

proc ports_of {args} {
  set ports {}
  foreach pattern $args {
    lappend ports {*}[get_ports -quiet $pattern]
  }
  return $ports
}

# CLASSES
# Each entry: label, title, checks, from and to. An empty from or to leaves
# that side open, and a clock as to keeps the paths captured by that clock.
# The bank's read data is registered in the bank, so a bank read reaches the
# drain in two cycles (2a and 2b). The writer's claim lookup keeps no names
# of its own in the netlist, so claims are split by where they start (8b, 8c).
set classes {
  1 "store read into the contexts" {setup hold}
    {cells_of u_store.*u_macro}
    {inputs_of u_stepper.g_context*}
  2a "bank SRAM into its read register" {setup hold}
    {cells_of u_bank*.u_sram.u_macro}
    {inputs_of u_bank*.read_data*}
  2b "bank read register into the drain" {setup hold}
    {cells_of u_bank*.read_data*}
    {concat [inputs_of u_drain*] [enables_of u_drain*]}
  3 "broadcast to the evaluators" {setup hold}
    {}
    {inputs_of u_array.*u_evaluator*}
  4 "stall copies to the clock gates" {setup hold}
    {cells_of u_writer.stall_stepper* {u_writer.stall_array[*} u_writer.stall_merge*}
    {enables_of *}
  5 "drn_rsp_ready" {setup hold}
    {ports_of drn_rsp_ready*}
    {}
  6a "tri_valid to a gate enable" {setup hold}
    {ports_of tri_valid}
    {enables_of *}
  6b "drn_req_valid to a gate enable" {setup hold}
    {ports_of drn_req_valid*}
    {enables_of *}
  6c "reg_rst_n to a gate enable" {setup hold}
    {ports_of reg_rst_n}
    {enables_of *}
  7a "register port to the core" {setup}
    {cells_of u_regs.op_* u_regs.core_request*}
    {get_clocks clk}
  7b "core to the register port" {setup}
    {cells_of u_core_regs.core_read_data* u_core_regs.core_acknowledge*}
    {get_clocks reg_clk}
  8a "merge to the writer and banks" {setup hold}
    {cells_of u_merge.*}
    {concat [inputs_of u_writer.*] [enables_of u_writer.*] [inputs_of u_bank*.u_sram.u_macro]}
  8b "drain claim tile to the drain" {setup hold}
    {cells_of u_drain*.request_tile*}
    {concat [inputs_of u_drain*] [enables_of u_drain*]}
  8c "writer counts and heads to the drain" {setup hold}
    {cells_of u_writer.g_bank*.count* u_writer.g_bank*.head*}
    {concat [inputs_of u_drain*] [enables_of u_drain*]}
}

# PATH SUMMARY
# Stages are the cell outputs on the data path, the launching register or
# macro included. The modules are the first parts of the instance names, and
# buffers that the layout flow added outside the RTL hierarchy count only as
# stages. The first arc has no arrival before it, so it never counts as the
# slowest.
proc summary {path_end} {
  set stages 0
  set modules {}
  set slowest_cell {}
  set slowest_cell_delay -1
  set slowest_net {}
  set slowest_net_delay -1
  set previous ""
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {![$pin is_top_level_port]} {
      set instance [instance_of [get_full_name $pin]]
      set module [lindex [split $instance .] 0]
      if {[string match u_* $module] && [lindex $modules end] ne $module} {
        lappend modules $module
      }
      set output [expr {[get_property $pin direction] eq "output"}]
      if {$output} {
        incr stages
      }
      if {$previous ne ""} {
        set step [expr {$arrival - $previous}]
        if {$output && $step > $slowest_cell_delay} {
          set slowest_cell_delay $step
          set slowest_cell "[get_property [$pin instance] ref_name] $instance"
        } elseif {!$output && $step > $slowest_net_delay} {
          set slowest_net_delay $step
          set slowest_net [get_full_name [get_nets -of_objects $pin]]
        }
      }
    }
    set previous $arrival
  }
  if {$slowest_cell eq ""} {
    set slowest_cell "none after the launch"
  } else {
    set slowest_cell [format "%s %.1f" $slowest_cell $slowest_cell_delay]
  }
  dict create stages $stages modules [join $modules " > "] slowest_cell $slowest_cell \
    slowest_net [format "%s %.1f" $slowest_net $slowest_net_delay]
}

# WORST PATH OF A SELECTION
# The search gives the worst path of each path group, and the worst of those is kept.
proc selection {from to} {
  set options [list -path_delay $::delay]
  if {[llength $from]} {
    lappend options -from $from
  }
  if {[llength $to]} {
    lappend options -to $to
  }
  return $options
}

proc worst_path {from to} {
  set worst ""
  foreach path_end [find_timing_paths {*}[selection $from $to] -sort_by_slack -group_path_count 1 -endpoint_path_count 1] {
    if {$worst eq "" || [get_property $path_end slack] < [get_property $worst slack]} {
      set worst $path_end
    }
  }
  return $worst
}

# The full paths of a selection, the worst of each path group, for the detail file.
proc full_paths {from to} {
  sta::redirect_string_begin
  set status [catch {
    report_checks {*}[selection $from $to] -format full_clock_expanded -fields {slew cap fanout} -digits 1
  } message]
  set text [sta::redirect_string_end]
  if {$status} {
    error $message
  }
  return $text
}

proc row {label path_end} {
  set start [get_full_name [get_property $path_end startpoint]]
  set end [get_full_name [get_property $path_end endpoint]]
  set detail [summary $path_end]
  list $label $::corner $::check [format %.1f [get_property $path_end slack]] [dict get $detail stages] \
    "$start -> $end" [dict get $detail modules] [dict get $detail slowest_cell] [dict get $detail slowest_net]
}

set rows {}
set paths [open $::env(PATHS_DETAIL) w]
puts $paths "# Written by scripts/path_classes.tcl: the full paths of each class, $check at $corner"
set found {}
foreach {label title checks from_script to_script} $classes {
  if {$check ni $checks} {
    continue
  }
  if {[catch {
    set from [eval $from_script]
    set to [eval $to_script]
  } message]} {
    lappend failures "class $label: selection failed: $message"
    continue
  }
  if {$from_script ne "" && ![llength $from]} {
    lappend failures "class $label ($title): no start matches $from_script"
    continue
  }
  if {$to_script ne "" && ![llength $to]} {
    lappend failures "class $label ($title): no end matches $to_script"
    continue
  }
  set path_end [worst_path $from $to]
  if {$path_end eq ""} {
    lappend failures "class $label ($title): no $check path"
    continue
  }
  lappend rows [row $label $path_end]
  dict set found $label [list [get_full_name [get_property $path_end startpoint]] \
    [get_full_name [get_property $path_end endpoint]] [get_property $path_end slack]]
  puts $paths "CLASS $label: $title, $check at $corner"
  puts $paths [full_paths $from $to]
}

# OVERALL WORST
# The class of the worst path is the first class whose own worst path has the
# same ends and slack.
set overall [worst_path {} {}]
if {$overall eq ""} {
  lappend failures "no $check path at all"
} else {
  set start [get_full_name [get_property $overall startpoint]]
  set end [get_full_name [get_property $overall endpoint]]
  set slack [get_property $overall slack]
  set owner none
  dict for {label ends} $found {
    lassign $ends class_start class_end class_slack
    if {$class_start eq $start && $class_end eq $end && abs($class_slack - $slack) < 0.05} {
      set owner $label
      break
    }
  }
  lappend rows [row "9 ($owner)" $overall]
  puts $paths "CLASS 9: worst $check path at $corner, class $owner"
  puts $paths [full_paths {} {}]
}
close $paths

# ROWS
set output [open $::env(PATHS_ROWS) w]
puts $output "# Written by scripts/path_classes.tcl: class, corner, check, slack, stages, ends, modules, slowest cell and wire"
foreach row $rows {
  puts $output [join $row \t]
}
close $output

foreach failure $failures {
  puts "PATH CLASSES FAIL: $failure"
}
if {[llength $failures]} {
  file delete $::env(PATHS_ROWS)
  exit 1
}
