puts "PARTITION views $partition_views"

# CLOCK TREE
# Liberty allows a fanout of 8 on every net, clock nets too, so leaf clusters hold 8 sinks at most.
set cts_root_buffer sg13g2_buf_16
set cts_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_cluster_size 8
set cts_cluster_diameter 60
set cts_buffer_distance 200

# The result buffers' clock pins join the register tree after it is built, beside the registers
# that they talk to.
set sram_clock_pins {A_CLK}
set sram_leaf_fanout 8

# TIMING REPAIR
set cts_setup_margin 0.10
set cts_hold_margin 0.05
set hold_buffer_percent 15

set clock_port core_clk
set clock_mux u_core_clock_mux.u_mux
set lane_muxes {u_rx_clock_mux0.u_mux u_rx_clock_mux1.u_mux u_rx_clock_mux2.u_mux u_rx_clock_mux3.u_mux}
set trunk_buffer sg13g2_buf_16
set trunk_step_um 300.0
set delay_buffer sg13g2_buf_2

# The partitions' clock insertion, from pin to their registers, when their views carry none.
set partition_insertion_plan {2.0 2.4}

proc odb_master {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        error "no master $name"
    }
    return $master
}

proc um {value} {
    return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# A buffer of the given master that drives a new net from the input net, placed at x y.
proc add_tree_buffer {master name input x y {type CLOCK}} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [odb_master $master] $name]
    set out [odb::dbNet_create $block ${name}_net]
    $out setSigType $type
    [$inst findITerm A] connect $input
    [$inst findITerm X] connect $out
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
    return $out
}

proc move_loads {iterms net} {
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $net
    }
}

# Buffers along a path of points {x y ...}, one every trunk_step_um or less, the last at its end.
# Returns the net that the last one drives.
proc add_trunk {prefix input points {master ""} {type CLOCK}} {
    if {$master eq ""} {
        set master $::trunk_buffer
    }
    set length 0
    foreach {x0 y0} [lrange $points 0 end-2] {x1 y1} [lrange $points 2 end] {
        set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
    }
    set steps [expr {max(1, int(ceil($length / double([um $::trunk_step_um]))))}]
    set net $input
    for {set step 1} {$step <= $steps} {incr step} {
        lassign [path_point $points [expr {double($length) * $step / $steps}]] x y
        set net [add_tree_buffer $master ${prefix}_$step $net $x $y $type]
    }
    return $net
}

# A path from x0 y0 to x1 y1 that keeps off the partitions: along the north strip, down the
# channel nearest the southern end and along the south strip.
proc strip_path {x0 y0 x1 y1} {
    if {$y0 < $y1} {
        set points [strip_path $x1 $y1 $x0 $y0]
        set reversed {}
        foreach {x y} [lreverse $points] {
            lappend reversed $y $x
        }
        return $reversed
    }
    set channel [lindex $::channel_x 0]
    foreach x $::channel_x {
        if {abs($x - $x1) < abs($channel - $x1)} {
            set channel $x
        }
    }
    return [list $x0 $y0 $x0 $::trunk_y $channel $::trunk_y $channel $::south_y $x1 $::south_y $x1 $y1]
}

