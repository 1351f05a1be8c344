source flow/lib/platform.tcl
source flow/lib/stage.tcl
source flow/$::env(BLOCK)/setup.tcl
source flow/$::env(BLOCK)/clock.tcl
set ::clock_tree_built 1

# Each round is a session of its own, since extraction drops the router's patches and a second
# detailed route in the same session refuses the wires that remain. Cells that a round adds get no
# parasitics until they are routed, so the second round repairs what the first one sized on ideal
# wires.
set source $::env(ECO_SOURCE)
set stage $::env(ECO_STAGE)
open_stage $source
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
set reports $build_dir/reports
set antenna_cell sg13g2_antennanp

# EXTRACTED TIMING
# The routing stage's extraction is read, since extracting here would drop the router's patches
# and leave wires that detailed routing refuses.
read_corner_spefs $build_dir/$source
report_clock_sinks
puts [format "ECO before wns_slow %.3f hold_slow %.3f hold_fast %.3f" [sta::worst_slack -max -scene slow] \
    [sta::worst_slack -min -scene slow] [sta::worst_slack -min -scene fast]]

# REPAIR
# Only new and resized cells move.
proc net_pins {net} {
    set pins [lmap bterm [$net getBTerms] {$bterm getName}]
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    return [lsort $pins]
}

set locked {}
set before {}
foreach inst [[ord::get_db_block] getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
set nets_before {}
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        dict set nets_before [$net getName] [net_pins $net]
    }
}
global_route -start_incremental

# The routed clock wires spread the partition's slow arrivals more than the placement's estimate
# did, so its trim runs again on the extracted tree in the first round (R05). The port delays count
# from the register nearest the mean arrival, which the trim moves. The top's tree is left as built.
if {$source eq "5_route" && [info commands buffer_trimmed_sinks] ne ""} {
    buffer_trimmed_sinks clkskew_sink
    trim_clock_skew 0 clkskew_eco
    read_constraints
    unset_case_analysis [get_ports scan_en]
    unset_case_analysis [get_ports test_mode]
}

# The margins keep the SRAM inputs inside their slew limit and the long nets inside the
# capacitance limit once sign-off extracts the final wires. Buffers that the first round adds are
# sized before their wires exist, and some then drive long routes from the smallest cell. The
# second round therefore repairs timing by resizing alone, on the extraction of those routes.
repair_design -slew_margin 15 -cap_margin 15
if {$source eq "5_route"} {
    repair_timing -setup -setup_margin 0.10 -skip_buffer_removal
} else {
    repair_timing -setup -setup_margin 0.05 -skip_buffer_removal -skip_buffering -skip_gate_cloning
}
if {[info procs before_hold_repair] ne ""} {
    before_hold_repair 0.10 0.05 hold_$stage
}
repair_timing -hold -hold_margin 0.10 -max_buffer_percent $hold_buffer_percent

# ELECTRICAL LIMITS
# The driver of each net with a pin over the limit of the given check, by instance name, and the
# number of violating lines. A violating line that names no instance pin stops the stage.
proc limit_violators {check} {
    set block [ord::get_db_block]
    sta::redirect_string_begin
    report_check_types -$check -violators
    set text [sta::redirect_string_end]
    set drivers {}
    set lines 0
    foreach line [split $text \n] {
        if {![string match {*(VIOLATED)} $line]} continue
        incr lines
        if {![regexp {^(\S+)/(\S+)\s+\S+\s+\S+\s+-\S+ \(VIOLATED\)$} $line -> inst_name pin_name]} {
            if {[regexp {^(\S+)\s} $line -> port] && [$block findBTerm $port] ne "NULL"} continue
            error "limit_violators: unparsed line '$line'"
        }
        set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
        if {$inst eq "NULL"} {
            error "limit_violators: no instance $inst_name"
        }
        set output [$inst findITerm $pin_name]
        if {![$output isOutputSignal]} {
            foreach other [[$output getNet] getITerms] {
                if {[$other isOutputSignal]} {
                    set output $other
                }
            }
        }
        # Clock nets belong to the tree.
        if {[[$output getNet] getSigType] eq "CLOCK"} continue
        dict set drivers [[$output getInst] getName] $output
    }
    return [list $lines $drivers]
}

# repair_design finds no estimate for the extracted nets here and leaves a few pins over their slew
# limit, each behind a small driver. In the second round each such driver moves up one drive
# strength, or gets a buffer beside it where none is stronger, once. A driver that a pass has
# mended, and a buffer that it added, are left alone in later passes.
proc next_drive {master} {
    if {![regexp {^(.*_)(\d+)$} $master -> stem size]} {
        return ""
    }
    foreach bigger {2 4 8 16} {
        set name $stem$bigger
        if {$bigger > $size && [[ord::get_db] findMaster $name] ne "NULL" && [lsearch -exact $::dont_use_cells $name] < 0} {
            return $name
        }
    }
    return ""
}

