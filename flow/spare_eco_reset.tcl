source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] spare_common.tcl]
load_base

# LOGIC
# The register port starts no access at an edge that samples reg_rst_n low,
# and its operation registers load only while reg_req is high. Each line is a
# gate: its name, kind, output net and inputs, with nets of the released
# layout in capitals. inv takes a spare inverter or a NOR2 with its other
# input tied.
set gates {
  reset_low        inv   reset_low        {A RESET}
  request_live     nor2  request_live     {A REQUEST_LOW B reset_low}
  enable_low       nand2 enable_low       {A IDLE B REQUEST_PIN}
  operation_enable inv   operation_enable {A enable_low}
}
# The start term's AND-OR takes request_live in place of the inverted request
# flop, and the operation clock gate takes operation_enable in place of idle.
set moves {
  START_GATE A1 request_live
  OPERATION_GATE ENA operation_enable
}

# RELEASED NETS
# reg_req and reg_rst_n are taken behind their input buffers.
proc port_net {port} {
  set net [[$::block findBTerm $port] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      foreach pin [[$iterm getInst] getITerms] {
        if {[$pin isOutputSignal]} {
          return [$pin getNet]
        }
      }
    }
  }
  utl::error FLW 920 "Spare ECO: no input buffer on $port."
}

# The inputs of an instance, by pin name.
proc input_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  return $nets
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

dict set nets RESET [port_net reg_rst_n]
dict set nets REQUEST_PIN [port_net reg_req]
dict set nets REQUEST_LOW [[[register_named u_regs.request] findITerm QN] getNet]
set operation_gate [find_inst u_regs.u_gate_operation.u_icg]
dict set nets IDLE [[$operation_gate findITerm ENA] getNet]

# The start term is the one other load of idle. Its A1 input must be the
# request flop, inverted.
set start_gate NULL
foreach iterm [[dict get $nets IDLE] getITerms] {
  if {[$iterm isInputSignal] && [$iterm getInst] ne $operation_gate} {
    if {$start_gate ne "NULL"} {
      utl::error FLW 921 "Spare ECO: idle has more than one load besides the operation clock gate."
    }
    set start_gate [$iterm getInst]
  }
}
set request_inverter [driver_of [dict get [input_nets $start_gate] A1]]
if {![string match AO21* [[$start_gate getMaster] getName]] || ![string match INV* [[$request_inverter getMaster] getName]]
    || [dict get [input_nets $request_inverter] A] ne [dict get $nets REQUEST_LOW]} {
  utl::error FLW 922 "Spare ECO: [$start_gate getName] is not the start term of the request flop."
}
dict set nets REQUEST [[$start_gate findITerm A1] getNet]
set targets [dict create START_GATE $start_gate OPERATION_GATE $operation_gate]
utl::info FLW 923 "Spare ECO: start term [$start_gate getName], idle [[dict get $nets IDLE] getName], request [[dict get $nets REQUEST] getName]."

# TIMING BEFORE
timing_before

find_spares

# PLACES
# Each gate goes to the spare nearest to the pins of the released nets that
# it reads and to the cell that it drives. A gate with only new nets aims at
# its neighbours, over a few rounds.
set core_request [register_named u_regs.core_request]
set places [dict create]
foreach round {0 1 2} {
  set taken [dict create]
  foreach {name kind output inputs} $gates {
    set points {}
    foreach net [dict values $inputs] {
      if {[dict exists $nets $net]} {
        lappend points {*}[net_points $net]
      }
    }
    foreach {target pin moved} $moves {
      if {$moved eq $output} {
        lappend points [center [dict get $targets $target]]
      }
    }
    foreach {other other_kind other_output other_inputs} $gates {
      if {$other ne $name && ($other_output in [dict values $inputs] || $output in [dict values $other_inputs])
          && [dict exists $places $other]} {
        lappend points [dict get $places $other]
      }
    }
    if {[llength $points] == 0} {
      lappend points [center $core_request]
    }
    set spare [nearest_spare $kind [mean $points]]
    set free [lsearch -all -inline -not -exact $free $spare]
    dict set taken $name $spare
    if {$round == 2} {
      utl::info FLW 919 "Spare ECO: $name aims at [microns [mean $points]] from [llength $points] pins and takes [$spare getName] at [microns [center $spare]]."
    }
  }
  foreach name [dict keys $taken] {
    dict set places $name [center [dict get $taken $name]]
  }
  if {$round < 2} {
    lappend free {*}[dict values $taken]
  }
}

# WATCHED PATHS
# The worst paths through the driver of each released net that the edit
# loads or reroutes, and into the two cells whose inputs move.
set watched {}
foreach name {RESET REQUEST_PIN REQUEST_LOW IDLE REQUEST} {
  lappend watched "net [[dict get $nets $name] getName]" [list -through [driver_pin [dict get $nets $name]]]
}
lappend watched "into [$core_request getName]" [list -to [get_pins "[$core_request getName]/D"]]
lappend watched "into [$operation_gate getName]" [list -to [get_pins "[$operation_gate getName]/ENA"]]
set watched_before [watch $watched]
set cells_before [cell_list]

# EDITS
set edits [start_edits]
foreach {name kind output inputs} $gates {
  new_net $output
}
# Spare gates are dont_touch until they are taken, and again once wired.
foreach spare [dict values $taken] {
  $spare setDoNotTouch 0
}
wire_gates $gates $taken $edits
foreach {target pin moved} $moves {
  set inst [dict get $targets $target]
  set old [[$inst findITerm $pin] getNet]
  connect_pin [$inst findITerm $pin] [dict get $nets $moved]
  puts $edits "[string tolower $target]\t[$inst getName]\t[[$inst getMaster] getName]\t[join [microns [center $inst]] \t]\t$pin=[[dict get $nets $moved] getName] (was [$old getName])"
}
close $edits
foreach spare [dict values $taken] {
  $spare setDoNotTouch 1
}

# No register is added, so the chains stay as released.
file copy -force $::env(ECO_CHAINS_IN) $::env(ECO_CHAINS_OUT)

check_edits [concat [dict values $taken] [dict values $targets]]
lassign [route_edits] markers changed cells_changed

# TIMING AFTER
timing_after
report_watched $watched $watched_before

write_result $markers $changed $cells_changed
