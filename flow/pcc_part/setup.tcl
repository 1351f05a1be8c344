set design pcc_part
set build_dir build/pcc_part
set sdc_file constraints/pcc_part.sdc
set sram RM_IHPSG13_2P_512x32_c2_bm_bist
set macros [list $sram]
set blocks {}

# FLOORPLAN
# Macros from south to north, each found by a regular expression on its instance name: bank A and B
# of pixels 0 to 3, then of 4 to 7. A macro whose pins face up sits under its engine's channel, and
# the next one faces down over it.
set macro_column {
    M0 {engine\W*0\W.*bank\W*(0|a)\W} up
    M1 {engine\W*0\W.*bank\W*(1|b)\W} down
    M2 {engine\W*1\W.*bank\W*(0|a)\W} up
    M3 {engine\W*1\W.*bank\W*(1|b)\W} down
}
set south_band_um 40.0
set engine_channel_um 80.0
set bank_gap_um 20.0
# The partition's height follows from the top's outline, which keeps about 2.5:1 with four
# partitions in a row, 30 um channels, 20 um side margins and the 60 um and 245 um strips.
set top_aspect 2.5
set top_width_extra_um [expr {3 * 30.0 + 2 * 20.0}]
set top_height_extra_um [expr {60.0 + 245.0}]
set min_north_band_um 150.0
set core_margin_x_um 4.8
set core_margin_y_um 3.78
set macro_halo_um 10.0
set min_logic_column_um 150.0
set utilization_target 0.52
# Delay cells that fix hold on the macros' inputs after the tree, about 580 of them.
set hold_reserve_um2 9500.0

# PINS
set south_pins {ph_valid ph_pixel[*] ph_bin[*]}
set north_pins {core_clk rst_n frame_swap cfg_* drain_done res_valid res_ready res_data[*] scan_en test_mode scan_in[*] scan_out[*]}
set pin_layer_vertical Metal4
set pin_layer_horizontal Metal3

# POWER
set core_strap_width_um 5.0
set core_strap_pitch_um 45.0
set macro_strap_width_um 2.0
set macro_strap_pitch_um 20.0

# SCAN
set scan_chains {scan_in[0] scan_out[0] * scan_in[1] scan_out[1] *}
set scan_exclude {}

# PLACEMENT
set place_density 0.62
set place_repair_options {}
set signal_layers Metal2-Metal5