proc path_point {points distance} {
    foreach {x0 y0} [lrange $points 0 end-2] {x1 y1} [lrange $points 2 end] {
        set segment [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        if {$distance <= $segment || $segment == 0} {
            set fraction [expr {$segment ? $distance / $segment : 1.0}]
            return [list [expr {$x0 + ($x1 - $x0) * $fraction}] [expr {$y0 + ($y1 - $y0) * $fraction}]]
        }
        set distance [expr {$distance - $segment}]
    }
    return [lrange $points end-1 end]
}

# CORE CLOCK STRUCTURE
# The partitions carry about 2.7 ns of tree inside, so the top's own registers are clocked that
# much after the partition pins. The mux drives two branches: a tree to the four partition pins,
# and a delay chain to the root of the top's own tree, which feeds the north strip and a trunk
# down each channel to the south strip, because no wire crosses a partition. The tree builder
# then balances each leaf net, and trim_clock_skew aligns the branches.
proc split_core_clock {} {
    set block [ord::get_db_block]
    set mux [$block findInst $::clock_mux]
    set root [[$mux findITerm X] getNet]
    lassign [$mux getLocation] mux_x mux_y

    set partition_pins {}
    set north {}
    set channel_sinks {}
    set partition_boxes {}
    foreach iterm [$root getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] getName] eq "pcc_part"} {
            lappend partition_pins $iterm
            set box [$inst getBBox]
            lappend partition_boxes [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
        }
    }
    set partition_boxes [lsort -integer -index 0 $partition_boxes]
    set partition_top [lindex $partition_boxes 0 3]
    set partition_bottom [lindex $partition_boxes 0 2]

    # Channels between neighbouring partitions
    set channels {}
    for {set i 1} {$i < [llength $partition_boxes]} {incr i} {
        lappend channels [expr {([lindex $partition_boxes [expr {$i - 1}] 1] + [lindex $partition_boxes $i 0]) / 2}]
    }

    foreach iterm [$root getITerms] {
        if {[$iterm isOutputSignal] || [lsearch -exact $partition_pins $iterm] >= 0} continue
        lassign [iterm_center $iterm] x y
        if {$y > $partition_top} {
            lappend north $iterm
            continue
        }
        set best 0
        set best_distance 1e30
        set index 0
        foreach channel $channels {
            if {abs($x - $channel) < $best_distance} {
                set best $index
                set best_distance [expr {abs($x - $channel)}]
            }
            incr index
        }
        dict lappend channel_sinks $best $iterm
    }

    # Partition branch
    # An H along the strip over the partitions: the root midway between the outer pins, an arm to
    # the middle of each pair, and a buffer at each pin, which carries about 0.7 pF.
    set trunk_y [expr {$partition_top + [um 15]}]
    set pins {}
    foreach iterm $partition_pins {
        lassign [iterm_center $iterm] x y
        lappend pins [list $x $iterm]
    }
    set pins [lsort -integer -index 0 $pins]
    set xs [lmap pin $pins {lindex $pin 0}]
    set root_x [expr {([lindex $xs 0] + [lindex $xs 3]) / 2}]
    set net [add_tree_buffer $::trunk_buffer clock_partitions $root $mux_x [expr {$mux_y - [um 10]}]]
    set net [add_trunk clock_partition_root $net [list $mux_x $mux_y $mux_x $trunk_y $root_x $trunk_y]]
    foreach side {west east} first {0 2} {
        set arm_x [expr {([lindex $xs $first] + [lindex $xs [expr {$first + 1}]]) / 2}]
        set arm [add_trunk clock_partition_$side $net [list $root_x $trunk_y $arm_x $trunk_y]]
        foreach index [list $first [expr {$first + 1}]] {
            lassign [lindex $pins $index] x iterm
            set name [[$iterm getInst] getName]
            set leaf [add_trunk clock_${name}_arm $arm [list $arm_x $trunk_y $x $trunk_y]]
            set leaf [add_tree_buffer $::trunk_buffer clock_${name}_pin $leaf $x [expr {$partition_top + [um 5]}]]
            move_loads [list $iterm] $leaf
        }
    }
    set ::partition_clock_net $net

    # Own branch: the delay chain starts with one buffer and grows in trim_clock_skew. A splitter
    # after it drives the north tree and the channel trunks.
    set own [add_tree_buffer $::delay_buffer clock_own_delay_0 $root $mux_x [expr {$mux_y - [um 20]}]]
    set ::own_chain_nets [list $own]
    set split [add_tree_buffer $::trunk_buffer clock_own $own $mux_x [expr {$mux_y - [um 25]}]]
    set net [add_tree_buffer $::trunk_buffer clock_north $split $mux_x [expr {$mux_y - [um 30]}]]
    move_loads $north $net
    set ::own_leaf_roots [list $net]
    # Each channel trunk ends in the south strip and drives the strip's sinks. Sinks in the channel
    # itself hang from a tap beside the trunk buffer nearest their middle: under one root with the
    # strip, the builder's buffers could only stand in the channel, far above the strip (R13).
    set south_y [expr {$partition_bottom - [um 20]}]
    set ::channel_x $channels
    set ::south_y $south_y
    set ::trunk_y $trunk_y
    dict for {index sinks} $channel_sinks {
        set x [lindex $channels $index]
        set south {}
        set inside {}
        foreach iterm $sinks {
            lassign [iterm_center $iterm] sink_x sink_y
            if {$sink_y < $partition_bottom} {
                lappend south $iterm
            } else {
                lappend inside $iterm
            }
        }
        set trunk [add_trunk clock_channel${index}_trunk $split [list $mux_x $mux_y $mux_x $trunk_y $x $trunk_y $x $south_y]]
        move_loads $south $trunk
        lappend ::own_leaf_roots $trunk
        if {[llength $inside]} {
            set middle [expr {[tcl::mathop::+ {*}[lmap iterm $inside {lindex [iterm_center $iterm] 1}]] / [llength $inside]}]
            set best ""
            set best_distance 1e30
            foreach inst [[ord::get_db_block] getInsts] {
                if {![string match clock_channel${index}_trunk_* [$inst getName]]} continue
                lassign [$inst getLocation] buffer_x buffer_y
                if {abs($buffer_x - $x) < [um 20] && abs($buffer_y - $middle) < $best_distance} {
                    set best $inst
                    set best_distance [expr {abs($buffer_y - $middle)}]
                }
            }
            lassign [$best getLocation] buffer_x buffer_y
            set tap [add_tree_buffer $::trunk_buffer clock_channel${index}_tap [[$best findITerm X] getNet] $buffer_x [expr {$buffer_y + [um 5]}]]
            move_loads $inside $tap
            lappend ::own_leaf_roots $tap
        }
        puts [format "CLOCK channel %d at x %.1f um: %d sinks in the south strip, %d in the channel" \
            $index [expr {$x / 1000.0}] [llength $south] [llength $inside]]
    }
    puts "CLOCK north strip [llength $north] sinks, partitions [llength $partition_pins] pins"
}

# The stage script's tree call, with the core clock split first and each leaf net named, so that
# the builder buffers neither the trunks nor the delay chain.
if {[info commands ::stock_clock_tree_synthesis] eq "" && [info commands ::clock_tree_synthesis] ne ""} {
    rename ::clock_tree_synthesis ::stock_clock_tree_synthesis
}
proc clock_tree_synthesis {args} {
    release_read_registers
    split_core_clock
    set block [ord::get_db_block]
    set nets [lmap net $::own_leaf_roots {$net getName}]
    foreach name $::lane_muxes {
        lappend nets [[[[$block findInst $name] findITerm X] getNet] getName]
    }
    stock_clock_tree_synthesis {*}$args -clk_nets $nets
}

