source flow/lib/platform.tcl
source flow/lib/stage.tcl
source flow/pcc_top/setup.tcl
source flow/pcc_top/clock.tcl
set ::clock_tree_built 1

# The ECO edits release 1.1's signed-off routed top where the function changes, and nowhere else:
# the shadow and in-force mask registers, the decode of opcode 0x7, one gate on each lane's photon
# valid and one on its parity count, and repeaters on the long mask nets. No repair command runs,
# since each would resize and buffer cells across the whole top.
set release_dir $build_dir
set build_dir $::env(ECO_DIR)
file mkdir $build_dir/logs $build_dir/reports
set reports $build_dir/reports
set block_name u_part
set lanes {0 1 2 3}
set max_loads 8
set repeater_master sg13g2_buf_4
set repeater_step_um 500.0
set flop_master sg13g2_sdfrbpq_1

read_db $release_dir/6_final.odb
read_timing $macros $blocks
set_dont_use $dont_use_cells
read_constraints
set_parasitics
file copy -force $release_dir/6_final.spef $build_dir/6_release.spef
read_corner_spefs $build_dir/6_release
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts [format "ECO release wns_slow %.3f hold_slow %.3f hold_fast %.3f" [sta::worst_slack -max -scene slow] \
    [sta::worst_slack -min -scene slow] [sta::worst_slack -min -scene fast]]

# QUERIES
proc inst {name} {
    set found [[ord::get_db_block] findInst $name]
    if {$found eq "NULL"} {
        error "no instance $name"
    }
    return $found
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "[$inst getName]/$pin is not connected"
    }
    return $net
}

proc loads {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend found $iterm
        }
    }
    return $found
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "net [$net getName] has no driving cell"
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc is_buffer {inst} {
    return [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]
}

# EDITS
# Every new cell and net is listed, so that the record can count them and the wires can be cleared.
set added_cells {}
set changed_nets {}

