source $::env(SCRIPTS_DIR)/load.tcl
set_thread_count 4
load_design $::env(ECO_BASE)/5_route.odb $::env(ECO_BASE)/5_route.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set db [ord::get_db]

# Worst setup slack at the slow corner and hold slack at the fast one, in ps,
# each with its endpoint.
proc slack_figures {} {
  set figures {}
  foreach {corner delay} {slow max fast min} {
    set worst ""
    foreach path [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1 -sort_by_slack] {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < [lindex $worst 0]} {
        set worst [list $slack [get_full_name [get_property $path endpoint]]]
      }
    }
    lappend figures "[format %.1f [lindex $worst 0]] ps at [lindex $worst 1]"
  }
  return $figures
}

proc read_extraction {spef} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

# TIMING BEFORE
define_process_corner -ext_model_index 0 X
read_extraction $::env(RESULTS_DIR)/5_4_functional_eco_before.spef
lassign [slack_figures] setup_before hold_before
utl::info FLW 971 "Before the ECO: worst setup slack at SS $setup_before, worst hold slack at FF $hold_before."

remove_fillers
global_route -start_incremental

# EDIT LIST
set removed {}
set reclocked {}
set registers {}
set cells {}
set pins {}
set endpoints {}
set edits [open $::env(ECO_EDITS)]
gets $edits
while {[gets $edits line] >= 0} {
  lassign [split $line \t] kind name master pin net
  switch $kind {
    remove { lappend removed $name }
    register { lappend registers [list $name $master $net] }
    clock { lappend reclocked [list $name $net] }
    cell { lappend cells [list $name $master] }
    pin { lappend pins [list $name $pin $net] }
    endpoint { lappend endpoints [list $name $pin $net] }
    default { utl::error FLW 972 "Unknown edit '$kind' in $::env(ECO_EDITS)." }
  }
}
close $edits

# Every net whose pins change, and the nets that lost a load, where the sweep starts.
set touched_nets {}
set swept_from {}
set added_cells {}
set removed_cells {}

proc touch {net} {
  if {$net ne "NULL" && $net ni $::touched_nets} {
    lappend ::touched_nets $net
  }
}

proc connect_pin {iterm net} {
  set old [$iterm getNet]
  if {$old eq $net} {
    return
  }
  if {$old ne "NULL"} {
    $iterm disconnect
    touch $old
    lappend ::swept_from $old
  }
  $iterm connect $net
  touch $net
}

# The layout keeps brackets inside names escaped, as the netlist reader wrote them.
proc layout_name {name} {
  string map [list \[ \\\[ \] \\\]] $name
}

proc find_inst {name} {
  set inst [$::block findInst [layout_name $name]]
  if {$inst eq "NULL"} {
    utl::error FLW 973 "No instance $name in the layout."
  }
  return $inst
}

proc new_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
  }
  return $net
}