# The floorplan holds the result buffers' read registers under their pins until the tree is built.
proc release_read_registers {} {
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$inst getPlacementStatus] eq "FIRM" && [$master isSequential] && ![$master isBlock]} {
            $inst setPlacementStatus PLACED
        }
    }
}

# EXTRACTED PARASITICS
# Port budgets count from the register nearest the mean arrival, chosen when the SDC is read. Chosen
# before the extracted parasitics were in, it lay 0.1 ns earlier than sign-off's choice, and the
# command inputs missed setup at sign-off by 0.05 ns where the ECO saw +0.06 ns (R14). The
# constraints are therefore read again once the parasitics are in.
if {[info commands ::stock_read_corner_spefs] eq ""} {
    rename ::read_corner_spefs ::stock_read_corner_spefs
}
proc read_corner_spefs {args} {
    stock_read_corner_spefs {*}$args
    read_constraints
    unset_case_analysis [get_ports scan_en]
    unset_case_analysis [get_ports test_mode]
}

# Detach the SRAM clock pins and return {iterm net ...} for hang_sram_clocks.
proc detach_sram_clocks {} {
    set detached {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $::sram} continue
        foreach pin $::sram_clock_pins {
            set iterm [$inst findITerm $pin]
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                error "detach_sram_clocks: [$inst getName]/$pin has no net"
            }
            lappend detached $iterm $net
            $iterm disconnect
        }
    }
    return $detached
}

# The net that a tree cell drives from the input iterm, or NULL for a sink.
proc tree_output {iterm} {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[regexp {^sg13g2_(buf|dlygate)} $master] && $pin eq "A"} {
        return [[$inst findITerm X] getNet]
    }
    if {[string match sg13g2_*lgcp* $master] && $pin eq "CLK"} {
        return [[$inst findITerm GCLK] getNet]
    }
    return NULL
}

proc clock_leaves {net} {
    set leaves {}
    set inner 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set out [tree_output $iterm]
        if {$out ne "NULL"} {
            lappend leaves {*}[clock_leaves $out]
            incr inner
        }
    }
    if {!$inner} {
        lappend leaves $net
    }
    return $leaves
}

proc iterm_center {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc iterm_centroid {iterms} {
    set x 0
    set y 0
    foreach iterm $iterms {
        lassign [iterm_center $iterm] iterm_x iterm_y
        set x [expr {$x + $iterm_x}]
        set y [expr {$y + $iterm_y}]
    }
    return [list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
}

# Each result buffer's clock pin goes onto the nearest leaf of the top's own tree with room under
# the fanout limit.
proc hang_sram_clocks {detached} {
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    set leaves {}
    foreach root $::own_leaf_roots {
        lappend leaves {*}[clock_leaves $root]
    }
    foreach {iterm net} $detached {
        lassign [iterm_center $iterm] x y
        set best ""
        set best_distance 1e30
        foreach leaf $leaves {
            if {[llength [$leaf getITerms]] >= $::sram_leaf_fanout + 1} continue
            foreach load [$leaf getITerms] {
                if {![$load isOutputSignal]} continue
                lassign [iterm_center $load] dx dy
                set distance [expr {abs($dx - $x) + abs($dy - $y)}]
                if {$distance < $best_distance} {
                    set best $leaf
                    set best_distance $distance
                }
            }
        }
        if {$best eq ""} {
            error "hang_sram_clocks: no leaf has room for [[$iterm getInst] getName]"
        }
        $iterm connect $best
        puts [format "SRAM_CLOCK %s on %s, driver %.1f um away" [[$iterm getInst] getName] [$best getName] [expr {$best_distance / double($units)}]]
    }
}

# The top has no clock gates.
proc pull_clock_gates {} {
}

# MACRO ANTENNAS
# The partitions' abstract has no antenna values, and an SRAM's own wire takes up to 41% of the
# ratio, so a net into or out of either can break the kit's ratio in the GDS while check_antennas
# passes. Before global routing, each input of a partition or SRAM gets a diode beside its pin,
# and each gate that one of their outputs drives gets one beside it.
set antenna_diode sg13g2_antennanp

proc route_around_macros {prefix} {
    if {$prefix ne "crossing_route"} return
    set block [ord::get_db_block]
    set master [odb_master $::antenna_diode]
    set count 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            if {[$iterm isInputSignal]} {
                set places [list $iterm]
            } elseif {[$iterm isOutputSignal]} {
                set places {}
                foreach load [$net getITerms] {
                    if {$load ne $iterm && [$load isInputSignal]} {
                        lappend places $load
                    }
                }
            } else {
                continue
            }
            foreach place $places {
                lassign [iterm_center $place] x y
                set diode [odb::dbInst_create $block $master macro_antenna_[incr count]]
                [$diode findITerm A] connect $net
                $diode setLocation $x $y
                $diode setPlacementStatus PLACED
            }
        }
    }
    global_connect
    puts "ANTENNA $count diodes beside macro pins and the gates that macros drive"
}