# A cell and a net of one name would clash in the Verilog netlist.
proc new_cell {master name location} {
    if {[[ord::get_db_block] findNet $name] ne "NULL"} {
        error "a net is named $name"
    }
    set cell [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
    if {$cell eq "NULL"} {
        error "cannot create $name of $master"
    }
    $cell setLocation {*}$location
    $cell setPlacementStatus PLACED
    lappend ::added_cells $cell
    return $cell
}

proc new_net {name} {
    if {[[ord::get_db_block] findInst $name] ne "NULL"} {
        error "a cell is named $name"
    }
    set net [odb::dbNet_create [ord::get_db_block] $name]
    if {$net eq "NULL"} {
        error "cannot create net $name"
    }
    return $net
}

proc join_pin {cell pin net} {
    set iterm [$cell findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
        dict set ::changed_nets [[$iterm getNet] getName] 1
        $iterm disconnect
    }
    $iterm connect $net
    dict set ::changed_nets [$net getName] 1
}

proc move_load {iterm net} {
    dict set ::changed_nets [[$iterm getNet] getName] 1
    $iterm disconnect
    $iterm connect $net
    dict set ::changed_nets [$net getName] 1
}

# The net at the root of a buffer tree, a port's or a gate's.
proc tree_root {net} {
    while {[llength [$net getBTerms]] == 0} {
        set source [[driver $net] getInst]
        if {![is_buffer $source]} break
        set net [pin_net $source A]
    }
    return $net
}

# The net of the given flop pin, among those of the north strip's scan flops in the same buffer
# tree as the reference net, that lies nearest to the location and still has room for count more
# loads under Liberty's fanout limit of 8. The tree matters: flops without a reset have their
# RESET_B on a tie cell, whose net has room to spare.
set north_y [expr {[[[inst u_part0] getBBox] yMax]}]
set pending_loads {}
proc spare_net {pin reference location count} {
    set root [tree_root $reference]
    set best ""
    set best_distance 0
    set seen {}
    foreach cell [[ord::get_db_block] getInsts] {
        if {![string match sg13g2_sdf* [[$cell getMaster] getName]]} continue
        if {[lindex [$cell getLocation] 1] < $::north_y} continue
        set net [[$cell findITerm $pin] getNet]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        if {[llength [$net getBTerms]] || [tree_root $net] ne $root} continue
        set used [llength [loads $net]]
        if {[dict exists $::pending_loads [$net getName]]} {
            incr used [dict get $::pending_loads [$net getName]]
        }
        if {$used + $count > $::max_loads} continue
        set far [distance [centre [[driver $net] getInst]] $location]
        if {$best eq "" || $far < $best_distance} {
            set best $net
            set best_distance $far
        }
    }
    if {$best eq ""} {
        error "spare_net: no $pin net in the north strip has room for $count loads"
    }
    dict incr ::pending_loads [$best getName] $count
    return $best
}

# SCAN CHAINS
# The flop that follows a flop's Q in its chain, through the buffers and delay cells of the scan
# path, as the SCD pin that it reaches.
proc next_scan_pin {net} {
    set found {}
    foreach iterm [loads $net] {
        set cell [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SCD"} {
            lappend found $iterm
        } elseif {[is_buffer $cell]} {
            lappend found {*}[next_scan_pin [pin_net $cell X]]
        }
    }
    return $found
}

proc chain_flops {number} {
    set net [[[ord::get_db_block] findBTerm "scan_in\[$number\]"] getNet]
    set flops {}
    while {1} {
        set next [next_scan_pin $net]
        if {[llength $next] == 0} break
        if {[llength $next] > 1} {
            error "chain $number forks after [llength $flops] flops"
        }
        set flop [[lindex $next 0] getInst]
        lappend flops $flop
        set net [pin_net $flop Q]
    }
    puts "ECO chain $number: [llength $flops] flops before the change"
    return $flops
}

# The new flops follow the chain's flop that lies nearest to them: its successor's SCD pin moves
# to the last new flop, and the first takes the scan path that the successor had.
proc stitch {number flops} {
    set location [centre [lindex $flops 0]]
    set chain [chain_flops $number]
    set best ""
    foreach flop [lrange $chain 0 end-1] {
        set far [distance [centre $flop] $location]
        if {$best eq "" || $far < $best_distance} {
            set best $flop
            set best_distance $far
        }
    }
    set successor [lindex $chain [expr {[lsearch -exact $chain $best] + 1}]]
    set scan_pin [$successor findITerm SCD]
    set scan_net [$scan_pin getNet]
    join_pin [lindex $flops 0] SCD $scan_net
    foreach previous [lrange $flops 0 end-1] next [lrange $flops 1 end] {
        join_pin $next SCD [pin_net $previous Q]
    }
    move_load $scan_pin [pin_net [lindex $flops end] Q]
    puts "ECO chain $number: [llength $flops] flops after [$best getName], before [$successor getName]"
}

# NETS BEFORE
proc net_pins {net} {
    set pins [lmap bterm [$net getBTerms] {$bterm getName}]
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    return [lsort $pins]
}
set nets_before {}
set placed_before {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        dict set nets_before [$net getName] [net_pins $net]
    }
}
remove_fillers
foreach cell [$block getInsts] {
    dict set placed_before [$cell getName] [list [[$cell getMaster] getName] {*}[$cell getLocation]]
}
global_route -start_incremental

# DECODE
# The opcode sits in its own head register, so opcode 0x7 is a four-input AND with bit 3 low.
set head_valid [pin_net [inst {u_decoder.head_valid$_DFFE_PN0P_}] Q]
set opcode {}
foreach bit {0 1 2 3} {
    lappend opcode [pin_net [inst "u_decoder.head_opcode\\\[$bit\\\]\$_DFFE_PN0P_"] Q]
}
set decoder_location [centre [inst {u_decoder.head_opcode\[3\]$_DFFE_PN0P_}]]
set low_bits [new_cell sg13g2_and4_1 lane_mask_opcode_low_gate $decoder_location]
join_pin $low_bits A $head_valid
join_pin $low_bits B [lindex $opcode 0]
join_pin $low_bits C [lindex $opcode 1]
join_pin $low_bits D [lindex $opcode 2]
set low_net [new_net lane_mask_opcode_low]
join_pin $low_bits X $low_net
set write_cell [new_cell sg13g2_nor2b_1 lane_mask_write_gate $decoder_location]
join_pin $write_cell A [lindex $opcode 3]
join_pin $write_cell B_N $low_net
set write [new_net lane_mask_write]
join_pin $write_cell Y $write

