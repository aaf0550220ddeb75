set block [ord::get_db_block]

# Port that a clock pin is fed from, through clock gates and buffers.
proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set next "NULL"
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} continue
      foreach input [[$driver getInst] getITerms] {
        if {[$input isInputSignal] && ($next eq "NULL" || [[$input getMTerm] getName] eq "CLK")} {
          set next $input
        }
      }
    }
    if {$next eq "NULL"} break
    set net [$next getNet]
  }
  return ""
}

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A synchronizer's first stage may go metastable, so it must not drive a scan output.
proc is_first_stage {inst} {
  return [regexp {(^|[./])meta($|[$\[])} [$inst getName]]
}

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
    set last [expr {[llength $order] - 1}]
    while {$last > 0 && [is_first_stage [lindex $order $last]]} {
      incr last -1
    }
    if {$last < 0 || [is_first_stage [lindex $order $last]]} {
      utl::error FLW 931 "chain $chain holds only synchronizer first stages"
    }
    set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]
    lappend chains $order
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

# DOMAINS
set domains [dict create clk {} reg_clk {}]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set source [clock_source [$inst findITerm CLK]]
  if {![dict exists $domains $source]} {
    utl::error FLW 933 "scan flop [$inst getName] is clocked from '$source'"
  }
  dict lappend domains $source $inst
}

set chains [concat \
  [order_chains [dict get $domains clk] $::env(SCAN_CHAINS_CLK)] \
  [order_chains [dict get $domains reg_clk] $::env(SCAN_CHAINS_REG_CLK)]]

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