# ARRIVALS
# Late rising arrival of the clock at a pin in ns, or empty for an unclocked pin.
proc clock_pin_arrival {pin corner} {
    set vertex [lindex [$pin vertices] 0]
    set paths [$vertex path_iterator rise max]
    set arrival ""
    while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp "^\\S+ $corner " [$path tag]]} continue
        set arrival [expr {[$path arrival] * 1e9}]
    }
    $paths finish
    return $arrival
}

proc iterm_arrival {iterm corner} {
    return [clock_pin_arrival [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] $corner]
}

# Insertion inside a partition, {min max} from its pin, by the view's clock tree arcs or else the plan.
proc partition_insertion {corner} {
    set lib [dict get [lindex $::blocks 0 2] $corner]
    set file [open $lib]
    set text [read $file]
    close $file
    set values {}
    foreach kind {min max} {
        if {![regexp "timing_type : ${kind}_clock_tree_path;\\s*cell_rise\\(scalar\\) \\\u007b\\s*values\\(\"(\[0-9.eE+-\]+)\"\\)" $text -> value]} {
            return $::partition_insertion_plan
        }
        lappend values $value
    }
    # A view of a partition with ideal clocks reports its register paths here, not a tree.
    if {[lindex $values 1] > 5.0 || [lindex $values 1] <= 0.0} {
        return $::partition_insertion_plan
    }
    return $values
}

# Arrivals at one corner: the partition pins, and the top's own flop and SRAM clock pins
# as {iterm arrival} under each leaf net.
proc core_arrivals {corner} {
    set block [ord::get_db_block]
    set pins {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "pcc_part"} {
            dict set pins [$inst getName] [iterm_arrival [$inst findITerm core_clk] $corner]
        }
    }
    return $pins
}

# SKEW TRIM
# First the partition pins are aligned with buffers ahead of the early ones. Then the delay chain
# of the own branch grows until its latest register meets the partitions' mean pin arrival plus
# the middle of their inner insertion, with half the window to spare. Last, leaf buffers whose
# sinks come early get a delay cell at their input, in rounds, until every own clock pin lies
# within the window. Delays are the slow corner's.
set skew_window 0.30
# Offset of the own registers from the partitions' middle at slow, for a tree whose fast corner
# scales unlike the partitions' trees.
set own_target_offset 0.0
set pin_window 0.04
set skew_rounds 4
set trim_cells {
    0.70 sg13g2_dlygate4sd3_1
    0.40 sg13g2_dlygate4sd2_1
    0.30 sg13g2_dlygate4sd1_1
    0.12 sg13g2_buf_1
}

proc own_sink_groups {corner} {
    set groups {}
    set nets {}
    foreach root $::own_leaf_roots {
        lappend nets {*}[clock_tree_nets $root]
    }
    foreach net $nets {
        # A level may keep subtrees of its own out of the trim.
        if {[info exists ::trim_skip_pattern] && [string match $::trim_skip_pattern [$net getName]]} continue
        set sinks {}
        set driver ""
        set inner 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } elseif {[tree_output $iterm] ne "NULL"} {
                incr inner
            } else {
                set arrival [iterm_arrival $iterm $corner]
                if {$arrival ne ""} {
                    lappend sinks [list $iterm $arrival]
                }
            }
        }
        if {[llength $sinks]} {
            lappend groups [list $net $driver $inner $sinks]
        }
    }
    return $groups
}

proc own_range {groups} {
    set all {}
    foreach group $groups {
        foreach sink [lindex $group 3] {
            lappend all [lindex $sink 1]
        }
    }
    return [list [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all] \
        [expr {[tcl::mathop::+ {*}$all] / [llength $all]}] [llength $all]]
}

proc update_arrivals {} {
    estimate_parasitics -placement
    sta::worst_slack -max
}