# OPCODE ERRORS
# Opcode 0x7 no longer counts: each bit of the count holds while LANE_MASK is at the head.
foreach bit {0 1 2 3} {
    set flop [inst "opcode_errors\\\[$bit\\\]\$_DFFE_PN0P_"]
    set hold [new_cell sg13g2_mux2_1 lane_mask_opcode_hold_mux_$bit [centre $flop]]
    set data [pin_net $flop D]
    join_pin $hold A0 $data
    join_pin $hold A1 [pin_net $flop Q]
    join_pin $hold S $write
    set held [new_net lane_mask_opcode_hold_$bit]
    join_pin $hold X $held
    join_pin $flop D $held
}

# REGISTERS
# Both registers are scan flops with the core reset, created here since scan_replace cannot run
# once the grid exists. They hang on the nearest leaf nets of the core_clk tree that have room.
proc mask_flop {register load_name lane clock location data select} {
    set flop [new_cell $::flop_master "$register\\\[$lane\\\]\$_DFFE_PN0P_" $location]
    set q [new_net "$register\\\[$lane\\\]"]
    join_pin $flop Q $q
    join_pin $flop CLK $clock
    join_pin $flop RESET_B [spare_net RESET_B $::reference_reset $location 1]
    join_pin $flop SCE [spare_net SCE $::reference_scan_enable $location 1]
    set load [new_cell sg13g2_mux2_1 ${load_name}_mux_$lane $location]
    join_pin $load A0 $q
    join_pin $load A1 $data
    join_pin $load S $select
    set d [new_net ${load_name}_$lane]
    join_pin $load X $d
    join_pin $flop D $d
    return $flop
}

# The four load selects take the marker's acceptance through a buffer of their own where its net
# has no room for them under Liberty's fanout limit.
set marker_accept [pin_net [inst {frame_close$_DFF_PN0_}] D]
if {[llength [loads $marker_accept]] + [llength $lanes] > $max_loads} {
    set accept_buffer [new_cell $repeater_master lane_mask_accept_buffer \
        [centre [[driver $marker_accept] getInst]]]
    join_pin $accept_buffer A $marker_accept
    set marker_accept [new_net lane_mask_accept]
    join_pin $accept_buffer X $marker_accept
}
set reference [inst {u_decoder.head_opcode\[3\]$_DFFE_PN0P_}]
set reference_reset [pin_net $reference RESET_B]
set reference_scan_enable [pin_net $reference SCE]
set shadow_clock [spare_net CLK [pin_net $reference CLK] $decoder_location 4]
set shadow_location [centre [[driver $shadow_clock] getInst]]
set force_clock [spare_net CLK [pin_net $reference CLK] $shadow_location 4]
set force_location [centre [[driver $force_clock] getInst]]
set shadow_flops {}
set force_flops {}
foreach lane $lanes {
    set head_word [pin_net [inst "u_decoder.head_word\\\[$lane\\\]\$_DFFE_PN0P_"] Q]
    set shadow [mask_flop shadow_lane_mask lane_mask_shadow_load $lane $shadow_clock $shadow_location $head_word $write]
    lappend shadow_flops $shadow
    lappend force_flops [mask_flop lane_mask lane_mask_force_load $lane $force_clock $force_location [pin_net $shadow Q] $marker_accept]
}
stitch 8 $shadow_flops
stitch 9 $force_flops

# PARITY GATES
# Each lane's count logic, the gates up to four levels before its count registers with buffers not
# counted, takes the word's valid from its own branch of the valid net's buffers. The gate goes on
# that branch, so the count sees no word of a masked lane while the photon registers keep theirs.
proc count_cells {lane} {
    set cells {}
    set front {}
    foreach cell [[ord::get_db_block] getInsts] {
        if {[string match "u_lane$lane.error_count*" [$cell getName]]} {
            lappend front [pin_net $cell D]
        }
    }
    for {set level 0} {$level < 4} {incr level} {
        set next {}
        foreach net $front {
            set cell [[driver $net] getInst]
            while {[is_buffer $cell]} {
                set cell [[driver [pin_net $cell A]] getInst]
            }
            if {[string match sg13g2_sdf* [[$cell getMaster] getName]] || [dict exists $cells [$cell getName]]} continue
            dict set cells [$cell getName] 1
            foreach iterm [$cell getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                    lappend next [$iterm getNet]
                }
            }
        }
        set front $next
    }
    return $cells
}

proc valid_branches {net cells} {
    set found {}
    foreach iterm [loads $net] {
        set cell [$iterm getInst]
        if {[dict exists $cells [$cell getName]]} {
            dict lappend found [$net getName] $iterm
        } elseif {[is_buffer $cell]} {
            set found [dict merge $found [valid_branches [pin_net $cell X] $cells]]
        }
    }
    return $found
}

