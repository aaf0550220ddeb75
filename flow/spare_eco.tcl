source $::env(SCRIPTS_DIR)/load.tcl
set_thread_count 4
load_design $::env(ECO_BASE)/6_final.odb $::env(ECO_BASE)/6_final.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# LOGIC
# The input-wait flag of STATUS[1] and its read path, in the kinds that the
# spare groups hold. Each line is a gate: its name, kind, output net and its
# inputs. A name in capitals is a net of the released layout, found below;
# TIE leaves the pin on its group's tie net. inv takes a spare inverter or a
# NOR2 with its other input tied.
set gates {
  valid       buf   valid       {A VALID}
  wait_low    nand2 wait_low    {A valid B READY_LOW}
  address0    inv   address0    {A ADDRESS0_LOW}
  upper       nand2 upper       {A ADDRESS3_LOW B ADDRESS2_LOW}
  lower       nand2 lower       {A ADDRESS1_LOW B address0}
  select      nor2  select      {A upper B lower}
  take_low    nand2 take_low    {A READ_ENABLE B select}
  reset       inv   reset       {A RESET_LOW}
  clear       nand2 clear       {A take_low B RESET_LOW}
  flag_next   oai22 flag_next   {A1 wait_low A2 reset B1 flag_low B2 clear}
  flag        inv   flag        {A flag_low}
  flag_select nand2 flag_select {A select B flag}
  read_low    inv   read_low    {A READ_OLD}
  read_next   nand2 read_next   {A read_low B flag_select}
}
# The flag register: a spare scan flop on the free core clock. Its QN is the
# inverted flag, so the register holds the flag itself, as synthesis would.
set register {input_wait flag_next flag_low}
set masters {
  buf   BUFx4_ASAP7_75t_R
  inv   INVx2_ASAP7_75t_R
  nand2 NAND2x1_ASAP7_75t_R
  nor2  NOR2x1_ASAP7_75t_R
  oai22 OAI22x1_ASAP7_75t_R
  sdfh  SDFHx1_ASAP7_75t_R
}
set tie_master TIELOx1_ASAP7_75t_R
# Layers that the new wiring may use. M6 to M9 and the vias onto M6 keep
# their masks.
set eco_layers M2-M5
set held_layers {M6 M7 M8 M9 V5 V6 V7 V8}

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

# tri_valid is taken at its pin: the net behind its input buffer climbs to M7.
# tri_ready is taken inverted from its register, since a load on the net ahead
# of its output buffer, which a single INVx1 drives, cost its output 12 ps at SS.
dict set nets VALID [[$block findBTerm tri_valid] getNet]
dict set nets READY_LOW [[[register_named u_intake.tri_ready] findITerm QN] getNet]
foreach bit {0 1 2 3} {
  dict set nets ADDRESS${bit}_LOW [pin_net "u_regs.op_address\[$bit\]\$_DFF_P_" QN]
}
dict set nets READ_ENABLE [pin_net u_core_regs.u_gate_read.u_icg ENA]
dict set nets RESET_LOW [pin_net "u_reset.reset_core_regs\$_DFF_P_" QN]
set read_register [find_inst "u_core_regs.core_read_data\[1\]\$_DFF_P_"]
dict set nets READ_OLD [[$read_register findITerm D] getNet]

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

define_process_corner -ext_model_index 0 X
read_extraction before
lassign [slack_figures] setup_before hold_before
utl::info FLW 904 "Before the ECO: worst setup slack at SS $setup_before, worst hold slack at FF $hold_before."

# The setup stream's ports, whose nets the ECO loads.
proc port_figures {when} {
  foreach {port direction} {tri_valid -from tri_ready -to} {
    foreach {corner delay check} {slow max setup fast min hold} {
      set path [lindex [find_timing_paths $direction [get_ports $port] -path_delay $delay -corner $corner -sort_by_slack] 0]
      utl::info FLW 917 "Spare ECO, $when: worst $check slack [expr {$direction eq {-from} ? {from} : {to}}] $port [format %.1f [get_property $path slack]] ps at $corner, at [get_full_name [get_property $path endpoint]]."
    }
  }
}
port_figures before

