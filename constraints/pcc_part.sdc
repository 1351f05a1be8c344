# MODE
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} else {
    set mode func
}
if {$mode ni {func shift}} {
    error "pcc_part.sdc: unknown mode $mode"
}

# CORE CLOCK PERIOD
# The 125 MHz grade reads the same constraints with CORE_PERIOD set to 8.0, as a Tcl or an
# environment variable, like the mode.
if {[info exists ::CORE_PERIOD]} {
    set core_period $::CORE_PERIOD
} elseif {[info exists ::env(CORE_PERIOD)]} {
    set core_period $::env(CORE_PERIOD)
} else {
    set core_period 8.51
}

# CLOCK
# The top drives core_clk from its clock mux, so the partition sees scan_clk on the same port in shift.
if {$mode eq "func"} {
    set clock core_clk
    create_clock -name core_clk -period $core_period [get_ports core_clk]
} else {
    set clock scan_clk
    create_clock -name scan_clk -period 40.0 [get_ports core_clk]
}
set_clock_uncertainty -setup 0.25 [get_clocks $clock]
set_clock_uncertainty -hold 0.05 [get_clocks $clock]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# TEST CONTROLS
if {$mode eq "func"} {
    # Functional mode: clock gates follow their enables and every flop captures its functional data.
    set_case_analysis 0 [get_ports test_mode]
    # A timing view keeps the scan paths, which the top times in shift.
    if {![info exists ::timing_model_view]} {
        set_case_analysis 0 [get_ports scan_en]
        # Scan inputs reach only scan multiplexers that scan_en deselects, and scan outputs are gated
        # by scan_en, so the tester holds scan_in low outside shift and no scan port carries a path.
        set_case_analysis 0 [get_ports scan_in[*]]
    }
} else {
    # Shift: test_mode holds every clock gate open and scan_en selects the scan data.
    set_case_analysis 1 [get_ports test_mode]
    set_case_analysis 1 [get_ports scan_en]
    # The tester holds the reset inactive while shifting, and the top passes it straight through.
    set_case_analysis 1 [get_ports rst_n]
}

# DRIVERS AND LOADS
# A timing view is written without drivers, which write_timing_model would add to every arc.
if {![info exists ::timing_model_view]} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.010 [all_outputs]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# PORT BUDGETS
# Every data and control port is registered on both sides of the boundary. The partition keeps
# about half the period on each side, so the top keeps the other half for its wire and buffers.
source /opt/signoff/sdc.tcl
set boundary [at_mean_arrival $clock]
set data_inputs [get_ports {ph_valid ph_pixel[*] ph_bin[*] frame_swap cfg_* res_ready}]
set data_outputs [get_ports {drain_done res_valid res_data[*]}]
if {$mode eq "func"} {
    set_input_delay {*}$boundary -max 4.3 $data_inputs
    set_input_delay {*}$boundary -min 0.0 $data_inputs
    set_output_delay {*}$boundary -max 4.3 $data_outputs
    set_output_delay {*}$boundary -min 0.0 $data_outputs

    # The top releases rst_n from its core_clk synchronizer and spreads it over four partitions,
    # so it gets 3.0 ns and the partition keeps the rest for its own reset tree.
    set_input_delay {*}$boundary -max 3.0 [get_ports rst_n]
    set_input_delay {*}$boundary -min 0.0 [get_ports rst_n]
} else {
    set_input_delay {*}$boundary -max 10.0 [get_ports scan_in[*]]
    set_input_delay {*}$boundary -min 0.0 [get_ports scan_in[*]]
    set_output_delay {*}$boundary -max 10.0 [get_ports scan_out[*]]
    set_output_delay {*}$boundary -min 0.0 [get_ports scan_out[*]]

    # Shift moves every register, so the tester strobes the other ports at the shift period too.
    set_input_delay {*}$boundary -max 10.0 $data_inputs
    set_input_delay {*}$boundary -min 0.0 $data_inputs
    set_output_delay {*}$boundary -max 10.0 $data_outputs
    set_output_delay {*}$boundary -min 0.0 $data_outputs
}
