source [file join [file dirname [info script]] corners.tcl]
read_db $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)

# CONSTRAINTS
# The port budgets count from the mean clock arrival of the built tree.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_MODE_SDC)
write_sdc $::env(HANDOFF_SDC)

# DRIVING CELLS
# write_sdc names the first corner's library in each set_driving_cell, which a
# session at another corner does not have. The cell name alone is kept.
set stream [open $::env(HANDOFF_SDC)]
set text [read $stream]
close $stream
regsub -all -line {^(set_driving_cell) -library \S+} $text {\1} text
set stream [open $::env(HANDOFF_SDC) w]
puts -nonewline $stream $text
close $stream