# SPARE CELLS
# A spare is a cell whose every input is on the net of a tie cell and whose
# output is open. The groups are found from the tie cells.
set free {}
set tie_nets {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $tie_master} continue
  set net NULL
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set net [$iterm getNet]
    }
  }
  foreach iterm [$net getITerms] {
    set spare [$iterm getInst]
    if {$spare eq $inst || [lsearch -exact $free $spare] >= 0} continue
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
      lappend free $spare
      dict set tie_nets $spare $net
    }
  }
}
utl::info FLW 905 "[llength $free] spare cells found on [llength [lsort -unique [dict values $tie_nets]]] tie nets."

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

set places [dict create]
dict set places input_wait [center $read_register]
foreach round {0 1 2 3} {
  set taken [dict create]
  foreach {name kind output inputs} $gates {
    set points {}
    set released {}
    foreach net [concat [list $output] [dict values $inputs]] {
      if {$net eq "TIE"} continue
      if {[dict exists $::nets $net] && [llength [[dict get $::nets $net] getBTerms]]} {
        set released [net_points $net]
        break
      }
      lappend released {*}[net_points $net]
      foreach {other other_kind other_output other_inputs} $gates {
        if {$other ne $name && ($other_output eq $net || $net in [dict values $other_inputs]) && [dict exists $places $other]} {
          lappend points [dict get $places $other]
        }
      }
      if {$net in [lrange $register 1 2] && [dict exists $places input_wait]} {
        lappend points [dict get $places input_wait]
      }
    }
    if {[llength $released]} {
      set points $released
    } elseif {[llength $points] == 0} {
      lappend points [center $read_register]
    }
    set spare [nearest_spare $kind [mean $points]]
    set free [lsearch -all -inline -not -exact $free $spare]
    dict set taken $name $spare
    if {$round == 3} {
      utl::info FLW 919 "Spare ECO: $name aims at [microns [mean $points]] from [llength $points] pins and takes [$spare getName] at [microns [center $spare]]."
    }
  }
  set points [list [center $read_register]]
  foreach {name kind output inputs} $gates {
    if {$output in [lrange $register 1 2] || [lindex $register 1] in [dict values $inputs] || [lindex $register 2] in [dict values $inputs]} {
      lappend points [center [dict get $taken $name]]
    }
  }
  set flop [nearest_spare sdfh [mean $points]]
  dict set taken input_wait $flop
  foreach name [dict keys $taken] {
    dict set places $name [center [dict get $taken $name]]
  }
  if {$round < 3} {
    foreach spare [dict values $taken] {
      if {$spare ne $flop} {
        lappend free $spare
      }
    }
  }
}
set free [lsearch -all -inline -not -exact $free $flop]

# CLOCK
# The nearest leaf of the free core clock, whose wires stay below M6. A leaf is
# free when the way back to the clk port passes buffers and inverters only.
proc free_clock {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return [expr {[[lindex [$net getBTerms] 0] getName] eq "clk"}]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV|CKINV|HB)} [[$driver getMaster] getName]]} {
      return 0
    }
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  return 0
}

lassign [center $flop] flop_x flop_y
set clock ""
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [llength [held_shapes $net]] || ![free_clock $net]} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [center [$iterm getInst]] x y
    set distance [expr {abs($x - $flop_x) + abs($y - $flop_y)}]
    if {$clock eq "" || $distance < [lindex $clock 0]} {
      set clock [list $distance $net]
    }
  }
}
if {$clock eq ""} {
  utl::error FLW 908 "Spare ECO: no leaf of the free core clock below M6."
}
set clock [lindex $clock 1]
# SCAN CHAIN
# The flag joins a core clock chain after its nearest flop whose output net
# stays below M6, and takes that flop's scan enable.
set chain_file [open $::env(ECO_CHAINS_IN)]
set header [gets $chain_file]
set chains [dict create]
set clocks [dict create]
while {[gets $chain_file line] >= 0} {
  lassign [split $line \t] chain position domain name
  dict lappend chains $chain $name
  dict set clocks $chain $domain
}
close $chain_file

set best ""
dict for {chain order} $chains {
  if {[dict get $clocks $chain] ne "clk"} continue
  for {set position 0} {$position + 1 < [llength $order]} {incr position} {
    set inst [$block findInst [lindex $order $position]]
    set output [[$inst findITerm QN] getNet]
    lassign [center $inst] x y
    set distance [expr {abs($x - $flop_x) + abs($y - $flop_y)}]
    if {($best eq "" || $distance < [lindex $best 0]) && [llength [held_shapes $output]] == 0} {
      set best [list $distance $chain $position]
    }
  }
}
lassign $best distance chain position
set order [dict get $chains $chain]
set before [$block findInst [lindex $order $position]]
set after [$block findInst [lindex $order [expr {$position + 1}]]]

