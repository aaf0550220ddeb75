# SETTINGS
# The kinds that the spare groups hold. Layers that the new wiring may use;
# M6 to M9 and the vias onto M6 keep their masks.
set masters {
  buf   BUFx4_ASAP7_75t_R
  inv   INVx2_ASAP7_75t_R
  nand2 NAND2x1_ASAP7_75t_R
  nor2  NOR2x1_ASAP7_75t_R
  oai22 OAI22x1_ASAP7_75t_R
  sdfh  SDFHx1_ASAP7_75t_R
}
set tie_master TIELOx1_ASAP7_75t_R
set eco_layers M2-M5
set held_layers {M6 M7 M8 M9 V5 V6 V7 V8}

# The released layout, with its clocks propagated.
proc load_base {} {
  set_thread_count 4
  load_design $::env(ECO_BASE)/6_final.odb $::env(ECO_BASE)/6_final.sdc
  set_propagated_clock [all_clocks]
  set ::block [ord::get_db_block]
  set ::dbu [$::block getDbUnitsPerMicron]
}

# RELEASED NETS
# RELEASED NETS
proc find_inst {name} {
  set inst [$::block findInst [string map [list \[ \\\[ \] \\\]] $name]]
  if {$inst eq "NULL"} {
    utl::error FLW 901 "Spare ECO: no instance $name in the layout."
  }
  return $inst
}

proc pin_net {inst pin} {
  set net [[[find_inst $inst] findITerm $pin] getNet]
  if {$net eq "NULL"} {
    utl::error FLW 902 "Spare ECO: $inst/$pin has no net."
  }
  return $net
}

# Flop of an RTL register, whatever suffix synthesis gave its name.
proc register_named {name} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[string first "$name\$" [$inst getName]] == 0} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 903 "Spare ECO: [llength $found] flops of register $name in the layout."
  }
  return [lindex $found 0]
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc microns {point} {
  lassign $point x y
  format "%.2f %.2f" [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]
}

# Shapes of a net's wire on the held layers, as a sorted list.
proc held_shapes {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set shape [odb::dbShape]
  set walker [odb::dbWireShapeItr]
  $walker begin $wire
  set shapes {}
  while {[$walker next $shape]} {
    set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
      foreach layer $layers {
        if {$layer in $::held_layers} {
          lappend shapes [list [$via getName] {*}$box]
          break
        }
      }
    } elseif {[[$shape getTechLayer] getName] in $::held_layers} {
      lappend shapes [list [[$shape getTechLayer] getName] {*}$box]
    }
  }
  lsort $shapes
}

# TIMING
# TIMING BEFORE
proc slack_figures {} {
  set figures {}
  foreach {corner delay} {slow max fast min} {
    set path [lindex [find_timing_paths -path_delay $delay -corner $corner -sort_by_slack -group_path_count 1] 0]
    lappend figures "[format %.1f [get_property $path slack]] ps at [get_full_name [get_property $path endpoint]]"
  }
  return $figures
}

proc read_extraction {when} {
  set spef [file rootname $::env(ECO_EDITS)]_$when.spef
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

# WATCHED PATHS
# The worst paths through the driver of each net of the layout that the edit
# loads or reroutes, and from and to each register of the clock leaf, before
# and after the edit.
proc driver_pin {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
  }
  foreach bterm [$net getBTerms] {
    return [get_ports [$bterm getName]]
  }
  return ""
}

proc worst_slack {args} {
  set figures {}
  foreach {corner delay} {slow max fast min} {
    set path [lindex [find_timing_paths {*}$args -path_delay $delay -corner $corner -sort_by_slack] 0]
    lappend figures [expr {$path eq "" ? "none" : [format %.1f [get_property $path slack]]}]
  }
  return $figures
}

proc timing_before {} {
  define_process_corner -ext_model_index 0 X
  read_extraction before
  lassign [slack_figures] setup hold
  utl::info FLW 904 "Before the ECO: worst setup slack at SS $setup, worst hold slack at FF $hold."
}

proc timing_after {} {
  read_extraction after
  lassign [slack_figures] setup hold
  utl::info FLW 915 "After the ECO: worst setup slack at SS $setup, worst hold slack at FF $hold."
}

# Each watched path's worst slacks, and their change after the edit.
proc watch {watched} {
  set slacks [dict create]
  foreach {label options} $watched {
    dict set slacks $label [worst_slack {*}$options]
  }
  return $slacks
}

proc report_watched {watched before} {
  foreach {label options} $watched {
    lassign [dict get $before $label] setup_old hold_old
    lassign [worst_slack {*}$options] setup hold
    utl::info FLW 918 "Spare ECO: $label, setup $setup_old -> $setup ps at SS, hold $hold_old -> $hold ps at FF."
  }
}

