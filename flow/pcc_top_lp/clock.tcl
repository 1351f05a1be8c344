source flow/pcc_top/clock.tcl
source flow/grade/repair.tcl

# SRAM CLOCKS
set sram_read_pins {A_DOUT}
source flow/grade/sram_clock.tcl
set sram_branch_buffer sg13g2_buf_16
set sram_capture_buffer sg13g2_buf_8

# LEAF SIZES
# The tree builder drives every leaf with a buf_16, whose slew at slow is about 45 ps into eight
# flops. Each leaf of the own tree gets the smallest buffer whose slew at slow stays within 80% of
# the 150 ps clock-pin limit, since routed nets carry more load than the tree stage estimates. The
# SRAM subtrees keep their sizes for the macros' 0.2 ns clock slew, and the trunks stay strong.
set leaf_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set leaf_slew_limit 0.120

proc worst_sink_slew {net} {
    set worst 0.0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        if {$pin eq "NULL" || $pin eq ""} continue
        set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    return $worst
}

proc size_clock_leaves {} {
    update_arrivals
    set sizes {}
    foreach group [own_sink_groups slow] {
        lassign $group net driver inner sinks
        if {$inner || $driver eq "" || [string match clock_* [$driver getName]]} continue
        set original [$driver getMaster]
        if {[lsearch -exact $::leaf_buffers [$original getName]] < 0} continue
        set chosen $original
        foreach name $::leaf_buffers {
            set master [[ord::get_db] findMaster $name]
            $driver swapMaster $master
            if {[worst_sink_slew $net] <= $::leaf_slew_limit} {
                set chosen $master
                break
            }
            $driver swapMaster $original
        }
        dict incr sizes [$chosen getName]
    }
    puts "CLOCK leaves sized: $sizes"
}

# GATE LEVEL
# A ring word's gate hangs where the builder put it, as a sink, so its flops come a gate and a
# subtree after their neighbours. Each gate whose flops stay more than gate_late_ns after the
# ungated sinks' mean moves up to the net that drives its leaf buffer, in place of a buffer
# level, while that net has room under the fanout limit.
set gate_late_ns 0.10
set gate_rounds 4

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

proc lift_clock_gates {} {
    set block [ord::get_db_block]
    set gates [lsearch -all -inline -glob [lmap inst [$block getInsts] {
        expr {[string match sg13g2_*lgcp* [[$inst getMaster] getName]] ? $inst : ""}}] ?*]
    for {set round 1} {$round <= $::gate_rounds} {incr round} {
        update_arrivals
        set gated {}
        foreach gate $gates {
            foreach net [clock_tree_nets [[$gate findITerm GCLK] getNet]] {
                dict set gated [$net getName] [$gate getName]
            }
        }
        set free {}
        set behind {}
        foreach group [own_sink_groups slow] {
            set arrivals [lmap sink [lindex $group 3] {lindex $sink 1}]
            set name [[lindex $group 0] getName]
            if {[dict exists $gated $name]} {
                dict lappend behind [dict get $gated $name] {*}$arrivals
            } else {
                lappend free {*}$arrivals
            }
        }
        set free_mean [expr {[tcl::mathop::+ {*}$free] / [llength $free]}]
        set moved 0
        foreach gate $gates {
            set arrivals [dict get $behind [$gate getName]]
            set late [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - $free_mean}]
            if {$late <= $::gate_late_ns} continue
            set clock_pin [$gate findITerm CLK]
            set leaf [$clock_pin getNet]
            set buffer [net_driver $leaf]
            if {$buffer eq "" || [$buffer findITerm A] eq "NULL" || [string match clock_* [$buffer getName]]} continue
            set parent [[$buffer findITerm A] getNet]
            if {[llength [$parent getITerms]] - 1 >= $::cts_cluster_size} continue
            $clock_pin disconnect
            $clock_pin connect $parent
            # A leaf buffer left with no load goes, with its net.
            if {[llength [$leaf getITerms]] == 1} {
                odb::dbInst_destroy $buffer
                odb::dbNet_destroy $leaf
            }
            incr moved
        }
        puts [format "CLOCK gates round %d: ungated mean %.3f, %d gates moved up" $round $free_mean $moved]
        if {!$moved} break
    }
}

# A gate lifted onto a long net of the builder's upper levels sees a slow edge at its clock pin.
# Each gate whose clock pin slew exceeds the leaf limit gets the smallest leaf buffer that meets
# it, beside the gate, which costs back about one buffer level of the lift.
proc drive_clock_gates {} {
    set block [ord::get_db_block]
    update_arrivals
    set count 0
    foreach inst [$block getInsts] {
        if {![string match sg13g2_*lgcp* [[$inst getMaster] getName]]} continue
        set clock_pin [$inst findITerm CLK]
        set pin [sta::find_pin [$inst getName]/CLK]
        if {[get_property $pin slew_max] <= $::leaf_slew_limit} continue
        lassign [iterm_center $clock_pin] x y
        set net [add_tree_buffer [lindex $::leaf_buffers 0] clock_gate_drive_[incr count] [$clock_pin getNet] $x $y]
        move_loads [list $clock_pin] $net
        estimate_parasitics -placement
        set driver [net_driver $net]
        foreach name [lrange $::leaf_buffers 1 end] {
            if {[get_property $pin slew_max] <= $::leaf_slew_limit} break
            $driver swapMaster [odb_master $name]
        }
    }
    puts "CLOCK $count lifted gates given a buffer for their clock pin slew"
}

