# SCAN FLOPS
# scan_replace crashes on IHP once the grid exists, so the scan flops go in first.
set plain [keep_plain_flops $scan_exclude]
scan_replace
unset_dont_touch $plain
connect_scan_enable [get_ports scan_en]

# SIZE
# Four partitions in a row, all R0, with the lane strip under them and the north strip over them.
set part_master [[ord::get_db] findMaster pcc_part]
set part_width_um [expr {[$part_master getWidth] / 1000.0}]
set part_height_um [expr {[$part_master getHeight] / 1000.0}]
set die_width_um [expr {4 * $part_width_um + 3 * $channel_um + 2 * $side_margin_um}]
set die_height_um [expr {$part_height_um + $south_strip_um + $north_strip_um}]
set row_um 3.78
set site_um 0.48
set die_width_um [expr {ceil($die_width_um / $site_um) * $site_um}]
set die_height_um [expr {$core_margin_y_um * 2 + ceil(($die_height_um - 2 * $core_margin_y_um) / $row_um) * $row_um}]
initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_width_um $die_height_um] \
    -core_area [list $core_margin_x_um $core_margin_y_um \
        [expr {$die_width_um - $core_margin_x_um}] [expr {$die_height_um - $core_margin_y_um}]]
make_block_tracks
puts [format "FLOORPLAN top die %.2f x %.2f um (%.2f:1), partitions %.2f x %.2f um" \
    $die_width_um $die_height_um [expr {$die_width_um / $die_height_um}] $part_width_um $part_height_um]

# PARTITIONS
# Step the partitions by a whole number of sites, rounded down, so that no channel is wider than
# channel_um.
set pitch_sites [expr {int(floor(($part_width_um + $channel_um) / $site_um + 1e-6))}]
set first_site [expr {round($side_margin_um / $site_um)}]
set index 0
foreach name $partitions {
    set x [expr {($first_site + $index * $pitch_sites) * $site_um}]
    set y [expr {$core_margin_y_um + round(($south_strip_um - $core_margin_y_um) / $row_um) * $row_um}]
    place_macro -macro_name $name -location [list $x $y] -orientation R0 -exact
    [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
    set part_x($index) $x
    puts [format "BLOCK %s at %.2f %.2f R0" $name $x $y]
    incr index
}
set part_top_um [expr {$y + $part_height_um}]

# RESULT BUFFERS
# Both face south, towards the partitions and the ring logic, under the north edge.
set sram_master [[ord::get_db] findMaster $sram]
set sram_width_um [expr {[$sram_master getWidth] / 1000.0}]
set sram_height_um [expr {[$sram_master getHeight] / 1000.0}]
set centre_um [expr {$die_width_um / 2}]
set core_top_um [expr {$die_height_um - $core_margin_y_um}]
set sram_y [expr {$core_margin_y_um + floor(($core_top_um - $sram_height_um - $core_margin_y_um) / $row_um) * $row_um}]
set orientation [expr {[macro_pins_on_south $sram_master] ? "R0" : "MX"}]
foreach {side pattern} $buffers {
    set inst [find_macro $sram $pattern]
    if {$side eq "west"} {
        set x [expr {$centre_um - $buffer_gap_um / 2 - $sram_width_um}]
    } else {
        set x [expr {$centre_um + $buffer_gap_um / 2}]
    }
    set x [expr {round($x / $site_um) * $site_um}]
    place_macro -macro_name [$inst getName] -location [list $x $sram_y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    puts [format "MACRO %s %s at %.2f %.2f %s" $side [$inst getName] $x $sram_y $orientation]
}

# READ REGISTERS
# Each buffer's read data goes straight into a register. Placed freely, some of those registers lay
# far enough off to miss setup and load a data pin over its limit (R13), so they are packed under
# the buffer's pins in the rows below its halo, each as near its pin as the row allows, and held
# there until the clock tree.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set site [expr {round($site_um * $units)}]
set core_x [[$block getCoreArea] xMin]
foreach {side pattern} $buffers {
    set inst [find_macro $sram $pattern]
    set box [$inst getBBox]
    set wanted {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        lassign [$iterm getAvgXY] found pin_x pin_y
        foreach load [[$iterm getNet] getITerms] {
            if {$load ne $iterm && [[[$load getInst] getMaster] isSequential]} {
                lappend wanted [list $pin_x [$load getInst]]
            }
        }
    }
    set band_top [expr {[$box yMin] - round(($macro_halo_um + 1.0) * $units)}]
    set rows {}
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box yMax] <= $band_top && [$row_box yMin] >= $band_top - round($read_band_um * $units)
            && [$row_box xMin] <= [$box xMin] && [$row_box xMax] >= [$box xMax]} {
            lappend rows [list [$row_box yMin] [$row getOrient]]
        }
    }
    set ends [lrepeat [llength $rows] [$box xMin]]
    foreach item [lsort -integer -index 0 $wanted] {
        lassign $item pin_x register
        set width [[$register getMaster] getWidth]
        set best -1
        for {set index 0} {$index < [llength $rows]} {incr index} {
            set x [expr {max($pin_x - $width / 2, [lindex $ends $index])}]
            set x [expr {$core_x + int(ceil(double($x - $core_x) / $site)) * $site}]
            if {$best < 0 || abs($x - $pin_x) < abs($best_x - $pin_x)} {
                set best $index
                set best_x $x
            }
        }
        lassign [lindex $rows $best] row_y orient
        $register setOrient $orient
        $register setLocation $best_x $row_y
        $register setPlacementStatus FIRM
        lset ends $best [expr {$best_x + $width}]
    }
    puts [format "MACRO %s %d read registers in %d rows under the pins" $side [llength $wanted] [llength $rows]]
}

