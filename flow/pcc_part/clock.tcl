# CLOCK TREE
# Liberty allows a fanout of 8 on every net, clock nets too, so leaf clusters hold 8 sinks at most.
set cts_root_buffer sg13g2_buf_16
set cts_buffers {sg13g2_buf_4 sg13g2_buf_8}
set cts_cluster_size 8
set cts_cluster_diameter 60
set cts_buffer_distance 300

# The tree builder clocks macros from a short tree of their own, about a nanosecond ahead of the
# registers. Their clock pins are therefore taken off before the tree and hung on leaf nets of the
# register tree after it, so that they are balanced with the registers that drive them.
set sram_clock_pins {A_CLK B_CLK}
set sram_leaf_fanout 8

# TIMING REPAIR
set cts_setup_margin 0.10
set cts_hold_margin 0.05
set hold_buffer_percent 15

# The tree builder roots each gated branch near the middle of the block, and the gate's weak output
# then drives a long wire to it. Each clock gate therefore moves beside its branch's root buffer.
proc pull_clock_gates {} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match sg13g2_*lgcp* [[$inst getMaster] getName]]} continue
        foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
            if {[$iterm isOutputSignal] || [tree_output $iterm] eq "NULL"} continue
            lassign [[$iterm getInst] getLocation] x y
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            break
        }
    }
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

# Leaf nets below net: nets of the tree that drive sinks and no buffer, delay cell or clock gate.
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

proc iterm_center {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Each SRAM's two clock pins go onto the nearest leaf net of the tree that clocked them, where that
# leaf keeps within the fanout limit.
proc hang_sram_clocks {detached} {
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    set by_inst {}
    foreach {iterm net} $detached {
        dict lappend by_inst [[$iterm getInst] getName] [list $iterm $net]
    }
    dict for {name pairs} $by_inst {
        set net [lindex $pairs 0 1]
        lassign [iterm_center [lindex $pairs 0 0]] x y
        set best ""
        set best_distance 1e30
        foreach leaf [clock_leaves $net] {
            if {[llength [$leaf getITerms]] - 1 + [llength $pairs] > $::sram_leaf_fanout} continue
            foreach iterm [$leaf getITerms] {
                if {![$iterm isOutputSignal]} continue
                lassign [iterm_center $iterm] dx dy
                set distance [expr {abs($dx - $x) + abs($dy - $y)}]
                if {$distance < $best_distance} {
                    set best $leaf
                    set best_distance $distance
                }
            }
        }
        if {$best eq ""} {
            error "hang_sram_clocks: no leaf of [$net getName] has room for $name"
        }
        foreach pair $pairs {
            [lindex $pair 0] connect $best
        }
        puts [format "SRAM_CLOCK %s on %s, driver %.1f um away" $name [$best getName] [expr {$best_distance / double($units)}]]
    }
}

# SKEW TRIM
# The tree builder balances the gated branches against the free registers only roughly, so leaf
# buffers whose sinks come early get a delay cell at their input, in rounds, until every clock pin
# arrives within the window below the latest at the slow corner. Delays are the slow corner's with
# a clock slew at the input and a leaf buffer as the load.
set clock_port core_clk
set sink_buffer sg13g2_buf_4
set skew_window 0.45
set skew_rounds 4
set trim_cells {
    0.70 sg13g2_dlygate4sd3_1
    0.40 sg13g2_dlygate4sd2_1
    0.30 sg13g2_dlygate4sd1_1
    0.12 sg13g2_buf_1
}

# With extracted parasitics read, estimate is 0 and new nets go unestimated, which the short nets
# of trim cells at their loads allow.
proc trim_clock_skew {{estimate 1} {prefix clkskew}} {
    set block [ord::get_db_block]
    set port_net [[$block findBTerm $::clock_port] getNet]
    set count 0
    for {set round 1} {$round <= $::skew_rounds} {incr round} {
        if {$estimate} {
            estimate_parasitics -placement
        }
        sta::worst_slack -max
        set latest 0.0
        set groups {}
        foreach net [clock_tree_nets $port_net] {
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
                    set arrival [clock_pin_arrival [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slow]
                    if {$arrival ne ""} {
                        lappend sinks [list $iterm $arrival]
                        set latest [expr {max($latest, $arrival)}]
                    }
                }
            }
            if {[llength $sinks]} {
                lappend groups [list $net $driver $inner $sinks]
            }
        }
        set inserted 0
        foreach group $groups {
            lassign $group net driver inner sinks
            set low [expr {$latest - $::skew_window}]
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
                if {$latest - $::skew_window * 2 / 3 - $first >= $delay} {
                    set cell $name
                    break
                }
            }
            if {$cell eq ""} continue
            # A leaf buffer is delayed whole. Sinks on a net that also feeds the tree move to a buffer of
            # their own behind the delay, since a delay cell's slow edge must not reach a clock pin.
            if {!$inner && $driver ne "" && [$driver findITerm A] ne "NULL"} {
                insert_tree_cell [list [$driver findITerm A]] $cell ${prefix}_[incr count]
            } else {
                set buffer [insert_tree_cell [lmap sink $early {lindex $sink 0}] $::sink_buffer ${prefix}_[incr count]]
                insert_tree_cell [list [$buffer findITerm A]] $cell ${prefix}_[incr count]
            }
            incr inserted
        }
        puts [format "SKEW round %d latest %.3f, %d groups delayed" $round $latest $inserted]
        if {!$inserted} break
    }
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
proc insert_tree_cell {loads master name} {
    set block [ord::get_db_block]
    set net [[lindex $loads 0] getNet]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set out [odb::dbNet_create $block ${name}_net]
    $out setSigType CLOCK
    [$inst findITerm A] connect $net
    [$inst findITerm X] connect $out
    set x 0
    set y 0
    foreach load $loads {
        lassign [[$load getInst] getLocation] load_x load_y
        set x [expr {$x + $load_x}]
        set y [expr {$y + $load_y}]
        $load disconnect
        $load connect $out
    }
    $inst setLocation [expr {$x / [llength $loads]}] [expr {$y / [llength $loads]}]
    $inst setPlacementStatus PLACED
    return $inst
}