# TRIM OVERSHOOT
# A trim cell whose sinks end up later than the window's top, since its delay with its real load
# exceeds the table's, steps to the next faster cell, in rounds.
set trim_faster {
    sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1
    sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1
    sg13g2_dlygate4sd1_1 sg13g2_buf_1
    sg13g2_buf_1 sg13g2_buf_2
    sg13g2_buf_2 sg13g2_buf_4
}

proc trim_overshoot {} {
    set block [ord::get_db_block]
    set high [expr {$::own_target + $::skew_window / 2}]
    for {set round 1} {$round <= 4} {incr round} {
        update_arrivals
        set late {}
        foreach group [own_sink_groups slow] {
            lassign $group net driver inner sinks
            if {$driver eq "" || ![string match clkskew_* [$driver getName]]} continue
            foreach sink $sinks {
                if {[lindex $sink 1] > $high} {
                    dict set late [$driver getName] $driver
                }
            }
        }
        set changed 0
        dict for {name cell} $late {
            set master [[$cell getMaster] getName]
            if {![dict exists $::trim_faster $master]} continue
            $cell swapMaster [odb_master [dict get $::trim_faster $master]]
            incr changed
        }
        puts [format "SKEW overshoot round %d: %d trim cells made faster" $round $changed]
        if {!$changed} break
    }
}

# TRIM CELL DRIVE
# A trim cell that takes only a leaf's early sinks drives them itself, and a buf_1 or delay cell
# is too weak for several flops. A buffer trim cell steps up through the leaf sizes until its
# sinks meet the leaf slew limit, and a delay cell gets the smallest leaf buffer that meets it
# between itself and its sinks.
proc sink_loads {net} {
    return [lmap iterm [$net getITerms] {
        expr {[$iterm isOutputSignal] || [tree_output $iterm] ne "NULL" ? [continue] : $iterm}}]
}

proc size_trim_cells {} {
    set block [ord::get_db_block]
    update_arrivals
    set resized 0
    set buffered 0
    foreach inst [$block getInsts] {
        if {![string match clkskew_* [$inst getName]]} continue
        set net [[$inst findITerm X] getNet]
        if {![llength [sink_loads $net]] || [worst_sink_slew $net] <= $::leaf_slew_limit} continue
        set master [[$inst getMaster] getName]
        set index [lsearch -exact $::leaf_buffers $master]
        if {$index < 0 && $master ne "sg13g2_buf_1"} {
            set loads [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [continue] : $iterm}}]
            lassign [iterm_centroid $loads] x y
            set out [add_tree_buffer [lindex $::leaf_buffers 0] [$inst getName]_drive $net $x $y]
            move_loads $loads $out
            estimate_parasitics -placement
            set inst [net_driver $out]
            set net $out
            set index 0
            incr buffered
        } else {
            incr resized
        }
        foreach name [lrange $::leaf_buffers [expr {$index + 1}] end] {
            if {[worst_sink_slew $net] <= $::leaf_slew_limit} break
            $inst swapMaster [odb_master $name]
        }
        if {[worst_sink_slew $net] > $::leaf_slew_limit} {
            puts [format "CLOCK trim cell %s still gives %.3f ns" [$inst getName] [worst_sink_slew $net]]
        }
    }
    puts "CLOCK trim cells: $resized buffers sized up, $buffered delay cells given a leaf buffer"
}

