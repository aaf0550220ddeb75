source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] view_header.tcl]
read_db $::env(HANDOFF_ODB)

# PARASITICS
# The kit has one set of extraction rules, so every corner gets the same extraction.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(HANDOFF_SPEF)
read_spef $::env(HANDOFF_SPEF)

# CONSTRAINTS
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
# The model would count a source latency into every arc, and the top sets its own.
set_clock_latency -source 0 [all_clocks]

# MODEL
write_timing_model -scene $::env(CORNERS) -library_name $::env(DESIGN_NAME)_$::env(CORNERS) $::env(HANDOFF_LIBERTY)
set_view_header $::env(HANDOFF_LIBERTY) "/*" "*/" "make handoff generates this file from the routed layout (flow/timing_model.tcl)."
