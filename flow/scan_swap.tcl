set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  utl::error FLW 901 "scan_en has no net"
}

set swapped 0
set left {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9]+)_ASAP7_75t_([A-Z]+)$} $name -> drive flavor]} {
    if {[regexp {^(DFF|DHL|DLL)} $name]} {
      lappend left [$inst getName]
    }
    continue
  }
  set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
  if {$twin eq "NULL"} {
    utl::error FLW 902 "no scan twin for $name"
  }

  # SWAP
  # The scan replacement command crashes on this kit, so the flop is rebuilt
  # as its twin here. SDFH has only QN, as DFFHQN does, so the function holds
  # with SE low, and the chains invert at every stage.
  set inst_name [$inst getName]
  set nets {}
  foreach term {CLK D QN} {
    dict set nets $term [[$inst findITerm $term] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $inst_name]
  dict for {term net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $term] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

if {[llength $left]} {
  utl::error FLW 903 "[llength $left] registers have no scan twin, such as [lindex $left 0]"
}
utl::info FLW 904 "Swapped $swapped flops for scan flops."