set parity_gates {}
foreach lane $lanes {
    set valid [pin_net [inst "u_lane$lane.u_fifo.read_valid\$_DFF_PN0_"] Q]
    set branches [valid_branches $valid [count_cells $lane]]
    if {[dict size $branches] != 1} {
        error "lane $lane: the count logic takes valid from [dict size $branches] nets, expected one"
    }
    set count_loads [lindex [dict values $branches] 0]
    set gate [new_cell sg13g2_nor2b_1 lane_mask_parity_gate_$lane [centre [[lindex $count_loads 0] getInst]]]
    join_pin $gate B_N [[lindex $count_loads 0] getNet]
    set gated [new_net lane_mask_parity_$lane]
    join_pin $gate Y $gated
    foreach iterm $count_loads {
        move_load $iterm $gated
    }
    join_pin $gate A [pin_net [lindex $force_flops $lane] Q]
    lappend parity_gates $gate
    puts "ECO lane $lane: parity gate on [dict keys $branches] before [llength $count_loads] count cells"
}

# PHOTON GATES AND MASK REPEATERS
# Each mask net runs west or east in the north strip to the channel between partitions nearest to
# its lane's receiver, down the channel, and along the south strip. A repeater stands every
# 500 um of that route, since the extracted wire there is about 0.22 fF/um. The register's own
# net may also run to the lane's parity gate, so its first repeater comes that much sooner, and no
# later than 125 um where the parity gate lies far the other way (R18).
set channels {}
set partitions [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} \
    [lmap name {u_part0 u_part1 u_part2 u_part3} {inst $name}]]
foreach west [lrange $partitions 0 end-1] east [lrange $partitions 1 end] {
    lappend channels [expr {([[$west getBBox] xMax] + [[$east getBBox] xMin]) / 2}]
}
set south_y [expr {[[[inst u_part0] getBBox] yMin] / 2}]
set repeater_count 0
foreach lane $lanes {
    set flop [inst "u_lane$lane.ph_valid\$_DFF_PN0_"]
    set target [centre $flop]
    set gate [new_cell sg13g2_nor2b_1 lane_mask_photon_gate_$lane $target]
    join_pin $gate B_N [pin_net $flop D]
    set gated [new_net lane_mask_photon_$lane]
    join_pin $gate Y $gated
    join_pin $flop D $gated

    set start [centre [lindex $force_flops $lane]]
    set nearest [list apply {{x a b} {expr {abs($a - $x) - abs($b - $x)}}} [lindex $target 0]]
    set channel [lindex [lsort -command $nearest $channels] 0]
    set waypoints [list $start [list $channel [lindex $start 1]] [list $channel $south_y] [list [lindex $target 0] $south_y] $target]
    set step [expr {$repeater_step_um * $dbu}]
    set travelled 0.0
    set branch [distance $start [centre [lindex $parity_gates $lane]]]
    set next_stop [expr {max($step - $branch, $step / 4)}]
    set net [pin_net [lindex $force_flops $lane] Q]
    set taps [list [list $start $net]]
    set index 0
    foreach from [lrange $waypoints 0 end-1] to [lrange $waypoints 1 end] {
        set length [distance $from $to]
        while {$travelled + $length >= $next_stop && [distance $to $target] + $travelled + $length - $next_stop > $step / 4} {
            set fraction [expr {($next_stop - $travelled) / double($length)}]
            set x [expr {round([lindex $from 0] + $fraction * ([lindex $to 0] - [lindex $from 0]))}]
            set y [expr {round([lindex $from 1] + $fraction * ([lindex $to 1] - [lindex $from 1]))}]
            set repeater [new_cell $repeater_master lane_mask_repeater_${lane}_[incr index] [list $x $y]]
            join_pin $repeater A $net
            set net [new_net lane_mask_repeated_${lane}_$index]
            join_pin $repeater X $net
            lappend taps [list [list $x $y] $net]
            set next_stop [expr {$next_stop + $step}]
            incr repeater_count
        }
        set travelled [expr {$travelled + $length}]
    }
    join_pin $gate A $net
    # The parity gate takes the mask from the register or repeater nearest to it, so that a gate
    # far from the register does not load the register's own net with the whole route.
    set parity_gate [lindex $parity_gates $lane]
    set nearest_tap [list apply {{x a b} {expr {[distance [lindex $a 0] $x] - [distance [lindex $b 0] $x]}}} \
        [centre $parity_gate]]
    set tap [lindex [lsort -command $nearest_tap $taps] 0]
    if {[lindex $tap 1] ne [pin_net $parity_gate A]} {
        join_pin $parity_gate A [lindex $tap 1]
    }
    puts [format "ECO lane %d: mask route %.0f um by x = %.0f um, %d repeaters, parity gate %.0f um from its tap" $lane \
        [expr {$travelled / $dbu}] [expr {$channel / double($dbu)}] $index \
        [expr {[distance [lindex $tap 0] [centre $parity_gate]] / double($dbu)}]]
}