proc trim_clock_skew {} {
    set block [ord::get_db_block]
    set count 0

    # Partition pins
    for {set round 1} {$round <= 6} {incr round} {
        update_arrivals
        set pins [core_arrivals slow]
        set latest [tcl::mathfunc::max {*}[dict values $pins]]
        set inserted 0
        dict for {name arrival} $pins {
            if {$latest - $arrival <= $::pin_window} continue
            set cell ""
            foreach {delay master} $::trim_cells {
                if {$latest - $arrival >= $delay * 0.8} {
                    set cell $master
                    break
                }
            }
            if {$cell eq ""} {
                set cell sg13g2_buf_1
            }
            set pin_buffer [$block findInst clock_${name}_pin]
            insert_tree_cell [list [$pin_buffer findITerm A]] $cell [incr count]
            incr inserted
        }
        puts [format "SKEW partition pins round %d: %s" $round [join [lmap {name arrival} $pins {format "%s %.3f" $name $arrival}] ", "]]
        if {!$inserted} break
    }
    set pin_mean [expr {[tcl::mathop::+ {*}[dict values $pins]] / [dict size $pins]}]
    lassign [partition_insertion slow] inner_min inner_max
    set target [expr {$pin_mean + ($inner_min + $inner_max) / 2 + $::own_target_offset}]
    set ::own_target $target
    puts [format "SKEW partition pins mean %.3f, inner insertion %.3f to %.3f, own target %.3f" \
        $pin_mean $inner_min $inner_max $target]

    # Branch roots: the north tree and each channel trunk end within a window of the latest.
    for {set round 1} {$round <= 6} {incr round} {
        update_arrivals
        set groups [own_sink_groups slow]
        set latest 0.0
        set root_arrivals {}
        foreach root $::own_leaf_roots {
            set values {}
            foreach group $groups {
                if {[lsearch -exact [clock_tree_nets $root] [lindex $group 0]] < 0} continue
                foreach sink [lindex $group 3] {
                    lappend values [lindex $sink 1]
                }
            }
            set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
            lappend root_arrivals $root $mean
            set latest [expr {max($latest, $mean)}]
        }
        set inserted 0
        foreach {root mean} $root_arrivals {
            if {$latest - $mean < 0.10} continue
            set driver ""
            foreach iterm [$root getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                }
            }
            set cell sg13g2_buf_1
            foreach {delay master} $::trim_cells {
                if {$latest - $mean >= $delay} {
                    set cell $master
                    break
                }
            }
            insert_tree_cell [list [$driver findITerm A]] $cell [incr count]
            incr inserted
        }
        puts [format "SKEW branches round %d: %s" $round [join [lmap {root mean} $root_arrivals {format "%s %.3f" [$root getName] $mean}] ", "]]
        if {!$inserted} break
    }

    # Delay chain
    set chain_cells 1
    for {set round 1} {$round <= 60} {incr round} {
        update_arrivals
        lassign [own_range [own_sink_groups slow]] first last mean sinks
        set missing [expr {$target + $::skew_window / 2 - $last}]
        puts [format "SKEW chain %d cells: own sinks %.3f to %.3f, mean %.3f, %.3f to go" $chain_cells $first $last $mean $missing]
        if {$missing < 0.05} break
        set step [expr {max(1, int($missing / 0.12))}]
        for {set i 0} {$i < $step} {incr i} {
            set head [lindex $::own_chain_nets end]
            set driver ""
            foreach iterm [$head getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                }
            }
            # The new cell goes between the chain's last cell and its loads.
            set loads {}
            foreach iterm [$head getITerms] {
                if {![$iterm isOutputSignal]} {
                    lappend loads $iterm
                }
            }
            lassign [$driver getLocation] x y
            set net [add_tree_buffer $::delay_buffer clock_own_delay_$chain_cells $head $x $y]
            move_loads $loads $net
            lappend ::own_chain_nets $net
            incr chain_cells
        }
    }

    # Leaves
    set low [expr {$target - $::skew_window / 2}]
    for {set round 1} {$round <= $::skew_rounds} {incr round} {
        update_arrivals
        set inserted 0
        foreach group [own_sink_groups slow] {
            lassign $group net driver inner sinks
            set early {}
            foreach sink $sinks {
                if {[lindex $sink 1] < $low} {
                    lappend early $sink
                }
            }
            if {![llength $early]} continue
            set first [tcl::mathfunc::min {*}[lmap sink $early {lindex $sink 1}]]
            set cell ""
            foreach {delay name} $::trim_cells {
                if {$target - $first >= $delay} {
                    set cell $name
                    break
                }
            }
            if {$cell eq ""} continue
            if {!$inner && $driver ne "" && [$driver findITerm A] ne "NULL" && [llength $early] == [llength $sinks]} {
                insert_tree_cell [list [$driver findITerm A]] $cell [incr count]
            } else {
                insert_tree_cell [lmap sink $early {lindex $sink 0}] $cell [incr count]
            }
            incr inserted
        }
        lassign [own_range [own_sink_groups slow]] first last mean sinks
        puts [format "SKEW leaves round %d: %d groups delayed, own sinks %.3f to %.3f" $round $inserted $first $last]
        if {!$inserted} break
    }

    balance_scan_clock

    # Port budgets count from the registers' mean arrival, which the trim has moved.
    read_constraints
    unset_case_analysis [get_ports scan_en]
    unset_case_analysis [get_ports test_mode]
}

# Mean arrival of each lane's core_clk registers, the partners of its crossings, by lane.
proc partner_arrivals {corner} {
    set arrivals {}
    foreach group [own_sink_groups $corner] {
        foreach sink [lindex $group 3] {
            lassign $sink iterm arrival
            if {[regexp {^u_lane(\d+)\.} [[$iterm getInst] getName] -> lane]} {
                dict lappend arrivals $lane $arrival
            }
        }
    }
    set means {}
    foreach lane {0 1 2 3} {
        if {![dict exists $arrivals $lane]} {
            error "partner_arrivals: lane $lane has no core_clk register"
        }
        set values [dict get $arrivals $lane]
        dict set means $lane [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    }
    return $means
}

# The lane chains' scan ports lie on the north edge and their flops in the south strip. Held
# constant in the functional mode, those nets get no repair, so each is buffered along the strips
# and a channel here. The shift budget of 10 ns covers the buffers.
set scan_port_buffer sg13g2_buf_4
set scan_port_reach_um 400.0

proc buffer_lane_scan_ports {} {
    set block [ord::get_db_block]
    set count 0
    foreach {scan_in scan_out mux} $::scan_chains {
        if {![string match u_rx_clock_mux* $mux]} continue
        foreach port [list $scan_in $scan_out] {
            set net [[$block findBTerm $port] getNet]
            # Through the port's own buffer or delay cell, to the net that spans the strips. On the
            # way out only the branch towards the port moves.
            set toward ""
            for {set hop 0} {$hop < 3} {incr hop} {
                set next ""
                set inputs [llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? 1 : [continue]}}]]
                foreach iterm [$net getITerms] {
                    set inst [$iterm getInst]
                    if {![regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} continue
                    if {[string match scan_in* $port] && [$iterm isInputSignal] && $inputs == 1} {
                        set next [[$inst findITerm X] getNet]
                    } elseif {[string match scan_out* $port] && [$iterm isOutputSignal]} {
                        set toward [$inst findITerm A]
                        set next [$toward getNet]
                    }
                }
                if {$next eq ""} break
                set net $next
            }
            set driver ""
            set loads {}
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver $iterm
                } elseif {$toward eq "" || $iterm eq $toward} {
                    lappend loads $iterm
                }
            }
            if {$driver eq "" || [llength $loads] != 1} {
                error "buffer_lane_scan_ports: $port does not end on a net from one driver to one load"
            }
            lassign [iterm_center $driver] x0 y0
            lassign [iterm_center [lindex $loads 0]] x1 y1
            if {abs($x1 - $x0) + abs($y1 - $y0) < [um $::scan_port_reach_um]} continue
            set name scan_port_[incr count]
            set out [add_trunk $name $net [strip_path $x0 $y0 $x1 $y1] $::scan_port_buffer SIGNAL]
            move_loads $loads $out
        }
    }
    puts "SKEW $count scan port nets of the lane chains buffered"
}

