set block [ord::get_db_block]
source [file join [file dirname [info script]] scan_common.tcl]

# A domain's scan flops are cut into strips of equal count from west to east.
# Each strip is walked north along its western half and back south along its
# eastern half, so both ends of a chain lie near the scan pins on the south edge.
proc order_chains {flops count} {
  set keyed {}
  foreach inst $flops {
    lappend keyed [list $inst {*}[location $inst]]
  }
  set keyed [lsort -integer -index 1 $keyed]
  set chains {}
  set total [llength $keyed]
  for {set chain 0} {$chain < $count} {incr chain} {
    set strip [lrange $keyed [expr {$chain * $total / $count}] [expr {($chain + 1) * $total / $count - 1}]]
    set half [expr {[llength $strip] / 2}]
    set north [lsort -integer -index 2 [lrange $strip 0 [expr {$half - 1}]]]
    set south [lsort -integer -decreasing -index 2 [lrange $strip $half end]]
    set order {}
    foreach entry [concat $north $south] {
      lappend order [lindex $entry 0]
    }
    lappend chains [end_chain $order $chain]
  }
  return $chains
}

# Removes the buffers and tie cells that held a scan output low.
proc drop_tie {net} {
  foreach driver [$net getITerms] {
    if {![$driver isOutputSignal]} continue
    set inst [$driver getInst]
    if {![regexp {^(TIE|BUF|INV|HB)} [[$inst getMaster] getName]]} {
      utl::error FLW 932 "[$net getName] is driven by [$inst getName], not by a tie"
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      if {[llength [$input getBTerms]] == 0 && [llength [$input getITerms]] <= 1} {
        drop_tie $input
        if {[llength [$input getITerms]] == 0} {
          odb::dbNet_destroy $input
        }
      }
    }
  }
}

proc output_net {inst} {
  set qn [$inst findITerm QN]
  set net [$qn getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
    $qn connect $net
  }
  return $net
}

# Driver of a flop's clock net before the tree is built: its clock gate, or the
# clock port for the few flops that no gate serves.
proc clock_group {inst} {
  set net [[$inst findITerm CLK] getNet]
  foreach driver [$net getITerms] {
    if {[$driver isOutputSignal]} {
      return [[$driver getInst] getName]
    }
  }
  foreach bterm [$net getBTerms] {
    return [$bterm getName]
  }
  return [$net getName]
}

# Hops between flops under different clock gates cross subtrees whose
# latencies differ by more than a short scan path takes at FF, so each needs
# hold buffers. The flops of one gate are therefore kept together. The gate
# groups are strung on the same strips as the flops above, by the centre of
# their flops, and the chains are then cut from that string in equal counts,
# which splits a group only where a cut falls inside it. The chains named in
# long take the flops left over from equal counts.
proc order_chains_by_gate {flops count long} {
  set groups [dict create]
  foreach inst $flops {
    dict lappend groups [clock_group $inst] $inst
  }
  set keyed {}
  dict for {group members} $groups {
    lappend keyed [list $members {*}[centre_of $members] [llength $members]]
  }
  set keyed [lsort -integer -index 1 $keyed]

  set total [llength $flops]
  set strips [lrepeat $count {}]
  set counted 0
  foreach entry $keyed {
    set middle [expr {$counted + [lindex $entry 3] / 2}]
    set strip [expr {min($count - 1, $middle * $count / $total)}]
    lset strips $strip [concat [lindex $strips $strip] [list $entry]]
    incr counted [lindex $entry 3]
  }

  set string {}
  set x 0
  set y 0
  foreach strip $strips {
    set size 0
    foreach entry $strip {
      incr size [lindex $entry 3]
    }
    set north {}
    set south {}
    set counted 0
    foreach entry $strip {
      if {$counted + [lindex $entry 3] / 2 < $size / 2} {
        lappend north $entry
      } else {
        lappend south $entry
      }
      incr counted [lindex $entry 3]
    }
    foreach entry [concat [lsort -integer -index 2 $north] [lsort -integer -decreasing -index 2 $south]] {
      set order [walk_flops [lindex $entry 0] $x $y]
      lassign [location [lindex $order end]] x y
      lappend string {*}$order
    }
  }

  set base [expr {$total / $count}]
  if {[llength $long] != $total % $count} {
    utl::error FLW 938 "[expr {$total % $count}] chains must be one flop longer, and [llength $long] are named: $long"
  }
  set chains {}
  set start 0
  for {set chain 0} {$chain < $count} {incr chain} {
    set end [expr {$start + $base + ($chain in $long) - 1}]
    lappend chains [end_chain [lrange $string $start $end] $chain]
    set start [expr {$end + 1}]
  }
  return $chains
}

# DOMAINS
set domains [dict create clk {} reg_clk {}]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set source [clock_root [$inst findITerm CLK]]
  if {![dict exists $domains $source]} {
    utl::error FLW 933 "scan flop [$inst getName] is clocked from '$source'"
  }
  dict lappend domains $source $inst
}

set scan_order [expr {[info exists ::env(SCAN_ORDER)] ? $::env(SCAN_ORDER) : "strips"}]
if {$scan_order eq "strips"} {
  set chains [concat \
    [order_chains [dict get $domains clk] $::env(SCAN_CHAINS_CLK)] \
    [order_chains [dict get $domains reg_clk] $::env(SCAN_CHAINS_REG_CLK)]]
} elseif {$scan_order eq "gates"} {
  set chains [concat \
    [order_chains_by_gate [dict get $domains clk] $::env(SCAN_CHAINS_CLK) $::env(SCAN_LONG_CHAINS_CLK)] \
    [order_chains_by_gate [dict get $domains reg_clk] $::env(SCAN_CHAINS_REG_CLK) {}]]
} else {
  utl::error FLW 937 "SCAN_ORDER is '$scan_order', not strips or gates"
}

# STITCH
set record [open $::env(SCAN_CHAIN_FILE) w]
puts $record "chain\tposition\tclock\tinstance"
set index 0
foreach order $chains {
  set clock [expr {$index < $::env(SCAN_CHAINS_CLK) ? "clk" : "reg_clk"}]
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    utl::error FLW 934 "no scan ports for chain $index"
  }

  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [$scan_in getName]]
    $scan_in connect $net
  }
  set position 0
  foreach inst $order {
    [$inst findITerm SI] connect $net
    set net [output_net $inst]
    puts $record "$index\t$position\t$clock\t[$inst getName]"
    incr position
  }

  set tie_net [$scan_out getNet]
  $scan_out disconnect
  if {$tie_net ne "NULL"} {
    foreach iterm [$tie_net getITerms] {
      if {[$iterm isInputSignal]} {
        utl::error FLW 936 "[$scan_out getName] is also read inside the block"
      }
    }
    drop_tie $tie_net
    if {[llength [$tie_net getITerms]] == 0 && [llength [$tie_net getBTerms]] == 0} {
      odb::dbNet_destroy $tie_net
    }
  }
  $scan_out connect $net
  incr index
}
close $record
utl::info FLW 935 "Stitched $index scan chains, listed in $::env(SCAN_CHAIN_FILE)."