# The short way from the flop before missed hold at FF by 1 ps, so the scan
# input passes a spare buffer.
set scan_buffer [nearest_spare buf [center $flop]]
set free [lsearch -all -inline -not -exact $free $scan_buffer]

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

set watched {}
foreach name {VALID READY_LOW ADDRESS0_LOW ADDRESS1_LOW ADDRESS2_LOW ADDRESS3_LOW READ_ENABLE RESET_LOW READ_OLD} {
  lappend watched "net [[dict get $nets $name] getName]" [list -through [driver_pin [dict get $nets $name]]]
}
lappend watched "net [[[$before findITerm QN] getNet] getName]" [list -through [driver_pin [[$before findITerm QN] getNet]]]
foreach iterm [$clock getITerms] {
  if {[$iterm isOutputSignal]} continue
  set sink [get_cells [[$iterm getInst] getName]]
  lappend watched "from [[$iterm getInst] getName]" [list -from $sink]
  lappend watched "to [[$iterm getInst] getName]" [list -to $sink]
}
set watched_before [dict create]
foreach {label options} $watched {
  dict set watched_before $label [worst_slack {*}$options]
}

# Every cell with its master, place and orientation, to hold the base layers.
proc cell_list {} {
  set cells {}
  foreach inst [$::block getInsts] {
    lappend cells [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  lsort $cells
}
set cells_before [cell_list]

# EDITS
global_route -start_incremental
set touched {}
set ripped {}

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

set edits [open $::env(ECO_EDITS) w]
puts $edits "gate\tspare\tmaster\tx_um\ty_um\tpins"
foreach {name kind output inputs} $gates {
  new_net $output
}
new_net flag_low
# Spare gates are dont_touch until they are taken, and again once wired.
foreach spare [dict values $taken] {
  $spare setDoNotTouch 0
}
foreach {name kind output inputs} $gates {
  set spare [dict get $taken $name]
  set master [[$spare getMaster] getName]
  set tie [dict get $tie_nets $spare]
  set wiring {}
  if {$kind eq "inv" && $master eq [dict get $masters nor2]} {
    set inputs [list A [dict get $inputs A] B TIE]
  }
  foreach {pin net} $inputs {
    if {$net ne "TIE"} {
      connect_pin [$spare findITerm $pin] [dict get $nets $net]
    }
    lappend wiring "$pin=[expr {$net eq {TIE} ? [$tie getName] : [[dict get $nets $net] getName]}]"
  }
  connect_pin [$spare findITerm Y] [dict get $nets $output]
  lappend wiring "Y=[[dict get $nets $output] getName]"
  puts $edits "$name\t[$spare getName]\t$master\t[join [microns [center $spare]] \t]\t[join $wiring { }]"
}

# The read register takes the new data input; its old net goes to read_low.
connect_pin [$read_register findITerm D] [dict get $nets read_next]

connect_pin [$flop findITerm CLK] $clock
connect_pin [$flop findITerm D] [dict get $nets flag_next]
connect_pin [$flop findITerm QN] [dict get $nets flag_low]

# SCAN CHAIN
$scan_buffer setDoNotTouch 0
connect_pin [$scan_buffer findITerm A] [[$before findITerm QN] getNet]
connect_pin [$scan_buffer findITerm Y] [new_net scan_in]
$scan_buffer setDoNotTouch 1
dict set taken scan_in $scan_buffer
puts $edits "scan_in\t[$scan_buffer getName]\t[[$scan_buffer getMaster] getName]\t[join [microns [center $scan_buffer]] \t]\tA=[[[$before findITerm QN] getNet] getName] Y=[[dict get $nets scan_in] getName]"
connect_pin [$flop findITerm SI] [dict get $nets scan_in]
connect_pin [$after findITerm SI] [dict get $nets flag_low]
connect_pin [$flop findITerm SE] [[$after findITerm SE] getNet]
dict set chains $chain [linsert $order [expr {$position + 1}] [$flop getName]]
puts $edits "input_wait\t[$flop getName]\t[[$flop getMaster] getName]\t[join [microns [center $flop]] \t]\tCLK=[$clock getName] D=[[dict get $nets flag_next] getName] QN=[[dict get $nets flag_low] getName] SI=[[dict get $nets scan_in] getName] SE=[[[$after findITerm SE] getNet] getName]"
puts $edits "read\t[$read_register getName]\t[[$read_register getMaster] getName]\t[join [microns [center $read_register]] \t]\tD=[[dict get $nets read_next] getName]"
puts $edits "chain\t[$after getName]\t[[$after getMaster] getName]\t[join [microns [center $after]] \t]\tSI=[[dict get $nets flag_low] getName]"
close $edits
utl::info FLW 909 "[$flop getName] joins chain $chain after [$before getName], clocked by [$clock getName]."

set chain_file [open $::env(ECO_CHAINS_OUT) w]
puts $chain_file $header
dict for {chain order} $chains {
  set position 0
  foreach name $order {
    puts $chain_file "$chain\t$position\t[dict get $clocks $chain]\t$name"
    incr position
  }
}
close $chain_file

foreach spare [dict values $taken] {
  if {$spare ne $flop} {
    $spare setDoNotTouch 1
  }
}

# CHECKS
# Each touched net has one driver. Every used spare has each input wired; the
# tie nets keep their cells.
foreach net $touched {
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
foreach spare [concat [dict values $taken]] {
  foreach iterm [$spare getITerms] {
    if {[$iterm getSigType] in {SIGNAL CLOCK} && [$iterm getNet] eq "NULL"} {
      utl::error FLW 911 "Spare ECO: [$spare getName]/[[$iterm getMTerm] getName] is open."
    }
  }
}

# ROUTING
# Nets that lost a pin are routed again from scratch; nets that only gained
# one keep their wires and get a branch. Neither may touch the held layers.
set held_before [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set shapes [held_shapes $net]
  if {[llength $shapes]} {
    dict set held_before [$net getName] $shapes
  }
}
foreach net $ripped {
  if {[dict exists $held_before [$net getName]]} {
    utl::error FLW 912 "Spare ECO: [$net getName] loses a pin and has wires on the held layers."
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set_routing_layers -signal $eco_layers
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
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  set before [expr {[dict exists $held_before $name] ? [dict get $held_before $name] : {}}]
  if {[held_shapes $net] ne $before} {
    lappend changed $name
  }
}
dict for {name shapes} $held_before {
  if {[$block findNet $name] eq "NULL"} {
    lappend changed $name
  }
}
set cells_changed [expr {[cell_list] ne $cells_before}]
utl::info FLW 913 "Spare ECO: [llength $touched] nets touched, [llength $ripped] routed again, $markers DRC markers, [llength $changed] nets changed on the held layers, cells [expr {$cells_changed ? {changed} : {unchanged}}]."
foreach name $changed {
  set net [$block findNet $name]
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
foreach net $touched {
  set wire [$net getWire]
  set layers {}
  set length 0
  if {$wire ne "NULL"} {
    set length [expr {double([$wire getLength]) / $dbu}]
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

# TIMING AFTER
read_extraction after
lassign [slack_figures] setup_after hold_after
utl::info FLW 915 "After the ECO: worst setup slack at SS $setup_after, worst hold slack at FF $hold_after."
port_figures after

# New paths, setup at SS and hold at FF.
set flop_cell [get_cells [$flop getName]]
foreach {label options} [list \
    "into the flag" [list -to [get_pins "[$flop getName]/D"]] \
    "flag to the read register" [list -from $flop_cell -to [get_cells [$read_register getName]]] \
    "scan into the flag" [list -to [get_pins "[$flop getName]/SI"]] \
    "scan out of the flag" [list -from $flop_cell -to [get_pins "[$after getName]/SI"]]] {
  lassign [worst_slack {*}$options] setup hold
  utl::info FLW 916 "Spare ECO: $label, setup $setup ps at SS, hold $hold ps at FF."
}
foreach {label options} $watched {
  lassign [dict get $watched_before $label] setup_old hold_old
  lassign [worst_slack {*}$options] setup hold
  utl::info FLW 918 "Spare ECO: $label, setup $setup_old -> $setup ps at SS, hold $hold_old -> $hold ps at FF."
}

if {$markers == 0 && [llength $changed] == 0 && !$cells_changed} {
  orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
  orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
}
