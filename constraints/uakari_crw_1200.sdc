set grade_core_period 833
source [file join [file dirname [info script]] uakari_crw.sdc]

# SCAN ENABLE IN THE FLOW
# scan_en is held in both modes that sign-off times. Free in the layout flow,
# it is timed as a clk input, and its paths into the reg_clk domain become
# crossings bounded by the core period, which leaves its buffer tree less than
# 400 ps at this grade. The register port's flops take it only in shift, so
# these paths get the register clock's period instead.
if {$constraints_mode eq "flow"} {
    set_max_delay 4000 -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks reg_clk]
}