# SPARE CELLS
# A spare is a cell whose every input is on the net of a tie cell and whose
# output is open. The groups are found from the tie cells.
proc find_spares {} {
  set ::free {}
  set ::tie_nets {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] ne $::tie_master} continue
    set net NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set net [$iterm getNet]
      }
    }
    foreach iterm [$net getITerms] {
      set spare [$iterm getInst]
      if {$spare eq $inst || [lsearch -exact $::free $spare] >= 0} continue
      set open 1
      foreach pin [$spare getITerms] {
        if {[$pin getSigType] ni {SIGNAL CLOCK}} continue
        if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
          set open 0
        } elseif {[$pin isInputSignal] && [$pin getNet] ne $net} {
          set open 0
        }
      }
      if {$open} {
        lappend ::free $spare
        dict set ::tie_nets $spare $net
      }
    }
  }
  utl::info FLW 905 "[llength $::free] spare cells found on [llength [lsort -unique [dict values $::tie_nets]]] tie nets."
}

# Nearest free spare of a kind to a point. An inverter may also be a NOR2.
proc nearest_spare {kind point} {
  set kinds [list [dict get $::masters $kind]]
  if {$kind eq "inv"} {
    lappend kinds [dict get $::masters nor2]
  }
  set best ""
  lassign $point x y
  foreach spare $::free {
    if {[[$spare getMaster] getName] ni $kinds} continue
    lassign [center $spare] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $spare]
    }
  }
  if {$best eq ""} {
    utl::error FLW 906 "Spare ECO: no free spare of kind $kind."
  }
  return [lindex $best 1]
}

# PLACES
# PLACES
# A gate that reads or drives nets of the layout goes to the spare nearest to
# their pins, so that those nets, and the paths through them, grow as little
# as possible, and a gate on a port's net to the spare nearest to the pin.
# The nets between new gates, driven by spares, carry the distance. Gates
# with only new nets go, over a few rounds, to the spare nearest to their
# neighbours. The register starts at the read register, which it feeds.
# Port buffers sit at the pins, away from the logic that the gates join.
proc is_port_buffer {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [llength [$net getBTerms]]} {
      return 1
    }
  }
  return 0
}

