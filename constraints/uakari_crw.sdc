# MODE
# Sign-off reads this file through uakari_crw_func.sdc and uakari_crw_shift.sdc,
# which hold scan_en. Read alone, as the layout flow reads it, it
# gives the functional clocks and budgets with scan_en free, so that repair
# also sees the shift paths and fixes their hold.
if {![info exists constraints_mode]} {
    set constraints_mode flow
}
set shift [expr {$constraints_mode eq "shift"}]

# CLOCKS
# A speed grade's constraints set grade_core_period before they read this file.
if {![info exists grade_core_period]} {
    set grade_core_period 888
}
if {$shift} {
    set core_period 5000
    set register_period 5000
} else {
    set core_period $grade_core_period
    set register_period 4000
}
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name reg_clk -period $register_period [get_ports reg_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# TEST MODE
if {$constraints_mode eq "func"} {
    # Functional mode: scan multiplexers pass functional data and the clock
    # gates follow their functional enables.
    set_case_analysis 0 [get_ports scan_en]
} elseif {$shift} {
    # Shift mode: every scan flop loads its scan input and every clock gate is open.
    set_case_analysis 1 [get_ports scan_en]
}

# CLOCK CROSSINGS
# clk and reg_clk are asynchronous. Core signals reach the register domain only
# through two-flop synchronizers or as the read snapshot, which the core holds
# until the handshake returns, so one core period bounds them.
set_max_delay $grade_core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
# The same crossings have no hold check, since the receiving flop never samples them in a fixed phase.
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
# Register requests, addresses and write data enter the core through a
# synchronized request and are held until the acknowledge returns.
set_max_delay $grade_core_period -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
# No hold check on the same crossings, for the same reason.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have only a typical view, so they get twice the derate at the slow and fast corners.
foreach macro {fakeram7_64x256 fakeram7_64x28 fakeram_256x64} {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
    set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}

# PORT BUDGETS AND LOADS
if {$shift} {
    array set budget {setup 2000 drain 2000 register 2000 other 2000}
    array set load {setup 5 drain 5 register 5 other 5}
} else {
    array set budget {setup 355 drain 445 register 1800 other 445}
    array set load {setup 3 drain 10 register 5 other 5}
}
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]

# Every load is set before the clock arrival is measured.
set_load $load(setup) [get_ports tri_ready]
set_load $load(drain) [get_ports {drn_req_ready[*] drn_rsp_valid[*] drn_rsp_tile[*] drn_rsp_entry[*] drn_rsp_last[*] drn_rsp_empty[*]}]
set_load $load(register) [get_ports {reg_ack reg_rdata[*]}]
set_load $load(other) [get_ports {scan_out[*]}]

# Budgets count from the mean clock arrival at the registers once the tree is built.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set register_clock [at_mean_arrival reg_clk]

proc port_budget {clock delay inputs outputs} {
    if {[llength $inputs]} {
        set_input_delay {*}$clock -max $delay $inputs
        set_input_delay {*}$clock -min 0 $inputs
    }
    if {[llength $outputs]} {
        set_output_delay {*}$clock -max $delay $outputs
        set_output_delay {*}$clock -min 0 $outputs
    }
}

# CORE RESET
port_budget $core_clock $budget(other) [get_ports rst_n] {}

# SETUP STREAM
port_budget $core_clock $budget(setup) [get_ports {tri_valid tri_data[*]}] [get_ports tri_ready]

# DRAIN PORT
# drn_rsp_ready of each lane goes to the lane's output-register gate and buffer pointers, not into a flop,
# and keeps the port's budget. Inside the block it has the core period less the budget and the setup
# uncertainty: 416 ps at 888 ps, and 361 ps at the 1.2 GHz grade's 833 ps.
port_budget $core_clock $budget(drain) \
    [get_ports {drn_req_valid[*] drn_req_tile[*] drn_rsp_ready[*]}] \
    [get_ports {drn_req_ready[*] drn_rsp_valid[*] drn_rsp_tile[*] drn_rsp_entry[*] drn_rsp_last[*] drn_rsp_empty[*]}]

# REGISTER PORT
port_budget $register_clock $budget(register) \
    [get_ports {reg_rst_n reg_req reg_we reg_addr[*] reg_wdata[*]}] \
    [get_ports {reg_ack reg_rdata[*]}]

# SCAN
# Chains 0 to 15 shift on clk and chain 16 on reg_clk.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 16} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}

port_budget $core_clock $budget(other) [get_ports $core_scan_in] [get_ports $core_scan_out]
port_budget $register_clock $budget(other) [get_ports {scan_in[16]}] [get_ports {scan_out[16]}]

# Free in the layout flow, scan_en is timed like other core inputs, which
# gives its fanout a buffer tree.
if {$constraints_mode eq "flow"} {
    port_budget $core_clock $budget(other) [get_ports scan_en] {}
}