# Layout net of a boundary signal of the edit list. A flop gives its QN net,
# an input port the net behind its input buffer, a clock gate its GCLK net.
proc boundary_net {reference} {
  if {![regexp {^([a-z]+):(.*)$} $reference -> kind name]} {
    return [new_net $reference]
  }
  switch $kind {
    reg {
      set inst [find_inst $name]
      set iterm [$inst findITerm QN]
      if {[$iterm getNet] eq "NULL"} {
        $iterm connect [odb::dbNet_create $::block "eco_q_[$inst getId]"]
      }
      return [$iterm getNet]
    }
    port {
      set net [[$::block findBTerm $name] getNet]
      set loads [$net getITerms]
      if {[llength $loads] == 1 && [regexp {^BUF} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        foreach iterm [[[lindex $loads 0] getInst] getITerms] {
          if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
          }
        }
      }
      return $net
    }
    gate {
      return [[[find_inst $name] findITerm GCLK] getNet]
    }
    macro {
      lassign [split $name /] inst pin
      return [[[find_inst $inst] findITerm $pin] getNet]
    }
    default {
      utl::error FLW 974 "Unknown signal $reference in the edit list."
    }
  }
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# NEW REGISTERS
# Registers come as the scan twin of the synthesized flop, clocked from the
# leaf net of a kept register on the same gate or port.
set new_registers {}
set siblings [dict create]
foreach entry $registers {
  lassign $entry name master sibling
  regsub {^DFFHQN} $master SDFH scan_master
  set inst [odb::dbInst_create $block [$db findMaster $scan_master] [layout_name $name]]
  set sibling [find_inst [string range $sibling 4 end]]
  dict set siblings $inst [$sibling getName]
  set clock [[$sibling findITerm CLK] getNet]
  connect_pin [$inst findITerm CLK] $clock
  connect_pin [$inst findITerm QN] [odb::dbNet_create $block "eco_q_[$inst getId]"]
  lappend new_registers $inst
  lappend added_cells $inst
}

# NEW CONES
foreach entry $cells {
  lassign $entry name master
  set inst [odb::dbInst_create $block [$db findMaster $master] [layout_name $name]]
  if {$inst eq "NULL"} {
    utl::error FLW 975 "Can't create $name of $master."
  }
  lappend added_cells $inst
}
foreach entry $pins {
  lassign $entry name pin reference
  connect_pin [[find_inst $name] findITerm $pin] [boundary_net $reference]
}

# CHANGED ENDPOINTS
foreach entry $endpoints {
  lassign $entry name pin reference
  set net [boundary_net $reference]
  if {$name eq ""} {
    utl::error FLW 976 "Output port $pin changed: ports are not edited."
  }
  connect_pin [[find_inst $name] findITerm $pin] $net
}

# NEW CLOCKS
# A register whose clock changed takes the leaf net of a register on its new
# clock. The nets of the old tree that lose their last load are swept.
foreach entry $reclocked {
  lassign $entry name sibling
  connect_pin [[find_inst $name] findITerm CLK] [[[find_inst [string range $sibling 4 end]] findITerm CLK] getNet]
}

# SCAN CHAINS
# The chains of the 1.0 layout are read back, the removed registers are cut
# out, and each new register goes in after the nearest flop of its chain.
set chains [dict create]
set clocks [dict create]
set chain_file [open $::env(ECO_CHAINS_IN)]
gets $chain_file
while {[gets $chain_file line] >= 0} {
  lassign [split $line \t] chain position clock name
  dict lappend chains $chain $name
  dict set clocks $chain $clock
}
close $chain_file

# A chain's scan output: the port, or the input of its output buffer.
proc scan_output {chain} {
  set net [[$::block findBTerm "scan_out\[$chain\]"] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
      foreach input [[$iterm getInst] getITerms] {
        if {[$input isInputSignal]} {
          return $input
        }
      }
    }
  }
  return ""
}

# Input that the chain's flop after position feeds: the next SI or the scan output.
proc chain_follower {chain order position} {
  if {$position + 1 < [llength $order]} {
    return [[$::block findInst [lindex $order [expr {$position + 1}]]] findITerm SI]
  }
  set output [scan_output $chain]
  if {$output eq ""} {
    utl::error FLW 977 "scan_out\[$chain\] has no output buffer."
  }
  return $output
}

proc is_first_stage {name} {
  regexp {(^|[./])meta($|[$\[])} $name
}

foreach name $removed {
  set inst [find_inst $name]
  set name [$inst getName]
  dict for {chain order} $chains {
    set position [lsearch -exact $order $name]
    if {$position < 0} continue
    connect_pin [chain_follower $chain $order $position] [[$inst findITerm SI] getNet]
    dict set chains $chain [lreplace $order $position $position]
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] in {SIGNAL CLOCK}} {
      touch [$iterm getNet]
      lappend swept_from [$iterm getNet]
    }
  }
  lappend removed_cells $name
  odb::dbInst_destroy $inst
}

# A new cell goes to the middle of the pins of placed cells on its nets. Cells
# tied only to other new cells follow them over a few rounds. Wide nets, such
# as a clock leaf, a reset or the scan enable, count by their driver alone,
# and only for a cell that has no other net.
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
foreach inst $added_cells {
  $inst setLocation [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]
}
for {set round 0} {$round < 6} {incr round} {
  foreach inst $added_cells {
    set xs {}
    set ys {}
    set wide_xs {}
    set wide_ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
      set others [$net getITerms]
      set wide [expr {[llength $others] > 16}]
      foreach other $others {
        set peer [$other getInst]
        if {$peer eq $inst || ($round == 0 && $peer in $added_cells)} continue
        if {$wide && [$other isOutputSignal]} {
          lassign [center $peer] x y
          lappend wide_xs $x
          lappend wide_ys $y
        } elseif {!$wide} {
          lassign [center $peer] x y
          lappend xs $x
          lappend ys $y
        }
      }
    }
    if {[llength $xs] == 0} {
      set xs $wide_xs
      set ys $wide_ys
    }
    if {[llength $xs]} {
      set x [expr {([tcl::mathop::+ {*}$xs] / [llength $xs]) - [[$inst getMaster] getWidth] / 2}]
      set y [expr {([tcl::mathop::+ {*}$ys] / [llength $ys]) - [[$inst getMaster] getHeight] / 2}]
      $inst setLocation $x $y
    }
  }
}
foreach inst $added_cells {
  $inst setPlacementStatus PLACED
}