# Trim cells that drive clock pins straight get a buffer behind them.
proc buffer_trimmed_sinks {prefix} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match clkskew* [$inst getName]] || [[$inst getMaster] getName] eq $::sink_buffer} continue
        set sinks {}
        foreach iterm [[[$inst findITerm X] getNet] getITerms] {
            if {![$iterm isOutputSignal] && [tree_output $iterm] eq "NULL"} {
                lappend sinks $iterm
            }
        }
        if {[llength $sinks]} {
            insert_tree_cell $sinks $::sink_buffer ${prefix}_[incr count]
        }
    }
    puts "SKEW $count trim cells driving clock pins buffered"
}

# MACRO CROSSINGS
# The macros block Metal2 to Metal4 over their whole area, so no wire crosses the macro column
# north to south. The global router confines each net to about its bounding box and gives up on nets
# whose pins all lie west of the logic column but between different macros. Each such net gets a
# buffer at the column's east edge, beside its driver's band, which drives the loads of the other
# bands, so that both nets reach the logic column and route around the macros.
set crossing_buffer sg13g2_buf_4
set crossing_clock_buffer sg13g2_buf_16

proc route_around_macros {prefix} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set tops {}
    set east 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $::sram} continue
        set box [$inst getBBox]
        lappend tops [$box yMax]
        set east [expr {max($east, [$box xMax])}]
    }
    set tops [lsort -integer $tops]
    set column_x [expr {$east + round($::macro_halo_um * $units)}]
    set count 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set bands {}
        set driver ""
        set loads {}
        foreach iterm [$net getITerms] {
            lassign [$iterm getAvgXY] ok x y
            set band [macro_band $x $y $tops $column_x]
            if {[$iterm isOutputSignal]} {
                set driver $iterm
                set driver_band $band
            } else {
                lappend loads $iterm $band
            }
            dict set bands $band 1
        }
        foreach bterm [$net getBTerms] {
            set box [$bterm getBBox]
            dict set bands [macro_band [$box xMin] [$box yMin] $tops $column_x] 1
        }
        if {$driver eq "" || [dict exists $bands logic] || [dict size $bands] < 2} continue
        set moved {}
        foreach {iterm band} $loads {
            if {$band != $driver_band} {
                lappend moved $iterm
            }
        }
        if {![llength $moved]} continue
        set master [expr {[$net getSigType] eq "CLOCK" ? $::crossing_clock_buffer : $::crossing_buffer}]
        set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${prefix}_[incr count]]
        set out [odb::dbNet_create $block ${prefix}_net_$count]
        if {[$net getSigType] eq "CLOCK"} {
            $out setSigType CLOCK
        }
        [$inst findITerm A] connect $net
        [$inst findITerm X] connect $out
        foreach iterm $moved {
            $iterm disconnect
            $iterm connect $out
        }
        lassign [$driver getAvgXY] ok x y
        $inst setLocation $column_x $y
        $inst setPlacementStatus PLACED
    }
    puts "CROSSING $count nets buffered at the macro column's east edge"
}