# PLACEMENT
# Only the new cells move: every start cell is locked while they are legalized.
set locked {}
foreach cell [$block getInsts] {
    if {[lsearch -exact $added_cells $cell] < 0 && [$cell getPlacementStatus] eq "PLACED"} {
        $cell setPlacementStatus LOCKED
        lappend locked $cell
    }
}
detailed_placement
foreach cell $locked {
    $cell setPlacementStatus PLACED
}
check_placement -verbose
set moved 0
foreach cell [$block getInsts] {
    set name [$cell getName]
    if {[dict exists $placed_before $name] && [dict get $placed_before $name] ne [list [[$cell getMaster] getName] {*}[$cell getLocation]]} {
        incr moved
        puts "ECO moved [$cell getName]"
    }
}
foreach cell $added_cells {
    foreach iterm [$cell getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
            dict set changed_nets [[$iterm getNet] getName] 1
        }
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {![dict exists $nets_before [$net getName]] || [dict get $nets_before [$net getName]] ne [net_pins $net]} {
        dict set changed_nets [$net getName] 1
    }
}
set cleared 0
foreach name [dict keys $changed_nets] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr cleared
    }
}
puts "ECO cells added [llength $added_cells], repeaters $repeater_count, start cells moved $moved, nets changed [dict size $changed_nets], wires cleared $cleared"
global_connect
global_route -end_incremental -congestion_report_file $reports/6_eco.congestion.rpt
estimate_parasitics -global_routing
report_stage 6_eco_global

# ROUTE
set antenna_cell sg13g2_antennanp
detailed_route -output_drc $reports/6_eco.drc.rpt -droute_end_iter 64 -verbose 1
for {set round 1} {$round <= 3 && [check_antennas -report_file $reports/6_eco.antenna.rpt]} {incr round} {
    repair_antennas $antenna_cell -iterations 1
    detailed_route -output_drc $reports/6_eco.drc.rpt -droute_end_iter 64 -verbose 1
}
check_antennas -report_file $reports/6_eco.antenna.rpt

# FILL
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement
global_connect

# FINAL DATABASE
save_stage 6_final
write_def $build_dir/6_final.def
set file [open $build_dir/scan.chains.add w]
puts $file "8 [llength $shadow_flops]"
puts $file "9 [llength $force_flops]"
close $file

# GDS
# As the top's final stage streams it, with the partition's own final GDS.
set sram_gds $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/$sram.gds
set layout_lefs [list $tech_lef $cell_lef [sram_lef $sram]]
set layout_gds [list $platform_dir/gds/sg13g2_stdcell.gds $sram_gds]
foreach macro $blocks {
    lappend layout_lefs [file normalize [lindex $macro 1]]
    lappend layout_gds [file normalize build/[lindex $macro 0]/6_final.gds]
}
exec python3 $::env(FLOW_HOME)/util/generate_klayout_tech.py --template $platform_dir/sg13g2.lyt \
    --output $build_dir/klayout.lyt --lef-files {*}$layout_lefs \
    --reference-dir $build_dir --map-files $platform_dir/sg13g2.map
set ::env(GDS_ALLOW_EMPTY) {RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)}
exec klayout -zz -rd design_name=$design -rd in_def=$build_dir/6_final.def \
    -rd in_files=$layout_gds -rd seal_file= \
    -rd out_file=$build_dir/6_final.gds -rd tech_file=$build_dir/klayout.lyt \
    -rd layer_map=$platform_dir/sg13g2.map -r $::env(FLOW_HOME)/util/def2stream.py \
    > $build_dir/logs/6_final_gds.log 2>@1

# REPORTS
check_antennas -report_file $reports/6_final.antenna.rpt
extract_corners $build_dir/6_final
report_stage 6_final
report_corners 6_final