# Scan enable leaf nets with the places of the flops that they reach.
set scan_enable_leaves {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && $inst ni $new_registers} {
    lappend scan_enable_leaves [list [[$inst findITerm SE] getNet] {*}[center $inst]]
  }
}

# Of the scan enable nets of the four nearest flops, the one that gives the
# new flop the most setup slack. The leaves of scan_en differ by up to 100 ps
# against its maximum delay.
proc scan_enable_net {inst} {
  lassign [center $inst] x y
  set near {}
  foreach leaf $::scan_enable_leaves {
    lassign $leaf net px py
    lappend near [list [expr {abs($px - $x) + abs($py - $y)}] $net]
  }
  set pin [$inst findITerm SE]
  set best ""
  set tried {}
  foreach entry [lsort -integer -index 0 $near] {
    set net [lindex $entry 1]
    if {$net in $tried} continue
    lappend tried $net
    $pin connect $net
    set slack [get_property [get_pins "[$inst getName]/SE"] slack_max]
    $pin disconnect
    if {$best eq "" || $slack > [lindex $best 0]} {
      set best [list $slack $net]
    }
    if {[llength $tried] == 4} break
  }
  return [lindex $best 1]
}

# New registers take a nearby scan enable net and join the chain of their
# clock after its nearest flop. A first synchronizer stage never ends a chain.
foreach inst $new_registers {
  lassign [center $inst] x y
  set sibling [dict get $siblings $inst]
  set clock ""
  dict for {chain order} $chains {
    if {$sibling in $order} {
      set clock [dict get $clocks $chain]
    }
  }
  set best ""
  dict for {chain order} $chains {
    if {[dict get $clocks $chain] ne $clock} continue
    set position 0
    foreach name $order {
      lassign [center [$block findInst $name]] px py
      set distance [expr {abs($px - $x) + abs($py - $y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $chain $position $name]
      }
      incr position
    }
  }
  lassign $best distance chain position nearest
  set order [dict get $chains $chain]
  if {[is_first_stage [$inst getName]] && $position == [llength $order] - 1} {
    incr position -1
  }
  set follower [chain_follower $chain $order $position]
  connect_pin [$inst findITerm SI] [$follower getNet]
  connect_pin $follower [[$inst findITerm QN] getNet]
  dict set chains $chain [linsert $order [expr {$position + 1}] [$inst getName]]
  set scan_enable [scan_enable_net $inst]
  connect_pin [$inst findITerm SE] $scan_enable
  utl::info FLW 978 "[$inst getName] joins chain $chain after $nearest, scan enable from [$scan_enable getName]."
}
foreach entry $reclocked {
  lassign $entry name sibling
  set domains {}
  foreach member [list $name [string range $sibling 4 end]] {
    dict for {chain order} $chains {
      if {[[find_inst $member] getName] in $order} {
        lappend domains [dict get $clocks $chain]
      }
    }
  }
  if {[llength [lsort -unique $domains]] != 1} {
    utl::error FLW 992 "$name moves to the clock domain of $sibling: its chain would have to change."
  }
}
dict for {chain order} $chains {
  if {[is_first_stage [lindex $order end]]} {
    utl::error FLW 979 "Chain $chain would end on the synchronizer stage [lindex $order end]."
  }
}

set chain_file [open $::env(ECO_CHAINS_OUT) w]
puts $chain_file "chain\tposition\tclock\tinstance"
dict for {chain order} $chains {
  set position 0
  foreach name $order {
    puts $chain_file "$chain\t$position\t[dict get $clocks $chain]\t$name"
    incr position
  }
}
close $chain_file

# SWEEP
# Combinational cells left without a load go, and the nets that fed them are
# looked at in turn.
while {[llength $swept_from]} {
  set net [lindex $swept_from 0]
  set swept_from [lrange $swept_from 1 end]
  if {[llength [$net getBTerms]]} continue
  set loads 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads > 0} continue
  foreach inst $drivers {
    set master [$inst getMaster]
    if {[$master isSequential] || [$master isBlock] || [$master getType] ne "CORE"} continue
    set busy 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && $iterm ne "NULL"} {
        set output [$iterm getNet]
        if {[llength [$output getBTerms]] || [llength [$output getITerms]] > 1} {
          set busy 1
        }
      }
    }
    if {$busy} continue
    foreach iterm [$inst getITerms] {
      set input [$iterm getNet]
      if {$input ne "NULL" && [$input getSigType] in {SIGNAL CLOCK}} {
        touch $input
        if {[$iterm isInputSignal]} {
          lappend swept_from $input
        }
      }
    }
    lappend removed_cells [$inst getName]
    odb::dbInst_destroy $inst
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    set touched_nets [lsearch -all -inline -not -exact $touched_nets $net]
    set swept_from [lsearch -all -inline -not -exact $swept_from $net]
    odb::dbNet_destroy $net
  }
}

