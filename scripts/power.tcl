# LIBRARIES
foreach library $::env(POWER_LIBERTY) {
    read_liberty $library
}
foreach lef $::env(POWER_LEF) {
    read_lef $lef
}

# DESIGN AND PARASITICS
if {[info exists ::env(POWER_SPEF)]} {
    read_verilog $::env(POWER_NETLIST)
    link_design $::env(POWER_TOP)
    read_sdc $::env(POWER_SDC)
    read_spef $::env(POWER_SPEF)
    sta::redirect_file_begin $::env(POWER_PARASITICS)
    report_parasitic_annotation
    sta::redirect_file_end
} else {
    read_def $::env(POWER_DEF)
    read_sdc $::env(POWER_SDC)
    source $::env(POWER_RC)
    estimate_parasitics -placement
}

# ONE REPORT PER ACTIVITY FILE
# Every file annotates the same pins, so each read replaces the activity of the one before.
foreach saif $::env(POWER_SAIF) report $::env(POWER_REPORT) {
    read_saif -scope $::env(POWER_SCOPE) $saif
    sta::redirect_file_begin $report
    report_activity_annotation
    report_power -digits 6
    sta::redirect_file_end
}
