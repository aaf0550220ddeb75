read_db $::env(PLACED_ODB)
write_def $::env(PLACED_DEF)
if {[info exists ::env(PLACED_NETLIST)]} {
  write_verilog $::env(PLACED_NETLIST)
}
