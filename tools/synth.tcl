set root [file dirname [file dirname [file normalize [info script]]]]
set out [file normalize [lindex $argv 0]]
set file_list [lindex $argv 1]
set parameters [lrange $argv 2 end]
if {$out eq ""} {
    error "usage: gatesyn tools/synth.tcl OUT_DIR \[FILE_LIST\]"
}
if {$file_list eq ""} {
    set file_list $root/rtl/files.f
}
file mkdir $out
set_thread_count 4

# Words of a file list, without comments; $FLOW_HOME and relative paths are resolved.
proc read_list {path} {
    set channel [open $path]
    set words {}
    foreach line [split [read $channel] "\n"] {
        set word [string map [list {$FLOW_HOME} $::env(FLOW_HOME)] [string trim $line]]
        if {$word eq "" || [string match "#*" $word] || [string match "//*" $word]} continue
        if {[file pathtype $word] ne "absolute"} {
            if {[file exists $::root/$word]} {
                set word $::root/$word
            } else {
                set word [file join [file dirname $path] $word]
            }
        }
        lappend words $word
    }
    close $channel
    return $words
}

# LIBRARIES
foreach liberty [read_list $root/tools/liberty.f] {
    read_liberty $liberty
}

# CELL CHOICE
# Flops must be DFFHQN, whose scan twin SDFH is swapped in after the floorplan.
# DFFHQx4 and DFFLQx4 have no scan twin, and no scan flop has an asynchronous reset.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* SDF*}

# gatesyn has no bound on a flavour's share. A higher price on the leakiest
# twin (the default is 0.04) steers it away from SLVT, which leaks six times as
# much as LVT at SS. The recipe then checks the share against its limit of 35%.
set_layout_estimate -figures {leak_price 0.3}

# A speed grade names a file of its own settings, read here.
if {[info exists ::env(SYNTH_GRADE_SETTINGS)]} {
    source $::env(SYNTH_GRADE_SETTINGS)
}

# REGISTERS
# Registers keep their names and count, and never store the complement, so
# that the sign-off RTL check pairs them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {rst_n reg_rst_n}

# DESIGN
# Trial sizes take the top's parameters as NAME=VALUE words after the file list.
set parameter_options {}
foreach parameter $parameters {
    lappend parameter_options -parameter $parameter
}
read_rtl -top uakari_crw {*}$parameter_options {*}[read_list $file_list]

# Cells are grouped by module for the unit counts; logic is still optimised across the borders.
set_keep_hierarchy -all -across

set functional_sdc $root/constraints/uakari_crw_func.sdc
if {[info exists ::env(SYNTH_SDC)]} {
    set functional_sdc $::env(SYNTH_SDC)
}
read_sdc -read_dir /opt/signoff $functional_sdc

# The clock gates are instantiated cells, and a gate whose enable turns out constant would otherwise go.
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]

# SYNTHESIS
synthesize -stages $out/stages

# RESULTS
write_netlist -flat -paths $out/uakari_crw.v
report_results > $out/results.txt
report_estimate > $out/estimate.txt
report_cell_usage > $out/cell_usage.txt
report_self_check > $out/self_check.txt
write_register_record -flat $out/registers.tsv

# Cells by unit, the first level of the hierarchy; the top's own cells count under its name.
set unit_cells [dict create]
foreach cell [get_cells *] {
    set path [split [get_full_name $cell] /]
    if {[llength $path] > 1} {
        dict incr unit_cells [lindex $path 0]
    } else {
        dict incr unit_cells uakari_crw
    }
}
set unit_report [open $out/cells_by_unit.tsv w]
puts $unit_report "unit\tcells"
foreach unit [lsort [dict keys $unit_cells]] {
    puts $unit_report "$unit\t[dict get $unit_cells $unit]"
}
puts $unit_report "total\t[llength [get_cells *]]"
close $unit_report
