# MODE
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} else {
    set mode func
}
if {$mode ni {func shift}} {
    error "pcc_top.sdc: unknown mode $mode"
}
set lanes {0 1 2 3}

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

# CLOCKS
if {$mode eq "func"} {
    create_clock -name core_clk -period $core_period [get_ports core_clk]
    set_clock_uncertainty -setup 0.25 [get_clocks core_clk]
    set_clock_uncertainty -hold 0.05 [get_clocks core_clk]
    foreach lane $lanes {
        create_clock -name rx_clk$lane -period 10.0 [get_ports rx_clk$lane]
        set_clock_uncertainty -setup 0.3 [get_clocks rx_clk$lane]
        set_clock_uncertainty -hold 0.05 [get_clocks rx_clk$lane]
    }
} else {
    create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
    set_clock_uncertainty -setup 0.25 [get_clocks scan_clk]
    set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]
}
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# TEST CONTROLS
if {$mode eq "func"} {
    # Functional mode: every clock mux passes its functional clock and every flop captures its functional data.
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
    # Scan inputs reach only scan multiplexers that scan_en deselects, and scan outputs are gated by
    # scan_en, so the tester holds scan_in low outside shift and no scan port carries a path.
    set_case_analysis 0 [get_ports scan_in[*]]
    # The partitions gate their scan outputs the same way, which their timing views do not show.
    set_case_analysis 0 [get_pins u_part*/scan_out[*]]
} else {
    # Shift: every clock mux passes scan_clk and scan_en selects the scan data.
    set_case_analysis 1 [get_ports test_mode]
    set_case_analysis 1 [get_ports scan_en]
    # The tester holds every reset inactive while shifting, and the reset synchronizers pass their pins through.
    set_case_analysis 1 [get_ports {core_rst_n rx_rst_n*}]
}

# DESELECTED CLOCK INPUTS
# A clock defined on a deselected mux input would still reach every register past the mux, so
# the clock ports of the other mode are held low. Each clock mux deselects them by test_mode.
if {$mode eq "func"} {
    set_case_analysis 0 [get_ports scan_clk]
} else {
    set_case_analysis 0 [get_ports {core_clk rx_clk*}]
}

# DRIVERS AND LOADS
# A timing view is written without drivers, which write_timing_model would add to every arc.
if {![info exists ::timing_model_view]} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.010 [all_outputs]
set_load 0.020 [get_ports cmd_ready]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

source /opt/signoff/sdc.tcl
if {$mode eq "func"} {
    # LANES
    # Lane words are stable from 2.2 ns before to 2.2 ns after each rising rx_clkN at the pins.
    foreach lane $lanes {
        set words [get_ports "lane${lane}_valid lane${lane}_data[*]"]
        set_input_delay -clock rx_clk$lane -max 7.8 $words
        set_input_delay -clock rx_clk$lane -min 2.2 $words
    }

    # LANE CROSSINGS
    foreach lane $lanes {
        # Lane FIFO pointers cross in Gray code through pcc_sync, so only the skew between their
        # bits matters. The bound keeps it under one period of either clock.
        set_max_delay 6.0 -ignore_clock_latency -from [get_clocks rx_clk$lane] -to [get_clocks core_clk]
        set_max_delay 6.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rx_clk$lane]
        # The synchronizers' first stages resolve any hold violation between the asynchronous clocks.
        set_false_path -hold -from [get_clocks rx_clk$lane] -to [get_clocks core_clk]
        set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rx_clk$lane]
    }

    # RESETS
    # core_rst_n and rx_rst_nN assert asynchronously and are released through pcc_reset_sync in each
    # clock, so only their spread to the synchronizers is bounded.
    set_input_delay -clock core_clk 0.0 [get_ports core_rst_n]
    foreach lane $lanes {
        set_input_delay -clock rx_clk$lane 0.0 [get_ports rx_rst_n$lane]
    }
    set resets [get_ports {core_rst_n rx_rst_n*}]
    set_max_delay 6.0 -ignore_clock_latency -from $resets
    # Release is resynchronized in every clock, so no hold check applies at the asynchronous pins.
    set_false_path -hold -from $resets

    # COMMAND STREAM
    set core [at_mean_arrival core_clk]
    set_input_delay {*}$core -max 4.3 [get_ports {cmd_valid cmd_data[*]}]
    set_input_delay {*}$core -min 0.0 [get_ports {cmd_valid cmd_data[*]}]
    set_output_delay {*}$core -max 4.3 [get_ports cmd_ready]
    set_output_delay {*}$core -min 0.0 [get_ports cmd_ready]

    # RESULT STREAM
    set_output_delay {*}$core -max 3.4 [get_ports {res_valid res_data[*] res_last}]
    set_output_delay {*}$core -min 0.0 [get_ports {res_valid res_data[*] res_last}]
    set_input_delay {*}$core -max 3.4 [get_ports res_ready]
    set_input_delay {*}$core -min 0.0 [get_ports res_ready]
} else {
    # SCAN
    set scan [at_mean_arrival scan_clk]
    set_input_delay {*}$scan -max 10.0 [get_ports scan_in[*]]
    set_input_delay {*}$scan -min 0.0 [get_ports scan_in[*]]
    set_output_delay {*}$scan -max 10.0 [get_ports scan_out[*]]
    set_output_delay {*}$scan -min 0.0 [get_ports scan_out[*]]

    # Shift moves every register, so the tester strobes the other ports at the shift period too.
    set inputs [get_ports {cmd_valid cmd_data[*] res_ready lane*}]
    set outputs [get_ports {cmd_ready res_valid res_data[*] res_last}]
    set_input_delay {*}$scan -max 10.0 $inputs
    set_input_delay {*}$scan -min 0.0 $inputs
    set_output_delay {*}$scan -max 10.0 $outputs
    set_output_delay {*}$scan -min 0.0 $outputs
}
