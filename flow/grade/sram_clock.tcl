# SRAM CLOCKS
# At 8.0 ns a macro read leaves about 0.5 ns for the wire and the clock offset, so a macro clock
# later than any of its capture flops fails that bit. Each macro therefore gets a subtree of its
# own: its read capture flops on leaves of one parent, eight to a leaf, and its clock pins on a
# leaf of their own at the same depth. The macro's leaf is the strongest buffer with the lightest
# load, so that it comes first. Where the capture leaves fill their parent, the parent and the
# macro's branch hang from one more buffer. The subtree replaces the tree from the ancestor of the
# leaf that clocked most of the capture flops, and the skew trim leaves it alone.
set sram_capture_depth 6
set sram_branch_buffer sg13g2_buf_8
set sram_capture_buffer sg13g2_buf_4
set sram_macro_buffer sg13g2_buf_16
set trim_skip_pattern sram_tree_*

# Flops whose data input the macro's read pins reach through at most sram_capture_depth gates.
proc read_capture_flops {inst} {
    set captures {}
    set frontier {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        if {![regexp {^([A-Z_]+)\[} [[$iterm getMTerm] getName] -> bus] || $bus ni $::sram_read_pins} continue
        if {[$iterm getNet] ne "NULL"} {
            lappend frontier [$iterm getNet]
        }
    }
    set seen {}
    for {set depth 0} {$depth <= $::sram_capture_depth && [llength $frontier]} {incr depth} {
        set next {}
        foreach net $frontier {
            if {[dict exists $seen [$net getName]]} continue
            dict set seen [$net getName] 1
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} continue
                set load [$iterm getInst]
                if {[$load findITerm CLK] ne "NULL"} {
                    dict set captures [$load getName] $load
                    continue
                }
                if {[[$load getMaster] isBlock]} continue
                foreach output [$load getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend next [$output getNet]
                    }
                }
            }
        }
        set frontier $next
    }
    return [dict values $captures]
}

proc hang_sram_clocks {detached} {
    set block [ord::get_db_block]
    set by_inst {}
    foreach {iterm net} $detached {
        dict lappend by_inst [[$iterm getInst] getName] $iterm
    }
    set index 0
    dict for {name sram_pins} $by_inst {
        incr index
        set inst [$block findInst $name]
        set captures [lsort -command compare_x [read_capture_flops $inst]]
        set leaves {}
        foreach flop $captures {
            set net [[$flop findITerm CLK] getNet]
            if {$net ne "NULL"} {
                dict incr leaves [$net getName]
            }
        }
        if {![dict size $leaves]} {
            error "hang_sram_clocks: no read capture flop of $name on the tree"
        }
        set leaf_count [expr {([llength $captures] + $::sram_leaf_fanout - 1) / $::sram_leaf_fanout}]
        if {$leaf_count > $::sram_leaf_fanout} {
            error "hang_sram_clocks: $name has [llength $captures] read capture flops, more than one parent takes"
        }
        set depth [expr {$leaf_count < $::sram_leaf_fanout ? 2 : 3}]
        set root [$block findNet [lindex [lsort -stride 2 -index 1 -integer -decreasing $leaves] 0]]
        for {set level 0} {$level < $depth} {incr level} {
            set root [upstream_net $root]
        }
        set children [expr {[llength [$root getITerms]] - 1}]
        if {$children >= $::sram_leaf_fanout} {
            error "hang_sram_clocks: [$root getName] drives $children cells and has no room for the subtree of $name"
        }
        set prefix sram_tree_$index
        lassign [centroid $captures] x y
        if {$depth == 3} {
            set top [add_clock_buffer $::sram_branch_buffer ${prefix}_root $root $x $y]
            set macro_parent [add_clock_buffer $::sram_branch_buffer ${prefix}_macro_branch $top {*}[iterm_center [lindex $sram_pins 0]]]
            set parent [add_clock_buffer $::sram_branch_buffer ${prefix}_parent $top $x $y]
        } else {
            set parent [add_clock_buffer $::sram_branch_buffer ${prefix}_parent $root $x $y]
            set macro_parent $parent
        }
        set count 0
        for {set first 0} {$first < [llength $captures]} {incr first $::sram_leaf_fanout} {
            set group [lrange $captures $first [expr {$first + $::sram_leaf_fanout - 1}]]
            set net [add_clock_buffer $::sram_capture_buffer ${prefix}_leaf_[incr count] $parent {*}[centroid $group]]
            foreach flop $group {
                set clock_pin [$flop findITerm CLK]
                set old [$clock_pin getNet]
                $clock_pin disconnect
                $clock_pin connect $net
                remove_empty_leaf $old
            }
        }
        set net [add_clock_buffer $::sram_macro_buffer ${prefix}_macro $macro_parent {*}[iterm_center [lindex $sram_pins 0]]]
        foreach iterm $sram_pins {
            $iterm connect $net
        }
        puts [format "SRAM_CLOCK %s and its %d read capture flops on %d leaves, %d levels below %s" \
            $name [llength $captures] $count $depth [$root getName]]
    }
}

proc compare_x {a b} {
    return [expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}]
}

proc centroid {insts} {
    set x 0
    set y 0
    foreach inst $insts {
        lassign [$inst getLocation] inst_x inst_y
        set x [expr {$x + $inst_x}]
        set y [expr {$y + $inst_y}]
    }
    return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

# The net at the input of the tree buffer that drives net.
proc upstream_net {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [[$iterm getInst] findITerm A] ne "NULL"} {
            return [[[$iterm getInst] findITerm A] getNet]
        }
    }
    error "upstream_net: no tree buffer drives [$net getName]"
}

proc add_clock_buffer {master name input x y} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set out [odb::dbNet_create $block ${name}_net]
    $out setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm X] connect $out
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
    return $out
}

# A leaf buffer whose sinks have all moved goes, with its net.
proc remove_empty_leaf {net} {
    if {[llength [$net getITerms]] > 1} return
    foreach iterm [$net getITerms] {
        odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $net
}