proc upsize_violators {} {
    set block [ord::get_db_block]
    set added 0
    set mended {}
    for {set pass 1} {$pass <= 3} {incr pass} {
        lassign [limit_violators max_slew] lines drivers
        set count 0
        set skipped 0
        dict for {name output} $drivers {
            if {[dict exists $mended $name]} {
                incr skipped
                continue
            }
            dict set mended $name 1
            set inst [$output getInst]
            if {[[$inst getMaster] isBlock]} continue
            set master [next_drive [[$inst getMaster] getName]]
            if {$master ne ""} {
                $inst swapMaster [[ord::get_db] findMaster $master]
                incr count
                continue
            }
            set net [$output getNet]
            if {[llength [$net getBTerms]]} continue
            set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::eco_drive_buffer] eco_drive_[incr added]]
            dict set mended [$buffer getName] 1
            set driven [odb::dbNet_create $block eco_drive_${added}_net]
            foreach load [$net getITerms] {
                if {$load ne $output} {
                    $load disconnect
                    $load connect $driven
                }
            }
            [$buffer findITerm A] connect $net
            [$buffer findITerm X] connect $driven
            $buffer setLocation {*}[$inst getLocation]
            $buffer setPlacementStatus PLACED
            incr count
        }
        puts "ECO pass $pass: $lines pins over the slew limit, [dict size $drivers] drivers, $count upsized or buffered, $skipped mended before"
        if {!$count} break
    }
}

# A data net's capacitance limit is the Liberty default of 300 fF whatever drives it, so a net over
# it is split: a buffer at the centroid of the farther half of its loads takes them over. Antenna
# diodes added after routing also count, hence the 5% margin. The split is timed only by the next
# extraction, so it mends a handful of nets and leaves more than that to the stage before.
if {![info exists eco_split_limit]} {
    set eco_split_limit 20
}

proc split_heavy_nets {} {
    set block [ord::get_db_block]
    set_max_capacitance 0.285 [current_design]
    lassign [limit_violators max_capacitance] lines drivers
    if {$lines > $::eco_split_limit} {
        puts "ECO $lines pins within 5% of the capacitance limit, more than $::eco_split_limit: none split"
        return
    }
    set count 0
    dict for {name output} $drivers {
        set net [$output getNet]
        if {[llength [$net getBTerms]]} continue
        lassign [[$output getInst] getLocation] driver_x driver_y
        set keyed {}
        foreach load [$net getITerms] {
            if {$load eq $output} continue
            lassign [$load getAvgXY] ok x y
            lappend keyed [list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $load $x $y]
        }
        set far [lrange [lsort -integer -index 0 -decreasing $keyed] 0 [expr {[llength $keyed] / 2 - 1}]]
        if {![llength $far]} continue
        set sum_x 0
        set sum_y 0
        foreach item $far {
            set sum_x [expr {$sum_x + [lindex $item 2]}]
            set sum_y [expr {$sum_y + [lindex $item 3]}]
        }
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::eco_drive_buffer] eco_split_[incr count]]
        set driven [odb::dbNet_create $block eco_split_${count}_net]
        foreach item $far {
            [lindex $item 1] disconnect
            [lindex $item 1] connect $driven
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $driven
        $buffer setLocation [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]
        $buffer setPlacementStatus PLACED
    }
    puts "ECO $count data nets split at the capacitance limit"
}

set eco_drive_buffer sg13g2_buf_4
if {$source ne "5_route"} {
    upsize_violators
    split_heavy_nets
}
# Resized cells may now overlap their neighbours, so they move with the new ones.
foreach inst $locked {
    if {[[$inst getMaster] getName] ne [lindex [dict get $before [$inst getName]] 0]} {
        $inst setPlacementStatus PLACED
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
# The router keeps a net's old wire when one of its pins moves or changes, and then stops on the
# wire's diagonal to the new pin, so every net of a new, moved or resized cell loses its wire. Nets
# whose pins changed with no cell moving, such as the input net of a removed buffer, keep theirs
# and are rerouted by the incremental global route. Both kinds count as changed.
set changed {}
set cleared 0
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        dict set changed [$net getName] 1
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr cleared
        }
    }
}
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [dict exists $changed [$net getName]]} continue
    if {![dict exists $nets_before [$net getName]] || [dict get $nets_before [$net getName]] ne [net_pins $net]} {
        dict set changed [$net getName] 1
    }
}
puts "ECO [dict size $changed] nets changed, the wires of $cleared cleared"
global_route -end_incremental -congestion_report_file $reports/$stage.congestion.rpt

# ROUTE
detailed_route -output_drc $reports/$stage.drc.rpt -droute_end_iter 64 -verbose 1
for {set round 1} {$round <= 3 && [check_antennas -report_file $reports/$stage.antenna.rpt]} {incr round} {
    repair_antennas $antenna_cell -iterations 1
    detailed_route -output_drc $reports/$stage.drc.rpt -droute_end_iter 64 -verbose 1
}
check_antennas -report_file $reports/$stage.antenna.rpt
global_connect

save_stage $stage
write_def $build_dir/$stage.def
extract_corners $build_dir/$stage
report_stage $stage
report_corners $stage