# logic for a point east of the macro column, else the number of macros below it.
proc macro_band {x y tops column_x} {
    if {$x >= $column_x} {
        return logic
    }
    set band 0
    foreach top $tops {
        if {$y >= $top - 1000} {
            incr band
        }
    }
    return $band
}

# REPORTS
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

# Clock arrival at every register and SRAM clock pin, per corner: the extremes, the registers'
# mean, the spread over all of them and the SRAM pins' range.
proc report_clock_sinks {{file ""}} {
    sta::worst_slack -max
    set lines {}
    foreach corner $::corners {
        set registers {}
        set srams {}
        foreach pin [sta::all_registers -clock_pins] {
            set cell [[[$pin instance] cell] name]
            if {$cell eq $::sram || [string match sg13g2_*lgcp* $cell]} continue
            set arrival [clock_pin_arrival $pin $corner]
            if {$arrival ne ""} {
                lappend registers $arrival
            }
        }
        foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == $::sram"]] {
            if {[get_property $pin lib_pin_name] ni $::sram_clock_pins} continue
            set arrival [clock_pin_arrival $pin $corner]
            if {$arrival ne ""} {
                lappend srams $arrival
            }
        }
        set all [concat $registers $srams]
        set mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
        lappend lines [format "clock_%s insertion_max %.3f insertion_min %.3f register_mean %.3f skew %.3f sram_min %.3f sram_max %.3f sinks %d" \
            $corner [tcl::mathfunc::max {*}$all] [tcl::mathfunc::min {*}$all] $mean \
            [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}] \
            [tcl::mathfunc::min {*}$srams] [tcl::mathfunc::max {*}$srams] [llength $all]]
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

# Slack at both corners beside report_stage's figures, with the delay cell count, the clock
# arrivals and every SRAM input's setup and hold.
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
        if {[string match sg13g2_dlygate* [[$inst getMaster] getName]] && ![string match clkskew* [$inst getName]]} {
            incr delay_cells
        }
    }
    puts $file "delay_cells $delay_cells"
    close $file
    report_clock_sinks $reports/$name.summary
    puts [read [set file [open $reports/$name.summary]]][close $file]

    set pins {}
    foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == $::sram"]] {
        if {[get_property $pin direction] ne "input"} continue
        if {[get_property $pin lib_pin_name] in $::sram_clock_pins} continue
        lappend pins $pin
    }
    set ::sta_report_default_digits 3
    foreach corner $::corners {
        foreach side {max min} {
            report_checks -path_delay $side -scenes $corner -to $pins -format end -group_path_count 100000 \
                > $reports/$name.sram_${side}_$corner.rpt
        }
    }
    report_checks -path_delay min -scenes slow -group_path_count 10 > $reports/$name.hold_slow.rpt
    report_checks -path_delay max -scenes fast -group_path_count 10 > $reports/$name.setup_fast.rpt
}
