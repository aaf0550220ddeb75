source [file join [file dirname [info script]] scan_common.tcl]
set block [ord::get_db_block]

# Net that drives a chain's next scan input from a flop.
proc scan_source {inst} {
  set net [[$inst findITerm QN] getNet]
  if {$net eq "NULL"} {
    utl::error FLW 962 "[$inst getName] drives no scan net"
  }
  return $net
}

# Buffers and inverters that repair put on a scan path are removed once
# they drive nothing.
proc drop_unloaded {net} {
  if {[llength [$net getBTerms]] || [llength [$net getITerms]] != 1} {
    return 0
  }
  set driver [lindex [$net getITerms] 0]
  set inst [$driver getInst]
  if {![$driver isOutputSignal] || ![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
    return 0
  }
  set input [[$inst findITerm A] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  if {$input eq "NULL"} {
    return 1
  }
  return [expr {1 + [drop_unloaded $input]}]
}

# CHAINS FROM PLACEMENT
set chains [dict create]
set clocks [dict create]
set stream [open $::env(SCAN_CHAIN_FILE)]
gets $stream
while {[gets $stream line] >= 0} {
  lassign [split $line "\t"] chain position clock name
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 963 "chain $chain: $name is not in the layout"
  }
  dict lappend chains $chain $inst
  dict set clocks $chain $clock
}
close $stream

# ORDER BY LEAF
# The flops of one gate stay where placement put them on the chain. Within
# that run they are walked leaf by leaf, nearest leaf first, and within a
# leaf by place, so that hops between leaves of one subtree are few. Each
# chain keeps its last flop, whose path to the scan output repair may have
# shared with functional inverters.
set record [open $::env(SCAN_CHAIN_CTS_FILE) w]
puts $record "chain\tposition\tclock\tinstance"
set moved 0
set dropped 0
dict for {chain order} $chains {
  set runs {}
  set gate ""
  foreach inst $order {
    set this [clock_root [$inst findITerm CLK] 1]
    if {$this eq ""} {
      utl::error FLW 961 "no clock gate or port above [$inst getName]"
    }
    if {$this ne $gate || ![llength $runs]} {
      lappend runs {}
      set gate $this
    }
    lset runs end [concat [lindex $runs end] [list $inst]]
  }

  lassign [location [lindex $order 0]] x y
  set last [lindex $order end]
  lset runs end [lrange [lindex $runs end] 0 end-1]
  set new_order {}
  foreach run $runs {
    set leaves [dict create]
    foreach inst $run {
      dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
    }
    while {[dict size $leaves]} {
      set best ""
      dict for {leaf members} $leaves {
        lassign [centre_of $members] centre_x centre_y
        set distance [expr {abs($centre_x - $x) + abs($centre_y - $y)}]
        if {$best eq "" || $distance < [lindex $best 1]} {
          set best [list $leaf $distance]
        }
      }
      set leaf [lindex $best 0]
      set walked [walk_flops [dict get $leaves $leaf] $x $y]
      lassign [location [lindex $walked end]] x y
      lappend new_order {*}$walked
      dict unset leaves $leaf
    }
  }
  lappend new_order $last

  # The chain's scan-in net stays as it is.
  set head [[[lindex $order 0] findITerm SI] getNet]

  # STITCH AGAIN
  set old_nets {}
  set net $head
  set position 0
  foreach inst $new_order {
    set pin [$inst findITerm SI]
    if {[$pin getNet] ne $net} {
      lappend old_nets [[$pin getNet] getName]
      $pin disconnect
      $pin connect $net
      incr moved
    }
    set net [scan_source $inst]
    puts $record "$chain\t$position\t[dict get $clocks $chain]\t[$inst getName]"
    incr position
  }
  foreach name $old_nets {
    set old [$block findNet $name]
    if {$old ne "NULL"} {
      incr dropped [drop_unloaded $old]
    }
  }
}
close $record
utl::info FLW 965 "Scan chains ordered by leaf: $moved scan inputs moved, $dropped scan path buffers removed, listed in $::env(SCAN_CHAIN_CTS_FILE)."
