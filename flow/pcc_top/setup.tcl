set design pcc_top
set build_dir build/pcc_top
set sdc_file constraints/pcc_top.sdc
set sram RM_IHPSG13_1P_512x64_c2_bm_bist
set macros [list $sram]
# The routed partition's views once they exist, else the placed partition's abstract. The top is
# laid out with the LEF that it is signed off with, since the routed partition's obstructions
# differ from the abstract's. PARTITION_VIEWS names another folder of the same files.
if {[info exists ::env(PARTITION_VIEWS)] && $::env(PARTITION_VIEWS) ne ""} {
    set partition_views $::env(PARTITION_VIEWS)
} elseif {[file exists build/pcc_part/views/pcc_part_fast.lib]} {
    set partition_views build/pcc_part/views
} else {
    set partition_views build/pcc_part/abstract
}
set blocks [list [list pcc_part $partition_views/pcc_part.lef \
    [list slow $partition_views/pcc_part_slow.lib fast $partition_views/pcc_part_fast.lib]]]

# PARASITIC ESTIMATES
# Extraction of the routed top (R15) gave its long nets about 2.2e-4 pF/um on Metal3 and Metal5,
# where the platform's estimates have 1.83e-4 and 0.86e-4, so setup read 0.6 ns worse once
# extracted than at global route. The top estimates with the extracted values, scaled at each
# corner as sign-off scales its extraction.
set estimate_layer_rc {
    Metal2 {2.53519e-3 1.69121e-4}
    Metal3 {1.54329e-3 2.16e-4}
    Metal4 {6.31424e-4 1.66454e-4}
    Metal5 {6.84051e-4 2.20e-4}
}
set estimate_signal_rc {2.07259e-3 2.10e-4}

proc set_parasitics {} {
    source $::platform_dir/setRC.tcl
    foreach corner $::corners {
        set scale [dict get $::capacitance_scale $corner]
        dict for {layer rc} $::estimate_layer_rc {
            lassign $rc resistance capacitance
            set_layer_rc -corner $corner -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $scale}]
        }
        lassign $::estimate_signal_rc resistance capacitance
        set_wire_rc -corner $corner -signal -resistance $resistance -capacitance [expr {$capacitance * $scale}]
    }
}

# FLOORPLAN
set partitions {u_part0 u_part1 u_part2 u_part3}
set channel_um 30.0
set side_margin_um 20.0
set south_strip_um 60.0
# The north strip is 80 um taller than planned, so that the band under the result buffers
# carries the partitions' buses east and west (R11).
set north_strip_um 325.0
set core_margin_x_um 4.8
set core_margin_y_um 3.78
set partition_halo_um 2.0
set macro_halo_um 10.0
# The result buffers sit either side of the centre, with the north pins and the command logic between them.
set buffer_gap_um 340.0
set buffers {
    west {ring\W.*buffer\W*0\W|buffer\W*\[?0\]?\W}
    east {ring\W.*buffer\W*1\W|buffer\W*\[?1\]?\W}
}

# Band under each result buffer's pins that holds its read registers
set read_band_um 20.0

# PINS
set north_west_pins {scan_in[*] scan_out[*] cmd_valid cmd_ready cmd_data[*]}
set north_east_pins {core_rst_n res_valid res_ready res_data[*] res_last scan_clk scan_en test_mode}
set lane_pins {rx_clk@ rx_rst_n@ lane@_valid lane@_data[*]}
set pin_layer_vertical Metal4
set pin_layer_horizontal Metal3
set port_buffer_ports {scan_clk}
set port_buffer_cell sg13g2_buf_4

# POWER
set rail_strap_width_um 2.0
set rail_strap_pitch_um 25.0
set top_strap_width_um 5.0
set top_strap_pitch_um 40.0
# One Metal5 pair every 60 um still crosses every Metal4 supply pin of a buffer and leaves
# Metal5 over it to the east-west buses.
set macro_strap_width_um 2.0
set macro_strap_pitch_um 60.0

# SCAN
# Chains 0 to 7 run through the partitions. The top's own flops form chains 8 and 9 in core_clk and
# one a lane domain, each found by the clock mux at its root.
set scan_chains {
    scan_in[8] scan_out[8] u_core_clock_mux
    scan_in[9] scan_out[9] u_core_clock_mux
    scan_in[10] scan_out[10] u_rx_clock_mux0
    scan_in[11] scan_out[11] u_rx_clock_mux1
    scan_in[12] scan_out[12] u_rx_clock_mux2
    scan_in[13] scan_out[13] u_rx_clock_mux3
}
# Flops whose names match stay plain and out of every chain: every reset synchronizer stage and the
# first stage of each data synchronizer. The last stage of pcc_sync drives its output and takes the
# parent's net name after flattening, so it does not match and is a scan flop on a chain of its
# clock.
set scan_exclude {(_sync|_reset)\.stage}

# PLACEMENT
set place_density 0.55
# Long nets along the strips and down the channels route longer than the placement estimates, so
# their repair leaves a margin under the capacitance and slew limits and buffers every 500 um. The
# configuration nets to the partitions came out at up to 475 fF behind a single buffer (R14).
set place_repair_options {-slew_margin 20 -cap_margin 30 -max_wire_length 500}
set signal_layers Metal2-TopMetal1