# KEEP-OUTS
cut_rows -halo_width_x $partition_halo_um -halo_width_y $partition_halo_um
# The channels and side margins beside the partitions carry the wires between the strips. Global
# placement put registers there whose outputs then ran the length of a channel, over the
# capacitance limit and short of setup. Soft blockages keep it out, and leave the channels to clock
# trunks and the buffers that repair adds.
set core [$block getCoreArea]
set edges [list [$core xMin]]
foreach name $partitions {
    set box [[$block findInst $name] getBBox]
    lappend edges [$box xMin] [$box xMax]
    set part_box $box
}
lappend edges [$core xMax]
foreach {x0 x1} $edges {
    set blockage [odb::dbBlockage_create $block $x0 [$part_box yMin] $x1 [$part_box yMax]]
    $blockage setSoft
}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $sram} {
        set box [$inst getBBox]
        set halo [expr {round($macro_halo_um * 1000)}]
        set blockage [odb::dbBlockage_create [ord::get_db_block] [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
}

# PINS
# core_clk enters at the north centre, the streams lie either side of it between the buffers,
# and each lane's pins lie under its partition.
set pin_y [expr {$die_height_um}]
# place_pin centres the pin on its location, so it stands half its length inside the edge.
place_pin -pin_name core_clk -layer $pin_layer_vertical -location [list $centre_um [expr {$die_height_um - 0.5}]] \
    -pin_size {0.3 1.0}
set half [expr {$buffer_gap_um / 2 - 10.0}]
set_io_pin_constraint -pin_names [ordered_ports $north_west_pins] \
    -region top:[expr {$centre_um - $half}]-[expr {$centre_um - 5.0}] -group -order
set_io_pin_constraint -pin_names [ordered_ports $north_east_pins] \
    -region top:[expr {$centre_um + 5.0}]-[expr {$centre_um + $half}] -group -order
foreach lane {0 1 2 3} {
    set names [ordered_ports [string map [list @ $lane] $lane_pins]]
    set x0 [expr {$part_x($lane) + 50.0}]
    set x1 [expr {$part_x($lane) + $part_width_um - 50.0}]
    set_io_pin_constraint -pin_names $names -region bottom:$x0-$x1 -group -order
}
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -corner_avoidance 20 -min_distance 2

# PORT BUFFERS
# buffer_ports skips ports under case analysis in the functional mode, which scan_clk and the
# ports that meet a partition's scan pins are. They get their buffers here, and global placement
# puts each beside its pin.
set count 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set partition 0
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] getName] eq "pcc_part"} {
            set partition 1
        }
    }
    if {!$partition && $name ni $port_buffer_ports} continue
    # The port keeps its net, and the buffer takes the logic side onto a new one.
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $port_buffer_cell] port_buffer_[incr count]]
    set inner [odb::dbNet_create $block port_buffer_${count}_net]
    $inner setSigType [$net getSigType]
    foreach iterm [$net getITerms] {
        $iterm disconnect
        $iterm connect $inner
    }
    if {[$bterm getIoType] eq "INPUT"} {
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $inner
    } else {
        [$buffer findITerm A] connect $inner
        [$buffer findITerm X] connect $net
    }
    # scan_clk's branches are built with the clock tree, so placement leaves its net alone.
    if {$name in $port_buffer_ports} {
        $inner setDoNotTouch 1
    }
}
puts "FLOORPLAN $count port buffers for ports under case analysis"

# POWER GRID
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Horizontal TopMetal2 alone can never meet every horizontal rail, so the top's own rows get
# vertical Metal4 straps from the rails to TopMetal2, at a pitch under the width of a channel's
# rows so that every channel holds both nets. TopMetal2 straps stay at most 5 um wide, which keeps
# them out of the kit's wide-line spacing rule (TM2.bR).
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal4 -width $rail_strap_width_um -pitch $rail_strap_pitch_um \
    -offset [expr {$rail_strap_pitch_um / 4}]
# The TopMetal2 straps, one every half pitch, leave the buffers' south edge in the middle of a
# gap. A strap along that edge would carry the core grid's stacks and the buffer grid's TopVia2
# arrays side by side, whose cuts and TopMetal1 ends break the kit's spacing (R13).
set buffer_edge_um [expr {$sram_y - $core_margin_y_um}]
set half_pitch_um [expr {$top_strap_pitch_um / 2}]
set top_strap_offset_um [expr {fmod($buffer_edge_um - $half_pitch_um / 2, $half_pitch_um) + $half_pitch_um}]
add_pdn_stripe -grid core -layer TopMetal2 -width $top_strap_width_um -pitch $top_strap_pitch_um \
    -offset $top_strap_offset_um -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 Metal4}
add_pdn_connect -grid core -layers {Metal4 TopMetal2}

# Partitions bring their supply up to TopMetal1 pins, joined from the TopMetal2 straps.
define_pdn_grid -name partitions -macro -cells pcc_part -voltage_domains CORE -halo 0
add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}

# The buffers' supply pins run upright on Metal4, so Metal5 straps cross them, and TopMetal1
# straps over the macro carry them up to TopMetal2.
define_pdn_grid -name buffers -macro -cells $sram -voltage_domains CORE -halo 1.0
add_pdn_stripe -grid buffers -layer Metal5 -width $macro_strap_width_um -pitch $macro_strap_pitch_um \
    -offset [expr {$macro_strap_pitch_um / 4}]
add_pdn_stripe -grid buffers -layer TopMetal1 -width $top_strap_width_um -pitch $top_strap_pitch_um \
    -offset [expr {$top_strap_pitch_um / 4}]
add_pdn_connect -grid buffers -layers {Metal4 Metal5}
add_pdn_connect -grid buffers -layers {Metal5 TopMetal1}
add_pdn_connect -grid buffers -layers {TopMetal1 TopMetal2}
pdngen