# SRAM SUBTREES
# The SRAM rule's subtrees keep strong buffers while the other leaves shrink, so a macro and its
# capture flops come before the own registers' mean. A subtree whose earliest sink
# lies below the window gets a trim cell ahead of its top buffer, in rounds, which delays the
# macro and its capture flops alike.
proc trim_sram_subtrees {} {
    set block [ord::get_db_block]
    set low [expr {$::own_target - $::skew_window / 2}]
    set count 0
    for {set round 1} {$round <= 4} {incr round} {
        update_arrivals
        set inserted 0
        set lines {}
        foreach inst [$block getInsts] {
            if {![regexp {^sram_tree_\d+_(root|parent)$} [$inst getName] -> kind]} continue
            set input [[$inst findITerm A] getNet]
            if {$kind eq "parent" && [string match sram_tree_* [[net_driver $input] getName]]} continue
            set arrivals {}
            foreach net [clock_tree_nets [[$inst findITerm X] getNet]] {
                foreach iterm [$net getITerms] {
                    if {[$iterm isOutputSignal] || [tree_output $iterm] ne "NULL"} continue
                    set arrival [iterm_arrival $iterm slow]
                    if {$arrival ne ""} {
                        lappend arrivals $arrival
                    }
                }
            }
            set first [tcl::mathfunc::min {*}$arrivals]
            set last [tcl::mathfunc::max {*}$arrivals]
            lappend lines [format "%s %.3f to %.3f" [$inst getName] $first $last]
            if {$first >= $low} continue
            set cell ""
            foreach {delay name} $::trim_cells {
                if {$::own_target - $first >= $delay && $last + $delay <= $::own_target + $::skew_window / 2} {
                    set cell $name
                    break
                }
            }
            if {$cell eq ""} continue
            insert_tree_cell [list [$inst findITerm A]] $cell sram_[incr count]
            incr inserted
        }
        puts [format "SKEW SRAM subtrees round %d: %d delayed, %s" $round $inserted [join $lines ", "]]
        if {!$inserted} break
    }
}

rename trim_clock_skew trim_clock_skew_sized_alone
proc trim_clock_skew {} {
    lift_clock_gates
    drive_clock_gates
    size_clock_leaves
    trim_clock_skew_sized_alone
    trim_overshoot
    size_trim_cells
    trim_overshoot
    trim_sram_subtrees
    read_constraints
    unset_case_analysis [get_ports scan_en]
    unset_case_analysis [get_ports test_mode]
}

# GATED BRANCHES
# The builder gives a net behind a clock gate a tree only if -clk_nets names it, so each result
# ring word's gated clock joins the own tree's leaf roots and lane muxes in the list.
proc clock_tree_synthesis {args} {
    release_read_registers
    split_core_clock
    set block [ord::get_db_block]
    set nets [lmap net $::own_leaf_roots {$net getName}]
    foreach name $::lane_muxes {
        lappend nets [[[[$block findInst $name] findITerm X] getNet] getName]
    }
    # The builder looks the names up as patterns, so the gated nets lose their brackets first.
    set count 0
    foreach inst [$block getInsts] {
        if {[string match sg13g2_*lgcp* [[$inst getMaster] getName]]} {
            set net [[$inst findITerm GCLK] getNet]
            $net rename ring_word_clock_[incr count]
            lappend nets [$net getName]
        }
    }
    stock_clock_tree_synthesis {*}$args -clk_nets $nets
    split_wide_clock_nets [lmap name $nets {$block findNet $name}]
}

# WIDE NETS
# The builder can hang every cluster of a gated word from one root buffer, up to 16 on a net
# against Liberty's fanout limit of 8. A buffer with more loads than that gets twins beside it,
# each with the same input and a share of the loads by position.
proc split_wide_clock_nets {roots} {
    set block [ord::get_db_block]
    set count 0
    foreach root $roots {
        foreach net [clock_tree_nets $root] {
            set driver [net_driver $net]
            set loads [lsearch -all -inline -not -exact [$net getITerms] [expr {$driver eq "" ? "" : [$driver findITerm X]}]]
            if {[llength $loads] <= $::cts_cluster_size} continue
            if {$driver eq "" || [$driver findITerm A] eq "NULL"} {
                error "split_wide_clock_nets: [$net getName] has [llength $loads] loads and no buffer to split"
            }
            set input [[$driver findITerm A] getNet]
            set groups [expr {([llength $loads] + $::cts_cluster_size - 1) / $::cts_cluster_size}]
            if {[llength [$input getITerms]] - 1 + $groups - 1 > $::cts_cluster_size} {
                error "split_wide_clock_nets: [$input getName] has no room for [expr {$groups - 1}] more buffers"
            }
            # Cut along the wider side of the loads' box.
            set xs [lmap iterm $loads {lindex [iterm_center $iterm] 0}]
            set ys [lmap iterm $loads {lindex [iterm_center $iterm] 1}]
            set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
            set sorted [lsort -command [list compare_center $axis] $loads]
            set size [expr {([llength $loads] + $groups - 1) / $groups}]
            for {set group 1} {$group < $groups} {incr group} {
                set share [lrange $sorted [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
                lassign [iterm_centroid $share] x y
                set out [add_tree_buffer [[$driver getMaster] getName] clock_split_[incr count] $input $x $y]
                move_loads $share $out
            }
            lassign [iterm_centroid [lrange $sorted 0 [expr {$size - 1}]]] x y
            $driver setLocation [expr {int($x)}] [expr {int($y)}]
        }
    }
    puts "CLOCK $count buffers added to split nets over the fanout limit"
}

proc compare_center {axis a b} {
    return [expr {[lindex [iterm_center $a] $axis] - [lindex [iterm_center $b] $axis]}]
}