# A delay cell named name between a register's data pin and its net, at the register.
proc insert_hold_cell {data master name} {
    set block [ord::get_db_block]
    set net [$data getNet]
    set cell [odb::dbInst_create $block [odb_master $master] $name]
    set out [odb::dbNet_create $block ${name}_net]
    $data disconnect
    [$cell findITerm A] connect $net
    [$cell findITerm X] connect $out
    $data connect $out
    $cell setLocation {*}[[$data getInst] getLocation]
    $cell setPlacementStatus PLACED
}

# LANE INPUTS
# In shift the lane registers clock with their core_clk partners, later than the mean arrival that
# the lane ports' shift budget counts from, and the ports' hold missed by up to 0.27 ns at slow
# (R14). A delay cell ahead of each lane capture register's data pin restores it. The functional
# lane words keep more than 1 ns of setup.
set lane_input_delay sg13g2_dlygate4sd3_1

proc delay_lane_inputs {} {
    set block [ord::get_db_block]
    set count 0
    foreach port [get_ports {lane*_valid lane*_data[*]}] {
        set nets [list [[$block findBTerm [get_full_name $port]] getNet]]
        while {[llength $nets]} {
            set nets [lassign $nets net]
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} continue
                set inst [$iterm getInst]
                if {[[$inst getMaster] isSequential]} {
                    insert_hold_cell $iterm $::lane_input_delay lane_hold_[incr count]
                } elseif {[string match sg13g2_buf* [[$inst getMaster] getName]]} {
                    lappend nets [[$inst findITerm X] getNet]
                }
            }
        }
    }
    if {$count != 4 * 13} {
        error "delay_lane_inputs: $count lane capture inputs, not [expr {4 * 13}]"
    }
    puts "SKEW $count lane capture inputs delayed"
}

# CROSSING INPUTS
# In shift both ends of a lane crossing hang from scan_clk, the lane end through the lane's branch and
# the core end through the core_clk trunks. Routing moved the branches about 0.3 ns from their
# balance at the tree stage, and a lane's core_clk partners spread by more than the hold margin of a
# flop-to-flop path, so hold missed in both directions by up to 0.18 ns at slow (R15). A delay cell
# ahead of each synchronizer's first stage restores it. In func these paths keep their 6 ns maximum
# delay and have no hold check.
set crossing_input_delay sg13g2_dlygate4sd3_1

proc delay_crossing_inputs {} {
    set block [ord::get_db_block]
    set count 0
    foreach inst [$block getInsts] {
        if {![regexp {^(u_lane\d\.u_fifo\.u_\w+_sync)\.stage\\?\[} [$inst getName] -> sync]} continue
        set data [$inst findITerm D]
        set net [$data getNet]
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [[$iterm getInst] getName]
            }
        }
        if {[string match $sync.stage* $driver]} continue
        insert_hold_cell $data $::crossing_input_delay crossing_hold_[incr count]
    }
    if {$count != 4 * 11} {
        error "delay_crossing_inputs: $count synchronizer first stages, not [expr {4 * 11}]"
    }
    puts "SKEW $count synchronizer first stages delayed"
}

# SCAN CLOCK
# In shift, scan_clk reaches the top's own registers through the core clock's mux, delay chain and
# trunks, but reached each lane's registers through the lane's mux and its short tree, about 2.3 ns
# earlier at slow (R13). The lane muxes therefore take scan_clk from a trunk of their own, with a
# chain of the delay chain's buffers ahead of each mux, grown until the lane's registers meet the
# own registers' mean arrival in shift at slow. Functional clocks do not pass these cells.
set scan_clock_rounds 8

proc tree_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set out [tree_output $iterm]
        if {$out ne "NULL"} {
            lappend sinks {*}[tree_sinks $out]
        } else {
            lappend sinks $iterm
        }
    }
    return $sinks
}

