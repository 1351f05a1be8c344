# SCAN FLOPS
# scan_replace crashes on IHP once the grid exists, so the scan flops go in first. Chains are
# stitched later, and scan_en reaches every scan enable now so that its tree counts.
scan_replace
connect_scan_enable [get_ports scan_en]

# SIZE
# Utilization is cell area with scan flops, plus the hold reserve, over the core minus the macros.
set master [[ord::get_db] findMaster $sram]
set macro_width_um [expr {[$master getWidth] / 1000.0}]
set macro_height_um [expr {[$master getHeight] / 1000.0}]
set row_um 3.78
set site_um 0.48
set macro_area_um2 [expr {4 * $macro_width_um * $macro_height_um}]
set cell_area_um2 [cell_area]
set free_area_um2 [expr {($cell_area_um2 + $hold_reserve_um2) / $utilization_target}]
set column_um [expr {$south_band_um + 4 * $macro_height_um + 2 * $engine_channel_um + $bank_gap_um + $min_north_band_um}]
set core_height_um [expr {ceil($column_um / $row_um) * $row_um}]
while 1 {
    set core_width_um [expr {max(($free_area_um2 + $macro_area_um2) / $core_height_um, $macro_width_um + $macro_halo_um + $min_logic_column_um)}]
    set core_width_um [expr {ceil($core_width_um / (10 * $site_um)) * 10 * $site_um}]
    set die_width_um [expr {$core_width_um + 2 * $core_margin_x_um}]
    set die_height_um [expr {$core_height_um + 2 * $core_margin_y_um}]
    if {4 * $die_width_um + $top_width_extra_um <= $top_aspect * ($die_height_um + $top_height_extra_um)} break
    set core_height_um [expr {$core_height_um + $row_um}]
}
# The 125 MHz grade keeps release 1.2's outline, so that it drops into the same chip floorplan.
if {[info exists core_size_um]} {
    lassign $core_size_um core_width_um core_height_um
    set die_width_um [expr {$core_width_um + 2 * $core_margin_x_um}]
    set die_height_um [expr {$core_height_um + 2 * $core_margin_y_um}]
}
puts [format "FLOORPLAN cells %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um, utilization %.1f%%" \
    $cell_area_um2 $core_width_um $core_height_um $die_width_um $die_height_um \
    [expr {100.0 * $cell_area_um2 / ($core_width_um * $core_height_um - $macro_area_um2)}]]
initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_width_um $die_height_um] \
    -core_area [list $core_margin_x_um $core_margin_y_um \
        [expr {$die_width_um - $core_margin_x_um}] [expr {$die_height_um - $core_margin_y_um}]]
make_block_tracks

# MACRO COLUMN
# Each macro's bottom edge lies on a row boundary, so bands and channels are whole rows at least as
# wide as planned. The pin edge comes from the LEF, and the orientation turns it to the channel.
# The pins lie on no routing grid, so the macros keep their computed places (-exact).
set pins_on_south [macro_pins_on_south $master]
set core_x $core_margin_x_um
set y [expr {$core_margin_y_um + $south_band_um}]
set gaps [list $engine_channel_um $bank_gap_um $engine_channel_um 0.0]
set index 0
foreach {label pattern facing} $macro_column {
    set inst [find_macro $sram $pattern]
    set y [expr {$core_margin_y_um + ceil(($y - $core_margin_y_um) / $row_um - 1e-6) * $row_um}]
    if {($facing eq "up") == $pins_on_south} {
        set orientation MX
    } else {
        set orientation R0
    }
    place_macro -macro_name [$inst getName] -location [list $core_x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    puts [format "MACRO %s %s at %.2f %.2f %s" $label [$inst getName] $core_x $y $orientation]
    set y [expr {$y + $macro_height_um + [lindex $gaps $index]}]
    incr index
}

# KEEP-OUTS
# No rows within the halo of a macro, so the 20 um gap between banks holds no cells.
cut_rows -halo_width_x $macro_halo_um -halo_width_y $macro_halo_um

# The south band west of the logic column faces no macro pins and reaches the rest only around the
# first macro, yet the placer filled it with engine registers whose paths then crossed the column
# twice (R06). It holds no cells.
set block [ord::get_db_block]
set first [find_macro $sram [lindex $macro_column 1]]
set units [$block getDbUnitsPerMicron]
odb::dbBlockage_create $block [expr {round($core_margin_x_um * $units)}] [expr {round($core_margin_y_um * $units)}] \
    [expr {[[$first getBBox] xMax] + round($macro_halo_um * $units)}] [[$first getBBox] yMin]

# PINS
set logic_x0 [expr {$core_x + $macro_width_um + $macro_halo_um}]
set logic_x1 [expr {$die_width_um - $core_margin_x_um}]
set_io_pin_constraint -pin_names [ordered_ports $south_pins] -region bottom:$logic_x0-$logic_x1 -group -order
set_io_pin_constraint -pin_names [ordered_ports $north_pins] -region top:* -group -order
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -corner_avoidance 20 -min_distance 2

# POWER GRID
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $core_strap_width_um -pitch $core_strap_pitch_um \
    -offset [expr {$core_strap_pitch_um / 4}] -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# The macros' supply pins run upright on Metal4, so Metal5 straps cross them and meet TopMetal1.
define_pdn_grid -name sram -macro -cells $sram -voltage_domains CORE -halo 1.0
add_pdn_stripe -grid sram -layer Metal5 -width $macro_strap_width_um -pitch $macro_strap_pitch_um \
    -offset [expr {$macro_strap_pitch_um / 4}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
pdngen
