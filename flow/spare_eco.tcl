source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] spare_common.tcl]
load_base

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

timing_before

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

find_spares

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
set watched_before [watch $watched]

set cells_before [cell_list]

# EDITS
set edits [start_edits]
foreach {name kind output inputs} $gates {
  new_net $output
}
new_net flag_low
# Spare gates are dont_touch until they are taken, and again once wired.
foreach spare [dict values $taken] {
  $spare setDoNotTouch 0
}
wire_gates $gates $taken $edits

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

check_edits [dict values $taken]
lassign [route_edits] markers changed cells_changed

# TIMING AFTER
timing_after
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
report_watched $watched $watched_before

write_result $markers $changed $cells_changed