proc mean_arrival {iterms corner} {
    set arrivals {}
    foreach iterm $iterms {
        set arrival [iterm_arrival $iterm $corner]
        if {$arrival ne ""} {
            lappend arrivals $arrival
        }
    }
    if {![llength $arrivals]} {
        error "mean_arrival: no clocked pin among [llength $iterms]"
    }
    return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

proc balance_scan_clock {} {
    set block [ord::get_db_block]
    set port_net [[$block findBTerm scan_clk] getNet]
    set port_buffer ""
    foreach iterm [$port_net getITerms] {
        set port_buffer [$iterm getInst]
    }
    set scan_net [[$port_buffer findITerm X] getNet]
    lassign [$port_buffer getLocation] port_x port_y
    set reached [clock_tree_nets $scan_net]
    $scan_net setDoNotTouch 0

    # Trunks
    set chains {}
    set cells {}
    foreach name $::lane_muxes lane {0 1 2 3} {
        set mux [$block findInst $name]
        set input ""
        foreach iterm [$mux getITerms] {
            if {[$iterm isInputSignal] && [lsearch -exact $reached [$iterm getNet]] >= 0} {
                set input $iterm
            }
        }
        if {$input eq ""} {
            error "balance_scan_clock: $name does not take scan_clk"
        }
        lassign [iterm_center $input] mux_x mux_y
        set channel [lindex $::channel_x 0]
        foreach x $::channel_x {
            if {abs($x - $mux_x) < abs($channel - $mux_x)} {
                set channel $x
            }
        }
        set net [add_trunk scan_clock_lane${lane}_trunk $scan_net \
            [list $port_x $port_y $port_x $::trunk_y $channel $::trunk_y $channel $::south_y $mux_x $::south_y]]
        set net [add_tree_buffer $::delay_buffer scan_clock_lane${lane}_delay_0 $net $mux_x $mux_y]
        $input disconnect
        $input connect $net
        dict set chains $lane [list $net $input 1]
        dict set cells $lane $mux
    }
    # Buffers that placement put on the old branches now drive nothing.
    foreach net [lreverse $reached] {
        set loads 0
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } else {
                incr loads
            }
        }
        if {!$loads && $driver ne "" && $net ne $scan_net} {
            odb::dbInst_destroy $driver
            odb::dbNet_destroy $net
        }
    }

    # Delay chains
    # The session keeps its functional constraints, with scan_clk made a clock and the muxes set to it.
    unset_case_analysis [get_ports scan_clk]
    set_case_analysis 1 [get_ports test_mode]
    create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
    set_propagated_clock [get_clocks scan_clk]
    for {set round 1} {$round <= $::scan_clock_rounds} {incr round} {
        update_arrivals
        set targets [partner_arrivals slow]
        set added 0
        set line {}
        dict for {lane chain} $chains {
            lassign $chain net input length
            set mux [dict get $cells $lane]
            set mean [mean_arrival [tree_sinks [[$mux findITerm X] getNet]] slow]
            set target [dict get $targets $lane]
            lappend line [format "lane%d %.3f against %.3f (%d cells)" $lane $mean $target $length]
            set step [expr {int(($target - $mean) / 0.12)}]
            if {$step < 1} continue
            lassign [iterm_center $input] x y
            for {set i 0} {$i < $step} {incr i} {
                set net [add_tree_buffer $::delay_buffer scan_clock_lane${lane}_delay_$length $net $x $y]
                incr length
            }
            $input disconnect
            $input connect $net
            dict set chains $lane [list $net $input $length]
            incr added $step
        }
        puts [format "SKEW scan_clk round %d: %s" $round [join $line ", "]]
        if {!$added} break
    }
    update_arrivals
    set targets [partner_arrivals fast]
    dict for {lane chain} $chains {
        set mux [dict get $cells $lane]
        puts [format "SKEW scan_clk fast: lane%d %.3f against %.3f" $lane \
            [mean_arrival [tree_sinks [[$mux findITerm X] getNet]] fast] [dict get $targets $lane]]
    }
    buffer_lane_scan_ports
    delay_lane_inputs
    delay_crossing_inputs
    delete_clock [get_clocks scan_clk]
    unset_case_analysis [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_clk]

    # The functional mode holds scan_clk low, where repair would take these cells for data buffers.
    # Their supply pins are joined first, since global_connect leaves dont_touch cells alone.
    global_connect
    set names {}
    foreach inst [$block getInsts] {
        if {[regexp {^(scan_clock_lane|scan_port_|lane_hold_|crossing_hold_)} [$inst getName]]} {
            lappend names [$inst getName]
        }
    }
    set_dont_touch [get_cells $names]
    set_dont_touch [get_nets [lmap name $names {string cat $name _net}]]
    $scan_net setDoNotTouch 1
}

# Every net of the clock tree below net.
proc clock_tree_nets {net} {
    set nets [list $net]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set out [tree_output $iterm]
        if {$out ne "NULL"} {
            lappend nets {*}[clock_tree_nets $out]
        }
    }
    return $nets
}

