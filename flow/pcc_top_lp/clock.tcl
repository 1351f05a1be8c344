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

rename trim_clock_skew trim_clock_skew_sized_alone
proc trim_clock_skew {} {
    lift_clock_gates
    size_clock_leaves
    trim_clock_skew_sized_alone
    trim_overshoot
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
}