# CHECKS
# Nets left with no pins go. Each touched net has one driver, and each new
# cell has all its pins wired.
foreach net $touched_nets {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    set touched_nets [lsearch -all -inline -not -exact $touched_nets $net]
    odb::dbNet_destroy $net
  }
}
foreach net $touched_nets {
  set drivers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      incr drivers
    }
  }
  if {$drivers != 1} {
    utl::error FLW 980 "Net [$net getName] has $drivers drivers after the edits."
  }
}
foreach inst $added_cells {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      utl::error FLW 981 "[$inst getName]/[[$iterm getMTerm] getName] is not connected."
    }
  }
}
utl::info FLW 982 "[llength $added_cells] cells added, [llength $removed_cells] removed, [llength $touched_nets] nets touched."
foreach name $removed_cells {
  utl::info FLW 983 "removed $name"
}

# PLACEMENT
# Every old cell is locked, so that only the new cells find sites.
set locked {}
set old_places {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $added_cells} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
    lappend old_places [$inst getLocation]
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach inst $added_cells {
  lassign [center $inst] x y
  utl::info FLW 984 "[$inst getName] [[$inst getMaster] getName] at [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]"
}
global_connect

# TIMING REPAIR
# The old cells and the nets left alone are kept as they are, so repair only
# sizes and buffers on the new logic. The new nets have no wires yet and are
# timed on their pins.
set_dont_use $::env(DONT_USE_CELLS)
set kept_nets {}
foreach net [$block getNets] {
  if {$net ni $touched_nets} {
    $net setDoNotTouch 1
    lappend kept_nets $net
  }
}
foreach inst $locked {
  $inst setDoNotTouch 1
}
lassign [slack_figures] setup_edited hold_edited
utl::info FLW 985 "Edited, before repair: worst setup slack at SS $setup_edited, worst hold slack at FF $hold_edited."
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
repair_timing -setup -skip_cell_moves
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -skip_cell_moves
foreach inst $locked {
  $inst setDoNotTouch 0
}
foreach net $kept_nets {
  $net setDoNotTouch 0
}
set repaired {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} continue
  lappend repaired $inst
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      touch $net
    }
  }
}
set index 0
foreach inst $repaired {
  if {$inst ni $added_cells} {
    $inst rename "eco_repair_[incr index]"
    lappend added_cells $inst
  }
}
utl::info FLW 986 "Repair changed [llength $repaired] cells."
foreach inst $locked {
  $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set moved 0
foreach inst $locked place $old_places {
  if {[$inst getLocation] ne $place} {
    incr moved
  }
}

# ROUTING
foreach net $touched_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set_thread_count 8
global_route -end_incremental
set drc_report $::env(REPORTS_DIR)/5_4_functional_eco_drc.rpt
if {[catch {detailed_route -output_drc $drc_report -verbose 1} message]} {
  # A net whose old wires block its new pins stops the router (DRT-1231);
  # its wires go too, and the router runs again.
  utl::warn FLW 987 "Detailed routing stopped: $message"
  foreach net $touched_nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  detailed_route -output_drc $drc_report -verbose 1
}
set_thread_count 4
set markers 0
if {[file exists $drc_report]} {
  set markers [llength [regexp -all -inline {violation type} [read [set report [open $drc_report]]]]]
  close $report
}
utl::info FLW 988 "ECO routing: [llength $touched_nets] nets routed again, $markers DRC markers."

# TIMING AFTER
read_extraction $::env(RESULTS_DIR)/5_4_functional_eco_after.spef
lassign [slack_figures] setup_after hold_after
utl::info FLW 989 "After the ECO: worst setup slack at SS $setup_after, worst hold slack at FF $hold_after."
utl::info FLW 990 "ECO: [llength $added_cells] cells added, [llength $removed_cells] removed, $moved old cells moved, [llength $touched_nets] nets rerouted, $markers DRC markers."

filler_placement $::env(FILL_CELLS)
global_connect
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