proc net_points {name} {
  if {![dict exists $::nets $name]} {
    return {}
  }
  set points {}
  foreach bterm [[dict get $::nets $name] getBTerms] {
    set box [$bterm getBBox]
    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  foreach iterm [[dict get $::nets $name] getITerms] {
    if {[is_port_buffer [$iterm getInst]]} continue
    lappend points [center [$iterm getInst]]
  }
  return $points
}

proc mean {points} {
  set xs 0
  set ys 0
  foreach point $points {
    lassign $point x y
    set xs [expr {$xs + $x}]
    set ys [expr {$ys + $y}]
  }
  list [expr {$xs / [llength $points]}] [expr {$ys / [llength $points]}]
}

# Every cell with its master, place and orientation, to hold the base layers.
proc cell_list {} {
  set cells {}
  foreach inst [$::block getInsts] {
    lappend cells [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  lsort $cells
}

# Opens the incremental routing and the edits file.
proc start_edits {} {
  global_route -start_incremental
  set ::touched {}
  set ::ripped {}
  set edits [open $::env(ECO_EDITS) w]
  puts $edits "gate\tspare\tmaster\tx_um\ty_um\tpins"
  return $edits
}

# EDITS
proc touch {net} {
  if {$net ni $::touched} {
    lappend ::touched $net
  }
}

# A net that loses a pin loses its wires too, so it must not reach the held layers.
proc connect_pin {iterm net} {
  set old [$iterm getNet]
  if {$old eq $net} return
  if {$old ne "NULL"} {
    $iterm disconnect
    if {$old ni $::ripped} {
      lappend ::ripped $old
    }
    touch $old
  }
  $iterm connect $net
  touch $net
}

proc new_net {name} {
  set net [odb::dbNet_create $::block eco_$name]
  if {$net eq "NULL"} {
    utl::error FLW 907 "Spare ECO: net eco_$name exists already."
  }
  dict set ::nets $name $net
  return $net
}

# Wires each gate's spare, whose output net exists already, and records it
# in the edits file.
proc wire_gates {gates taken edits} {
  foreach {name kind output inputs} $gates {
    set spare [dict get $taken $name]
    set master [[$spare getMaster] getName]
    set tie [dict get $::tie_nets $spare]
    set wiring {}
    if {$kind eq "inv" && $master eq [dict get $::masters nor2]} {
      set inputs [list A [dict get $inputs A] B TIE]
    }
    foreach {pin net} $inputs {
      if {$net ne "TIE"} {
        connect_pin [$spare findITerm $pin] [dict get $::nets $net]
      }
      lappend wiring "$pin=[expr {$net eq {TIE} ? [$tie getName] : [[dict get $::nets $net] getName]}]"
    }
    connect_pin [$spare findITerm Y] [dict get $::nets $output]
    lappend wiring "Y=[[dict get $::nets $output] getName]"
    puts $edits "$name\t[$spare getName]\t$master\t[join [microns [center $spare]] \t]\t[join $wiring { }]"
  }
}

# CHECKS
# Each touched net has one driver. Every used spare has each input wired; the
# tie nets keep their cells.
proc check_edits {used} {
  foreach net $::touched {
    set drivers [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        incr drivers
      }
    }
    if {$drivers != 1} {
      utl::error FLW 910 "Spare ECO: net [$net getName] has $drivers drivers."
    }
  }
  foreach spare $used {
    foreach iterm [$spare getITerms] {
      if {[$iterm getSigType] in {SIGNAL CLOCK} && [$iterm getNet] eq "NULL"} {
        utl::error FLW 911 "Spare ECO: [$spare getName]/[[$iterm getMTerm] getName] is open."
      }
    }
  }
}

# ROUTING
# Nets that lost a pin are routed again from scratch; nets that only gained
# one keep their wires and get a branch. Neither may touch the held layers.
# Returns the router's markers, the nets changed on the held layers and
# whether any cell changed, and writes each touched net's length and layers.
proc route_edits {} {
  set held_before [dict create]
  foreach net [$::block getNets] {
    if {[$net isSpecial]} continue
    set shapes [held_shapes $net]
    if {[llength $shapes]} {
      dict set held_before [$net getName] $shapes
    }
  }
  foreach net $::ripped {
    if {[dict exists $held_before [$net getName]]} {
      utl::error FLW 912 "Spare ECO: [$net getName] loses a pin and has wires on the held layers."
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  set_routing_layers -signal $::eco_layers
  global_route -end_incremental
  set_thread_count 8
  set drc_report $::env(REPORTS_DIR)/5_4_spare_eco_drc.rpt
  detailed_route -output_drc $drc_report -verbose 1
  set_thread_count 4
  set markers 0
  if {[file exists $drc_report]} {
    set report [open $drc_report]
    set markers [llength [regexp -all -inline {violation type} [read $report]]]
    close $report
  }

  # HELD LAYERS
  set changed {}
  foreach net [$::block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    set before [expr {[dict exists $held_before $name] ? [dict get $held_before $name] : {}}]
    if {[held_shapes $net] ne $before} {
      lappend changed $name
    }
  }
  dict for {name shapes} $held_before {
    if {[$::block findNet $name] eq "NULL"} {
      lappend changed $name
    }
  }
  set cells_changed [expr {[cell_list] ne $::cells_before}]
  utl::info FLW 913 "Spare ECO: [llength $::touched] nets touched, [llength $::ripped] routed again, $markers DRC markers, [llength $changed] nets changed on the held layers, cells [expr {$cells_changed ? {changed} : {unchanged}}]."
  foreach name $changed {
    set net [$::block findNet $name]
    set before [expr {[dict exists $held_before $name] ? [dict get $held_before $name] : {}}]
    set after [expr {$net eq "NULL" ? {} : [held_shapes $net]}]
    utl::warn FLW 914 "Spare ECO: $name changed on the held layers: [llength $before] shapes before, [llength $after] after."
    foreach shape $before {
      if {$shape ni $after} {
        utl::report "  gone: $shape"
      }
    }
    foreach shape $after {
      if {$shape ni $before} {
        utl::report "  new:  $shape"
      }
    }
  }

  # Length and layers of every touched net, for the record.
  set lengths [open [file rootname $::env(ECO_EDITS)]_nets.tsv w]
  puts $lengths "net\tlength_um\tlayers"
  foreach net $::touched {
    set wire [$net getWire]
    set layers {}
    set length 0
    if {$wire ne "NULL"} {
      set length [expr {double([$wire getLength]) / $::dbu}]
      set shape [odb::dbShape]
      set walker [odb::dbWireShapeItr]
      $walker begin $wire
      while {[$walker next $shape]} {
        if {![$shape isVia]} {
          lappend layers [[$shape getTechLayer] getName]
        }
      }
    }
    puts $lengths "[$net getName]\t[format %.1f $length]\t[join [lsort -unique $layers] ,]"
  }
  close $lengths
  list $markers $changed $cells_changed
}

# The database is written only for a clean edit.
proc write_result {markers changed cells_changed} {
  if {$markers == 0 && [llength $changed] == 0 && !$cells_changed} {
    orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
    orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
  }
}