# A cell of the given master between the loads' net and the loads, at their centroid.
proc insert_tree_cell {loads master index} {
    set block [ord::get_db_block]
    set net [[lindex $loads 0] getNet]
    set inst [odb::dbInst_create $block [odb_master $master] clkskew_$index]
    set out [odb::dbNet_create $block clkskew_net_$index]
    $out setSigType CLOCK
    [$inst findITerm A] connect $net
    [$inst findITerm X] connect $out
    lassign [iterm_centroid $loads] x y
    move_loads $loads $out
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# REPORTS
# Per corner: the partition pins, the estimate of the partitions' registers from their inner
# insertion, the top's own registers and SRAM pins, the whole block's skew, and each lane's spread.
proc report_clock_sinks {{file ""}} {
    sta::worst_slack -max
    set block [ord::get_db_block]
    set lines {}
    foreach corner $::corners {
        set pins {}
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getName] eq "pcc_part"} {
                lappend pins [iterm_arrival [$inst findITerm core_clk] $corner]
            }
        }
        set registers {}
        set srams {}
        foreach pin [sta::all_registers -clock_pins] {
            set cell [[[$pin instance] cell] name]
            if {$cell eq "pcc_part"} continue
            set arrival [clock_pin_arrival $pin $corner]
            if {$arrival eq ""} continue
            if {$cell eq $::sram} {
                lappend srams $arrival
            } elseif {[core_clock_pin $pin]} {
                lappend registers $arrival
            }
        }
        lassign [partition_insertion $corner] inner_min inner_max
        set own [concat $registers $srams]
        set all [concat $own [lmap pin $pins {expr {$pin + $inner_min}}] [lmap pin $pins {expr {$pin + $inner_max}}]]
        lappend lines [format "clock_%s partition_pins %s inner %.3f-%.3f own_min %.3f own_max %.3f own_mean %.3f sram %s insertion_max %.3f skew %.3f sinks %d" \
            $corner [join [lmap pin $pins {format %.3f $pin}] /] $inner_min $inner_max \
            [tcl::mathfunc::min {*}$own] [tcl::mathfunc::max {*}$own] [expr {[tcl::mathop::+ {*}$own] / [llength $own]}] \
            [join [lmap sram $srams {format %.3f $sram}] /] \
            [tcl::mathfunc::max {*}$all] [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}] [llength $own]]
    }
    foreach line $lines {
        puts $line
    }
    if {$file ne ""} {
        set out [open $file a]
        puts $out [join $lines \n]
        close $out
    }
}

# True for a clock pin fed from the core clock's mux.
proc core_clock_pin {pin} {
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    for {set depth 0} {$depth < 80 && $net ne "NULL"} {incr depth} {
        set driver ""
        foreach load [$net getITerms] {
            if {[$load isOutputSignal]} {
                set driver [$load getInst]
            }
        }
        if {$driver eq ""} {
            return 0
        }
        if {[$driver getName] eq $::clock_mux} {
            return 1
        }
        set input [$driver findITerm A]
        if {$input eq "NULL"} {
            return 0
        }
        set net [$input getNet]
    }
    return 0
}

# Slack at both corners beside report_stage's figures, the delay cell count, the clock arrivals
# and the result buffers' input checks.
proc report_corners {name} {
    set reports $::build_dir/reports
    set file [open $reports/$name.summary a]
    foreach corner $::corners {
        puts $file [format "wns_%s %.3f" $corner [sta::worst_slack -max -scene $corner]]
        puts $file [format "tns_%s %.3f" $corner [sta::total_negative_slack -max -scene $corner]]
        puts $file [format "hold_%s %.3f" $corner [sta::worst_slack -min -scene $corner]]
        puts $file [format "hold_tns_%s %.3f" $corner [sta::total_negative_slack -min -scene $corner]]
    }
    set delay_cells 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match sg13g2_dlygate* [[$inst getMaster] getName]] && ![string match clkskew_* [$inst getName]]} {
            incr delay_cells
        }
    }
    puts $file "delay_cells $delay_cells"
    close $file
    report_clock_sinks $reports/$name.summary
    report_lane_clocks $reports/$name.summary
    puts [read [set file [open $reports/$name.summary]]][close $file]

    set ::sta_report_default_digits 3
    report_checks -path_delay min -scenes slow -group_path_count 10 > $reports/$name.hold_slow.rpt
    report_checks -path_delay max -scenes fast -group_path_count 10 > $reports/$name.setup_fast.rpt
    foreach corner $::corners {
        foreach side {max min} {
            report_checks -path_delay $side -scenes $corner -through [get_pins u_part*/*] -group_path_count 20 \
                > $reports/$name.partition_${side}_$corner.rpt
        }
    }
}

# Flops whose data pin a port drives, directly or through buffers.
proc capture_flops {bterm} {
    set flops {}
    set nets [list [$bterm getNet]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[[$inst getMaster] isSequential]} {
                lappend flops $inst
            } elseif {[regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
                lappend nets [[$inst findITerm X] getNet]
            }
        }
    }
    return $flops
}

# Per lane and corner: arrival range over the capture flops, which the lane ports drive.
proc report_lane_clocks {file} {
    set lines {}
    foreach corner $::corners {
        foreach lane {0 1 2 3} {
            set arrivals {}
            foreach port [get_ports "lane${lane}_valid lane${lane}_data[*]"] {
                foreach flop [capture_flops [[ord::get_db_block] findBTerm [get_full_name $port]]] {
                    lappend arrivals [iterm_arrival [$flop findITerm CLK] $corner]
                }
            }
            lappend lines [format "lane%d_%s capture_clock %.3f-%.3f spread %.3f" $lane $corner \
                [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
                [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]]
        }
    }
    set out [open $file a]
    puts $out [join $lines \n]
    close $out
}
