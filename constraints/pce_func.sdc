# pce functional mode

# Clocks
create_clock -name clk -period 689 [get_ports clk]
create_clock -name ring_clk -period 8000 [get_ports ring_clk]
set_clock_uncertainty -setup 21 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Propagate clocks once the layout flow has built the tree and sources this file again
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Mode
# Hold scan_en low, because shift is timed in its own mode and no scan input path is live in this one.
# The layout flow sets ::flow_scan_free and leaves scan_en free instead, so that its repairs also see
# the shift paths' hold and the scan enable's slew.
set scan_free [expr {[info exists ::flow_scan_free] && $::flow_scan_free}]
if {!$scan_free} {
    set_case_analysis 0 [get_ports scan_en]
}
# Hold test_mode low, because only the tester raises it to bypass the reset synchronizers.
# The layout flow leaves test_mode free as well, so that its repairs buffer the net for its slew.
if {!$scan_free} {
    set_case_analysis 0 [get_ports test_mode]
}

# Drive and load every port
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Read the grade set-up for this corner
if {[info exists ::env(GRADE_DIR)]} {
    set grade_dir $::env(GRADE_DIR)
} else {
    set grade_dir [file join [file dirname [info script]] .. build grade]
}
if {[info exists ::SIGNOFF_ROLE]} {
    set grade_role $::SIGNOFF_ROLE
} elseif {[info exists ::env(SIGNOFF_ROLE)]} {
    set grade_role $::env(SIGNOFF_ROLE)
} else {
    # Use the slow corner's derates outside sign-off, where the flow times every corner in one session.
    set grade_role slow
}
foreach grade_file [list derate_$grade_role.sdc transition.sdc] {
    set grade_path [file join $grade_dir $grade_file]
    if {![file exists $grade_path]} {
        error "pce_func.sdc: $grade_path is missing; run scripts/grade.tcl first"
    }
    source $grade_path
}

# Port budgets
source /opt/signoff/sdc.tcl

# Luma candidates on clk
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 250 [get_ports {luma_valid luma_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {luma_valid luma_data[*]}]
set_output_delay {*}$outside -max 250 [get_ports luma_ready]
set_output_delay {*}$outside -min 0 [get_ports luma_ready]

# Prediction request on clk
set_output_delay {*}$outside -max 300 [get_ports {pred_req_valid pred_req_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {pred_req_valid pred_req_data[*]}]
set_input_delay {*}$outside -max 300 [get_ports pred_req_ready]
set_input_delay {*}$outside -min 0 [get_ports pred_req_ready]

# Prediction return on clk
set_input_delay {*}$outside -max 300 [get_ports {pred_rsp_valid pred_rsp_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {pred_rsp_valid pred_rsp_data[*]}]
set_output_delay {*}$outside -max 300 [get_ports pred_rsp_ready]
set_output_delay {*}$outside -min 0 [get_ports pred_rsp_ready]

# Chroma source stream on clk
set_input_delay {*}$outside -max 330 [get_ports {src_tvalid src_tdata[*] src_tlast}]
set_input_delay {*}$outside -min 0 [get_ports {src_tvalid src_tdata[*] src_tlast}]
set_output_delay {*}$outside -max 330 [get_ports src_tready]
set_output_delay {*}$outside -min 0 [get_ports src_tready]

# Verdicts on clk
set_output_delay {*}$outside -max 370 [get_ports {verdict_valid verdict_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {verdict_valid verdict_data[*]}]
set_input_delay {*}$outside -max 370 [get_ports verdict_ready]
set_input_delay {*}$outside -min 0 [get_ports verdict_ready]

# Scan chains 0 to 15 on clk, with the shift share of the period (40%)
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 16} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$outside -max 276 [get_ports $core_scan_in]
set_input_delay {*}$outside -min 0 [get_ports $core_scan_in]
set_output_delay {*}$outside -max 276 [get_ports $core_scan_out]
set_output_delay {*}$outside -min 0 [get_ports $core_scan_out]

# Scan enable and test mode in the layout flow alone. Each changes only between shift and capture,
# or between test and mission, at the 10 ns shift clock, so its setup is bounded by the shift period
# less the tester's 4 ns, while its hold is checked at the core clock's edges as in the shift mode.
if {$scan_free} {
    set_input_delay {*}$outside -max 276 [get_ports {scan_en test_mode}]
    set_input_delay {*}$outside -min 0 [get_ports {scan_en test_mode}]
    set_max_delay 6000 -from [get_ports {scan_en test_mode}]
}

# Configuration ring on ring_clk
set outside [at_mean_arrival ring_clk]
set_input_delay {*}$outside -max 3200 [get_ports {ring_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {ring_in[*]}]
set_output_delay {*}$outside -max 3200 [get_ports {ring_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {ring_out[*]}]

# Scan chain 16 on ring_clk, with the shift share of the period (40%)
set_input_delay {*}$outside -max 3200 [get_ports {scan_in[16]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[16]}]
set_output_delay {*}$outside -max 3200 [get_ports {scan_out[16]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[16]}]
# Leave the scan enable's paths into ring_clk registers to the shift mode, which times them against
# ring_clk. Through the bound between the clocks they would get no credit for the core's clock tree.
if {$scan_free} {
    set_false_path -from [get_ports {scan_en test_mode}] -to [get_clocks ring_clk]
}

# Asynchronous resets
# Bound rst_n and ring_rst_n to one core period and drop their hold checks. Both pins are asynchronous and reach only the first stages of two-flop synchronizers, in both domains, so the bound just keeps the wires short.
set_max_delay 689 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
if {!$scan_free} {
    set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
} else {
    # The layout flow checks their hold as the shift mode does, where the tester drives both resets
    # from the shift clocks with no delay, so that its repairs see those paths too.
    set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports {rst_n ring_rst_n}]
    set_input_delay {*}[at_mean_arrival ring_clk] -min 0 -add_delay [get_ports {rst_n ring_rst_n}]
}

# Crossings between clk and ring_clk
# Bound ring-to-core paths to one core period and drop their hold checks. The clocks are asynchronous, and every such path is the handshake request into its synchronizer or command data that is held until the synchronized request has been seen.
set_max_delay 689 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
# Bound core-to-ring paths likewise. They are the acknowledge into its synchronizer and result data that is held while the acknowledge is high.
set_max_delay 689 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
