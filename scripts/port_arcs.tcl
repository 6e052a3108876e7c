# Port arcs of the DFE interface and host_ack, measured alike on the layout and on a timing view

# Ports and clocks
# Each port gets a zero delay against its clock at the clock port, so a slack reads directly as
# the view's setup, hold or clock-to-output figure. The period only has to be long enough that
# every path is timed from one rising edge to the next.
set arc_period 100.0
set arc_load 0.010
set arc_inputs [dict create clk_dfe {dfe_ref_i[*] dfe_ref_q[*] dfe_ref_valid dfe_slot}]
set arc_outputs [dict create clk_dfe {dfe_gain[*] dfe_rf_step[*]} clk_host {host_ack}]

proc arc_constraints {} {
    global arc_period arc_load arc_inputs arc_outputs
    foreach clock {clk_core clk_dfe clk_fb clk_host} {
        create_clock -name $clock -period $arc_period [get_ports $clock]
    }
    set_propagated_clock [all_clocks]
    set_case_analysis 0 [get_ports scan_mode]
    set_case_analysis 0 [get_ports scan_en]
    set_load $arc_load [all_outputs]
    dict for {clock ports} $arc_inputs { set_input_delay 0.0 -clock $clock [get_ports $ports] }
    dict for {clock ports} $arc_outputs { set_output_delay 0.0 -clock $clock [get_ports $ports] }
}

proc worst_slack_of {side args} {
    set ends [find_timing_paths -path_delay $side {*}$args -group_path_count 1 -endpoint_path_count 1]
    if {![llength $ends]} { error "no $side path $args" }
    return [get_property [lindex $ends 0] slack]
}

# One line for each port and arc: name, port, nanoseconds
proc write_input_arcs {out} {
    global arc_period arc_inputs
    dict for {clock ports} $arc_inputs {
        foreach port [get_ports $ports] {
            set name [get_full_name $port]
            puts $out [format "setup\t%s\t%.4f" $name [expr {$arc_period - [worst_slack_of max -from $port]}]]
            puts $out [format "hold\t%s\t%.4f" $name [expr {-[worst_slack_of min -from $port]}]]
        }
    }
}

proc write_output_arcs {out} {
    global arc_period arc_outputs
    dict for {clock ports} $arc_outputs {
        foreach port [get_ports $ports] {
            set name [get_full_name $port]
            puts $out [format "output_max\t%s\t%.4f" $name [expr {$arc_period - [worst_slack_of max -to $port]}]]
            puts $out [format "output_min\t%s\t%.4f" $name [worst_slack_of min -to $port]]
        }
    }
}
